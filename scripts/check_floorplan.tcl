# Holds a placed tsu DEF to the floorplan and scan plan; exits 1 on any miss
set platform $::env(PLATFORM_DIR)
set def [expr {[info exists ::env(DEF)] ? $::env(DEF) : "build/place/tsu.def"}]
set west_end $::env(TSU_WEST_END)
set halo $::env(TSU_MACRO_HALO)
set target $::env(TSU_UTILIZATION)
set sync_pattern $::env(SYNC_FIRST_STAGE)
set stitched [expr {[info exists ::env(SCAN_STITCHED)] ? $::env(SCAN_STITCHED) : 1}]
set top_layer M7
source [file dirname [info script]]/../flow/lib/macros.tcl

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram7_64x256.lef
read_def $def

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set misses {}
proc miss {text} {
  lappend ::misses $text
  puts "MISS: $text"
}
proc um {value} {
  return [expr {double($value) / $::dbu}]
}

# Utilization
# Cells, taps and macros over the core, as sign-off counts it. Placement
# repair may add up to 8 points to the floorplan's target.
set used 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[string match FILLER* [$master getName]] || [string match DECAP* [$master getName]]} {
    continue
  }
  set used [expr {$used + double([$master getWidth]) * [$master getHeight]}]
}
set utilization [expr {$used / ([$core dx] * double([$core dy]))}]
puts [format "utilization %.1f%% (target %.0f%%)" [expr {100 * $utilization}] [expr {100 * $target}]]
if {$utilization < $target - 0.03 || $utilization > $target + 0.08} {
  miss [format "utilization %.1f%% is off the %.0f%% target" [expr {100 * $utilization}] [expr {100 * $target}]]
}
set aspect [expr {double([$die dx]) / [$die dy]}]
if {abs($aspect - 5.0) > 0.1} {
  miss [format "die aspect %.2f is not 5:1" $aspect]
}

# Macros: legal, unturned, in one row on rows under the north edge
foreach fault [macro_faults] {
  miss $fault
}
set macros [block_macros]
if {[llength $macros] != 7} {
  miss "[llength $macros] macros, 7 expected"
}
set rows [$block getRows]
set row_height [[[lindex $rows 0] getSite] getHeight]
set site_width [[[lindex $rows 0] getSite] getWidth]
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getOrient] ni {R0 MY}} {
    miss "$name is placed [$inst getOrient], not R0 or MY"
  }
  if {([$box yMin] - [$core yMin]) % $row_height} {
    miss "$name does not start on a row"
  }
  if {([$box xMin] - [$core xMin]) % $site_width} {
    miss "$name is off the site grid"
  }
  if {[$core yMax] - [$box yMax] >= $row_height} {
    miss "$name is not against the north edge"
  }
  if {[um [$box xMin]] < $west_end} {
    miss "$name reaches into the west end"
  }
}

# Keep-outs: no standard cell within a halo of a macro
set halo_dbu [expr {round($halo * $dbu)}]
set intruders 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  foreach macro $macros {
    set keep [$macro getBBox]
    if {[$box xMax] > [$keep xMin] - $halo_dbu && [$box xMin] < [$keep xMax] + $halo_dbu
        && [$box yMax] > [$keep yMin] - $halo_dbu && [$box yMin] < [$keep yMax] + $halo_dbu} {
      if {[incr intruders] <= 5} {
        miss "[$inst getName] lies in the halo of [$macro getName]"
      }
    }
  }
}
if {$intruders > 5} {
  miss "[expr {$intruders - 5}] more cells in macro halos"
}

