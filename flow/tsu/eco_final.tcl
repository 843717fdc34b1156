# Checks of the spliced ECO layout, and its database for timing
set platform $::env(PLATFORM_DIR)
set out $::env(STAGE_DIR)
set def $out/tsu.def
source [file dirname [info script]]/eco_read.tcl
source [file dirname [file dirname [info script]]]/lib/report.tcl
set block [ord::get_db_block]

# Rules
check_placement
file delete $out/route_drc.rpt
drt::check_drc -output_file $out/route_drc.rpt
set markers [report_markers $out/route_drc.rpt]
puts "eco final: $markers router markers"

# Antennas of the rerouted nets
set channel [open $out/eco_nets.txt]
set eco_nets [split [string trim [read $channel]] \n]
close $channel
set antennas 0
foreach name $eco_nets {
  incr antennas [check_antennas -net $name]
}
puts "eco final: $antennas antenna violations on [llength $eco_nets] ECO nets"

write_db $out/tsu.odb
if {$markers > 0 || $antennas > 0} {
  error "eco final: $markers router markers, $antennas antenna violations"
}
