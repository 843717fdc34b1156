# Descriptor flags LAST (desc_data[219]) and FIRST (desc_data[220]) on spare cells
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

proc find_register {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    error "eco logic: no register $name"
  }
  return $inst
}

proc pin_net {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    error "eco logic: [$inst getName] has no net on $pin"
  }
  return [$iterm getNet]
}

proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc is_repeater {inst} {
  regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]
}

proc pin_location {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    set box [[$iterm getInst] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  list $x $y
}

proc distance {a b} {
  expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

# Root of a signal: back through buffers and inverters, with the count of
# inversions on the way
proc signal_root {net} {
  set inversions 0
  while {[set pin [driver $net]] ne "NULL" && [is_repeater [$pin getInst]]} {
    set inst [$pin getInst]
    if {[string match INV* [[$inst getMaster] getName]]} {
      incr inversions
    }
    set net [pin_net $inst A]
  }
  list $net $inversions
}

# Registers
set last_flop [find_register {u_plane_path.u_sequencer.seq_job_last\[2\]$_DFF_P_}]
set valid_flop [find_register {u_plane_path.u_write_stage.desc_valid$_DFF_P_}]
set data_last [find_register {u_plane_path.u_write_stage.desc_data\[219\]$_DFF_P_}]
set data_first [find_register {u_plane_path.u_write_stage.desc_data\[220\]$_DFF_P_}]
set last_n [pin_net $last_flop QN]
set load [pin_net $valid_flop D]

# Pipeline clear
# The gate ahead of desc_valid's D (behind any hold buffer) takes the clear
# among its inputs. The clear's buffer tree is the one whose root is driven
# from the core reset's registers.
set load_gate [[driver [lindex [signal_root $load] 0]] getInst]
if {![regexp {^AND[2-5]x} [[$load_gate getMaster] getName]]} {
  error "eco logic: desc_valid's D comes from [[$load_gate getMaster] getName], not an AND gate"
}
set clear_root ""
foreach iterm [$load_gate getITerms] {
  if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
    continue
  }
  lassign [signal_root [$iterm getNet]] root inversions
  set root_driver [driver $root]
  if {$root_driver eq "NULL"} {
    continue
  }
  set cone [list [$root_driver getInst]]
  for {set level 0} {$level < 3} {incr level} {
    set next {}
    foreach inst $cone {
      if {[string match {u_core_reset.*} [$inst getName]]} {
        set clear_root $root
        set clear_inversions $inversions
      }
      foreach input [$inst getITerms] {
        if {[$input isInputSignal] && [$input getNet] ne "NULL" && [driver [$input getNet]] ne "NULL"} {
          lappend next [[driver [$input getNet]] getInst]
        }
      }
    }
    set cone $next
  }
}
if {$clear_root eq ""} {
  error "eco logic: no input of [$load_gate getName] comes from the core reset"
}

# At the AND gate the clear is low-active, so the nets of the tree with the
# other parity carry it high-active.
set clear_nets {}
set todo [list [list $clear_root [expr {($clear_inversions + 1) % 2}]]]
while {[llength $todo] > 0} {
  lassign [lindex $todo 0] net parity
  set todo [lrange $todo 1 end]
  if {$parity == 0} {
    lappend clear_nets $net
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [is_repeater $inst]} {
      set inverting [string match INV* [[$inst getMaster] getName]]
      lappend todo [list [pin_net $inst Y] [expr {($parity + $inverting) % 2}]]
    }
  }
}
puts "eco logic: clear from [$clear_root getName], [llength $clear_nets] nets high-active:\
  [lmap net $clear_nets {$net getName}]"

# Spares
# A spare is free while all its inputs are on its cluster's tie-low net and
# its output drives nothing. Only flops on the ungated core clock can hold
# first_pending.
set spares {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![regexp {^spare_c(\d+)_(inv|buf|nand2|nor2|aoi21|oai21|xnor2|flop)_\d+$} [$inst getName] -> cluster kind]} {
    continue
  }
  set zero "spare_c${cluster}_zero"
  set free 1
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial] || ($kind eq "flop" && [[$iterm getMTerm] getName] in {CLK SE SI QN})} {
      continue
    }
    if {[$iterm isInputSignal] ? [$net getName] ne $zero : [llength [$net getITerms]] > 1} {
      set free 0
    }
  }
  if {$kind eq "flop"} {
    lassign [signal_root [pin_net $inst CLK]] clock_root
    if {[llength [$clock_root getBTerms]] == 0 || [[lindex [$clock_root getBTerms] 0] getName] ne "clk"} {
      set free 0
    }
  }
  if {$free} {
    dict lappend spares $kind $inst
  }
}
foreach kind {inv aoi21 oai21 flop} {
  if {![dict exists $spares $kind]} {
    error "eco logic: no free spare $kind"
  }
}

