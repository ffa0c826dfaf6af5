include = "signoff/tsu_tile.limits.toml"
design = "designs/tsu_tile.json"
patience = 3

[files]
synth = "build/flow_tile/1_synth.v"
odb = "build/flow_tile/6_final.odb"
gds = "build/flow_tile/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/tsu_tile.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/tsu_tile.shift.sdc"]

[[timing.port]]
name = "kin_*"
input_ns = [-0.015, 0.445]

[[timing.port]]
name = "kout_*"
output_ns = [-0.005, 0.474]

[[timing.port]]
name = "mem_rd_data*"
input_ns = [-0.015, 0.53]

[[timing.port]]
name = "mem_rd_en"
output_ns = [-0.015, 0.4]

[[timing.port]]
name = "mem_rd_addr*"
output_ns = [-0.015, 0.4]

[[timing.port]]
name = "mem_wr_*"
output_ns = [-0.015, 0.4]

[[timing.port]]
name = "wr_*"
input_ns = [-0.015, 0.445]

[[timing.port]]
name = "seg_id*"
input_ns = [0.0, 0.222]

[[timing.port]]
name = "ring_in_*"
input_ns = [-0.015, 2.5]

[[timing.port]]
name = "ring_out_*"
output_ns = [-0.005, 2.5]

[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [-0.015, 0.6]

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [-0.005, 0.6]

[[timing.port]]
name = "scan_in*"
modes = ["shift"]
input_ns = [-0.015, 5.0]

[[timing.port]]
name = "scan_out*"
modes = ["shift"]
output_ns = [-0.005, 5.0]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by location after global placement"

[power]
mode = "func"
workload = "test=workload"
