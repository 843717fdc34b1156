# Timing of the ECO layout on extracted wires, and the slack of the paths through its nets
set ::clock_tree_built 1
source [file dirname [info script]]/setup.tcl
source $flow_dir/lib/report.tcl
set out $::env(STAGE_DIR)

write_verilog $out/tsu.v
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
stage_figures $out eco_final

# Paths through the ECO's nets
# Tie nets and the spares' own nets start no path, and show a dash.
proc worst_through {net delay corner} {
  set paths [find_timing_paths -through [get_nets $net] -path_delay $delay -corner $corner]
  if {[llength $paths] == 0} {
    return "-"
  }
  format "%.1f" [get_property [lindex $paths 0] slack]
}

set channel [open $out/eco_nets.txt]
set eco_nets [split [string trim [read $channel]] \n]
close $channel
set negative 0
set rows [list [format "%-40s %10s %10s %10s %10s" net "setup ss" "hold ss" "setup ff" "hold ff"]]
foreach net $eco_nets {
  set row [format "%-40s" $net]
  foreach corner {ss ff} {
    foreach delay {max min} {
      set slack [worst_through $net $delay $corner]
      if {$slack ne "-" && $slack < 0} {
        incr negative
      }
      append row [format " %10s" $slack]
    }
  }
  lappend rows $row
}
set table [open $out/eco_paths.txt w]
puts $table [join $rows \n]
close $table
puts [join $rows \n]
report_checks -through [get_nets $eco_nets] -corner ss -path_delay max -group_path_count 20 \
  -fields {fanout cap slew} > $out/eco_paths_setup_ss.rpt
report_checks -through [get_nets $eco_nets] -corner ff -path_delay min -group_path_count 20 \
  -fields {fanout cap slew} > $out/eco_paths_hold_ff.rpt
if {$negative > 0} {
  error "eco timing: $negative negative slacks on paths through the ECO's nets"
}
