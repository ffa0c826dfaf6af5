include = ["signoff/tsu_top.limits.toml", "signoff/tsu_top.bumps.toml", "signoff/tsu_top.common.toml"]
design = "design.json"
patience = 4

[files]
synth = "$top/1_synth.v"
odb = "$top/6_final.odb"
gds = "$top/6_final.gds"
