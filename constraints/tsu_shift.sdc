# Fibrolite-TSU scan shift mode (ps, fF)

# Set by the layout flow
if {![info exists ::clock_tree_built]} { set ::clock_tree_built 0 }

# Both clocks come from the tester at 100 MHz. Ports get 40% of the cycle outside
# (4000 ps in, 4000 ps out), which leaves 2000 ps inside for the pad-side buffering.
set tester_period 10000
set tester_budget 4000

# Core clock, chains 0 to 6
create_clock -name clk -period $tester_period [get_ports clk]
set_clock_uncertainty -setup 28 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# APB clock, chain 7
create_clock -name pclk -period $tester_period [get_ports pclk]
set_clock_uncertainty -setup 28 [get_clocks pclk]
set_clock_uncertainty -hold 8 [get_clocks pclk]

if {$::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# Drive and load
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_inputs]
set_load 5 [all_outputs]

# Test controls
# scan_en is high for the whole shift, which selects the scan inputs of every flop,
# opens every clock gate and holds the bank enables off.
set_case_analysis 1 [get_ports scan_en]
# scan_mode is high in test, so the reset synchronizers hold the internal resets inactive
# and each reset pin reaches only the first flop of its synchronizer.
set_case_analysis 1 [get_ports scan_mode]

# Variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -late -net_delay 1.05
# The banks have a typical view only, so they take twice the cells' derate.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram7_64x256]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram7_64x256]

# Budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk]
set apb_outside [at_mean_arrival pclk]

# Scan chains
set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$core_outside -max $tester_budget $core_scan_in
set_input_delay {*}$core_outside -min 0 $core_scan_in
set_output_delay {*}$core_outside -max $tester_budget $core_scan_out
set_output_delay {*}$core_outside -min 0 $core_scan_out
set_input_delay {*}$apb_outside -max $tester_budget [get_ports {scan_in[7]}]
set_input_delay {*}$apb_outside -min 0 [get_ports {scan_in[7]}]
set_output_delay {*}$apb_outside -max $tester_budget [get_ports {scan_out[7]}]
set_output_delay {*}$apb_outside -min 0 [get_ports {scan_out[7]}]

# Functional ports, driven and strobed by the tester at the same budget
set core_inputs [get_ports {in_valid in_first in_frame in_data[*] rd*_req_valid rd*_req_bank[*] rd*_req_entry[*] rd*_req_release}]
set core_outputs [get_ports {in_ready desc_valid desc_data[*] rd*_req_ready rd*_rsp_valid rd*_rsp_data[*]}]
set_input_delay {*}$core_outside -max $tester_budget $core_inputs
set_input_delay {*}$core_outside -min 0 $core_inputs
set_output_delay {*}$core_outside -max $tester_budget $core_outputs
set_output_delay {*}$core_outside -min 0 $core_outputs
set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]
set apb_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr}]
set_input_delay {*}$apb_outside -max $tester_budget $apb_inputs
set_input_delay {*}$apb_outside -min 0 $apb_inputs
set_output_delay {*}$apb_outside -max $tester_budget $apb_outputs
set_output_delay {*}$apb_outside -min 0 $apb_outputs

# Resets
set_input_delay {*}$core_outside 0 [get_ports rst_n]
set_input_delay {*}$apb_outside 0 [get_ports presetn]
# The tester holds rst_n and presetn inactive during shift. They are asynchronous to the
# tester clocks and reach only the first flop of their synchronizers, whose outputs scan
# mode keeps off the internal resets. Bound each to one tester cycle.
set_max_delay -ignore_clock_latency -from [get_ports {rst_n presetn}] $tester_period

# Crossings between clk and pclk
# No chain crosses between the clocks. The commit and status handshakes keep their two-flop
# synchronizers and their still words in test too, so each crossing is bounded to one
# tester cycle.
set_max_delay -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk] $tester_period
set_max_delay -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk] $tester_period
# The two tester clocks are not deskewed against each other, so hold across them is not
# checked. The synchronizers take the place of a hold check.
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