# Gates
# desc_last is seq_job_last[2], so an inverter from that flop's QN feeds
# desc_data[219]. A spare flop holds first_pending, which the pipeline clear
# sets and each descriptor load replaces with desc_last. The D of desc_valid
# already carries load = desc_load & ~clear, and with first_n on the spare
# flop's QN
#   next = clear | (load & last) | (~load & first)
#        = OAI21(load, first_n, AOI21(load, last, clear))
# A second inverter from first_n feeds desc_data[220].
set gates {
  last    inv
  set_n   aoi21
  next    oai21
  pending flop
  first   inv
}
set gate_pins {
  last    {A last_n Y desc_last}
  set_n   {A1 load A2 desc_last B clear Y first_set_n}
  next    {A1 load A2 first_n B first_set_n Y first_next}
  pending {D first_next QN first_n}
  first   {A first_n Y first_pending}
}

# Places
# Each new gate goes to the mean of the pins it connects, found by relaxation
# from the middle of the fixed pins; then it takes the nearest free spare of
# its kind. The clear is tapped later, where the AOI21 lands.
set fixed [dict create \
  last_n [pin_location [$last_flop findITerm QN]] \
  load [pin_location [$valid_flop findITerm D]] \
  desc_last [pin_location [$data_last findITerm D]] \
  first_pending [pin_location [$data_first findITerm D]]]
set sum_x 0
set sum_y 0
dict for {signal location} $fixed {
  set sum_x [expr {$sum_x + [lindex $location 0]}]
  set sum_y [expr {$sum_y + [lindex $location 1]}]
}
set places {}
foreach gate [dict keys $gates] {
  dict set places $gate [list [expr {$sum_x / [dict size $fixed]}] [expr {$sum_y / [dict size $fixed]}]]
}
for {set round 0} {$round < 50} {incr round} {
  dict for {gate pins} $gate_pins {
    set points {}
    foreach {pin signal} $pins {
      if {[dict exists $fixed $signal]} {
        lappend points [dict get $fixed $signal]
      }
      dict for {other other_pins} $gate_pins {
        if {$other ne $gate && $signal in [dict values $other_pins]} {
          lappend points [dict get $places $other]
        }
      }
    }
    set x 0
    set y 0
    foreach point $points {
      set x [expr {$x + [lindex $point 0]}]
      set y [expr {$y + [lindex $point 1]}]
    }
    dict set places $gate [list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]]
  }
}

# Nearest spares, the scarce flop first
set mapped {}
foreach gate {pending set_n next last first} {
  set kind [dict get $gates $gate]
  set best ""
  foreach spare [dict get $spares $kind] {
    set box [$spare getBBox]
    set place [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    set cost [distance $place [dict get $places $gate]]
    if {$best eq "" || $cost < $best_cost} {
      set best $spare
      set best_cost $cost
    }
  }
  if {$best eq ""} {
    error "eco logic: no free spare $kind left for $gate"
  }
  dict set spares $kind [lsearch -all -inline -not -exact [dict get $spares $kind] $best]
  dict set mapped $gate $best
  puts [format "eco logic: %-8s on %-20s %6.1f um from its place" $gate [$best getName] \
    [expr {double($best_cost) / $dbu}]]
}

# Clear tap: the high-active net with a pin nearest the AOI21
set set_place [pin_location [[dict get $mapped set_n] findITerm B]]
set best ""
foreach net $clear_nets {
  foreach iterm [$net getITerms] {
    set cost [distance [pin_location $iterm] $set_place]
    if {$best eq "" || $cost < $best_cost} {
      set best $net
      set best_cost $cost
    }
  }
}
set clear $best
puts [format "eco logic: clear from %s, a pin %.1f um from the AOI21" [$clear getName] \
  [expr {double($best_cost) / $dbu}]]

# Connections
set block [ord::get_db_block]
set nets [dict create last_n $last_n load $load clear $clear first_n [pin_net [dict get $mapped pending] QN]]
foreach signal {desc_last first_set_n first_next first_pending} {
  dict set nets $signal [odb::dbNet_create $block eco_$signal]
}
dict for {gate pins} $gate_pins {
  set inst [dict get $mapped $gate]
  foreach {pin signal} $pins {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
      error "eco logic: [$inst getName] ([[$inst getMaster] getName]) has no pin $pin"
    }
    if {[$iterm getNet] ne [dict get $nets $signal]} {
      $iterm disconnect
      $iterm connect [dict get $nets $signal]
    }
  }
}
foreach {flop signal} [list $data_last desc_last $data_first first_pending] {
  set iterm [$flop findITerm D]
  $iterm disconnect
  $iterm connect [dict get $nets $signal]
}
