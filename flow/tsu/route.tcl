# Routing of tsu: global route, repair on it, detailed route, fill
set ::clock_tree_built 1
source [file dirname [info script]]/setup.tcl
source $flow_dir/lib/report.tcl
set out $::env(STAGE_DIR)
set start [clock seconds]
set_routing_layers -signal M2-M7 -clock M4-M7

# Global route
file delete $out/congestion.rpt $out/congestion_repaired.rpt
global_route -allow_congestion -congestion_report_file $out/congestion.rpt -verbose
set overflow [report_markers $out/congestion.rpt 1]
puts "route: global route overflow on $overflow gcell edges"

# Repair on global routes
# Hold repair frees scan_en as after the tree, so that the shift paths keep
# their buffers and its tree its slew.
estimate_parasitics -global_routing
global_route -start_incremental
repair_design
repair_timing -setup -verbose
set ::scan_en_free 1
unset_case_analysis [get_ports scan_en]
read_sdc_strict $::env(SDC_FUNC)
estimate_parasitics -global_routing
repair_design
repair_timing -hold -hold_margin $::env(TSU_HOLD_MARGIN) -setup_margin $::env(TSU_HOLD_SETUP_MARGIN) -verbose
set ::scan_en_free 0
set_case_analysis 0 [get_ports scan_en]
detailed_placement
global_route -end_incremental -congestion_report_file $out/congestion_repaired.rpt
set overflow [report_markers $out/congestion_repaired.rpt 1]
estimate_parasitics -global_routing

# Second setup repair, only where the routes of the first one fail setup.
# The repair times the nets that it changes on estimates until they are
# routed again, and a long input wire that it had met routed 60 ps short
# (in_data[69] to its port register 340 um away, run 21).
if {[worst_slack -max -corner ss] < 0} {
  puts [format "route: setup %.1f ps on the repaired routes, repaired once more" [worst_slack -max -corner ss]]
  global_route -start_incremental
  repair_design
  repair_timing -setup -verbose
  detailed_placement
  global_route -end_incremental -congestion_report_file $out/congestion_repaired.rpt
  set overflow [report_markers $out/congestion_repaired.rpt 1]
  estimate_parasitics -global_routing
}
stage_figures $out global_route
puts "route: global route after repair, overflow on $overflow gcell edges, [expr {[clock seconds] - $start}] s"
write_db $out/tsu_global.odb
write_def $out/tsu_global.def

# Gate to detailed routing
# Routing goes on only without overflow and with setup within 5% of the
# period, unless the gate is lifted for a route with known violations.
set setup_floor [expr {-0.05 * [get_property [get_clocks clk] period]}]
set wns [worst_slack -max -corner ss]
if {$overflow > 0 || $wns < $setup_floor} {
  if {$::env(TSU_ROUTE_GATE)} {
    error [format "route: overflow %d, setup %.1f ps against %.1f ps; no detailed route" \
      $overflow $wns $setup_floor]
  }
  puts [format "route: gate lifted, routing with overflow %d and setup %.1f ps" $overflow $wns]
}

# Detailed route
# The router's result depends on its thread count, which is therefore fixed.
set_thread_count $::env(ROUTE_THREADS)
set route_start [clock seconds]
detailed_route -output_drc $out/route_drc.rpt -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1
puts "route: detailed route took [expr {[clock seconds] - $route_start}] s"
set antennas [check_antennas]
puts "route: $antennas antenna violations"
if {$antennas > 0} {
  repair_antennas -ratio_margin 10
  detailed_route -output_drc $out/route_drc.rpt -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1
  check_antennas
}

# Fill
# Fillers and decaps of all three flavours close every row; the taps stay.
filler_placement {DECAPx6_ASAP7_75t_* DECAPx4_ASAP7_75t_* DECAPx2_ASAP7_75t_* DECAPx1_ASAP7_75t_*
  FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
global_connect
check_placement -verbose

# Checks
file delete $out/route_drc_final.rpt
drt::check_drc -output_file $out/route_drc_final.rpt
set markers [report_markers $out/route_drc_final.rpt]
puts "route: $markers router markers after fill"

# Results
write_db $out/tsu.odb
write_def $out/tsu.def
write_verilog $out/tsu.v
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
stage_figures $out route
puts "route: done in [expr {[clock seconds] - $start}] s"
