# Placement of tsu: timing-driven global placement, repair, legalization
source [file dirname [info script]]/setup.tcl
source $flow_dir/lib/macros.tcl
source $flow_dir/tsu/scan.tcl
set out $::env(STAGE_DIR)
set ci [expr {[info exists ::env(PLACE_CI)] && $::env(PLACE_CI)}]

# Constraint and supply checks
# The first run builds the timing graph and takes its library notes, so the
# report holds the check alone.
check_setup -unconstrained_endpoints > /dev/null
check_setup -unconstrained_endpoints -verbose > $out/unconstrained.rpt
set unconstrained [string trim [exec cat $out/unconstrained.rpt]]
if {$unconstrained ne ""} {
  puts $unconstrained
  error "place: unconstrained endpoints, see $out/unconstrained.rpt"
}
set faults [concat [macro_faults] [unconnected_supply_pins]]
if {[llength $faults]} {
  error "place: [join [lrange $faults 0 9] {; }]"
}

# Global placement
set start [clock seconds]
# The placer raises the density to the free area's utilization when it is
# higher; a variant may give its own (TSU_PLACE_DENSITY).
set density [expr {[info exists ::env(TSU_PLACE_DENSITY)] ? $::env(TSU_PLACE_DENSITY) : 0.6}]
global_placement -timing_driven -density $density -pad_left 1 -pad_right 1
puts "place: global placement took [expr {[clock seconds] - $start}] s"

# CI stops here, legalized and with the chains stitched, so that its
# equivalence proof and floorplan check see a stitched netlist. Without a
# clock tree the chains follow the clock gates and placement; the flow itself
# stitches them after the tree.
if {$ci} {
  scan_stitch_chains $out/scan_chains.txt
  detailed_placement
  write_def $out/tsu.def
  write_verilog $out/tsu.v
  exit
}

# Port buffers
# Every port that switches gets a buffer of its own at its pin, as sign-off
# asks. Clock ports and the ports under case analysis are left out.
buffer_ports -inputs -outputs

# Repair and legalization
# repair_design also builds the scan_en tree.
estimate_parasitics -placement
repair_design

# Setup repair on placement wires, so that the placed slack is the one that
# the clock tree stage starts from. The report before it is kept for the RTL's
# own paths.
report_wns -digits 1 > $out/timing_unrepaired.rpt
report_tns -digits 1 >> $out/timing_unrepaired.rpt
report_checks -corner ss -path_delay max -group_path_count 50 -endpoint_path_count 1 \
  -sort_by_slack -format end >> $out/timing_unrepaired.rpt
repair_timing -setup -verbose
detailed_placement
check_placement -verbose
optimize_mirroring

# Timing at SS
# Setup slack over both corners is the SS slack.
estimate_parasitics -placement
report_wns -digits 1 > $out/timing_ss.rpt
report_tns -digits 1 >> $out/timing_ss.rpt
report_checks -corner ss -path_delay max -group_path_count 50 -endpoint_path_count 1 \
  -sort_by_slack -format end >> $out/timing_ss.rpt
report_checks -corner ss -path_delay max -group_path_count 10 -sort_by_slack -fields {fanout cap slew} \
  > $out/paths_ss.rpt
report_design_area

# Failing endpoints by unit, named by the first two levels of the instance path
proc path_unit {pin} {
  set name [get_full_name $pin]
  if {[llength [get_ports -quiet $name]]} {
    return "port $name"
  }
  set levels [lrange [split $name .] 0 end-1]
  if {[llength $levels] == 0} {
    return "(top)"
  }
  return [join [lrange $levels 0 1] .]
}
set units {}
foreach path [find_timing_paths -path_delay max -corner ss -group_path_count 100000 \
                -endpoint_path_count 1 -slack_max 0] {
  set from [path_unit [get_property $path startpoint]]
  set to [path_unit [get_property $path endpoint]]
  set slack [get_property $path slack]
  set key "$from -> $to"
  if {[dict exists $units $key]} {
    lassign [dict get $units $key] count worst
    dict set units $key [list [incr count] [expr {min($worst, $slack)}]]
  } else {
    dict set units $key [list 1 $slack]
  }
}
set report [open $out/failing_by_unit.rpt w]
puts $report [format "%-50s %8s %10s" "start unit -> end unit" endpoints "worst ps"]
foreach {key value} [lsort -stride 2 -real -index {1 1} $units] {
  puts $report [format "%-50s %8d %10.1f" $key {*}$value]
}
close $report

# Density of the west end
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set west_limit [expr {round($::env(TSU_WEST_END) * $dbu)}]
set west_area 0.0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [lindex [$inst getLocation] 0] >= $west_limit} {
    continue
  }
  set west_area [expr {$west_area + double([$master getWidth]) * [$master getHeight]}]
}
set die_height [[[ord::get_db_block] getDieArea] dy]
puts [format "place: west end %.1f um wide holds %.0f um2 of cells, %.1f%% of its area" \
  $::env(TSU_WEST_END) [expr {$west_area / $dbu / $dbu}] \
  [expr {100 * $west_area / ($west_limit * double($die_height))}]]

set write_start [clock seconds]
write_db $out/tsu.odb
write_def $out/tsu.def
write_verilog $out/tsu.v

# Congestion
global_route -allow_congestion -congestion_report_file $out/congestion.rpt -verbose
puts "place: done, global route took [expr {[clock seconds] - $write_start}] s"
