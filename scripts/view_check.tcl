# Port timing of tsu, flat on the routed layout or through its timing model

# Interfaces by port name, first match wins
set interfaces {
  stream     {in_*}
  descriptor {desc_*}
  read0      {rd0_*}
  read1      {rd1_*}
  apb        {apb_*}
  scan       {scan_in* scan_out*}
}

# Ports that no interface holds, with the reason they are left out
set left_out {
  clk       "clock; its tree is in every figure"
  pclk      "clock; its tree is in every figure"
  rst_n     "asynchronous reset, bounded by a maximum delay to its synchronizer"
  presetn   "asynchronous reset, bounded by a maximum delay to its synchronizer"
  scan_en   "held low by case analysis in functional mode"
  scan_mode "held low by case analysis in functional mode"
  VDD       "supply"
  VSS       "supply"
}

proc interface_of {name} {
  foreach {interface patterns} $::interfaces {
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        return $interface
      }
    }
  }
  return ""
}

# Setup and hold of an input, or clock-to-output late and early of an output,
# in ps from the clock edge at the clock port, over the paths of the port's own
# clock. Every port delay is zero by then. Uncertainty is left out on both
# sides, because the model's arcs exclude it and the top level adds its own.
proc port_times {port direction clock} {
  if {$direction eq "input"} {
    set ends [sta::find_timing_paths -from $port -path_delay min_max -group_path_count 1000000 -endpoint_path_count 1]
  } else {
    set ends [sta::find_timing_paths -to $port -path_delay min_max -group_path_count 1000000 -endpoint_path_count 1]
  }
  set late ""
  set early ""
  foreach end $ends {
    if {$direction eq "input"} {
      if {![$end is_check] && ![$end is_gated_clock]} {
        continue
      }
      set end_clock [$end target_clk]
    } else {
      if {![$end is_output_delay]} {
        continue
      }
      set end_clock [sta::get_property $end startpoint_clock]
    }
    if {$end_clock eq "" || $end_clock eq "NULL" || [get_name $end_clock] ne $clock} {
      continue
    }
    set arrival [$end data_arrival_time]
    set late_end [expr {[$end min_max] eq "max"}]
    if {$direction eq "input"} {
      if {$late_end} {
        set time [expr {$arrival - [$end target_clk_delay] + [$end margin]}]
      } else {
        set time [expr {[$end target_clk_delay] + [$end margin] - $arrival}]
      }
    } else {
      set time $arrival
    }
    if {$late_end} {
      if {$late eq "" || $time > $late} {
        set late $time
      }
    } elseif {$direction eq "input"} {
      if {$early eq "" || $time > $early} {
        set early $time
      }
    } elseif {$early eq "" || $time < $early} {
      set early $time
    }
  }
  if {$late eq "" || $early eq ""} {
    return {}
  }
  list [ps $late] [ps $early]
}

proc ps {seconds} {
  format %.2f [sta::time_sta_ui $seconds]
}

proc fail {message} {
  puts "view check: $message"
  lappend ::errors $message
}

set side $::env(SIDE)
set corner $::env(CORNER)
set flat_table $::env(FLAT_TABLE)
set table_header {interface port direction clock source period_ps load_ff first second}
set errors {}

