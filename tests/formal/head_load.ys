# Miter of the banks and allocator with and without the mutant, both from a start of zeros

# The read data is cut at the crossbar select: the response registers hold a function of the
# select, its valid and the macro outputs, so equal selects give equal responses.
read_json gold_state.json
rename banks_release gold
read_json gate_state.json
rename banks_release gate
expose gold/w:u_banks.u_port*.mux_select gold/w:u_banks.u_port*.mux_valid
expose gate/w:u_banks.u_port*.mux_select gate/w:u_banks.u_port*.mux_valid
delete -port gold/rd*_rsp_data gold/u_banks_u_bank*_rd_out gate/rd*_rsp_data gate/u_banks_u_bank*_rd_out
opt_clean
check -assert gold gate
select -assert-count 4 gold/o:u_banks.u_port*.mux_*
select -assert-none gold/i:*rd_out gold/o:rd*_rsp_data

# both from a start of zeros, outputs compared in every cycle
zinit -all gold gate
miter -equiv -flatten -make_assert -ignore_gold_x gold gate miter
hierarchy -top miter
select -assert-count 1 miter/t:$assert
write_rtlil miter.il
