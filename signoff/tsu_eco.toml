# Release 1.3.1, the descriptor flags as a metal-only ECO on the release 1.3 base
include = ["signoff/tsu.limits.toml", "signoff/tsu_common.toml"]
design = "build/eco_flags/src/design.json"
patience = 4

[files]
synth = "build/eco_flags/synth/tsu.v"
def = "build/eco_flags/final/tsu.def"
gds = "build/eco_flags/final/tsu.gds"

[frozen]
start = "build/final/tsu.def"
keep = ["ports", "clock_tree", "placement", "base_layers", "pins", "pin_order", "outline"]
layers = ["M1", "V7", "M8", "V8", "M9"]
reason = "a metal-only change: the base's cells, fill, clock tree, pins and the layers below V1 and above V6 stay as released"

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

# The ECO's own nets: the new nets of the flags, the nets that gain or lose
# a pin (the last-job flag, the load, the clear, the spare flop's output)
# and the tie nets that the used spares and the two flag registers leave
[[goal]]
figure = "nets_rerouted"
max = 12

# Workload power of the specification's Power section, as in release 1.3
[[goal]]
figure = "power_mw"
max = 62