# Pin sides by interface
proc pin_side {bterm} {
  set box [$bterm getBBox]
  set die $::die
  if {[$box xMin] <= [$die xMin]} { return left }
  if {[$box xMax] >= [$die xMax]} { return right }
  if {[$box yMin] <= [$die yMin]} { return bottom }
  if {[$box yMax] >= [$die yMax]} { return top }
  return inside
}
set centre [expr {([$die xMin] + [$die xMax]) / 2}]
set west_dbu [expr {round($west_end * $dbu)}]
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set side [pin_side $bterm]
  set x [[$bterm getBBox] xCenter]
  if {[string match in_* $name]} {
    set ok [expr {$side eq "left"}]
  } elseif {[string match desc_* $name] || [string match rd0_* $name] || [string match rd1_* $name]} {
    set ok [expr {$side eq "bottom" && $x >= $west_dbu}]
  } elseif {$name in {clk rst_n}} {
    set ok [expr {$side eq "bottom" && abs($x - $centre) <= 10 * $dbu}]
  } elseif {[string match apb_* $name] || [string match scan_* $name] || $name in {pclk presetn}} {
    set ok [expr {$side eq "top" && $x <= $west_dbu}]
  } else {
    set ok 0
  }
  if {!$ok} {
    miss "pin $name is on the $side edge at x [format %.1f [um $x]], outside its interface's place"
  }
  foreach pin [$bterm getBPins] {
    foreach shape [$pin getBoxes] {
      set layer [$shape getTechLayer]
      if {[$layer getRoutingLevel] > [[$tech findLayer $top_layer] getRoutingLevel]} {
        miss "pin $name is on [$layer getName], above $top_layer"
      }
    }
  }
}

# Signal wires no higher than the routing top layer
# Regular wiring is read from the DEF's NETS section (special nets, the
# supply, are a section of their own), because wire shapes are not reachable
# from Tcl here.
set above {}
foreach layer [$tech getLayers] {
  if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] > [[$tech findLayer $top_layer] getRoutingLevel]} {
    lappend above [$layer getName]
  }
}
set channel [open $def r]
set in_nets 0
set net_name ""
while {[gets $channel line] >= 0} {
  if {!$in_nets} {
    if {[regexp {^NETS\s} $line]} {
      set in_nets 1
    }
    continue
  }
  if {[regexp {^END NETS} $line]} {
    break
  }
  if {[regexp {^\s*-\s+(\S+)} $line -> name]} {
    set net_name $name
  }
  foreach layer $above {
    if {[regexp "(ROUTED|NEW) $layer\\s" $line]} {
      miss "net $net_name is routed on $layer"
    }
  }
}
close $channel

# Clock domain of a sequential cell: the port that its clock pin traces back
# to, through buffers, inverters and clock gates.
proc clock_port {iterm} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return ""
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver ""
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set driver $other
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set inputs {}
    foreach pin [$inst getITerms] {
      if {[$pin isInputSignal]} {
        lappend inputs $pin
      }
    }
    if {[string match ICG* [[$inst getMaster] getName]]} {
      set iterm [$inst findITerm CLK]
    } elseif {[llength $inputs] == 1} {
      set iterm [lindex $inputs 0]
    } else {
      return ""
    }
  }
  return ""
}

# Scan: every sequential cell is a scan flop on exactly one chain
set flops {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^(DFF|SDF|ASYNC_DFF|DHL|DLL)} $master]} {
    if {![string match SDFH* $master]} {
      miss "[$inst getName] is a $master, not a scan flop"
    } else {
      dict set flops [$inst getName] ""
    }
  }
}

# Next scan flops after a net, through buffers and inverters that repair adds
proc next_scan_inputs {net} {
  set found {}
  set nets [list $net]
  for {set index 0} {$index < [llength $nets]} {incr index} {
    foreach iterm [[lindex $nets $index] getITerms] {
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[$iterm isOutputSignal]} {
        continue
      }
      if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "SI"} {
        lappend found $inst
      } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
            lappend nets [$out getNet]
          }
        }
      }
    }
  }
  return $found
}
proc reaches_port {net port} {
  set nets [list $net]
  for {set index 0} {$index < [llength $nets]} {incr index} {
    set current [lindex $nets $index]
    foreach bterm [$current getBTerms] {
      if {[$bterm getName] eq $port} {
        return 1
      }
    }
    foreach iterm [$current getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isOutputSignal] && [regexp {^(BUF|INV|CKINV|HB)} [[$inst getMaster] getName]]} {
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
            lappend nets [$out getNet]
          }
        }
      }
    }
  }
  return 0
}

