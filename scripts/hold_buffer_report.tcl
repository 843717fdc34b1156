# Hold buffers of a tsu layout by the path they sit on; exits 1 if any cannot be classed
#
# DEF, OUT, PLATFORM_DIR and SDC_FUNC come from the environment, and HOLD_LOGS
# names the stage logs whose repair messages give the count inserted.
set platform $::env(PLATFORM_DIR)
set lib_dir $platform/lib/NLDM
set out $::env(OUT)
set buffer_pattern {hold[0-9]*}
file mkdir $out

proc fail {text} {
  puts "hold_buffer_report: $text"
  exit 1
}

# Count inserted, from the repair's messages
set logged 0
set log_counts {}
if {![info exists ::env(HOLD_LOGS)] || [llength $::env(HOLD_LOGS)] == 0} {
  fail "no stage logs given (HOLD_LOGS)"
}
foreach log $::env(HOLD_LOGS) {
  if {![file exists $log]} {
    fail "no log $log"
  }
  set count 0
  set channel [open $log]
  while {[gets $channel line] >= 0} {
    if {[regexp {RSZ-0032\] Inserted (\d+) hold buffers} $line -> inserted]} {
      incr count $inserted
    }
  }
  close $channel
  lappend log_counts "[file tail [file dirname $log]]/[file tail $log] $count"
  incr logged $count
}

# Layout and timing
# Only the fast corner is read: it is where the hold paths are shortest, and
# the class of a buffer does not depend on the corner.
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram7_64x256.lef
foreach vt {RVT LVT SLVT} {
  foreach group {AO_%s_FF_nldm_211120.lib.gz INVBUF_%s_FF_nldm_220122.lib.gz
                 OA_%s_FF_nldm_211120.lib.gz SIMPLE_%s_FF_nldm_211120.lib.gz
                 SEQ_%s_FF_nldm_220123.lib} {
    read_liberty $lib_dir/asap7sc7p5t_[format $group $vt]
  }
}
read_liberty $lib_dir/fakeram7_64x256.lib
read_def $::env(DEF)

# Constraints as hold repair saw them: tree built, scan_en free
set ::clock_tree_built 1
set ::scan_en_free 1
source [file dirname [info script]]/../flow/lib/sdc.tcl
read_sdc_strict $::env(SDC_FUNC)
suppress_message STA 1010
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
estimate_parasitics -placement

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# Buffers and inverters by their Liberty function, registers by a clock pin;
# both are kept per master.
proc repeater {inst} {
  set master [[$inst getMaster] getName]
  if {![dict exists $::repeaters $master]} {
    set cell [lindex [get_lib_cells -quiet */$master] 0]
    dict set ::repeaters $master [expr {$cell ne "" && ([get_property $cell is_buffer] || [get_property $cell is_inverter])}]
  }
  dict get $::repeaters $master
}
set repeaters {}

proc is_register {inst} {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    return 1
  }
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] eq "CLOCK"} {
      return 1
    }
  }
  return 0
}

proc clock_pin_name {inst} {
  foreach mterm [[$inst getMaster] getMTerms] {
    if {[$mterm getSigType] eq "CLOCK"} {
      return [$mterm getName]
    }
  }
  return ""
}

proc output_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc input_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      return $iterm
    }
  }
  return ""
}

# Load pins behind a buffer, through buffers and inverters: {inst pin} pairs,
# or {port name} for an output port
proc loads_behind {inst} {
  set loads {}
  set queue [list $inst]
  set seen [dict create [$inst getName] 1]
  while {[llength $queue]} {
    set queue [lassign $queue current]
    set output [output_iterm $current]
    if {$output eq "" || [$output getNet] eq "NULL"} {
      return ""
    }
    set net [$output getNet]
    foreach bterm [$net getBTerms] {
      lappend loads [list port [$bterm getName]]
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set load [$iterm getInst]
      if {[repeater $load]} {
        if {![dict exists $seen [$load getName]]} {
          dict set seen [$load getName] 1
          lappend queue $load
        }
      } else {
        lappend loads [list $load [[$iterm getMTerm] getName]]
      }
    }
  }
  return $loads
}

# Driver ahead of a buffer, through buffers and inverters: {inst pin}, or {port name}
proc driver_ahead {inst} {
  for {set depth 0} {$depth < 200} {incr depth} {
    set input [input_iterm $inst]
    if {$input eq "" || [$input getNet] eq "NULL"} {
      return ""
    }
    set net [$input getNet]
    foreach bterm [$net getBTerms] {
      return [list port [$bterm getName]]
    }
    set driver [output_iterm_of_net $net]
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    if {![repeater $inst]} {
      return [list $inst [[$driver getMTerm] getName]]
    }
  }
  return ""
}

