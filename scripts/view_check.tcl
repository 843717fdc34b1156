# Port timing of tsu, flat on the routed layout or through its timing model

# Setup and hold of an input, or clock-to-output of an output, in ps from the
# clock edge at the clock port. Uncertainty is left out on both sides, because
# the model's arcs exclude it and the top level adds its own.
proc port_times {port direction clock} {
  if {$direction eq "input"} {
    set_input_delay 0 -clock [get_clocks $clock] $port
    set late [worst_end [sta::find_timing_paths -from $port -path_delay max]]
    set early [worst_end [sta::find_timing_paths -from $port -path_delay min]]
  } else {
    set_output_delay 0 -clock [get_clocks $clock] $port
    set late [worst_end [sta::find_timing_paths -to $port -path_delay max]]
    set early [worst_end [sta::find_timing_paths -to $port -path_delay min]]
  }
  if {![llength $late] || ![llength $early]} {
    return {}
  }
  lassign $late late_arrival late_clock late_margin
  lassign $early early_arrival early_clock early_margin
  if {$direction eq "input"} {
    return [list [ps [expr {$late_arrival - $late_clock + $late_margin}]] \
              [ps [expr {$early_clock + $early_margin - $early_arrival}]]]
  }
  list [ps $late_arrival] [ps $early_arrival]
}

# Arrival, capture clock delay and check margin of the end of least slack.
# They are read at once, because the next path search frees these ends.
proc worst_end {ends} {
  set worst ""
  foreach end $ends {
    if {$worst eq "" || [$end slack] < [$worst slack]} {
      set worst $end
    }
  }
  if {$worst eq ""} {
    return {}
  }
  list [$worst data_arrival_time] [$worst target_clk_delay] [$worst margin]
}

proc ps {seconds} {
  format %.1f [sta::time_sta_ui $seconds]
}

set side $::env(SIDE)
set corner $::env(CORNER)
set flat_table $::env(FLAT_TABLE)
set interfaces {stream in_* descriptor desc_* read0 rd0_* read1 rd1_* apb apb_*}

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

  # A few ports of each interface: the first and last of each direction by name
  set chosen {}
  set missing 0
  foreach {interface pattern} $interfaces {
    if {![llength [get_ports -quiet $pattern]]} {
      puts "view check: no port matches $pattern"
      incr missing
    }
    foreach direction {input output} {
      set names [lsort -dictionary [lmap port [get_ports -quiet $pattern -filter "direction == $direction"] {
        get_full_name $port
      }]]
      foreach name [lsort -unique [list [lindex $names 0] [lindex $names end]]] {
        if {$name ne ""} {
          lappend chosen [list $interface $name $direction]
        }
      }
    }
  }

  # The clock of each port is that of its own delay in the constraints
  set table [open $flat_table w]
  puts $table [join {interface port direction clock source period_ps load_ff first second} \t]
  foreach entry $chosen {
    lassign $entry interface name direction
    set port [get_ports $name]
    if {$direction eq "input"} {
      set ends [sta::find_timing_paths -from $port -path_delay max]
    } else {
      set ends [sta::find_timing_paths -to $port -path_delay max]
    }
    set clock ""
    set least ""
    foreach end $ends {
      if {$least eq "" || [$end slack] < $least} {
        set least [$end slack]
        set clock [expr {$direction eq "input" ? [sta::get_property $end startpoint_clock] : [$end target_clk]}]
      }
    }
    if {$clock eq "" || $clock eq "NULL"} {
      puts "view check: $name has no clocked path"
      incr missing
      continue
    }
    set source [get_full_name [lindex [get_property $clock sources] 0]]
    set period [format %.1f [get_property $clock period]]
    set load [format %.2f [sta::capacitance_sta_ui [sta::port_ext_pin_cap $port max]]]
    set times [port_times $port $direction [get_name $clock]]
    if {![llength $times]} {
      puts "view check: $name lost its path at zero port delay"
      incr missing
      continue
    }
    puts $table [join [list $interface $name $direction [get_name $clock] $source $period $load {*}$times] \t]
  }
  close $table
  write_sdc -no_timestamp $::env(FLAT_SDC)
  exit [expr {$missing > 0}]
}

# Timing model in a wrapper whose ports are those of the final netlist
set wrapper $::env(WRAPPER)
set netlist [open $::env(NETLIST)]
set ports {}
while {[gets $netlist line] >= 0} {
  if {[regexp {^\s*(input|output|inout)\s*(\[\d+:\d+\])?\s*(\w+)\s*;} $line -> direction range name]} {
    lappend ports [list $direction $range $name]
  } elseif {[llength $ports] && [string trim $line] ne ""} {
    break
  }
}
close $netlist
set file [open $wrapper w]
puts $file "module tsu_model ([join [lmap port $ports {lindex $port 2}] {, }]);"
foreach port $ports {
  lassign $port direction range name
  puts $file "  $direction [string trim "$range $name"];"
}
puts $file "  tsu u_tsu ([join [lmap port $ports {format .%s(%s) [lindex $port 2] [lindex $port 2]}] {, }]);"
puts $file "endmodule"
close $file

read_liberty $::env(MODEL)
read_verilog $wrapper
link_design tsu_model

# Clocks, port delays and loads as in the flat session
set table [open $flat_table]
gets $table
set rows {}
while {[gets $table line] >= 0} {
  lappend rows [split $line \t]
}
close $table
if {![llength $rows]} {
  error "view check: $flat_table holds no port"
}
foreach row $rows {
  lassign $row interface name direction clock source period load
  if {![llength [get_clocks -quiet $clock]]} {
    create_clock -name $clock -period $period [get_ports $source]
  }
  if {$direction eq "output"} {
    set_load $load [get_ports $name]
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
  error "view check: $::env(FLAT_SDC) sets no derate for the whole design"
}

# Comparison
set tolerance $::env(TOLERANCE_PS)
set lines {}
set misses 0
foreach row $rows {
  lassign $row interface name direction clock source period load first second
  set times [port_times [get_ports $name] $direction $clock]
  if {$direction eq "input"} {
    set figures {setup hold}
  } else {
    set figures {{clock to output, late} {clock to output, early}}
  }
  foreach figure $figures flat [list $first $second] model $times {
    if {$model eq ""} {
      set model "none"
      set difference ""
      set verdict MISS
      incr misses
    } else {
      set difference [format %+.1f [expr {$model - $flat}]]
      set verdict [expr {abs($model - $flat) <= $tolerance ? "ok" : "MISS"}]
      if {$verdict eq "MISS"} {
        incr misses
      }
    }
    lappend lines [list $interface $name $figure $model $flat $difference $verdict]
  }
}

set header {interface port figure model flat difference result}
set widths {}
for {set column 0} {$column < [llength $header]} {incr column} {
  set width [string length [lindex $header $column]]
  foreach line $lines {
    set width [expr {max($width, [string length [lindex $line $column]])}]
  }
  lappend widths $width
}
set rule [join [lmap width $widths {string repeat = $width}] "  "]
set file [open $::env(OUT) w]
puts $file "[string toupper $corner], $::env(LAYOUT)"
puts $file "Times in ps; difference is model minus flat, allowed $tolerance ps.\n"
puts $file $rule
puts $file [join [lmap width $widths text $header {format %-*s $width $text}] "  "]
puts $file $rule
foreach line $lines {
  puts $file [string trimright [join [lmap width $widths text $line {format %-*s $width $text}] "  "]]
}
puts $file $rule
close $file
puts "view check [string toupper $corner]: $misses of [llength $lines] figures outside $tolerance ps"
exit [expr {$misses > 0}]
