include = "signoff/forth_fec.limits.toml"
design = "design.json"

[files]
synth = "build/flow/synth.v"
odb = "build/flow/6_final.odb"
gds = "build/flow/6_final.gds"

# functional and scan shift modes
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# macros of the release's memory set, with the project's own models
[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["tb/models/fakeram7_64x256.sv"]

# scan is stitched after synthesis
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped and stitched by location after placement"
