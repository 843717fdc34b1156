# Clock arrivals, port registers and macro clock pins after the tree

# Arrival of the rising clock edge at a pin, midway between early and late, in one scene
proc clock_arrival_mid {pin scene} {
  with_output_to_variable text {report_arrival -scene $scene $pin}
  if {![regexp {\^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    error "clocks: no rising arrival at [get_full_name $pin] in $scene"
  }
  expr {($early + $late) / 2.0}
}

# Flops that launch to or capture from the given ports
proc port_registers {port_pattern} {
  set registers {}
  set inputs [get_ports -quiet $port_pattern -filter "direction == input"]
  set outputs [get_ports -quiet $port_pattern -filter "direction == output"]
  set pins {}
  if {[llength $inputs]} {
    set pins [concat $pins [get_fanout -from $inputs -endpoints_only]]
  }
  if {[llength $outputs]} {
    set pins [concat $pins [get_fanin -to $outputs -startpoints_only]]
  }
  foreach pin $pins {
    if {[get_property $pin is_port]} {
      continue
    }
    set cell [get_cells -of_objects $pin]
    if {[regexp {^S?DF} [get_property $cell ref_name]]} {
      dict set registers [get_full_name $cell] 1
    }
  }
  dict keys $registers
}

# The clock pin of a register instance, by its Liberty clock flag
proc register_clock_pin {name} {
  foreach pin [get_pins -of_objects [get_cells $name]] {
    if {[get_property $pin is_register_clock]} {
      return $pin
    }
  }
  error "clocks: $name has no register clock pin"
}

# Names of the clock gates between a register and its clock port, by odb
proc clock_gates_above {inst_name} {
  set block [ord::get_db_block]
  set inst [$block findInst $inst_name]
  set gates {}
  set iterm ""
  foreach candidate [$inst getITerms] {
    if {[$candidate isInputSignal] && [$candidate getNet] ne "NULL"
        && [[$candidate getNet] getSigType] eq "CLOCK"} {
      set iterm $candidate
    }
  }
  if {$iterm eq ""} {
    set iterm [$inst findITerm CLK]
  }
  for {set depth 0} {$depth < 40} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL" || [llength [$net getBTerms]]} {
      break
    }
    set driver ""
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set driver $other
      }
    }
    if {$driver eq ""} {
      break
    }
    set cell [$driver getInst]
    if {[string match ICG* [[$cell getMaster] getName]]} {
      lappend gates [$cell getName]
      set iterm [$cell findITerm CLK]
    } else {
      set iterm ""
      foreach other [$cell getITerms] {
        if {[$other isInputSignal] && [$other getNet] ne "NULL"} {
          set iterm $other
        }
      }
      if {$iterm eq ""} {
        break
      }
    }
  }
  return $gates
}

# Worst distance of port registers from the mean arrival of their clock, per scene.
# Returns {scene {worst_ps register}}.
proc port_register_offsets {registers clock} {
  set result {}
  foreach scene {ss ff} {
    set mean [mean_clock_arrival $clock $scene]
    set worst 0.0
    set worst_name ""
    foreach name $registers {
      set offset [expr {[clock_arrival_mid [register_clock_pin $name] $scene] - $mean}]
      if {abs($offset) > abs($worst)} {
        set worst $offset
        set worst_name $name
      }
    }
    dict set result $scene [list $worst $worst_name]
  }
  return $result
}

# Center of an instance pin in microns
proc iterm_center {iterm} {
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set box [$iterm getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
}

# Nets of a clock's tree that cells of the tree drive, with their driver's output pin
proc clock_tree_nets {} {
  set nets {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set master [[[$iterm getInst] getMaster] getName]
        if {[string match BUF* $master] || [string match CKINV* $master] || [string match INV* $master]} {
          lappend nets [list $net $iterm]
        }
      }
    }
  }
  return $nets
}
