# Clock tree of the routed layout at one corner: insertion delay, skew and clock pin slew
set platform $::env(PLATFORM_DIR)
set lib_dir $platform/lib/NLDM
set corner $::env(CORNER)
set_thread_count $::env(THREADS)

# Layout and the Liberty of this corner alone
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

# Parasitics, then the functional constraints with propagated clocks
read_spef $::env(SPEF)
set ::clock_tree_built 1
set ::scan_en_free 0
source [file dirname [file dirname [file normalize [info script]]]]/flow/lib/sdc.tcl
read_sdc_strict $::env(SDC)
read_spef $::env(SPEF)

proc stats {values} {
  set sorted [lsort -real $values]
  list [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] [lindex $sorted 0] [lindex $sorted end]
}

# Skew of every clock at once, because report_clock_skew fails here with -clock
set skew_file $::env(OUT).skew
report_clock_skew -setup -digits 1 > $skew_file
set skews {}
set channel [open $skew_file]
while {[gets $channel line] >= 0} {
  if {[regexp {^Clock\s+(\S+)} $line -> current]} {
    continue
  }
  if {[regexp {^\s*([-0-9.]+)\s+setup skew} $line -> value]} {
    dict set skews $current $value
  }
}
close $channel

# Sinks of each clock: register clock pins and macro clock pins. Clock gates
# drive the tree rather than end it, so they are left out.
set lines {}
set slews {}
foreach clock [all_clocks] {
  set name [get_name $clock]
  set registers {}
  set macros {}
  foreach pin [all_registers -clock $name -rise_clock $name -clock_pins] {
    set cell [get_cells -of_objects $pin]
    if {[llength [lsearch -all -inline [lmap out [get_pins -of_objects $cell -filter "direction == output"] {
          sta::is_clock $out}] 1]]} {
      continue
    }
    set late [get_property $pin arrival_max_rise]
    if {[[[sta::sta_to_db_inst $cell] getMaster] isBlock]} {
      lappend macros $late
    } else {
      lappend registers $late
    }
    lappend slews [list [get_property $pin slew_max] [get_full_name $pin] $name]
  }
  if {![llength $registers]} {
    error "clock tree report: $name reaches no register"
  }

  if {![dict exists $skews $name]} {
    error "clock tree report: no setup skew of $name in $skew_file"
  }
  set skew [dict get $skews $name]
  lassign [stats $registers] mean least most
  lappend lines [format "%-5s  %-9s  %5d  %6.1f  %6.1f  %6.1f  %6.1f  %6.1f" $name registers \
    [llength $registers] $mean $least $most [expr {$most - $least}] $skew]
  if {[llength $macros]} {
    lassign [stats $macros] mean least most
    lappend lines [format "%-5s  %-9s  %5d  %6.1f  %6.1f  %6.1f  %6.1f" $name macros \
      [llength $macros] $mean $least $most [expr {$most - $least}]]
  }
}

set file [open $::env(OUT) w]
puts $file "Clock tree at [string toupper $corner], $::env(LAYOUT)"
puts $file "Latest rising arrival at each sink in ps; spread is the latest less the earliest register."
puts $file "Skew is that of report_clock_skew for setup: the worst related pair, clock gate enables"
puts $file "included, with the clock uncertainty added and reconvergence credit taken off.\n"
set rule "=====  =========  =====  ======  ======  ======  ======  ======"
puts $file $rule
puts $file "clock  sinks      count  mean    min     max     spread  skew"
puts $file $rule
puts $file [join $lines \n]
puts $file $rule
puts $file "\nPairs of the skew column:\n"
set channel [open $skew_file]
foreach line [split [read $channel] \n] {
  if {[string trim $line] ne ""} {
    puts $file "  $line"
  }
}
close $channel
puts $file "\nSlowest clock pin transitions (ps):\n"
foreach entry [lrange [lsort -real -decreasing -index 0 $slews] 0 4] {
  lassign $entry slew pin name
  puts $file [format "  %6.1f  %-5s  %s" $slew $name $pin]
}
close $file
