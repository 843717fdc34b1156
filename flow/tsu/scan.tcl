# Full scan for tsu: flop swap after the floorplan, stitching after the clock tree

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

# Chain order
# Flops are taken in the order of their clock tree: depth first from the root,
# so that consecutive flops share a leaf net, and a hop between leaves goes to
# a sibling, whose clock path splits off latest. Hold on a shift path rests on
# the clock path that launch and capture do not share, and two leaves that split
# at the root differ by the derate on their whole insertion delay even when
# their mean arrivals agree. Before the tree, the nets behind the clock port
# and the clock gates serve as the tree.

# Clock net ahead of a clock net: through the CLK pin of a clock gate, or the
# one input of a buffer or inverter; empty at a port or an unknown driver
proc scan_clock_parent {net} {
  if {[llength [$net getBTerms]]} {
    return ""
  }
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
  if {[string match ICG* [[$inst getMaster] getName]]} {
    set input [$inst findITerm CLK]
  } else {
    set inputs {}
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend inputs $iterm
      }
    }
    if {[llength $inputs] != 1} {
      return ""
    }
    set input [lindex $inputs 0]
  }
  set parent [$input getNet]
  expr {$parent eq "NULL" ? "" : $parent}
}

# Position of a flop in um
proc scan_location {flop} {
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  lassign [$flop getLocation] x y
  list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]
}

# The clock tree of a set of flops: nets by name, children and flops of each
# net, subtree centroids, and the roots.
proc scan_clock_tree {flops} {
  namespace eval ::scan_tree {}
  set ::scan_tree::net {}
  set ::scan_tree::children {}
  set ::scan_tree::flops {}
  set ::scan_tree::centroid {}
  set ::scan_tree::roots {}
  foreach flop $flops {
    set net [[$flop findITerm CLK] getNet]
    if {$net eq "NULL"} {
      error "scan: [$flop getName] has no clock net"
    }
    dict lappend ::scan_tree::flops [$net getName] $flop
    while {![dict exists $::scan_tree::net [$net getName]]} {
      dict set ::scan_tree::net [$net getName] $net
      set parent [scan_clock_parent $net]
      if {$parent eq ""} {
        lappend ::scan_tree::roots [$net getName]
        break
      }
      dict lappend ::scan_tree::children [$parent getName] [$net getName]
      set net $parent
    }
  }
  foreach root $::scan_tree::roots {
    scan_subtree_centroid $root
  }
}

proc scan_subtree_centroid {name} {
  set sum_x 0.0
  set sum_y 0.0
  set count 0
  if {[dict exists $::scan_tree::flops $name]} {
    foreach flop [dict get $::scan_tree::flops $name] {
      lassign [scan_location $flop] x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
      incr count
    }
  }
  if {[dict exists $::scan_tree::children $name]} {
    foreach child [dict get $::scan_tree::children $name] {
      lassign [scan_subtree_centroid $child] x y weight
      set sum_x [expr {$sum_x + $x * $weight}]
      set sum_y [expr {$sum_y + $y * $weight}]
      incr count $weight
    }
  }
  set centroid [list [expr {$sum_x / max($count, 1)}] [expr {$sum_y / max($count, 1)}] $count]
  dict set ::scan_tree::centroid $name $centroid
  return $centroid
}

# Items of a tree node in walking order from (x, y): the nearest first, then
# the nearest to that. A node with very many items (the clock port before the
# tree) is taken in a serpentine over 10 um bands instead.
proc scan_node_items {name x y} {
  set items {}
  if {[dict exists $::scan_tree::flops $name]} {
    foreach flop [dict get $::scan_tree::flops $name] {
      lappend items [concat flop $flop [scan_location $flop]]
    }
  }
  if {[dict exists $::scan_tree::children $name]} {
    foreach child [dict get $::scan_tree::children $name] {
      lappend items [concat net $child [lrange [dict get $::scan_tree::centroid $child] 0 1]]
    }
  }
  if {[llength $items] > 400} {
    set keyed {}
    foreach item $items {
      lassign $item kind object item_x item_y
      set band [expr {int($item_y / 10.0)}]
      lappend keyed [list $band [expr {$band % 2 ? -$item_x : $item_x}] $item]
    }
    set ordered {}
    foreach entry [lsort -integer -index 0 [lsort -real -index 1 $keyed]] {
      lappend ordered [lindex $entry 2]
    }
    return $ordered
  }
  set ordered {}
  while {[llength $items]} {
    set best 0
    set best_distance -1
    set index 0
    foreach item $items {
      set distance [expr {abs([lindex $item 2] - $x) + abs([lindex $item 3] - $y)}]
      if {$best_distance < 0 || $distance < $best_distance} {
        set best $index
        set best_distance $distance
      }
      incr index
    }
    set item [lindex $items $best]
    set items [lreplace $items $best $best]
    lappend ordered $item
    lassign $item kind object x y
  }
  return $ordered
}

