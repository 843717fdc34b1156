# Metal-only ECO on the released base layout: netlist edits on spare cells
set platform $::env(PLATFORM_DIR)
set out $::env(STAGE_DIR)
set def $::env(ECO_BASE_DEF)

# Base layout
# The edits are made on exactly the released DEF, so any other content stops
# the stage before anything is read.
set recorded ""
set channel [open $::env(ECO_BASE_SHA256)]
while {[gets $channel line] >= 0} {
  if {[regexp {^\s*([0-9a-f]{64})\M} $line -> recorded]} {
    break
  }
}
close $channel
if {$recorded eq ""} {
  error "eco: $::env(ECO_BASE_SHA256) holds no sha256"
}
set actual [lindex [exec sha256sum $def] 0]
puts "eco: base $def"
puts "eco: sha256 recorded $recorded"
puts "eco: sha256 of base  $actual"
if {$actual ne $recorded} {
  error "eco: the base DEF differs from the one recorded in $::env(ECO_BASE_SHA256); no edit made"
}
source [file dirname [info script]]/eco_read.tcl
set block [ord::get_db_block]

# State before the edits
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}

proc cell_state {inst} {
  list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]
}

set cells_before {}
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] [cell_state $inst]
}
set pins_before {}
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    dict set pins_before [$net getName] [net_pins $net]
  }
}

# Edits
source $::env(ECO_EDIT)

# Cells
# A metal-only change keeps every cell, fill included, with its master and place.
set cell_faults 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $cells_before $name]} {
    puts "eco: cell $name was added"
    incr cell_faults
  } elseif {[dict get $cells_before $name] ne [cell_state $inst]} {
    puts "eco: cell $name changed from {[dict get $cells_before $name]} to {[cell_state $inst]}"
    incr cell_faults
  }
  dict unset cells_before $name
}
foreach name [dict keys $cells_before] {
  puts "eco: cell $name was removed"
  incr cell_faults
}
if {$cell_faults > 0} {
  error "eco: $cell_faults cells added, removed, moved or resized"
}

# Changed nets
# Every net whose pins changed loses its wire and is routed again, the tie
# nets that lose a load too.
set changed {}
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set name [$net getName]
  if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne [net_pins $net]} {
    lappend changed $name
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  dict unset pins_before $name
}
if {[dict size $pins_before] > 0} {
  error "eco: nets removed: [dict keys $pins_before]"
}
set changed [lsort $changed]
set channel [open $out/eco_nets.txt w]
puts $channel [join $changed \n]
close $channel
puts "eco: [llength $changed] nets changed: [join $changed { }]"

write_def $out/tsu_edited.def
