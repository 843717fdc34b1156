# Miter of the input stage before and after the rank gates, one unit cut out, both from the
# same free start with reset first

read_verilog -sv start_window.sv
proc start_window
read_json gold_state.json
rename tsu_input_stage gold
read_json gate_state.json
rename tsu_input_stage gate

# Scan shift loads every register behind a gate and is not functional mode, so scan_en is
# held low on both sides.
check -assert gold gate
delete -port gold/scan_en gate/scan_en
setundef -undriven -zero gold gate
check -assert gold gate
select -assert-none gold/i:scan_en gate/i:scan_en
select -assert-count 1 gold/o:shared_write_data
select -assert-count 1 gold/o:tri_edges0
select -assert-min 1 gold/o:u_*_beat*

# inputs shared, every output compared in every cycle
zinit -all gold gate start_window
miter -equiv -flatten -make_assert gold gate miter
hierarchy -top miter
select -assert-count 1 miter/t:$assert
write_rtlil miter.il
