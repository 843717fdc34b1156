# Miter of the input stage's beat count with and without the mutant, cut at the count's readers

# original
read_json gold.json
script renames_gold.ys
script pin_side.ys
tee -q -o gold_ports.txt select -list pin_side/x:*
rename pin_side gold
design -stash gold

# mutant
read_json gate.json
script renames_gate.ys
script pin_side.ys
tee -q -o gate_ports.txt select -list pin_side/x:*
rename pin_side gate
design -stash gate

# both from a start of zeros, outputs compared in every cycle
design -copy-from gold -as gold gold
design -copy-from gate -as gate gate
zinit -all gold gate
miter -equiv -flatten -make_assert -ignore_gold_x gold gate miter
hierarchy -top miter
write_rtlil miter.il