# Depth-first walk: appends the flops under a net to ::scan_tree::order and
# returns where the walk ended.
proc scan_walk {name x y} {
  foreach item [scan_node_items $name $x $y] {
    lassign $item kind object item_x item_y
    if {$kind eq "flop"} {
      lappend ::scan_tree::order $object
      set x $item_x
      set y $item_y
    } else {
      lassign [scan_walk $object $x $y] x y
    }
  }
  list $x $y
}

# Scan flops of one clock in tree order, starting nearest to (x, y)
proc scan_flops_in_tree_order {clock x y} {
  set flops {}
  foreach cell [all_registers -clock $clock -edge_triggered] {
    set inst [sta::sta_to_db_inst $cell]
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      lappend flops $inst
    }
  }
  if {[llength $flops] == 0} {
    error "scan: no scan flops on $clock"
  }
  scan_clock_tree $flops
  set ::scan_tree::order {}
  set roots {}
  foreach root $::scan_tree::roots {
    lappend roots [concat net $root [lrange [dict get $::scan_tree::centroid $root] 0 1]]
  }
  foreach item $roots {
    lassign [scan_walk [lindex $item 1] $x $y] x y
  }
  if {[llength $::scan_tree::order] != [llength $flops]} {
    error "scan: the tree walk of $clock met [llength $::scan_tree::order] of [llength $flops] flops"
  }
  return $::scan_tree::order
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

# Centre of a port's pin in um
proc scan_port_location {name} {
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set box [[[ord::get_db_block] findBTerm $name] getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
}

# Each chain starts on its flop nearest to its scan_in pin and ends on the one
# nearest to its scan_out pin, so that the long hops stay inside the chain,
# where only shift timing applies. The end is never a synchronizer's first
# stage, which may go metastable.
proc scan_near_pins {chain index pattern} {
  lassign [scan_port_location "scan_out\[$index\]"] out_x out_y
  set best_tail -1
  set position 0
  foreach flop $chain {
    lassign [scan_location $flop] x y
    set distance [expr {abs($x - $out_x) + abs($y - $out_y)}]
    if {![string match $pattern [$flop getName]] && ($best_tail < 0 || $distance < $tail_distance)} {
      set best_tail $position
      set tail_distance $distance
    }
    incr position
  }
  if {$best_tail < 0} {
    error "scan: every flop of chain $index matches $pattern"
  }
  set tail [lindex $chain $best_tail]
  set chain [lreplace $chain $best_tail $best_tail]

  lassign [scan_port_location "scan_in\[$index\]"] in_x in_y
  set best_head -1
  set position 0
  foreach flop $chain {
    lassign [scan_location $flop] x y
    set distance [expr {abs($x - $in_x) + abs($y - $in_y)}]
    if {$best_head < 0 || $distance < $head_distance} {
      set best_head $position
      set head_distance $distance
    }
    incr position
  }
  set head [lindex $chain $best_head]
  set chain [lreplace $chain $best_head $best_head]
  return [concat [list $head] $chain [list $tail]]
}

# The netlist drives scan_out through a buffer from a tie cell. The chain's
# last QN takes that buffer's input, and the tie goes once it drives nothing.
# A scan port without a buffer of its own gets one of the same cell, as every
# port that switches must have one.
set scan_port_buffer BUFx2_ASAP7_75t_L

proc scan_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc scan_is_buffer {inst} {
  set cell [get_lib_cells -quiet */[[$inst getMaster] getName]]
  expr {$cell ne "" && [get_property [lindex $cell 0] is_buffer]}
}

# Removes the buffers, inverters and tie cells ahead of a net that drive
# nothing any more; any other driver stays.
proc scan_remove_unloaded {net} {
  while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
    set loads 0
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} {
        incr loads
      }
    }
    if {$loads} {
      return
    }
    set driver [scan_driver $net]
    if {$driver eq ""} {
      return
    }
    set inst [$driver getInst]
    set cell [lindex [get_lib_cells -quiet */[[$inst getMaster] getName]] 0]
    if {$cell eq "" || !([get_property $cell is_buffer] || [get_property $cell is_inverter]
                         || [string match TIE* [[$inst getMaster] getName]])} {
      return
    }
    set next "NULL"
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        set next [$iterm getNet]
      }
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]} {
        $iterm disconnect
      }
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    set net $next
  }
}

