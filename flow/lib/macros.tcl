# Macro queries and legality shared by the floorplan, the CI run and the checker

proc block_macros {} {
  set macros {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend macros $inst
    }
  }
  return $macros
}

# Bank order west to east follows the instance names in dictionary order.
proc macros_by_name {master_name} {
  set found {}
  foreach inst [block_macros] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found [list [$inst getName] $inst]
    }
  }
  set ordered {}
  foreach pair [lsort -dictionary -index 0 $found] {
    lappend ordered [lindex $pair 1]
  }
  return $ordered
}

# Returns a list of faults; empty when every macro is legal
proc macro_faults {} {
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set grid [expr {[$tech hasManufacturingGrid] ? [$tech getManufacturingGrid] : 1}]
  set die [$block getDieArea]
  set faults {}
  set boxes {}
  foreach inst [block_macros] {
    set name [$inst getName]
    set box [$inst getBBox]
    set orient [$inst getOrient]
    if {![$inst isPlaced]} {
      lappend faults "$name is not placed"
      continue
    }
    if {[string match *R90 $orient] || [string match *R270 $orient]} {
      lappend faults "$name is turned by 90 degrees ($orient)"
    }
    if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin]
        || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
      lappend faults "$name lies outside the die"
    }
    set origin [$inst getOrigin]
    if {[lindex $origin 0] % $grid || [lindex $origin 1] % $grid} {
      lappend faults "$name is off the manufacturing grid at $origin"
    }
    foreach other $boxes {
      lassign $other other_name other_box
      if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax]
          && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
        lappend faults "$name overlaps $other_name"
      }
    }
    lappend boxes [list $name $box]
  }
  return $faults
}

# Instances with a supply pin on no net
proc unconnected_supply_pins {} {
  set missing {}
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {($type eq "POWER" || $type eq "GROUND") && [$iterm getNet] eq "NULL"} {
        lappend missing "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  return $missing
}
