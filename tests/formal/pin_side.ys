# The count register, its next-state logic back to in_first, pin_accept and rst, and every cell
# that reads the count go into module pin_side. The rest of the unit sees the count only through
# pin_side's outputs.
select -set register tsu_input_stage/w:pin_count %ci1 tsu_input_stage/c:* %i
select -set next @register %ci*:-$dff[Q]:pin_accept:in_first:rst tsu_input_stage/c:* %i
select -set readers tsu_input_stage/w:pin_count %co1 tsu_input_stage/c:* %i
select -assert-min 1 @register
select -assert-min 1 @readers

submod -name pin_side @next @readers %u
select -assert-mod-count 1 pin_side
select -assert-none pin_side/w:pin_count pin_side/o:* %i

# The proof steps every register on each cycle, so the count must be on the ungated clock.
select -assert-none pin_side/t:$dlatch
select -assert-none pin_side/t:$*dff* %ci1:+[CLK] pin_side/w:clk %d pin_side/w:* %i
