# Spare cells of tsu: one cluster at each grid point, placed around the legalized design
source [file dirname [info script]]/setup.tcl
source $flow_dir/tsu/spare_plan.tcl
set out $::env(STAGE_DIR)
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# Registers by clock
# A cluster whose neighbourhood holds mostly pclk registers (the APB
# registers and the shadow sets) gets pclk flops, every other one clk flops.
set pclk_registers {}
foreach cell [all_registers -clock pclk -edge_triggered] {
  dict set pclk_registers [get_full_name $cell] 1
}
set registers {}
foreach cell [all_registers -edge_triggered] {
  set inst [sta::sta_to_db_inst $cell]
  lassign [$inst getLocation] x y
  lappend registers [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] \
    [dict exists $pclk_registers [get_full_name $cell]] $inst]
}
if {[dict size $pclk_registers] == 0} {
  error "spares: no pclk registers"
}

proc nearby_registers {x y radius} {
  set found {}
  foreach register $::registers {
    lassign $register register_x register_y
    if {abs($register_x - $x) < $radius && abs($register_y - $y) < $radius} {
      lappend found $register
    }
  }
  return $found
}

set clock_net(clk) [[$block findBTerm clk] getNet]
set clock_net(pclk) [[$block findBTerm pclk] getNet]
set scan_en_net [[$block findBTerm scan_en] getNet]

# Clusters
set grid [spare_grid]
set clusters {}
foreach point $grid {
  lassign $point name x y
  set pclk_count 0
  set nearby [nearby_registers $x $y 12.0]
  foreach register $nearby {
    incr pclk_count [lindex $register 2]
  }
  set clock [expr {2 * $pclk_count > [llength $nearby] ? "pclk" : "clk"}]
  lappend clusters [list $name $x $y $clock]
}

# At least one cluster serves pclk: the one nearest the pclk registers' centre
set pclk_clusters [llength [lsearch -all -index 3 $clusters pclk]]
if {$pclk_clusters == 0} {
  set sum_x 0.0
  set sum_y 0.0
  set count 0
  foreach register $registers {
    if {[lindex $register 2]} {
      set sum_x [expr {$sum_x + [lindex $register 0]}]
      set sum_y [expr {$sum_y + [lindex $register 1]}]
      incr count
    }
  }
  set centre_x [expr {$sum_x / $count}]
  set centre_y [expr {$sum_y / $count}]
  set best 0
  set best_distance -1
  set index 0
  foreach cluster $clusters {
    lassign $cluster name x y
    set distance [expr {hypot($x - $centre_x, $y - $centre_y)}]
    if {$best_distance < 0 || $distance < $best_distance} {
      set best $index
      set best_distance $distance
    }
    incr index
  }
  lset clusters $best 3 pclk
}

# Scan enable of the nearest functional flop
proc nearest_scan_enable {x y} {
  set best ""
  set best_distance -1
  foreach register [nearby_registers $x $y 20.0] {
    lassign $register register_x register_y pclk inst
    set se [$inst findITerm SE]
    if {$se eq "NULL" || [$se getNet] eq "NULL"} {
      continue
    }
    set distance [expr {abs($register_x - $x) + abs($register_y - $y)}]
    if {$best_distance < 0 || $distance < $best_distance} {
      set best [$se getNet]
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    set best $::scan_en_net
  }
  return $best
}

proc new_spare {name cell x y} {
  set master [[ord::get_db] findMaster $cell]
  if {$master eq "NULL"} {
    error "spares: no cell $cell"
  }
  set inst [odb::dbInst_create [ord::get_db_block] $master $name]
  $inst setLocation [expr {round($x * $::dbu)}] [expr {round($y * $::dbu)}]
  $inst setPlacementStatus PLACED
  return $inst
}

# Cells
# Each cluster's cells start in one line about the grid point. Gate inputs
# and flop D pins go on the cluster's tie-low net, and gate outputs stay
# open. Flops get the clock port's net, which the tree builder then treats
# as any ungated register, and their own QN on SI until the chains are
# stitched.
set spares {}
foreach cluster $clusters {
  lassign $cluster name x y clock
  set cell_x [expr {$x - 3.0}]
  set zero_tie [new_spare spare_${name}_tielo $spare_tie_low $cell_x $y]
  set zero [odb::dbNet_create $block spare_${name}_zero]
  [$zero_tie findITerm L] connect $zero
  set one_tie [new_spare spare_${name}_tiehi $spare_tie_high [expr {$cell_x + 0.5}] $y]
  set one [odb::dbNet_create $block spare_${name}_one]
  [$one_tie findITerm H] connect $one
  lappend spares $zero_tie $one_tie
  set cell_x [expr {$cell_x + 1.0}]

  foreach {type cell count} $spare_cells {
    for {set copy 0} {$copy < $count} {incr copy} {
      set inst [new_spare spare_${name}_${type}_$copy $cell $cell_x $y]
      set cell_x [expr {$cell_x + [[$inst getMaster] getWidth] / double($dbu)}]
      lappend spares $inst
      if {$type eq "flop"} {
        [$inst findITerm CLK] connect $clock_net($clock)
        [$inst findITerm D] connect $zero
        [$inst findITerm SE] connect [nearest_scan_enable $x $y]
        set qn [odb::dbNet_create $block spare_${name}_${type}_${copy}_qn]
        [$inst findITerm QN] connect $qn
        [$inst findITerm SI] connect $qn
        continue
      }
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
          $iterm connect $zero
        }
      }
    }
  }
}
global_connect

# Legalization of the spares alone
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && ![string match spare_* [$inst getName]]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# Repair keeps its hands off the spare gates, the ties and their nets. The
# flops stay free, since the tree builder stops on a register it may not
# touch, and hold repair must be able to pad their SI pins like any other.
foreach inst $spares {
  $inst setPlacementStatus FIRM
  if {![string match *_flop_* [$inst getName]]} {
    $inst setDoNotTouch 1
  }
}
foreach cluster $clusters {
  set name [lindex $cluster 0]
  [$block findNet spare_${name}_zero] setDoNotTouch 1
  [$block findNet spare_${name}_one] setDoNotTouch 1
}

# Cluster list
set report [open $out/spare_clusters.txt w]
puts $report "# cluster x_um y_um clock cells (grid point; cells are legalized around it)"
set moved 0.0
foreach cluster $clusters {
  lassign $cluster name x y clock
  set cells 0
  foreach inst [$block getInsts] {
    if {[string match spare_${name}_* [$inst getName]]} {
      incr cells
      lassign [$inst getLocation] cell_x cell_y
      set moved [expr {max($moved, hypot($cell_x / double($dbu) - $x, $cell_y / double($dbu) - $y))}]
    }
  }
  puts $report [format "%s %.2f %.2f %s %d" $name $x $y $clock $cells]
}
close $report
puts [format "spares: %d clusters, %d cells, %d on pclk; farthest cell %.1f um from its grid point" \
  [llength $clusters] [llength $spares] [llength [lsearch -all -index 3 $clusters pclk]] $moved]

write_db $out/tsu.odb
write_def $out/tsu.def
write_verilog $out/tsu.v