if {$side eq "flat"} {
  set platform $::env(PLATFORM_DIR)
  set lib_dir $platform/lib/NLDM
  set_thread_count $::env(THREADS)

  # Layout and the Liberty of its corner
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  read_lef $platform/lef/fakeram7_64x256.lef
  set tag [string toupper $corner]
  foreach vt {RVT LVT SLVT} {
    foreach group {AO_%s_%s_nldm_211120.lib.gz INVBUF_%s_%s_nldm_220122.lib.gz
                   OA_%s_%s_nldm_211120.lib.gz SIMPLE_%s_%s_nldm_211120.lib.gz
                   SEQ_%s_%s_nldm_220123.lib} {
      read_liberty $lib_dir/asap7sc7p5t_[format $group $vt $tag]
    }
  }
  read_liberty $lib_dir/fakeram7_64x256.lib
  read_def $::env(DEF)

  # Parasitics and constraints, in the order of the view sessions
  read_spef $::env(SPEF)
  set ::clock_tree_built 1
  set ::scan_en_free 0
  source [file dirname [file dirname [file normalize [info script]]]]/flow/lib/sdc.tcl
  read_sdc_strict $::env(SDC)
  read_spef $::env(SPEF)

  # Clock of each port, from its delays in the constraints as read
  write_sdc -no_timestamp $::env(FLAT_SDC)
  set constraints [open $::env(FLAT_SDC)]
  set port_clocks {}
  while {[gets $constraints line] >= 0} {
    if {[regexp {^set_(?:input|output)_delay .*-clock \[get_clocks \{([^\}]+)\}\].*\[get_ports \{([^\}]+)\}\]\s*$} \
           $line -> clock names]} {
      foreach name $names {
        if {![dict exists $port_clocks $name] || $clock ni [dict get $port_clocks $name]} {
          dict lappend port_clocks $name $clock
        }
      }
    }
  }
  close $constraints

  # Ports of the interfaces, every bit
  set chosen {}
  foreach port [get_ports *] {
    set name [get_full_name $port]
    set interface [interface_of $name]
    if {$interface eq ""} {
      if {![dict exists $left_out $name]} {
        fail "$name belongs to no interface"
      }
      continue
    }
    set clocks [expr {[dict exists $port_clocks $name] ? [dict get $port_clocks $name] : {}}]
    if {[llength $clocks] != 1} {
      fail "$name has [llength $clocks] clocks in the constraints ([join $clocks {, }])"
      continue
    }
    lappend chosen [list $interface $name [get_property $port direction] [lindex $clocks 0]]
  }
  set chosen [lsort -dictionary -index 1 $chosen]
  foreach {interface patterns} $interfaces {
    if {![llength [lsearch -all -exact -index 0 $chosen $interface]]} {
      fail "no port of interface $interface ($patterns)"
    }
  }

  # Every port delay zero and on its own clock, without a reference pin
  foreach entry $chosen {
    lassign $entry interface name direction clock
    if {$direction eq "input"} {
      set_input_delay 0 -clock [get_clocks $clock] [get_ports $name]
    } else {
      set_output_delay 0 -clock [get_clocks $clock] [get_ports $name]
    }
  }

  set table [open $flat_table w]
  puts $table [join $table_header \t]
  foreach entry $chosen {
    lassign $entry interface name direction clock
    set port [get_ports $name]
    set times [port_times $port $direction $clock]
    if {![llength $times]} {
      fail "$name has no late and early path on $clock"
      continue
    }
    set clock_object [get_clocks $clock]
    set source [get_full_name [lindex [get_property $clock_object sources] 0]]
    set period [format %.1f [get_property $clock_object period]]
    set load [format %.2f [sta::capacitance_sta_ui [sta::port_ext_pin_cap $port max]]]
    puts $table [join [list $interface $name $direction $clock $source $period $load {*}$times] \t]
  }
  close $table
  puts "view check [string toupper $corner] flat: [llength $chosen] ports, [llength $errors] errors"
  exit [expr {[llength $errors] > 0}]
}

# Port bits of the final netlist
set netlist [open $::env(NETLIST)]
set ports {}
set bits {}
while {[gets $netlist line] >= 0} {
  if {[regexp {^\s*(input|output|inout)\s*(?:\[(\d+):(\d+)\])?\s*(\w+)\s*;} $line -> direction high low name]} {
    lappend ports [list $direction $high $low $name]
    if {$high eq ""} {
      lappend bits $name
    } else {
      for {set index [expr {min($high, $low)}]} {$index <= max($high, $low)} {incr index} {
        lappend bits "$name\[$index\]"
      }
    }
  } elseif {[llength $ports] && [string trim $line] ne ""} {
    break
  }
}
close $netlist
if {![llength $ports]} {
  error "view check: no port declaration in $::env(NETLIST)"
}

# Timing model in a wrapper whose ports are those of the netlist
set file [open $::env(WRAPPER) w]
puts $file "module tsu_model ([join [lmap port $ports {lindex $port 3}] {, }]);"
foreach port $ports {
  lassign $port direction high low name
  puts $file "  $direction [expr {$high eq "" ? "" : "\[$high:$low\] "}]$name;"
}
puts $file "  tsu u_tsu ([join [lmap port $ports {format .%s(%s) [lindex $port 3] [lindex $port 3]}] {, }]);"
puts $file "endmodule"
close $file

read_liberty $::env(MODEL)
read_verilog $::env(WRAPPER)
link_design tsu_model

# Flat figures; a line that does not read as one port fails
set table [open $flat_table]
set rows {}
set header [split [gets $table] \t]
if {$header ne $table_header} {
  fail "$flat_table starts with '[join $header { }]', not the expected header"
}
set line_number 1
set flat_ports {}
while {[gets $table line] >= 0} {
  incr line_number
  set row [split $line \t]
  lassign $row interface name direction clock source period load first second
  set numbers [list $period $load $first $second]
  if {[llength $row] != [llength $table_header] || $direction ni {input output}
      || [interface_of $name] ne $interface || $interface eq ""
      || [llength [lmap number $numbers {if {[string is double -strict $number]} continue; set number}]]} {
    fail "$flat_table line $line_number does not read as a port: $line"
    continue
  }
  if {[dict exists $flat_ports $name]} {
    fail "$flat_table line $line_number repeats $name"
    continue
  }
  dict set flat_ports $name $line_number
  lappend rows $row
}
close $table

