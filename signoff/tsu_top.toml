include = "signoff/tsu_top.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/flow_top/1_synth.v"
odb = "build/flow_top/6_final.odb"
gds = "build/flow_top/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/tsu_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/tsu_top.shift.sdc"]

# scan ports in func, where the timer also checks SI while SE is low
[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 0.2]

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 0.2]

# shift mode keeps the functional budgets at the 10 ns period
[[timing.port]]
name = "scan_in*"
modes = ["shift"]
input_ns = [0.0, 2.5]

[[timing.port]]
name = "scan_out*"
modes = ["shift"]
output_ns = [0.0, 2.5]

[[timing.port]]
name = "lkup_*"
modes = ["shift"]
input_ns = [0.0, 0.4]

[[timing.port]]
name = "mem_rd_data*"
modes = ["shift"]
input_ns = [0.0, 0.485]

[[timing.port]]
name = "upd_*"
modes = ["shift"]
input_ns = [0.0, 0.32]
output_ns = [0.0, 0.32]

[[timing.port]]
name = "mem_*"
modes = ["shift"]
output_ns = [0.0, 0.355]

[[timing.port]]
name = "res_*"
modes = ["shift"]
output_ns = [0.0, 0.445]

[[timing.port]]
name = "ring_*"
modes = ["shift"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by location after global placement"

[power]
mode = "func"
workload = "test=workload,seed=1"
from_ns = "workload_start_ns"
to_ns = "workload_end_ns"

[vars]
tile_views = "build/flow_tile/views"

[[macro]]
name = "tsu_tile"
lef = "$tile_views/tsu_tile.lef"
gds = "build/flow_tile/6_final.gds"
lib = { slow = "$tile_views/tsu_tile_ss.lib", typical = "$tile_views/tsu_tile_tt.lib", fast = "$tile_views/tsu_tile_ff.lib" }
