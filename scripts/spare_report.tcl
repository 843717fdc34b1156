# Spare cells of a tsu layout against the spare plan; exits 1 on any miss
#
# DEF, PLATFORM_DIR, TSU_SPARE_PITCH, TSU_MACRO_HALO, TSU_SPARE_REACH and
# SCAN_CHAINS come from the environment, OUT names the report. With
# USED_ALLOWED=1 (an ECO layout) a spare whose pins were taken is listed as
# used, and the distances count the free spares alone.
set platform $::env(PLATFORM_DIR)
set reach $::env(TSU_SPARE_REACH)
set used_allowed [expr {[info exists ::env(USED_ALLOWED)] && $::env(USED_ALLOWED) eq "1"}]
source [file dirname [info script]]/../flow/tsu/spare_plan.tcl

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram7_64x256.lef
read_def $::env(DEF)

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set misses {}
set lines {}
proc miss {text} {
  lappend ::misses $text
  puts "MISS: $text"
}
proc say {text} {
  lappend ::lines $text
  puts $text
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc loads_of {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

proc is_tied {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    return 0
  }
  set driver [driver_of $net]
  expr {$driver ne "" && [string match TIE* [[[$driver getInst] getMaster] getName]]}
}

# Single-input cell: its one connected input pin, else empty
proc through_input {inst} {
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend inputs $iterm
    }
  }
  expr {[llength $inputs] == 1 ? [lindex $inputs 0] : ""}
}

# Clock port that a clock pin reaches through buffers and inverters alone
proc free_clock_root {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$net ne "NULL" && $depth < 40} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver [driver_of $net]
    if {$driver eq ""} {
      return ""
    }
    set cell [[[$driver getInst] getMaster] getName]
    if {![regexp {^(BUF|INV|HB|CKINV)} $cell]} {
      return ""
    }
    set input [through_input [$driver getInst]]
    if {$input eq ""} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

# Flop or port whose output reaches a pin through buffers and inverters alone
proc scan_predecessor {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$net ne "NULL" && $depth < 40} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver [driver_of $net]
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      return [string map {\\ {}} [$inst getName]]
    }
    if {![regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]]} {
      return ""
    }
    set net [[through_input $inst] getNet]
  }
  return ""
}

# Chains as stitched
set chain_clock {}
set chain_previous {}
set channel [open $::env(SCAN_CHAINS)]
set previous ""
set previous_chain ""
while {[gets $channel line] >= 0} {
  if {[string match #* $line]} {
    continue
  }
  lassign $line chain clock position name
  if {$chain ne $previous_chain} {
    set previous "scan_in\[$chain\]"
    set previous_chain $chain
  }
  dict set chain_clock $name $clock
  dict set chain_previous $name $previous
  set previous $name
}
close $channel

# Spares by cluster and type
set plan [spare_grid]
set cells_of_type {}
foreach {type cell count} $spare_cells {
  dict set cells_of_type $type $cell
}
dict set cells_of_type tielo $spare_tie_low
dict set cells_of_type tiehi $spare_tie_high
set free_spares {}
set used_spares {}
set counts {}
foreach point $plan {
  lassign $point cluster
  foreach {type cell count} [concat $spare_cells [list tielo $spare_tie_low 1 tiehi $spare_tie_high 1]] {
    for {set copy 0} {$copy < $count} {incr copy} {
      set name [expr {$type in {tielo tiehi} ? "spare_${cluster}_$type" : "spare_${cluster}_${type}_$copy"}]
      set inst [$block findInst $name]
      if {$inst eq "NULL"} {
        miss "$name is missing"
        continue
      }
      if {[[$inst getMaster] getName] ne $cell} {
        miss "$name is a [[$inst getMaster] getName], the plan has $cell"
      }
      dict incr counts $type
      set used 0
      set faults {}
      if {$type eq "tielo" || $type eq "tiehi"} {
        foreach iterm [$inst getITerms] {
          if {[$iterm isOutputSignal] && [$iterm getNet] eq "NULL"} {
            lappend faults "output has no net"
          }
        }
      } elseif {$type eq "flop"} {
        set clock [free_clock_root [$inst findITerm CLK]]
        if {$clock eq ""} {
          lappend faults "CLK is not on the ungated tree of a clock port"
        }
        if {![is_tied [$inst findITerm D]]} {
          set used 1
        }
        if {![dict exists $chain_clock $name]} {
          lappend faults "not in a scan chain"
        } else {
          if {[dict get $chain_clock $name] ne $clock} {
            lappend faults "on the $clock tree but in a [dict get $chain_clock $name] chain"
          }
          set expected [dict get $chain_previous $name]
          set found [scan_predecessor [$inst findITerm SI]]
          if {$found ne $expected} {
            lappend faults "SI comes from '$found', the chain has $expected"
          }
        }
        set se [$inst findITerm SE]
        if {[$se getNet] eq "NULL"} {
          lappend faults "SE is open"
        }
      } else {
        foreach iterm [$inst getITerms] {
          if {[$iterm isInputSignal] && ![is_tied $iterm]} {
            set used 1
          }
          if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [llength [loads_of [$iterm getNet]]]} {
            set used 1
          }
        }
      }
      if {[llength $faults]} {
        miss "$name: [join $faults {; }]"
      }
      if {$used} {
        lappend used_spares $name
        if {!$used_allowed} {
          miss "$name is connected to logic (inputs not all tied or output loaded)"
        }
      } else {
        dict lappend free_spares $type $inst
      }
    }
  }
}

