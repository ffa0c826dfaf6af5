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
