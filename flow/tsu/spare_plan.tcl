# Spare cell plan of tsu, read by the spare stage and the spare report

# Cells of one cluster, all regular VT: type, cell, count
set spare_cells {
  inv   INVx2_ASAP7_75t_R   2
  buf   BUFx4_ASAP7_75t_R   2
  nand2 NAND2x1_ASAP7_75t_R 2
  nor2  NOR2x1_ASAP7_75t_R  2
  aoi21 AOI21x1_ASAP7_75t_R 1
  oai21 OAI21x1_ASAP7_75t_R 1
  xnor2 XNOR2x1_ASAP7_75t_R 1
  flop  SDFHx1_ASAP7_75t_R  2
}
set spare_tie_low TIELOx1_ASAP7_75t_R
set spare_tie_high TIEHIx1_ASAP7_75t_R

# Spans of x that the macros and their halos block at height y, abutting
# macros merged, with 2 um more on each side for the cluster's cells
proc spare_blocked {macros y} {
  set spans {}
  foreach box [lsort -real -index 0 $macros] {
    lassign $box x0 y0 x1 y1
    if {$y <= $y0 || $y >= $y1} {
      continue
    }
    set x0 [expr {$x0 - 2}]
    set x1 [expr {$x1 + 2}]
    if {[llength $spans] && $x0 <= [lindex $spans end 1]} {
      lset spans end 1 [expr {max($x1, [lindex $spans end 1])}]
    } else {
      lappend spans [list $x0 $x1]
    }
  }
  return $spans
}

# Cluster grid
# Columns every TSU_SPARE_PITCH um. The band below the macros gets two rows
# and the band beside them one, above its middle, since the upper row below
# already reaches the band's lower edge. A point that falls on a macro or its halo
# moves to the nearer side of it, or is dropped if that is more than half a
# pitch away, so that the channels between the macro pairs keep a cluster
# near each side.
proc spare_grid {} {
  set block [ord::get_db_block]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set pitch $::env(TSU_SPARE_PITCH)
  set halo $::env(TSU_MACRO_HALO)
  set core [$block getCoreArea]
  set core_x0 [expr {[$core xMin] / double($dbu)}]
  set core_x1 [expr {[$core xMax] / double($dbu)}]
  set core_y0 [expr {[$core yMin] / double($dbu)}]
  set core_y1 [expr {[$core yMax] / double($dbu)}]

  set macros {}
  set macro_y0 $core_y1
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      lappend macros [list [expr {[$box xMin] / double($dbu) - $halo}] [expr {[$box yMin] / double($dbu) - $halo}] \
        [expr {[$box xMax] / double($dbu) + $halo}] [expr {[$box yMax] / double($dbu) + $halo}]]
      set macro_y0 [expr {min($macro_y0, [$box yMin] / double($dbu) - $halo)}]
    }
  }

  set south [expr {$macro_y0 - $core_y0}]
  set rows [list [expr {$core_y0 + $south / 4}] [expr {$core_y0 + 3 * $south / 4}] \
    [expr {$macro_y0 + 0.6 * ($core_y1 - $macro_y0)}]]
  set points {}
  set index 0
  foreach y $rows {
    for {set x [expr {$core_x0 + $pitch / 2.0}]} {$x < $core_x1} {set x [expr {$x + $pitch}]} {
      set point_x $x
      foreach span [spare_blocked $macros $y] {
        lassign $span left right
        if {$point_x > $left && $point_x < $right} {
          set point_x [expr {$point_x - $left < $right - $point_x ? $left : $right}]
        }
      }
      if {abs($point_x - $x) <= $pitch / 2.0} {
        lappend points [list [format c%02d $index] $point_x $y]
        incr index
      }
    }
  }
  return $points
}
