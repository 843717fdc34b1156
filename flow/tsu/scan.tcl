# Full scan for tsu: flop swap after the floorplan, stitching after global placement

# Every DFFHQN becomes the SDFH of the same drive and flavour. SE goes to
# scan_en, and SI is tied back to the flop's own QN until the chains are stitched.
proc scan_swap_flops {} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set scan_en [[$block findBTerm scan_en] getNet]
  set swapped 0
  foreach inst [$block getInsts] {
    set old_master [$inst getMaster]
    if {![regexp {^DFFHQNx(\d+)_ASAP7_75t_(\w+)$} [$old_master getName] -> drive vt]} {
      continue
    }
    set new_master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
    if {$new_master eq "NULL"} {
      error "scan: no SDFHx${drive}_ASAP7_75t_$vt for [$inst getName]"
    }
    set name [$inst getName]
    set nets {}
    foreach pin {CLK D QN} {
      dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set flop [odb::dbInst_create $block $new_master $name]
    dict for {pin net} $nets {
      if {$net ne "NULL"} {
        [$flop findITerm $pin] connect $net
      }
    }
    [$flop findITerm SE] connect $scan_en
    set qn [dict get $nets QN]
    if {$qn eq "NULL"} {
      set qn [odb::dbNet_create $block ${name}_qn]
      [$flop findITerm QN] connect $qn
    }
    [$flop findITerm SI] connect $qn
    incr swapped
  }
  global_connect
  puts "scan: $swapped flops swapped to SDFH"
}

# Scan flops of one clock, in a serpentine over bands of the die
proc scan_flops_in_band_order {clock band} {
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set keyed {}
  foreach cell [all_registers -clock $clock -edge_triggered] {
    set inst [sta::sta_to_db_inst $cell]
    if {![string match SDFH* [[$inst getMaster] getName]]} {
      continue
    }
    lassign [$inst getLocation] x y
    set row [expr {int($y / ($band * $dbu))}]
    set along [expr {$row % 2 ? -$x : $x}]
    lappend keyed [list $row $along $inst]
  }
  set ordered {}
  foreach item [lsort -integer -index 1 $keyed] {
    lappend ordered $item
  }
  set flops {}
  foreach item [lsort -integer -index 0 $ordered] {
    lappend flops [lindex $item 2]
  }
  return $flops
}

# Splits the flops into chains of equal length, in their order
proc scan_split {flops count} {
  set chains {}
  set total [llength $flops]
  for {set chain 0} {$chain < $count} {incr chain} {
    set first [expr {$chain * $total / $count}]
    set last [expr {($chain + 1) * $total / $count - 1}]
    lappend chains [lrange $flops $first $last]
  }
  return $chains
}

# The scan pins sit at the north-west corner, so each chain starts and ends on
# the flop nearest to them and the long hop stays inside the chain, where only
# shift timing applies. The end is never a synchronizer's first stage, which
# may go metastable.
proc scan_near_pins {chain pattern} {
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set corner_y [[[ord::get_db_block] getDieArea] yMax]
  set best_tail -1
  set best_head -1
  set index 0
  foreach flop $chain {
    lassign [$flop getLocation] x y
    set distance [expr {double($x) + ($corner_y - $y)}]
    if {![string match $pattern [$flop getName]] && ($best_tail < 0 || $distance < $tail_distance)} {
      set best_tail $index
      set tail_distance $distance
    }
    incr index
  }
  if {$best_tail < 0} {
    error "scan: every flop of a chain matches $pattern"
  }
  set tail [lindex $chain $best_tail]
  set chain [lreplace $chain $best_tail $best_tail]
  set index 0
  foreach flop $chain {
    lassign [$flop getLocation] x y
    set distance [expr {double($x) + ($corner_y - $y)}]
    if {$best_head < 0 || $distance < $head_distance} {
      set best_head $index
      set head_distance $distance
    }
    incr index
  }
  set head [lindex $chain $best_head]
  set chain [lreplace $chain $best_head $best_head]
  return [concat [list $head] $chain [list $tail]]
}

# scan_out is tied low in the netlist: its driver goes and the chain's last QN
# takes the port.
proc scan_take_port {port_name net} {
  set block [ord::get_db_block]
  set port [$block findBTerm $port_name]
  set old [$port getNet]
  if {$old ne "NULL"} {
    foreach iterm [$old getITerms] {
      set inst [$iterm getInst]
      $iterm disconnect
      set loads 0
      foreach other [$inst getITerms] {
        if {[$other isOutputSignal] && [$other getNet] ne "NULL"} {
          incr loads [llength [[$other getNet] getITerms]]
          incr loads [llength [[$other getNet] getBTerms]]
        }
      }
      if {[[$inst getMaster] getType] eq "CORE" && $loads == 0 && ![$inst isFixed]} {
        foreach other [$inst getITerms] { $other disconnect }
        odb::dbInst_destroy $inst
      }
    }
    $port disconnect
    if {[llength [$old getITerms]] == 0 && [llength [$old getBTerms]] == 0} {
      odb::dbNet_destroy $old
    }
  }
  $port connect $net
}

proc scan_stitch_chains {chain_file} {
  set block [ord::get_db_block]
  set pattern $::env(SYNC_FIRST_STAGE)
  set plan {}
  foreach chain [scan_split [scan_flops_in_band_order clk 10.0] 7] {
    lappend plan clk $chain
  }
  lappend plan pclk [scan_flops_in_band_order pclk 10.0]

  set report [open $chain_file w]
  puts $report "# chain clock position instance (SI from the previous QN; each flop inverts)"
  set index 0
  foreach {clock chain} $plan {
    set chain [scan_near_pins $chain $pattern]
    set source [[$block findBTerm "scan_in\[$index\]"] getNet]
    if {$source eq "NULL"} {
      set source [odb::dbNet_create $block "scan_in_$index"]
      [$block findBTerm "scan_in\[$index\]"] connect $source
    }
    set position 0
    foreach flop $chain {
      set si [$flop findITerm SI]
      $si disconnect
      $si connect $source
      set source [[$flop findITerm QN] getNet]
      puts $report "$index $clock $position [$flop getName]"
      incr position
    }
    scan_take_port "scan_out\[$index\]" $source
    puts "scan: chain $index on $clock, $position flops, ends at [[lindex $chain end] getName]"
    incr index
  }
  close $report
}
