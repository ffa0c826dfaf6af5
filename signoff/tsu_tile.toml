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
input_ns = [-0.04, 0.445]

[[timing.port]]
name = "kout_*"
output_ns = [-0.03, 0.474]

[[timing.port]]
name = "mem_rd_data*"
input_ns = [-0.022, 0.56]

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
workload = "test=workload,seed=1"
from_ns = "workload_start_ns"
to_ns = "workload_end_ns"

[[crossing]]
scheme = "reset"
from = ["rst_n", "ring_rst_n"]
modes = ["func"]
reason = "both resets are asynchronous at the pin and each enters a tsu_reset_sync of its own domain (u_core_reset_sync on clk, u_ring_reset_sync on ring_clk)"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring_node.request_toggle*"]
reason = "request toggle of the ring node's handshake, taken into clk by the tsu_sync u_ring_node.u_request_sync"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring_node.acknowledge_toggle*"]
reason = "acknowledge toggle of the handshake, taken back into ring_clk by the tsu_sync u_ring_node.u_acknowledge_sync"

[[crossing]]
scheme = "synchroniser"
from = ["u_core_reset_sync.sync_rst_n*"]
reason = "the synchronized core reset reaches the ring side of the ring node through the tsu_sync u_ring_node.u_core_reset_sync, so the node refuses accesses while the clk side is in reset"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring_reset_sync.sync_rst_n*"]
reason = "the synchronized ring reset reaches the clk side of the ring node through the tsu_sync u_ring_node.u_ring_reset_sync, which holds accesses off after a ring reset"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.reg_address*", "u_ring_node.reg_write_data*", "u_ring_node.held_write*"]
reason = "address, data and write bit of a request are held in ring_clk from the request until its acknowledge returns, and the clk side uses them only while the synchronized request differs from its acknowledge"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.read_data_clk*", "u_ring_node.refused_clk*"]
reason = "read data and refusal are held in clk once the access is taken, and the ring side loads them only when the synchronized acknowledge matches its request"

[[crossing]]
scheme = "static"
from = ["seg_id"]
reason = "segment number, tied at the top, compared with the node field of each ring packet"
