# Slow-corner timing of the synthesized netlist with ideal clocks, whole and by unit

foreach lib $::env(LIBS) {
    read_liberty $lib
}
read_verilog $::env(NETLIST)
link_design $::env(TOP)
read_sdc $::env(SDC)

set out $::env(OUT)

# Whole design
report_checks -path_delay max -group_path_count 10 -sort_by_slack -digits 1 > $out/paths.txt
report_checks -path_delay max -group_path_count 200 -sort_by_slack -format end > $out/ends.txt
report_checks -path_delay min -group_path_count 5 -digits 1 > $out/hold.txt
check_setup -verbose > $out/check_setup.txt
with_output_to_variable summary {
    report_wns -digits 1
    report_tns -digits 1
    report_worst_slack -min -digits 1
}
puts $summary

# Worst setup path into each unit's registers, units by the first part of the flat names
set units {}
foreach cell [get_cells *] {
    set name [get_full_name $cell]
    if {[regexp {^(u_[^.]+)\.} $name -> unit]} {
        dict set units $unit 1
    }
}
set unit_file [open $out/units.txt w]
foreach unit [lsort [dict keys $units]] {
    set ends [get_pins -quiet "$unit.*/D"]
    if {![llength $ends]} continue
    set path [lindex [find_timing_paths -path_delay max -to $ends] 0]
    if {$path eq ""} continue
    puts $unit_file [format "%-24s %8.1f ps  at %s" $unit [sta::time_sta_ui [$path slack]] \
        [get_full_name [$path pin]]]
}
close $unit_file