# Before the chains are stitched, each scan flop's SI is tied to its own QN,
# where repair may have put buffers between them.
proc si_source {flop} {
  set net [[$flop findITerm SI] getNet]
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    if {![regexp {^(BUF|INV|CKINV|HB)} [[$inst getMaster] getName]]} {
      return $driver
    }
    set net "NULL"
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        set net [$iterm getNet]
      }
    }
  }
  return ""
}
if {!$stitched} {
  set loose 0
  dict for {name chain} $flops {
    set flop [$block findInst $name]
    if {[si_source $flop] ne [$flop findITerm QN]} {
      if {[incr loose] <= 5} {
        miss "$name has its SI off its own QN before stitching"
      }
    }
  }
  if {$loose > 5} {
    miss "[expr {$loose - 5}] more flops with SI off their own QN"
  }
  for {set chain 0} {$chain < 8} {incr chain} {
    set port [$block findBTerm "scan_in\[$chain\]"]
    if {$port ne "NULL" && [$port getNet] ne "NULL" && [llength [[$port getNet] getITerms]]} {
      miss "scan_in\[$chain\] drives cells before stitching"
    }
  }
  puts "scan flops [dict size $flops], not yet stitched"
}

set chained 0
for {set chain 0} {$stitched && $chain < 8} {incr chain} {
  set want [expr {$chain < 7 ? "clk" : "pclk"}]
  set port [$block findBTerm "scan_in\[$chain\]"]
  if {$port eq "NULL" || [$port getNet] eq "NULL"} {
    miss "scan_in\[$chain\] drives nothing"
    continue
  }
  set net [$port getNet]
  set last ""
  set length 0
  while 1 {
    set next [next_scan_inputs $net]
    if {[llength $next] == 0} {
      break
    }
    if {[llength $next] > 1} {
      miss "chain $chain forks after [expr {$last eq {} ? {its scan_in} : [$last getName]}]"
      break
    }
    set flop [lindex $next 0]
    set name [$flop getName]
    if {![dict exists $flops $name] || [dict get $flops $name] ne ""} {
      miss "chain $chain meets $name twice or off the flop list"
      break
    }
    dict set flops $name $chain
    set domain [clock_port [$flop findITerm CLK]]
    if {$domain ne $want} {
      miss "chain $chain ($want) holds $name clocked from '$domain'"
    }
    set last $flop
    set net [[$flop findITerm QN] getNet]
    incr length
    incr chained
  }
  if {$last eq ""} {
    miss "chain $chain is empty"
    continue
  }
  if {![reaches_port $net "scan_out\[$chain\]"]} {
    miss "chain $chain does not end at scan_out\[$chain\]"
  }
  if {[string match $sync_pattern [$last getName]]} {
    miss "chain $chain ends on the synchronizer stage [$last getName]"
  }
  puts "chain $chain on $want: $length flops, last [$last getName]"
  if {$want eq "clk"} {
    lappend clk_lengths $length
  }
}
if {$stitched && [info exists clk_lengths]} {
  set sorted [lsort -integer $clk_lengths]
  if {[lindex $sorted end] - [lindex $sorted 0] > 1} {
    miss "the clk chains differ in length: [join $clk_lengths {, }] flops"
  }
}
if {$stitched} {
  set loose 0
  dict for {name chain} $flops {
    if {$chain eq "" && [incr loose] <= 5} {
      miss "$name is on no chain"
    }
  }
  if {$loose > 5} {
    miss "[expr {$loose - 5}] more flops on no chain"
  }
  puts "scan flops [dict size $flops], chained $chained"
}

if {[llength $misses]} {
  puts "check_floorplan: [llength $misses] misses"
  exit 1
}
puts "check_floorplan: all checks met"
exit 0
