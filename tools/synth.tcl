# Synthesis of the tsu top, run by tools.mk with its settings in the environment

set out $::env(SYNTH_OUT)
set top $::env(SYNTH_TOP)
set_thread_count $::env(THREADS)

# Libraries: the cells' first for the units, the banks last
read_liberty $::env(SYNTH_LIBS)
read_liberty $::env(SYNTH_MACRO_LIBS)

# Flops only with a scan twin (DFFHQNx* becomes SDFHx* in layout), no latches, no
# inferred clock gates, and the platform's weak cells barred as the router's repair does.
set_dont_use {
    DFFHQx4_* DFFLQ* DFFASRHQN* DHLx* DLLx* SDFH* SDFL* ICGx*
    *x1p*_ASAP7* *xp*_ASAP7*
}

# Registers keep their RTL names and polarity for the RTL and equivalence checks
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Sources
set include_options {}
foreach folder $::env(RTL_INCLUDES) {
    lappend include_options -include $folder
}
read_rtl -top $top {*}$include_options $::env(RTL_FILES)
link_design

# The clock gates that the RTL instantiates stay as written, also where always enabled
set gates [get_cells -hierarchical -filter "ref_name =~ ICGx*"]
if {[llength $gates]} {
    set_dont_touch $gates
}
puts "clock gates kept: [llength $gates]"

read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# Port budgets count from the registers' mean clock arrival once the tree is built.
# A zero latency makes synthesis count them so too, where it would otherwise give
# inputs the depth of its estimated tree and take it from outputs.
set_clock_latency 0 [all_clocks]

synthesize -stages $out/stages

# Results
write_netlist $out/$top.v
report_results > $out/results.txt
report_design_area > $out/area.txt
report_cell_usage -flat > $out/cells.txt
report_estimate -path_count 4 > $out/estimate.txt
report_checks -path_count 20 > $out/paths.txt
write_register_record -flat $out/registers.tsv
