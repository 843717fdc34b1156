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

# V1 landings
# Every via from M1 brings an M1 enclosure, which leaves M1 as it was only
# where it lies inside an M1 pin of its own net.
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set shape [odb::dbShape]
set shapes [odb::dbWireShapeItr]
set landings 0
set stray 0
foreach name $eco_nets {
  set net [$block findNet $name]
  set pins {}
  foreach iterm [$net getITerms] {
    set transform [[$iterm getInst] getTransform]
    foreach mpin [[$iterm getMTerm] getMPins] {
      foreach box [$mpin getGeometry] {
        if {[[$box getTechLayer] getName] eq "M1"} {
          set rect [odb::Rect [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
          $transform apply $rect
          lappend pins $rect
        }
      }
    }
  }
  if {[$net getWire] eq "NULL"} {
    continue
  }
  $shapes begin [$net getWire]
  while {[$shapes next $shape]} {
    if {![$shape isVia] || [set via [$shape getTechVia]] eq "NULL" || [[$via getBottomLayer] getName] ne "M1"} {
      continue
    }
    lassign [$shape getViaXY] x y
    foreach box [$via getBoxes] {
      if {[[$box getTechLayer] getName] eq "M1"} {
        set enclosure [odb::Rect [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
          [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
      }
    }
    incr landings
    set inside 0
    foreach pin $pins {
      if {[$pin contains $enclosure]} {
        set inside 1
      }
    }
    if {!$inside} {
      puts "eco final: [$via getName] of $name at [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] um\
        is not inside an M1 pin of its net"
      incr stray
    }
  }
}
puts "eco final: $landings vias from M1 on the ECO nets, $stray outside their pins"

write_db $out/tsu.odb
if {$markers > 0 || $antennas > 0 || $stray > 0} {
  error "eco final: $markers router markers, $antennas antenna violations, $stray vias off their pins"
}
