# Miter of the plane path with and without the mutant, both from a start of zeros

# The original side drives accept, accepted and region_params of the mutant side (-cross), so the
# environment model exists once.
read_json gold_state.json
rename plane_env gold
read_json gate_state.json
rename plane_bare gate
check -assert gold gate
select -assert-count 1 gold/o:accept
select -assert-count 1 gate/i:region_params
select -assert-count 2 gold/o:u_plane_path_u_lane*_u_fma_a
select -assert-count 1 gold/o:u_plane_path_u_recip_det

# The elaboration leaves x constants in the sequencer's job choice, and the parameter word
# selects give x for indices that no region reaches. Both sides have the same logic there, so
# the same zeros go into both.
techmap gold/t:$shiftx gate/t:$shiftx
setundef -zero gold gate

# both from a start of zeros, outputs compared in every cycle
zinit -all gold gate
miter -equiv -cross -flatten -make_assert gold gate miter
hierarchy -top miter
select -assert-count 1 miter/t:$assert
write_rtlil miter.il