# Every port of the netlist is compared or left out by name
foreach name $bits {
  if {[interface_of $name] ne ""} {
    if {![dict exists $flat_ports $name]} {
      fail "$name has no flat figure"
    }
  } elseif {![dict exists $left_out $name]} {
    fail "$name belongs to no interface"
  }
}

# Clocks, port delays and loads as in the flat session
foreach row $rows {
  lassign $row interface name direction clock source period load
  if {![llength [get_ports -quiet $name]]} {
    fail "$name is no port of the model"
    continue
  }
  if {![llength [get_clocks -quiet $clock]]} {
    create_clock -name $clock -period $period [get_ports $source]
  }
  if {$direction eq "input"} {
    set_input_delay 0 -clock [get_clocks $clock] [get_ports $name]
  } else {
    set_load $load [get_ports $name]
    set_output_delay 0 -clock [get_clocks $clock] [get_ports $name]
  }
}
set_propagated_clock [all_clocks]

# The design's derates of the flat session apply to the model's delay arcs,
# not to its checks, which already hold them.
set derates 0
set constraints [open $::env(FLAT_SDC)]
while {[gets $constraints line] >= 0} {
  if {[regexp {^set_timing_derate\s[^\[]*$} $line]} {
    eval $line
    incr derates
  }
}
close $constraints
if {!$derates} {
  fail "$::env(FLAT_SDC) sets no derate for the whole design"
}

# Comparison
set tolerance $::env(TOLERANCE_PS)
set lines {}
set misses {}
foreach row $rows {
  lassign $row interface name direction clock source period load first second
  if {![llength [get_ports -quiet $name]]} {
    continue
  }
  set times [port_times [get_ports $name] $direction $clock]
  if {$direction eq "input"} {
    set figures {setup hold}
  } else {
    set figures {{clock to output, late} {clock to output, early}}
  }
  foreach figure $figures flat [list $first $second] model $times {
    if {$model eq ""} {
      set line [list $interface $name $figure none [format %.2f $flat] "" MISS]
      lappend misses $line
    } else {
      set difference [expr {$model - $flat}]
      set verdict [expr {abs($difference) <= $tolerance ? "ok" : "MISS"}]
      set line [list $interface $name $figure [format %.2f $model] [format %.2f $flat] [format %+.2f $difference] $verdict]
      if {$verdict eq "MISS"} {
        lappend misses $line
      }
    }
    lappend lines $line
  }
}

proc write_table {file header lines} {
  set widths {}
  for {set column 0} {$column < [llength $header]} {incr column} {
    set width [string length [lindex $header $column]]
    foreach line $lines {
      set width [expr {max($width, [string length [lindex $line $column]])}]
    }
    lappend widths $width
  }
  set rule [join [lmap width $widths {string repeat = $width}] "  "]
  puts $file $rule
  puts $file [join [lmap width $widths text $header {format %-*s $width $text}] "  "]
  puts $file $rule
  foreach line $lines {
    puts $file [string trimright [join [lmap width $widths text $line {format %-*s $width $text}] "  "]]
  }
  puts $file "$rule\n"
}

# Summary by interface
set summary {}
foreach {interface patterns} $interfaces {
  set ports {}
  set count 0
  set worst ""
  set where ""
  set failed 0
  foreach line $lines {
    lassign $line line_interface name figure model flat difference verdict
    if {$line_interface ne $interface} {
      continue
    }
    dict set ports $name 1
    incr count
    if {$verdict ne "ok"} {
      incr failed
    }
    if {$difference ne "" && ($worst eq "" || abs($difference) > abs($worst))} {
      set worst $difference
      set where "$name $figure"
    }
  }
  set result [expr {$count == 0 ? "no figure" : $failed ? "$failed MISS" : "ok"}]
  lappend summary [list $interface [dict size $ports] $count $worst $where $result]
}

set title "[string toupper $corner], $::env(LAYOUT)"
set note "Times in ps; difference is model minus flat, allowed $tolerance ps."
set file [open $::env(OUT) w]
puts $file "$title\n$note\n"
write_table $file {interface ports figures "worst difference" at result} $summary
if {[llength $misses]} {
  puts $file "Figures outside the tolerance or missing:\n"
  write_table $file {interface port figure model flat difference result} $misses
}
if {[llength $errors]} {
  puts $file "The check could not run in full:\n"
  foreach message $errors {
    puts $file "- $message"
  }
  puts $file ""
}
puts $file "Not compared:\n"
dict for {name reason} $left_out {
  puts $file "- $name: $reason"
}
puts $file "\nEvery figure by port: [file tail $::env(PORTS_OUT)]"
close $file

set file [open $::env(PORTS_OUT) w]
puts $file "$title\n$note\n"
write_table $file {interface port figure model flat difference result} $lines
close $file

puts "view check [string toupper $corner]: [llength $misses] of [llength $lines] figures outside $tolerance ps or missing,\
  [llength $errors] errors"
exit [expr {[llength $misses] + [llength $errors] > 0}]
