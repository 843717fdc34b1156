# Pins of tsu in the order of another layout's pin table (scripts/pin_order.py
# table), sourced by the floorplan once the macros and the grid stand.
#
# Each pin keeps its edge and layer, and its place along the edge is mapped
# from the table's outline onto this one: along the north and south edges
# piecewise linearly between the west end and the macros' edges, so that a pin
# stays under the same part of the same bank or channel, and along the west
# and east edges in proportion to the height. The pins are then set on the
# layer's tracks in the table's order, at least a given number of tracks
# apart, and clear of the grid's straps on their layer.

proc pin_table_read {path} {
  set table [dict create macros {} pins {}]
  set channel [open $path r]
  while {[gets $channel line] >= 0} {
    set line [string trim [lindex [split $line #] 0]]
    if {$line eq ""} {
      continue
    }
    switch -- [lindex $line 0] {
      die { dict set table die [lrange $line 1 2] }
      west_end { dict set table west_end [lindex $line 1] }
      macro { dict set table macros [concat [dict get $table macros] [list [lrange $line 1 2]]] }
      pin { dict set table pins [concat [dict get $table pins] [list [lrange $line 1 4]]] }
      default { error "pins: $path holds a line that is no die, west_end, macro or pin: $line" }
    }
  }
  close $channel
  foreach key {die west_end} {
    if {![dict exists $table $key]} {
      error "pins: $path has no $key line"
    }
  }
  return $table
}

# Piecewise linear map through a list of {from to} anchors, sorted by from
proc pin_map {anchors value} {
  set previous [lindex $anchors 0]
  foreach anchor [lrange $anchors 1 end] {
    lassign $previous from0 to0
    lassign $anchor from1 to1
    if {$value <= $from1 || $anchor eq [lindex $anchors end]} {
      return [expr {$to0 + ($value - $from0) * ($to1 - $to0) / double($from1 - $from0)}]
    }
    set previous $anchor
  }
}

# Spans along an edge (dbu) that the supply's shapes on a layer take near that
# edge, widened by half a pin and by the spacing that the layer's table asks
# next to a shape of that width (72 nm beside a 0.12 um M5 strap, against the
# 24 nm of two thin wires)
proc pin_blocked_spans {edge layer_name depth half_width} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set layer [[ord::get_db_tech] findLayer $layer_name]
  set reach [expr {$depth + 4 * [$layer getSpacing]}]
  set spans {}
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
      continue
    }
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia] || [[$box getTechLayer] getName] ne $layer_name} {
          continue
        }
        switch $edge {
          south { set near [expr {[$box yMin] < [$die yMin] + $reach}] }
          north { set near [expr {[$box yMax] > [$die yMax] - $reach}] }
          west { set near [expr {[$box xMin] < [$die xMin] + $reach}] }
          east { set near [expr {[$box xMax] > [$die xMax] - $reach}] }
        }
        if {!$near} {
          continue
        }
        set spacing [expr {max([$layer getSpacing], [$layer getSpacing [expr {min([$box getDX], [$box getDY])}] $depth])}]
        if {$edge in {south north}} {
          lappend spans [list [expr {[$box xMin] - $spacing - $half_width}] [expr {[$box xMax] + $spacing + $half_width}]]
        } else {
          lappend spans [list [expr {[$box yMin] - $spacing - $half_width}] [expr {[$box yMax] + $spacing + $half_width}]]
        }
      }
    }
  }
  return $spans
}

# Tracks of a layer along an edge (dbu), between the corner margins and off
# the blocked spans
proc pin_tracks {edge layer_name low high blocked} {
  set block [ord::get_db_block]
  set grid [$block findTrackGrid [[ord::get_db_tech] findLayer $layer_name]]
  set coordinates [expr {$edge in {south north} ? [$grid getGridX] : [$grid getGridY]}]
  set tracks {}
  foreach coordinate [lsort -integer $coordinates] {
    if {$coordinate < $low || $coordinate > $high} {
      continue
    }
    set free 1
    foreach span $blocked {
      if {$coordinate > [lindex $span 0] && $coordinate < [lindex $span 1]} {
        set free 0
        break
      }
    }
    if {$free} {
      lappend tracks $coordinate
    }
  }
  return $tracks
}

