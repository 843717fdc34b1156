# Fibrolite-TSU sign-off at the requirements' 1.06 GHz (clk 0.943 ns)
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

[[mode]]
name = "func"
sdc = ["constraints/tsu_func.sdc"]
vars = { PERIOD = "0.943" }

[[mode]]
name = "shift"
sdc = ["constraints/tsu_shift.sdc"]