proc scan_port_net {name} {
  set block [ord::get_db_block]
  set port [$block findBTerm $name]
  set net [$port getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block [string map {[ _ ] {}} $name]]
    $port connect $net
  }
  return $net
}

# A new port buffer from one net to another, near the port's pin
proc scan_port_buffer {name input output} {
  set block [ord::get_db_block]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set buffer_name "[string map {[ _ ] {}} $name]_buffer"
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::scan_port_buffer] $buffer_name]
  foreach iterm [$buffer getITerms] {
    if {[$iterm isInputSignal]} {
      $iterm connect $input
    } elseif {[$iterm isOutputSignal]} {
      $iterm connect $output
    }
  }
  set core [$block getCoreArea]
  lassign [scan_port_location $name] x y
  set x [expr {min(max(round($x * $dbu), [$core xMin]), [$core xMax] - [[$buffer getMaster] getWidth])}]
  set y [expr {min(max(round($y * $dbu), [$core yMin]), [$core yMax] - [[$buffer getMaster] getHeight])}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  puts "scan: $buffer_name buffers $name"
  return $buffer
}

# Net that drives the first SI of a chain: behind the port's buffer
proc scan_source {name} {
  set net [scan_port_net $name]
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      lappend loads $iterm
    }
  }
  if {[llength $loads] == 1 && [scan_is_buffer [[lindex $loads 0] getInst]]} {
    foreach iterm [[[lindex $loads 0] getInst] getITerms] {
      if {[$iterm isOutputSignal]} {
        return [$iterm getNet]
      }
    }
  }
  if {[llength $loads]} {
    error "scan: $name already drives [llength $loads] pins"
  }
  set block [ord::get_db_block]
  set source [odb::dbNet_create $block "[string map {[ _ ] {}} $name]_buffered"]
  scan_port_buffer $name $net $source
  return $source
}

proc scan_take_port {name net} {
  set block [ord::get_db_block]
  set port [$block findBTerm $name]
  set port_net [scan_port_net $name]
  set driver [scan_driver $port_net]
  if {$driver ne "" && [scan_is_buffer [$driver getInst]]} {
    foreach iterm [[$driver getInst] getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        set old [$iterm getNet]
        $iterm disconnect
        $iterm connect $net
        scan_remove_unloaded $old
      }
    }
    return
  }
  $port disconnect
  scan_remove_unloaded $port_net
  set port_net [odb::dbNet_create $block "[string map {[ _ ] {}} $name]_buffered"]
  $port connect $port_net
  scan_port_buffer $name $net $port_net
}

# Chains 0 to 6 share the flops of clk, chain 7 holds those of pclk. The chain
# file lists each flop as "chain clock position instance".
proc scan_stitch_chains {chain_file} {
  set block [ord::get_db_block]
  set pattern $::env(SYNC_FIRST_STAGE)
  lassign [scan_port_location "scan_in\[0\]"] x y
  set plan {}
  foreach chain [scan_split [scan_flops_in_tree_order clk $x $y] 7] {
    lappend plan clk $chain
  }
  lappend plan pclk [scan_flops_in_tree_order pclk $x $y]

  set report [open $chain_file w]
  puts $report "# chain clock position instance (SI from the previous QN; each flop inverts)"
  set index 0
  foreach {clock chain} $plan {
    set chain [scan_near_pins $chain $index $pattern]
    set source [scan_source "scan_in\[$index\]"]
    set position 0
    foreach flop $chain {
      set si [$flop findITerm SI]
      set old [$si getNet]
      $si disconnect
      scan_remove_unloaded $old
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
