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

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by location after global placement"

[power]
mode = "func"
workload = "test=workload"