# Spares outside the plan
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]] && ![regexp {^spare_c(\d+)_} [$inst getName]]} {
    miss "[$inst getName] is not a planned spare"
  }
}

# Distance from the standard-cell area to the nearest free spare of each type
# Rows stop a halo short of the macros, so the rows are the standard-cell
# area. Points every 2 um along every third row, and each row's ends.
set samples {}
set row_index 0
foreach row [$block getRows] {
  if {$row_index % 3 == 0} {
    set box [$row getBBox]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    set x0 [expr {[$box xMin] / double($dbu)}]
    set x1 [expr {[$box xMax] / double($dbu)}]
    for {set x $x0} {$x < $x1} {set x [expr {$x + 2.0}]} {
      lappend samples $x $y
    }
    lappend samples $x1 $y
  }
  incr row_index
}

say [format "%-6s %-22s %6s %6s %6s %10s  %s" type cell planned placed free "reach um" "farthest point"]
foreach type [concat [dict keys $cells_of_type]] {
  set centres {}
  if {[dict exists $free_spares $type]} {
    foreach inst [dict get $free_spares $type] {
      set box [$inst getBBox]
      lappend centres [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    }
  }
  set worst 0.0
  set worst_point {}
  if {[llength $centres]} {
    foreach {x y} $samples {
      set nearest 1e9
      foreach {spare_x spare_y} $centres {
        set distance [expr {hypot($x - $spare_x, $y - $spare_y)}]
        if {$distance < $nearest} {
          set nearest $distance
        }
      }
      if {$nearest > $worst} {
        set worst $nearest
        set worst_point [format "(%.1f, %.1f)" $x $y]
      }
    }
  } else {
    set worst 1e9
  }
  set planned [expr {$type in {tielo tiehi} ? [llength $plan] : [llength $plan] * [lindex $spare_cells [expr {[lsearch -exact $spare_cells $type] + 2}]]}]
  say [format "%-6s %-22s %6d %6d %6d %10.1f  %s" $type [dict get $cells_of_type $type] $planned \
    [expr {[dict exists $counts $type] ? [dict get $counts $type] : 0}] [expr {[llength $centres] / 2}] $worst $worst_point]
  if {$worst > $reach} {
    miss [format "%s: a point of the standard-cell area lies %.1f um from the nearest free one, over %.1f" $type $worst $reach]
  }
}
say "[llength $plan] clusters, [llength $used_spares] spares used: [join $used_spares { }]"

set report [open $::env(OUT) w]
puts $report [join $lines \n]
foreach text $misses {
  puts $report "MISS: $text"
}
puts $report [expr {[llength $misses] ? "spare report: FAIL, [llength $misses] misses" : "spare report: PASS"}]
close $report
if {[llength $misses]} {
  puts "spare report: FAIL, [llength $misses] misses"
  exit 1
}
puts "spare report: PASS"
