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
# The gates of the old cones that the ECO removes, as the stage's change list
# (build/eco1/reports/eco1_changes.txt) names them.
except = [
  "u_top_regs._546_", "u_top_regs._548_", "u_top_regs._549_", "u_top_regs._550_",
  "u_top_regs._552_", "u_top_regs._553_", "u_top_regs._554_", "u_top_regs._555_",
  "u_top_regs._557_", "u_top_regs._558_", "u_top_regs._559_", "u_top_regs._560_",
  "u_top_regs._562_", "u_top_regs._565_", "u_top_regs._566_", "u_top_regs._567_",
  "u_top_regs._568_", "u_top_regs._569_", "u_top_regs._570_", "u_top_regs._571_",
  "u_top_regs._572_", "u_top_regs._574_", "u_top_regs._575_", "u_top_regs._576_",
  "u_top_regs._577_", "u_top_regs._578_", "u_top_regs._579_", "u_top_regs._580_",
  "u_top_regs._581_", "u_top_regs._582_", "u_top_regs._583_", "u_top_regs._584_",
  "u_top_regs._585_", "u_top_regs._586_", "u_top_regs._587_", "u_top_regs._588_",
  "u_top_regs._589_", "u_top_regs._591_", "u_top_regs._592_", "u_top_regs._593_",
  "u_top_regs._594_", "u_top_regs._595_", "u_top_regs._596_", "u_top_regs._597_",
  "u_top_regs._598_", "u_top_regs._599_", "u_top_regs._600_", "u_top_regs._601_",
  "u_top_regs._603_", "u_top_regs._604_", "u_top_regs._606_", "u_top_regs._607_",
  "u_top_regs._608_", "u_top_regs._609_", "u_top_regs._610_", "u_top_regs._612_",
  "u_top_regs._613_", "u_top_regs._614_", "u_top_regs._663_", "u_top_regs._664_",
  "u_top_regs._665_", "u_top_regs._666_", "u_top_regs._667_", "u_top_regs._668_",
  "u_top_regs._669_", "u_top_regs._670_", "u_top_regs._672_", "u_top_regs._673_",
  "u_top_regs._674_", "u_top_regs._675_", "u_top_regs._676_", "u_top_regs._677_",
  "u_top_regs._679_", "u_top_regs._680_", "u_top_regs._682_", "u_top_regs._683_",
  "u_top_regs._685_", "u_top_regs._686_", "u_top_regs._687_", "u_top_regs._689_",
  "u_top_regs._690_", "u_top_regs._691_", "u_top_regs._692_", "u_top_regs._694_",
  "u_top_regs._695_", "u_top_regs._696_", "u_top_regs._697_", "u_top_regs._698_",
  "u_top_regs._700_", "u_top_regs._701_", "u_top_regs._702_", "u_top_regs._703_",
  "u_top_regs._704_", "u_top_regs._705_", "u_top_regs._706_", "u_top_regs._707_",
  "u_top_regs._709_", "u_top_regs._710_", "u_top_regs._711_", "u_top_regs._712_",
  "u_top_regs._713_", "u_top_regs._714_", "u_top_regs._715_", "u_top_regs._716_",
  "u_top_regs._717_", "u_top_regs._718_", "u_top_regs._719_", "u_top_regs._720_",
  "u_top_regs._721_", "u_top_regs._722_", "u_top_regs._723_", "u_top_regs._724_",
  "u_top_regs._725_", "u_top_regs._726_", "u_top_regs._727_", "u_top_regs._728_",
  "u_top_regs._729_", "u_top_regs._730_", "u_top_regs._731_", "u_top_regs._732_",
  "u_top_regs._733_", "u_top_regs._734_", "u_top_regs._735_", "u_top_regs._736_",
  "u_top_regs._737_", "u_top_regs._738_", "u_top_regs._739_", "u_top_regs._740_",
  "u_top_regs._741_", "u_top_regs._742_", "u_top_regs._743_", "u_top_regs._744_",
  "u_top_regs._745_", "u_top_regs._746_", "u_top_regs._747_", "u_top_regs._748_",
  "u_top_regs._749_", "u_top_regs._750_", "u_top_regs._751_", "u_top_regs._752_",
  "u_top_regs._753_", "u_top_regs._754_", "u_top_regs._755_", "u_top_regs._756_",
  "u_top_regs._757_", "u_top_regs._758_", "u_top_regs._759_", "u_top_regs._770_",
  "u_top_regs._776_", "u_top_regs._777_", "u_top_regs._778_", "u_top_regs.place12378"
]
reason = "ECO 1 changes the logic in front of two counters of the top's registers only: the rest of the released top keeps its cells, places, pins and clock trees, and the excepted cells are the gates of the two counters' old cones, which the new cones replace"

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
