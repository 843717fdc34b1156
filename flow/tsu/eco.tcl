# ECO on the routed tsu: repair on extracted wires, reroute of the changed nets
set ::clock_tree_built 1
source [file dirname [info script]]/setup.tcl
source $flow_dir/lib/report.tcl
set out $::env(STAGE_DIR)
set start [clock seconds]
set block [ord::get_db_block]
set_routing_layers -signal M2-M7 -clock M4-M7

# Cells as routed
proc cell_states {} {
  set states {}
  foreach inst [[ord::get_db_block] getInsts] {
    set nets {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        lappend nets [$net getName]
      }
    }
    dict set states [$inst getName] [list [$inst getLocation] [$inst getOrient] \
      [[$inst getMaster] getName] $nets]
  }
  return $states
}

# Timing before
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
stage_figures $out eco_before
remove_fillers
set before [cell_states]

# Repair
# Hold repair frees scan_en as in the earlier stages.
global_route -start_incremental
repair_timing -setup -verbose
set ::scan_en_free 1
unset_case_analysis [get_ports scan_en]
read_sdc_strict $::env(SDC_FUNC)
repair_design
repair_timing -hold -hold_margin $::env(TSU_HOLD_MARGIN) -setup_margin $::env(TSU_HOLD_SETUP_MARGIN) -verbose
set ::scan_en_free 0
set_case_analysis 0 [get_ports scan_en]

# A net behind a port under case analysis is constant to the repair, which
# then leaves its slew alone, while sign-off holds every pin to the limit.
# The ports in TSU_ECO_SLEW_PORTS are freed for one more electrical repair.
if {[info exists ::env(TSU_ECO_SLEW_PORTS)] && $::env(TSU_ECO_SLEW_PORTS) ne ""} {
  foreach port $::env(TSU_ECO_SLEW_PORTS) {
    unset_case_analysis [get_ports $port]
  }
  repair_design
  foreach port $::env(TSU_ECO_SLEW_PORTS) {
    set_case_analysis 0 [get_ports $port]
  }
}

# Legalization of the new and resized cells alone
# The others are locked, so that their wires stay as routed.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [$inst getPlacementStatus] eq "PLACED"
      && [lindex [dict get $before $name] 2] eq [[$inst getMaster] getName]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# Wires of the changed nets
# A net whose cells were added, removed, moved or resized loses its wire and
# is routed again.
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set nets {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      lappend nets [$net getName]
    }
  }
  set state [list [$inst getLocation] [$inst getOrient] [[$inst getMaster] getName] $nets]
  if {![dict exists $before $name] || [dict get $before $name] ne $state} {
    foreach net $nets {
      dict set changed $net 1
    }
    if {[dict exists $before $name]} {
      foreach net [lindex [dict get $before $name] 3] {
        dict set changed $net 1
      }
    }
  }
  dict unset before $name
}
dict for {name state} $before {
  foreach net [lindex $state 3] {
    dict set changed $net 1
  }
}
set destroyed 0
foreach name [dict keys $changed] {
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr destroyed
  }
}
puts "eco: [dict size $changed] nets changed, $destroyed wires taken off"
global_route -end_incremental

# Detailed route
set_thread_count $::env(ROUTE_THREADS)
detailed_route -output_drc $out/route_drc.rpt -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1

# Fill
filler_placement {DECAPx6_ASAP7_75t_* DECAPx4_ASAP7_75t_* DECAPx2_ASAP7_75t_* DECAPx1_ASAP7_75t_*
  FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
global_connect
check_placement -verbose
file delete $out/route_drc_final.rpt
drt::check_drc -output_file $out/route_drc_final.rpt
set markers [report_markers $out/route_drc_final.rpt]
puts "eco: $markers router markers after fill"

# Results
write_db $out/tsu.odb
write_def $out/tsu.def
write_verilog $out/tsu.v
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
stage_figures $out eco
puts "eco: done in [expr {[clock seconds] - $start}] s"
