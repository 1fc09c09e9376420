include = "signoff/ncs_top.limits.toml"
design = "design.json"

[files]
synth = "build/ncs_top/1_synth.v"
odb = "build/ncs_top/6_final.odb"
gds = "build/ncs_top/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/ncs_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ncs_top_shift.sdc"]

[[macro]]
name = "fakeram7_128x64"
model = ["sim/fakeram7_128x64.v"]

[[macro]]
name = "fakeram_256x128"
model = ["sim/fakeram_256x128.v"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by location after placement"

[[macro]]
name = "ncs_bank"
