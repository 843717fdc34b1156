# Fibrolite-TSU sign-off configuration (the implementation's part)
include = "signoff/tsu.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/synth/tsu.v"
def = "build/final/tsu.def"
gds = "build/final/tsu.gds"

[[mode]]
name = "func"
sdc = ["constraints/tsu_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/tsu_shift.sdc"]

[[macro]]
name = "fakeram7_64x256"
model = ["tb/models/fakeram7_64x256.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by location after the first global placement"