# Places on the tracks for wanted places in order, at least gap apart: each
# pin takes the first free track at or after its wish and the gap; if the
# last runs off the end, a pass from the east end pulls them back.
proc pin_legalize {wanted tracks gap} {
  set count [llength $tracks]
  set placed {}
  set previous ""
  foreach wish $wanted {
    set floor [expr {$previous eq "" ? $wish : max($wish, $previous + $gap)}]
    set index [lsearch -sorted -integer -bisect $tracks $floor]
    if {$index < 0 || [lindex $tracks $index] < $floor} {
      incr index
    }
    if {$index >= $count} {
      set index [expr {$count - 1}]
    }
    set previous [lindex $tracks $index]
    lappend placed $previous
  }
  for {set pin [expr {[llength $placed] - 2}]} {$pin >= 0} {incr pin -1} {
    set ceiling [expr {[lindex $placed [expr {$pin + 1}]] - $gap}]
    if {[lindex $placed $pin] > $ceiling} {
      set index [lsearch -sorted -integer -bisect $tracks $ceiling]
      if {$index < 0} {
        error "pins: the edge has too few free tracks for its pins"
      }
      lset placed $pin [lindex $tracks $index]
    }
  }
  return $placed
}

# Pins are min_tracks tracks apart at least and depth um deep, as the pin
# placer makes them (0.084 um on M4 and M5 in release 2.0).
proc pins_from_table {path west_end min_tracks depth} {
  set block [ord::get_db_block]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set die [$block getDieArea]
  set width [expr {[$die dx] / double($dbu)}]
  set height [expr {[$die dy] / double($dbu)}]
  set table [pin_table_read $path]
  lassign [dict get $table die] table_width table_height

  # Anchors along x: the corners, the west end and both edges of each macro
  set anchors [list {0 0} [list [dict get $table west_end] $west_end]]
  foreach macro [dict get $table macros] {
    lassign $macro name table_x
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      error "pins: macro $name of the table is not in this layout"
    }
    set box [$inst getBBox]
    set macro_width [expr {[$box dx] / double($dbu)}]
    lappend anchors [list $table_x [expr {[$box xMin] / double($dbu)}]]
    lappend anchors [list [expr {$table_x + $macro_width}] [expr {[$box xMax] / double($dbu)}]]
  }
  lappend anchors [list $table_width $width]
  set anchors [lsort -real -index 0 $anchors]

  set corner_margin [expr {round(1.0 * $dbu)}]
  set total 0
  foreach edge {west south east north} {
    set names {}
    set wanted {}
    set layers {}
    foreach pin [dict get $table pins] {
      lassign $pin name pin_edge layer position
      if {$pin_edge ne $edge} {
        continue
      }
      if {[$block findBTerm $name] eq "NULL"} {
        error "pins: pin $name of the table is not a port of this layout"
      }
      if {$edge in {south north}} {
        set place [pin_map $anchors $position]
      } else {
        set place [expr {$position * $height / $table_height}]
      }
      lappend names $name
      lappend wanted [expr {round($place * $dbu)}]
      lappend layers $layer
    }
    if {![llength $names]} {
      continue
    }
    set layer [lindex $layers 0]
    if {[llength [lsort -unique $layers]] != 1} {
      error "pins: the $edge edge of the table uses more than one layer"
    }
    set routing [[ord::get_db_tech] findLayer $layer]
    set pin_width [$routing getWidth]
    set pin_depth [expr {round($depth * $dbu)}]
    set pitch [expr {$edge in {south north} ? [$routing getPitchX] : [$routing getPitchY]}]
    set length [expr {$edge in {south north} ? [$die dx] : [$die dy]}]
    set blocked [pin_blocked_spans $edge $layer $pin_depth [expr {$pin_width / 2}]]
    set tracks [pin_tracks $edge $layer $corner_margin [expr {$length - $corner_margin}] $blocked]
    set placed [pin_legalize $wanted $tracks [expr {$min_tracks * $pitch}]]
    set moved 0
    foreach name $names wish $wanted place $placed {
      set moved [expr {max($moved, abs($place - $wish))}]
      set half [expr {$pin_depth / 2.0 / $dbu}]
      set along [expr {$place / double($dbu)}]
      switch $edge {
        south { set location [list $along $half]; set size [list [expr {$pin_width / double($dbu)}] [expr {2 * $half}]] }
        north { set location [list $along [expr {$height - $half}]]; set size [list [expr {$pin_width / double($dbu)}] [expr {2 * $half}]] }
        west { set location [list $half $along]; set size [list [expr {2 * $half}] [expr {$pin_width / double($dbu)}]] }
        east { set location [list [expr {$width - $half}] $along]; set size [list [expr {2 * $half}] [expr {$pin_width / double($dbu)}]] }
      }
      place_pin -pin_name $name -layer $layer -location $location -pin_size $size -placed_status
    }
    puts [format "pins: %d on the %s edge on %s, from %.3f to %.3f um, %.3f um at most from the mapped place" \
      [llength $names] $edge $layer [expr {[lindex $placed 0] / double($dbu)}] \
      [expr {[lindex $placed end] / double($dbu)}] [expr {$moved / double($dbu)}]]
    incr total [llength $names]
  }
  set signal_ports 0
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND}} {
      incr signal_ports
    }
  }
  if {$total != $signal_ports} {
    error "pins: the table places $total pins, the layout has $signal_ports signal ports"
  }
}
