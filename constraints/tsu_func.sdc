# Fibrolite-TSU functional mode (ps, fF)

# Set by the layout flow
if {![info exists ::clock_tree_built]} { set ::clock_tree_built 0 }
if {![info exists ::scan_en_free]} { set ::scan_en_free 0 }

# The core period comes in ns from PERIOD, which each sign-off configuration
# sets for its grade and the flow sets to the layout's period.
if {[info exists ::PERIOD]} {
    set core_period_ns $::PERIOD
} elseif {[info exists ::env(PERIOD)]} {
    set core_period_ns $::env(PERIOD)
} else {
    error "tsu_func.sdc: PERIOD (clk period in ns) is not set"
}
set core_period [expr {round($core_period_ns * 1000.0)}]
set apb_period 5000

# Core clock
create_clock -name clk -period $core_period [get_ports clk]
set_clock_uncertainty -setup 28 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# APB clock
create_clock -name pclk -period $apb_period [get_ports pclk]
set_clock_uncertainty -setup 150 [get_clocks pclk]
set_clock_uncertainty -hold 8 [get_clocks pclk]

if {$::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# Drive and load
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_inputs]
set_load 5 [all_outputs]

# Test controls
if {!$::scan_en_free} {
    # scan_en is low in functional use. The flow may leave it free (scan_en_free 1) so that
    # shift paths get hold repair, and then times it as a core input below.
    set_case_analysis 0 [get_ports scan_en]
}
# scan_mode is low in functional use, so the reset synchronizers are in the path.
set_case_analysis 0 [get_ports scan_mode]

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

# Input stream
set stream_inputs [get_ports {in_valid in_first in_frame in_data[*]}]
set_input_delay {*}$core_outside -max 380 $stream_inputs
set_input_delay {*}$core_outside -min 0 $stream_inputs
set_output_delay {*}$core_outside -max 380 [get_ports in_ready]
set_output_delay {*}$core_outside -min 0 [get_ports in_ready]

# Edge descriptors
set_output_delay {*}$core_outside -max 330 [get_ports {desc_valid desc_data[*]}]
set_output_delay {*}$core_outside -min 0 [get_ports {desc_valid desc_data[*]}]

# Read ports
set read_inputs [get_ports {rd*_req_valid rd*_req_bank[*] rd*_req_entry[*] rd*_req_release}]
set read_outputs [get_ports {rd*_req_ready rd*_rsp_valid rd*_rsp_data[*]}]
set_input_delay {*}$core_outside -max 470 $read_inputs
set_input_delay {*}$core_outside -min 0 $read_inputs
set_output_delay {*}$core_outside -max 470 $read_outputs
set_output_delay {*}$core_outside -min 0 $read_outputs

# APB
set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]
set apb_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr}]
set_input_delay {*}$apb_outside -max 2500 $apb_inputs
set_input_delay {*}$apb_outside -min 0 $apb_inputs
set_output_delay {*}$apb_outside -max 2500 $apb_outputs
set_output_delay {*}$apb_outside -min 0 $apb_outputs

# Scan ports, quiet here, timed as functional ports of their chain's clock
set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$core_outside -max 380 $core_scan_in
set_input_delay {*}$core_outside -min 0 $core_scan_in
set_output_delay {*}$core_outside -max 380 $core_scan_out
set_output_delay {*}$core_outside -min 0 $core_scan_out
set_input_delay {*}$apb_outside -max 2500 [get_ports {scan_in[7]}]
set_input_delay {*}$apb_outside -min 0 [get_ports {scan_in[7]}]
set_output_delay {*}$apb_outside -max 2500 [get_ports {scan_out[7]}]
set_output_delay {*}$apb_outside -min 0 [get_ports {scan_out[7]}]
if {$::scan_en_free} {
    set_input_delay {*}$core_outside -max 380 [get_ports scan_en]
    set_input_delay {*}$core_outside -min 0 [get_ports scan_en]
}

# Resets
set_input_delay {*}$core_outside 0 [get_ports rst_n]
set_input_delay {*}$apb_outside 0 [get_ports presetn]
# rst_n is asynchronous and reaches only the first stage of the core reset synchronizer.
# Bound it there to one core period, long enough for any place of the synchronizer.
set_max_delay -ignore_clock_latency -from [get_ports rst_n] $core_period
# presetn likewise feeds only the first stage of the APB reset synchronizer. Bound it to
# one APB period.
set_max_delay -ignore_clock_latency -from [get_ports presetn] $apb_period

# Crossings between clk and pclk
# Two handshakes cross, each control bit through a two-flop tsu_sync: commit_req and
# commit_ack (four-phase, the 1024-bit held set stays still while commit_req is high) and
# status_req and status_ack (two-phase, the status words stay still until status_ack
# follows status_req). Bound every crossing to one core period, so that the held words
# settle before the synchronized request can select them.
set_max_delay -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk] $core_period
set_max_delay -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk] $core_period
# The clocks have no phase relation, so hold across them means nothing. The synchronizers
# and the still words of the handshakes take the place of a hold check.
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