proc output_iterm_of_net {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# Worst hold path through a buffer: start and end pin, or empty
proc hold_path_ends {name} {
  set paths [find_timing_paths -through [get_pins $name/Y] -path_delay min -group_path_count 1 \
    -endpoint_path_count 1]
  if {[llength $paths] == 0} {
    return ""
  }
  set path [lindex $paths 0]
  list [get_property $path startpoint] [get_property $path endpoint]
}

proc pin_register {pin} {
  if {[get_property $pin is_port]} {
    return ""
  }
  set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
  expr {[is_register $inst] ? $inst : ""}
}

# Classes
set classes {scan functional sram other}
foreach class $classes {
  dict set class_count $class 0
  dict set class_area $class 0.0
}
set list_file [open $out/hold_buffers.txt w]
puts $list_file "# buffer cell class reason"
set found 0
set unclassed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![string match $buffer_pattern $name]} {
    continue
  }
  set master [$inst getMaster]
  if {![repeater $inst] || [$master isBlock]} {
    lappend unclassed "$name is a [$master getName], not a buffer"
    continue
  }
  incr found
  set loads [loads_behind $inst]
  set driver [driver_ahead $inst]
  if {$loads eq "" || $driver eq ""} {
    lappend unclassed "$name has an open input or output"
    continue
  }

  set class ""
  set driver_register [expr {[lindex $driver 0] ne "port" && [is_register [lindex $driver 0]]}]
  set macro_pins 0
  set scan_pins 0
  set register_pins 0
  foreach load $loads {
    lassign $load load_inst load_pin
    if {$load_inst eq "port"} {
      continue
    }
    if {[[$load_inst getMaster] isBlock]} {
      incr macro_pins
    } elseif {[is_register $load_inst] && $load_pin ne [clock_pin_name $load_inst]} {
      incr register_pins
      if {$load_pin eq "SI"} {
        incr scan_pins
      }
    }
  }
  if {$macro_pins} {
    set class sram
    set reason "into a macro"
    foreach load $loads {
      lassign $load load_inst load_pin
      if {$load_inst ne "port" && [[$load_inst getMaster] isBlock]} {
        set reason "into [$load_inst getName]/$load_pin"
      }
    }
  } elseif {$scan_pins == [llength $loads] && $driver_register} {
    set class scan
    set reason "[[lindex $driver 0] getName]/[lindex $driver 1] to $scan_pins SI"
  } else {
    # Logic on either side: the start and end points of the cones decide, and
    # where they are mixed, the worst hold path through the buffer.
    set input_pin [get_pins $name/[[[input_iterm $inst] getMTerm] getName]]
    set output_pin [get_pins $name/[[[output_iterm $inst] getMTerm] getName]]
    set starts {}
    foreach start [get_fanin -to $input_pin -startpoints_only] {
      dict set starts [expr {[get_property $start is_port] ? "port" : "register"}] 1
    }
    set ends {}
    foreach end [get_fanout -from $output_pin -endpoints_only] {
      set end_register [pin_register $end]
      if {[get_property $end is_port] || $end_register eq ""} {
        dict set ends port 1
      } elseif {[[$end_register getMaster] isBlock]} {
        dict set ends macro 1
      } elseif {[string match */SI [get_full_name $end]]} {
        dict set ends scan 1
      } else {
        dict set ends register 1
      }
    }
    set start_kinds [dict keys $starts]
    set end_kinds [dict keys $ends]
    if {$start_kinds eq "register" && $end_kinds eq "register"} {
      set class functional
      set reason "registers to registers"
    } elseif {$start_kinds eq "register" && $end_kinds eq "macro"} {
      set class sram
      set reason "registers to macros"
    } elseif {$start_kinds eq "port" || $end_kinds eq "port"} {
      set class other
      set reason "[join $start_kinds /] to [join $end_kinds /]"
    } else {
      set ends [hold_path_ends $name]
      if {$ends eq ""} {
        lappend unclassed "$name is on no timed hold path"
        continue
      }
      lassign $ends start end
      set start_register [pin_register $start]
      set end_register [pin_register $end]
      if {$start_register eq "" || $end_register eq ""} {
        set class other
      } elseif {[[$end_register getMaster] isBlock]} {
        set class sram
      } elseif {[string match */SI [get_full_name $end]]} {
        set class scan
      } else {
        set class functional
      }
      set reason "[get_full_name $start] to [get_full_name $end]"
    }
  }
  set cell_area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  dict incr class_count $class
  dict set class_area $class [expr {[dict get $class_area $class] + $cell_area}]
  puts $list_file "$name [$master getName] $class $reason"
}
close $list_file

# Whole cell area, as the flow's stage figures count it
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] && [$master getType] ni {CORE_WELLTAP CORE_SPACER}} {
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  }
}

# Report
set names {scan "scan shift" functional functional sram "SRAM inputs" other other}
set report [open $out/hold_report.txt w]
puts $report "Hold buffers of $::env(DEF) ($buffer_pattern, buffer cells)"
puts $report [format "%-14s %8s %10s" class buffers "area um2"]
set total_area 0.0
foreach class $classes {
  puts $report [format "%-14s %8d %10.1f" [dict get $names $class] [dict get $class_count $class] [dict get $class_area $class]]
  set total_area [expr {$total_area + [dict get $class_area $class]}]
}
puts $report [format "%-14s %8d %10.1f" total $found $total_area]
puts $report [format "%-14s %8s %10.1f" "all cells" "" $cell_area]
puts $report "inserted by the logs: $logged ([join $log_counts {, }])"
close $report
puts [string trimright [exec cat $out/hold_report.txt]]

if {[llength $unclassed]} {
  foreach text [lrange $unclassed 0 9] {
    puts "unclassed: $text"
  }
  fail "[llength $unclassed] hold buffers could not be classed"
}
if {$logged > 0 && $found == 0} {
  fail "the logs name $logged hold buffers, the layout has none matching $buffer_pattern"
}
if {$found > $logged} {
  fail "$found buffers match $buffer_pattern, but the logs name only $logged"
}
if {$found < $logged} {
  puts "hold_buffer_report: [expr {$logged - $found}] of the logged buffers were taken out by later repair"
}
exit 0
