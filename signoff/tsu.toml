# Fibrolite-TSU sign-off configuration (the implementation's part)
include = ["signoff/tsu.limits.toml", "signoff/tsu_common.toml"]
design = "design.json"
patience = 4

# A layout trial in another folder: signoff run ... -D flow_build=build/NAME
[vars]
flow_build = "build"
synth_dir = "build/synth"

[files]
synth = "$synth_dir/tsu.v"
def = "$flow_build/final/tsu.def"
gds = "$flow_build/final/tsu.gds"
