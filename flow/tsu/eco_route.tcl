# Routing of the ECO's nets alone, every other wire held as it is
set platform $::env(PLATFORM_DIR)
set out $::env(STAGE_DIR)
set def $out/tsu_edited.def
set start [clock seconds]

# The router reroutes neighbours and clock trunks around new wires, whatever
# their wire type or dont_touch. Nets that are special are never routed, so
# each held net becomes special with its wires as special wires. That works
# in a session read from DEF; from the database it crashes.
source [file dirname [info script]]/eco_read.tcl
source [file dirname [file dirname [info script]]]/lib/report.tcl
set block [ord::get_db_block]
set eco_nets {}
set channel [open $out/eco_nets.txt]
foreach name [split [string trim [read $channel]] \n] {
  dict set eco_nets $name 1
}
close $channel

# Held nets
set shape [odb::dbShape]
set shapes [odb::dbWireShapeItr]
set held 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [dict exists $eco_nets [$net getName]]} {
    continue
  }
  $net setSpecial
  incr held
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  set special [odb::dbSWire_create $net ROUTED]
  $shapes begin $wire
  while {[$shapes next $shape]} {
    if {[$shape isVia]} {
      lassign [$shape getViaXY] x y
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      odb::dbSBox_create $special $via $x $y NONE
    } else {
      odb::dbSBox_create $special [$shape getTechLayer] [$shape xMin] [$shape yMin] \
        [$shape xMax] [$shape yMax] NONE
    }
  }
  odb::dbWire_destroy $wire
}
puts "eco route: $held nets held, [dict size $eco_nets] to route"

# Route
set_routing_layers -signal M2-M7
global_route -verbose
set_thread_count $::env(ROUTE_THREADS)
file delete $out/route_drc.rpt
detailed_route -output_drc $out/route_drc.rpt -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1
set markers [report_markers $out/route_drc.rpt]
puts "eco route: $markers router markers, [expr {[clock seconds] - $start}] s"
write_def $out/tsu_routed.def
if {$markers > 0} {
  error "eco route: $markers router markers in $out/route_drc.rpt"
}
