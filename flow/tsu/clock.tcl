# Clock trees of tsu, bank clock pins, scan chains, repair after the tree, legalization
source [file dirname [info script]]/setup.tcl
source $flow_dir/lib/macros.tcl
source $flow_dir/lib/clocks.tcl
source $flow_dir/lib/report.tcl
source $flow_dir/tsu/scan.tcl
set out $::env(STAGE_DIR)
set start [clock seconds]

# Port registers
# A gated port register is a fault of the RTL that the tree cannot mend; it is
# listed, and its arrival is held to the mean like the others.
set port_pattern {in_* desc_* rd0_* rd1_*}
set port_regs [port_registers $port_pattern]
set gated_report [open $out/gated_port_registers.rpt w]
set gated 0
foreach name $port_regs {
  set gates [clock_gates_above $name]
  if {[llength $gates]} {
    puts $gated_report "$name [join $gates { }]"
    incr gated
  }
}
close $gated_report
puts "clock: [llength $port_regs] port registers, $gated of them gated (gated_port_registers.rpt)"

# Bank clock gates
# Each bank's clock pin hangs on a clock gate of its own, enabled by the bank's
# chip enable. The tree builder would give the seven gates a tree of their
# own, clocked apart from the registers beside the banks, so the gates' clock
# inputs are taken off and hung on the register tree afterwards.
set block [ord::get_db_block]
set bank_clock_net {}
set bank_gates {}
foreach macro [macros_by_name fakeram7_64x256] {
  set driver ""
  foreach iterm [[[$macro findITerm clk] getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq "" || ![string match ICG* [[$driver getMaster] getName]]} {
    error "clock: the clock pin of [$macro getName] is not driven by a clock gate"
  }
  set pin [$driver findITerm CLK]
  dict set bank_clock_net [$macro getName] [[$pin getNet] getName]
  dict set bank_gates [$macro getName] $driver
  $pin disconnect
}

# The gate drives the macro's 25 fF pin, which gave an ICGx1 200 ps of delay
# and 460 ps of slew at SS from where placement had left it, 30 to 50 um
# away. It is swapped for the strongest gate and set beside the pin, outside
# the halo, where it drives the pin in 40 ps at SS with a 35 ps slew. The
# legalization after hold repair settles it on a row.
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
dict for {name gate} $bank_gates {
  $gate swapMaster [[ord::get_db] findMaster ICGx8DC_ASAP7_75t_L]
  set macro [$block findInst $name]
  lassign [iterm_center [$macro findITerm clk]] pin_x pin_y
  set box [$macro getBBox]
  set width [expr {[[$gate getMaster] getWidth] / double($dbu)}]
  if {abs($pin_x * $dbu - [$box xMin]) < abs($pin_x * $dbu - [$box xMax])} {
    set x [expr {[$box xMin] / double($dbu) - $::env(TSU_MACRO_HALO) - $width - 0.2}]
  } else {
    set x [expr {[$box xMax] / double($dbu) + $::env(TSU_MACRO_HALO) + 0.2}]
  }
  $gate setLocation [expr {round($x * $dbu)}] [expr {round(($pin_y - 0.5) * $dbu)}]
  $gate setPlacementStatus PLACED
}

# Trees
# The insertion target at SS is 300 ps. The farthest register lies about
# 340 um of wire from the clock pins at the south centre, and 18,600 sinks of
# clk in clusters of about 25 need four levels above the leaves, which with
# repeaters on the trunk gives seven BUFx12 stages of some 40 ps, clock gates
# aside. A clock slew of 60 ps at SS leaves the typical corner under
# sign-off's 60 ps.
set insertion_target $::env(TSU_CLOCK_INSERTION)
set clock_buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set_max_transition -clock_path 60 [all_clocks]
clock_tree_synthesis -buf_list $clock_buffers -root_buf BUFx12f_ASAP7_75t_L
set ::clock_tree_built 1
estimate_parasitics -placement

set insertion [mean_clock_arrival clk ss]
puts [format "clock: mean insertion of clk at SS %.1f ps, target %d ps" $insertion $insertion_target]
if {$insertion > 1.1 * $insertion_target} {
  error "clock: insertion of clk is over its target by more than 10%"
}

# Banks on the register tree
# Each bank's clock gate gets a buffer of its own on its clock input, since
# the wire to the gate would slow a leaf net and the registers on it. The
# buffer's input goes on a tree net that passes near the bank and brings the
# macro's clock pin 30 ps ahead of the bank's own address and data registers
# at FF, where hold into the bank is shortest. A net is tried, the pin timed,
# and the next guess corrected by the miss; the first guess takes 25 ps for
# the buffer and its wire and 20 ps for the gate. Only nets of the free clk
# tree qualify, since a net behind another clock gate would gate the bank too.
# The buffer stands at the tapped net's pin nearest the bank, so that the
# tree net gains a pin and no wire: a branch of up to 150 um on an upper tree
# net slowed the registers below it and added functional hold buffers. The
# nearest tree pins lie 65 to 95 um from the bank pins, and that wire after
# the buffer is as slow at SS as at FF, so the lead at SS comes out three to
# four times the lead at FF. Setup into the banks can spare it.
set bank_early 30.0
set bank_buffer_delay 45.0
set bank_reach 100.0
set tree_nets {}
foreach pair [clock_tree_nets] {
  lassign $pair net driver
  set driver_pin [get_pins "[[$driver getInst] getName]/[[$driver getMTerm] getName]"]
  if {[lsearch -exact [lmap clk [get_property $driver_pin clocks] {get_name $clk}] clk] < 0
      || [llength [clock_gates_above [[$driver getInst] getName]]]} {
    continue
  }
  set points {}
  foreach iterm [$net getITerms] {
    lappend points [iterm_center $iterm]
  }
  lappend tree_nets [list $net $points [clock_arrival_mid $driver_pin ff]]
}

# Tree nets within reach of a point: net, nearest pin, distance, arrival at FF
proc bank_candidates {pin_x pin_y} {
  set candidates {}
  foreach entry $::tree_nets {
    lassign $entry net points arrival
    set best ""
    foreach point $points {
      lassign $point x y
      set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
      if {$best eq "" || $distance < [lindex $best 2]} {
        set best [list $x $y $distance]
      }
    }
    if {[lindex $best 2] <= $::bank_reach} {
      lappend candidates [concat [list $net] $best [list $arrival]]
    }
  }
  return $candidates
}

# Clock pins of the registers that drive a bank's inputs
proc bank_registers {name} {
  set inputs [get_pins -of_objects [get_cells $name] -filter "direction == input"]
  set pins {}
  foreach start [get_fanin -to $inputs -startpoints_only] {
    if {[get_property $start is_port]} {
      continue
    }
    set cell [get_cells -of_objects $start]
    if {[regexp {^S?DF} [get_property $cell ref_name]]} {
      foreach pin [get_pins -of_objects $cell] {
        if {[get_property $pin is_register_clock]} {
          dict set pins [get_full_name $cell] $pin
        }
      }
    }
  }
  dict values $pins
}

# Arrival of a bank's clock pin less the mean of its registers' arrivals
proc bank_offset {name scene} {
  set sum 0.0
  foreach pin [dict get $::bank_register_pins $name] {
    set sum [expr {$sum + [clock_arrival_mid $pin $scene]}]
  }
  expr {[clock_arrival_mid [get_pins $name/clk] $scene] - $sum / [llength [dict get $::bank_register_pins $name]]}
}

# Distance in um from a location in database units to a point in um
proc distance_to {location point} {
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  lassign $location x y
  lassign $point px py
  expr {abs($x / double($dbu) - $px) + abs($y / double($dbu) - $py)}
}

proc bank_buffer_at {buffer_inst x y} {
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  $buffer_inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $buffer_inst setPlacementStatus PLACED
}

# Each bank first gets its buffer on the nearest net.
set bank_buffers {}
set bank_register_pins {}
set bank_nets {}
dict for {name root_net} $bank_clock_net {
  set registers [bank_registers $name]
  if {[llength $registers] == 0} {
    error "clock: no register drives $name"
  }
  dict set bank_register_pins $name $registers
  set gate [dict get $bank_gates $name]
  set pin [$gate findITerm CLK]
  lassign [iterm_center $pin] pin_x pin_y
  set candidates [bank_candidates $pin_x $pin_y]
  if {[llength $candidates] == 0} {
    error "clock: no free clk tree net within $bank_reach um of [$gate getName]"
  }
  dict set bank_nets $name $candidates
  lassign [lindex [lsort -real -index 3 $candidates] 0] net x y
  $pin connect $net
  set buffer [insert_buffer -buffer_cell BUFx12f_ASAP7_75t_L -load_pins [get_pins [$gate getName]/CLK] \
    -location [list $x $y] -buffer_name bank_clkbuf -net_name bank_clk]
  [$pin getNet] setSigType CLOCK
  [[$gate findITerm GCLK] getNet] setSigType CLOCK
  dict set bank_buffers $name [$block findInst [get_full_name $buffer]]
}

# Then each moves to better nets, twice over, so that the second round sees
# the loads of all seven.
foreach round {1 2} {
  dict for {name buffer_inst} $bank_buffers {
    set buffer_input [$buffer_inst findITerm A]
    estimate_parasitics -placement
    set kept [$buffer_input getNet]
    set kept_location [$buffer_inst getLocation]
    set kept_offset [bank_offset $name ff]
    set registers_arrival [expr {[clock_arrival_mid [get_pins $name/clk] ff] - $kept_offset}]
    set aim [expr {$registers_arrival - $bank_early - $bank_buffer_delay}]
    set tried [list [$kept getName]]
    for {set attempt 0} {$attempt < 12 && abs($kept_offset + $bank_early) > 3.0} {incr attempt} {
      set best ""
      foreach candidate [dict get $bank_nets $name] {
        lassign $candidate net x y distance arrival
        if {[$net getName] in $tried} {
          continue
        }
        set cost [expr {abs($arrival - $aim) + 0.05 * $distance}]
        if {$best eq "" || $cost < $best_cost} {
          set best $candidate
          set best_cost $cost
        }
      }
      if {$best eq ""} {
        break
      }
      lassign $best net x y distance arrival
      lappend tried [$net getName]
      $buffer_input disconnect
      $buffer_input connect $net
      bank_buffer_at $buffer_inst $x $y
      estimate_parasitics -placement
      set offset [bank_offset $name ff]
      if {abs($offset + $bank_early) < abs($kept_offset + $bank_early)} {
        set kept $net
        set kept_location [$buffer_inst getLocation]
        set kept_offset $offset
      }
      set aim [expr {$arrival - ($offset + $bank_early)}]
    }
    if {[$buffer_input getNet] ne $kept} {
      $buffer_input disconnect
      $buffer_input connect $kept
      $buffer_inst setLocation {*}$kept_location
    }

    # The buffer's size trims what the choice of net leaves.
    set kept_master [$buffer_inst getMaster]
    foreach size {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} {
      $buffer_inst swapMaster [[ord::get_db] findMaster $size]
      estimate_parasitics -placement
      set offset [bank_offset $name ff]
      if {abs($offset + $bank_early) < abs($kept_offset + $bank_early)} {
        set kept_master [$buffer_inst getMaster]
        set kept_offset $offset
      }
    }
    $buffer_inst swapMaster $kept_master
    puts [format "clock: round %d, %s on %s with %s, %.1f ps from its registers at FF, %.0f um away" \
      $round $name [$kept getName] [$kept_master getName] $kept_offset \
      [expr {([distance_to [$buffer_inst getLocation] [iterm_center [[dict get $bank_gates $name] findITerm CLK]]])}]]
  }
}
estimate_parasitics -placement
foreach name [dict keys $bank_clock_net] {
  set gates [clock_gates_above $name]
  if {$gates ne [list [[dict get $bank_gates $name] getName]]} {
    error "clock: $name hangs behind the clock gates $gates instead of its own alone"
  }
}

# Lead of each bank over its registers, and over the mean of clk
set bank_report [open $out/bank_clocks.rpt w]
puts $bank_report [format "%-26s %-36s %9s %9s %8s %8s %10s" bank net "registers" "ss ps" "ff ps" \
  "ss mean" "ff mean"]
set mean_ff [mean_clock_arrival clk ff]
foreach name [dict keys $bank_clock_net] {
  set pin [get_pins $name/clk]
  puts $bank_report [format "%-26s %-36s %9d %8.1f %8.1f %8.1f %10.1f" $name \
    [get_full_name [get_nets -of_objects $pin]] [llength [dict get $bank_register_pins $name]] \
    [bank_offset $name ss] [bank_offset $name ff] \
    [expr {[clock_arrival_mid $pin ss] - $insertion}] [expr {[clock_arrival_mid $pin ff] - $mean_ff}]]
}
close $bank_report
puts [exec cat $out/bank_clocks.rpt]

# Scan chains
# They are stitched on the tree, in the order of its leaves, so that the
# shift paths need few hold buffers.
scan_stitch_chains $out/scan_chains.txt
estimate_parasitics -placement
set hop_report [open $out/scan_hops.rpt w]
puts $hop_report [format "%-6s %-5s %6s %10s %8s %8s %12s %12s" chain clock flops "same leaf" sibling farther \
  "later >5 ps" "latest ps"]
set leaf_arrival {}
set chain_flops {}
set channel [open $out/scan_chains.txt]
while {[gets $channel line] >= 0} {
  if {[string match #* $line]} {
    continue
  }
  lassign $line chain clock position name
  dict lappend chain_flops "$chain $clock" [$block findInst $name]
}
close $channel
dict for {key flops} $chain_flops {
  lassign $key chain clock
  set same 0
  set sibling 0
  set farther 0
  set later 0
  set latest 0.0
  set previous ""
  foreach flop $flops {
    set leaf [[$flop findITerm CLK] getNet]
    if {![dict exists $leaf_arrival [$leaf getName]]} {
      dict set leaf_arrival [$leaf getName] [clock_arrival_mid [get_pins "[$flop getName]/CLK"] ff]
    }
    if {$previous ne ""} {
      set previous_leaf [[$previous findITerm CLK] getNet]
      if {$previous_leaf eq $leaf} {
        incr same
      } else {
        if {[scan_clock_parent $previous_leaf] eq [scan_clock_parent $leaf]} {
          incr sibling
        } else {
          incr farther
        }
        set step [expr {[dict get $leaf_arrival [$leaf getName]] - [dict get $leaf_arrival [$previous_leaf getName]]}]
        if {$step > 5.0} {
          incr later
        }
        set latest [expr {max($latest, $step)}]
      }
    }
    set previous $flop
  }
  puts $hop_report [format "%-6s %-5s %6d %10d %8d %8d %12d %12.1f" $chain $clock [llength $flops] $same $sibling \
    $farther $later $latest]
}
close $hop_report
puts [exec cat $out/scan_hops.rpt]

# Constraints with the tree
read_sdc_strict $::env(SDC_FUNC)

# Setup repair
estimate_parasitics -placement
repair_design
repair_timing -setup -verbose

# Hold repair, SS and FF
# scan_en is freed here, so that the shift paths into SI get their hold
# buffers and its own tree is held to the slew limits, and tied low again
# afterwards.
set hold_margin $::env(TSU_HOLD_MARGIN)
set ::scan_en_free 1
unset_case_analysis [get_ports scan_en]
read_sdc_strict $::env(SDC_FUNC)
estimate_parasitics -placement
repair_design
repair_timing -hold -hold_margin $hold_margin -setup_margin $::env(TSU_HOLD_SETUP_MARGIN) -verbose
set ::scan_en_free 0
set_case_analysis 0 [get_ports scan_en]

# Legalization
detailed_placement
check_placement -verbose
optimize_mirroring

# Port registers against the mean arrival
estimate_parasitics -placement
set offsets [port_register_offsets $port_regs clk]
dict for {scene worst} $offsets {
  puts [format "clock: worst port register at %s lies %.1f ps from the mean (%s)" $scene {*}$worst]
}

# Clock pin slew, worst over both corners
set worst 0.0
foreach pin [all_registers -clock_pins] {
  set worst [expr {max($worst, [get_property $pin slew_max])}]
}
puts [format "clock: largest register clock pin slew %.1f ps" $worst]

# Results
report_clock_skew -digits 1 > $out/clock_skew.rpt
stage_figures $out cts
report_design_area
write_db $out/tsu.odb
write_def $out/tsu.def
write_verilog $out/tsu.v
puts "clock: done in [expr {[clock seconds] - $start}] s"
