# Fibrolite-TSU sign-off of the compact derivative (release 2.1): the 1.2 GHz
# grade's limits (clk 0.833 ns, 5.66 mW a SRAM) with the die at most 40,000 um2,
# on the layout of the variant compact, which has a build folder of its own
include = ["signoff/tsu_compact.limits.toml", "signoff/tsu_common.toml"]
design = "design.json"
patience = 4

[vars]
flow_build = "build/compact"
synth_dir = "build/synth"

[files]
synth = "$synth_dir/tsu.v"
def = "$flow_build/final/tsu.def"
gds = "$flow_build/final/tsu.gds"

[[mode]]
name = "func"
sdc = ["constraints/tsu_func.sdc"]
vars = { PERIOD = "0.833" }

[[mode]]
name = "shift"
sdc = ["constraints/tsu_shift.sdc"]

# The workload runs clk at the grade's period, because power is taken at the
# SDC's period; the bench's clk_ns wins over the period of the design file.
[power]
workload = "test=workload +clk_ns=0.833"

# Workload power planned for the grade in the specification's Speed grade section
[[goal]]
figure = "power_mw"
max = 70
