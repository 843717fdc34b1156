# Clock trees of tsu, bank clock pins, repair after the tree, legalization
source [file dirname [info script]]/setup.tcl
source $flow_dir/lib/macros.tcl
source $flow_dir/lib/clocks.tcl
source $flow_dir/lib/report.tcl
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

# Bank clock pins
# The tree builder would give the seven banks a tree of their own, clocked
# apart from the registers beside them, so they are taken off and hung on the
# register tree afterwards.
set bank_clock_net {}
foreach macro [macros_by_name fakeram7_64x256] {
  set pin [$macro findITerm clk]
  dict set bank_clock_net [$macro getName] [[$pin getNet] getName]
  $pin disconnect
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
# Each bank pin gets a BUFx12f of its own, since its 25 fF would slow a leaf
# net and the registers on it. The buffer's input goes on the tree net near
# the bank whose arrival at SS brings the pin closest to 30 ps ahead of the
# mean, so that the bank's address and data registers gain that much hold.
# A net is tried, the pin timed, and the next guess corrected by the miss;
# the first guess takes 30 ps for the buffer. Only nets of the free clk tree
# qualify, since a net behind a clock gate would gate the bank too.
set bank_early 30.0
set bank_buffer_delay 30.0
set tree_nets {}
foreach pair [clock_tree_nets] {
  lassign $pair net driver
  set driver_pin [get_pins "[[$driver getInst] getName]/[[$driver getMTerm] getName]"]
  if {[lsearch -exact [lmap clk [get_property $driver_pin clocks] {get_name $clk}] clk] < 0
      || [llength [clock_gates_above [[$driver getInst] getName]]]} {
    continue
  }
  lassign [iterm_center $driver] x y
  lappend tree_nets [list $net $x $y [clock_arrival_mid $driver_pin ss]]
}
set bank_target [expr {$insertion - $bank_early}]
set block [ord::get_db_block]

proc bank_offset {name} {
  estimate_parasitics -placement
  expr {[clock_arrival_mid [get_pins $name/clk] ss] - $::insertion}
}

# Each bank first gets its buffer on the nearest net.
set bank_buffers {}
dict for {name root_net} $bank_clock_net {
  set macro [$block findInst $name]
  set pin [$macro findITerm clk]
  lassign [iterm_center $pin] pin_x pin_y
  set nearest ""
  foreach candidate $tree_nets {
    lassign $candidate net x y arrival
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$nearest eq "" || $distance < $nearest_distance} {
      set nearest $net
      set nearest_distance $distance
    }
  }
  $pin connect $nearest
  set side [expr {[$macro getOrient] eq "R0" ? -3.0 : 3.0}]
  set buffer [insert_buffer -buffer_cell BUFx12f_ASAP7_75t_L -load_pins [get_pins $name/clk] \
    -location [list [expr {$pin_x + $side}] $pin_y] -buffer_name bank_clkbuf -net_name bank_clk]
  [$pin getNet] setSigType CLOCK
  dict set bank_buffers $name [$block findInst [get_full_name $buffer]]
}

# Then each moves to better nets within 150 um, twice over, so that the
# second round sees the loads of all seven.
foreach round {1 2} {
  dict for {name buffer_inst} $bank_buffers {
    set buffer_input [$buffer_inst findITerm A]
    lassign [iterm_center [[$block findInst $name] findITerm clk]] pin_x pin_y
    set kept [$buffer_input getNet]
    set kept_offset [bank_offset $name]
    set aim [expr {$bank_target - $bank_buffer_delay}]
    set tried [list [$kept getName]]
    for {set attempt 0} {$attempt < 8 && abs($kept_offset + $bank_early) > 5.0} {incr attempt} {
      set best ""
      foreach candidate $tree_nets {
        lassign $candidate net x y arrival
        set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
        if {$distance > 150 || [$net getName] in $tried} {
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
      set net [lindex $best 0]
      lappend tried [$net getName]
      $buffer_input disconnect
      $buffer_input connect $net
      set offset [bank_offset $name]
      if {abs($offset + $bank_early) < abs($kept_offset + $bank_early)} {
        set kept $net
        set kept_offset $offset
      }
      set aim [expr {[lindex $best 3] - ($offset + $bank_early)}]
    }
    if {[$buffer_input getNet] ne $kept} {
      $buffer_input disconnect
      $buffer_input connect $kept
    }

    # The buffer's size trims what the choice of net leaves.
    set kept_master [$buffer_inst getMaster]
    foreach size {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} {
      $buffer_inst swapMaster [[ord::get_db] findMaster $size]
      set offset [bank_offset $name]
      if {abs($offset + $bank_early) < abs($kept_offset + $bank_early)} {
        set kept_master [$buffer_inst getMaster]
        set kept_offset $offset
      }
    }
    $buffer_inst swapMaster $kept_master
    puts [format "clock: round %d, %s on %s with %s, %.1f ps from the mean at SS" $round $name \
      [$kept getName] [$kept_master getName] $kept_offset]
  }
}
estimate_parasitics -placement
foreach name [dict keys $bank_clock_net] {
  set gates [clock_gates_above $name]
  if {[llength $gates]} {
    error "clock: $name hangs behind the clock gate [lindex $gates 0]"
  }
}
set bank_report [open $out/bank_clocks.rpt w]
puts $bank_report [format "%-26s %-40s %8s %8s" bank net "ss ps" "ff ps"]
foreach name [dict keys $bank_clock_net] {
  set pin [get_pins $name/clk]
  set ss_offset [expr {[clock_arrival_mid $pin ss] - $insertion}]
  set ff_offset [expr {[clock_arrival_mid $pin ff] - [mean_clock_arrival clk ff]}]
  puts $bank_report [format "%-26s %-40s %8.1f %8.1f" $name [get_full_name [get_nets -of_objects $pin]] \
    $ss_offset $ff_offset]
}
close $bank_report
puts [exec cat $out/bank_clocks.rpt]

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
repair_timing -hold -hold_margin $hold_margin -verbose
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
