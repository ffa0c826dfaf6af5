include = ["signoff/tsu_top.limits.toml", "signoff/tsu_top.bumps.toml"]
design = "$src/design.json"
patience = 4

# The ECO's sources are release 1.0's with the patches of eco/eco1 applied
# (make eco1-src), its layout the released top with the new cones put in.
[vars]
src = "build/eco1/src"
eco = "build/eco1"
top = "build/flow_top"
tile = "build/flow_tile"

[files]
synth = "$eco/1_synth.v"
odb = "$eco/6_final.odb"
gds = "$eco/6_final.gds"

# release 1.0's modes, ports, crossings and power, as in tsu_top.toml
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
input_ns = [0.0, 0.02]

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 0.02]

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

[[allow]]
what = "unread_input"
names = ["upd_data[178]", "upd_data[179]", "upd_data[180]", "upd_data[181]", "upd_data[182]", "upd_data[183]", "upd_data[184]", "upd_data[185]", "upd_data[186]", "upd_data[187]", "upd_data[188]", "upd_data[189]", "upd_data[190]", "upd_data[191]"]
reason = "bits 191 to 178 of an update message are ignored, as the interface specifies for upd_data"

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


[[macro]]
name = "tsu_tile"
lef = "$tile/views/tsu_tile.lef"
gds = "$tile/6_final.gds"
lib = { slow = "$tile/views/tsu_tile_ss.lib", typical = "$tile/views/tsu_tile_tt.lib", fast = "$tile/views/tsu_tile_ff.lib" }

[[crossing]]
scheme = "other"
from = ["rst_n", "ring_rst_n"]
to = ["u_tile*"]
modes = ["func"]
reason = "each tile takes both raw resets into a tsu_reset_sync of its own, whose stages the tile's own crossings check finds; the top's check does not search inside a macro"

[[crossing]]
scheme = "reset"
from = ["rst_n", "ring_rst_n"]
modes = ["func"]
reason = "both resets are asynchronous at the pin and each enters a tsu_reset_sync of its own domain (u_rst_sync on clk, u_ring_rst_sync on ring_clk), and each tile synchronizes them again for itself"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring_node/request_toggle*"]
reason = "request toggle of the top ring node's handshake, taken into clk by the tsu_sync u_ring_node/u_request_sync"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring_node/acknowledge_toggle*"]
reason = "acknowledge toggle of the handshake, taken back into ring_clk by the tsu_sync u_ring_node/u_acknowledge_sync"

[[crossing]]
scheme = "synchroniser"
from = ["u_rst_sync/sync_rst_n*"]
reason = "the synchronized core reset reaches the ring side of the ring node through the tsu_sync u_ring_node/u_core_reset_sync, so the node refuses accesses while the clk side is in reset"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring_rst_sync/sync_rst_n*"]
reason = "the synchronized ring reset reaches the clk side of the ring node through the tsu_sync u_ring_node/u_ring_reset_sync, which holds accesses off after a ring reset"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node/reg_address*", "u_ring_node/reg_write_data*", "u_ring_node/held_write*"]
reason = "address, data and write bit of a request are held in ring_clk from the request until its acknowledge returns, and the clk side uses them only while the synchronized request differs from its acknowledge"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node/read_data_clk*", "u_ring_node/refused_clk*"]
reason = "read data and refusal are held in clk once the access is taken, and the ring side loads them only when the synchronized acknowledge matches its request"

[frozen]
start = "$top/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
reason = "ECO 1 changes the logic in front of two counters of the top's registers only: the rest of the released top keeps its cells, places, pins and clock trees"

# The change's size, from synthesis of the patched RTL: 179 gates in the 48
# changed registers' cones, against 181 in release 1.0's netlist, where the
# flow's repairs add buffers: up to 300 gates in and out each. The fill under
# the new gates adds at most two fill or decap cells taken out and three
# one-site fill cells put in for each of the 180 or so new gates, so at most
# 900 cells each way. No kept cell is resized or moved.
[[goal]]
figure = "cells_added"
max = 900

[[goal]]
figure = "cells_removed"
max = 900

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

# the new cones' nets (about 250) and the signal nets whose first metal and
# vias lie over a new gate, which are routed again for access to its pins
[[goal]]
figure = "nets_rerouted"
max = 2000
