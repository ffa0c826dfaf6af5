include = ["signoff/tsu_top.limits.toml", "signoff/tsu_top.bumps.toml", "signoff/tsu_top.common.toml"]
design = "$src/design.json"
patience = 4

# The ECO's sources are release 1.0's with the patches of eco/eco1 applied
# (make eco1-src), its layout the released top with the new cones put in.
[vars]
src = "build/eco1/src"
eco = "build/eco1"

[files]
synth = "$eco/1_synth.v"
odb = "$eco/6_final.odb"
gds = "$eco/6_final.gds"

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
