# Final layout of tsu: DEF and netlist for the GDS merge and sign-off
set ::clock_tree_built 1
source [file dirname [info script]]/setup.tcl
source $flow_dir/lib/report.tcl
set out $::env(STAGE_DIR)

# Checks
check_placement
file delete $out/route_drc.rpt
drt::check_drc -output_file $out/route_drc.rpt
set markers [report_markers $out/route_drc.rpt]
puts "final: $markers router markers"

# Results
write_def $out/tsu.def
write_verilog $out/tsu.v
write_db $out/tsu.odb

# Timing on extracted wires
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
stage_figures $out final
