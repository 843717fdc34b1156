# Hand-off views of tsu for one corner; the abstract, netlist and constraints with SS
set platform $::env(PLATFORM_DIR)
set lib_dir $platform/lib/NLDM
set corner $::env(VIEW_CORNER)
set out $::env(STAGE_DIR)
set_thread_count $::env(THREADS)

# LEF
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram7_64x256.lef

# Liberty of this corner alone
# With both corners loaded the fast view takes the slow clock-to-output.
set tag [string toupper $corner]
foreach vt {RVT LVT SLVT} {
  foreach group {AO_%s_%s_nldm_211120.lib.gz INVBUF_%s_%s_nldm_220122.lib.gz
                 OA_%s_%s_nldm_211120.lib.gz SIMPLE_%s_%s_nldm_211120.lib.gz
                 SEQ_%s_%s_nldm_220123.lib} {
    read_liberty $lib_dir/asap7sc7p5t_[format $group $vt $tag]
  }
}
read_liberty $lib_dir/fakeram7_64x256.lib

# Design and constraints
# The constraints lack set_driving_cell, which would count the clock port's
# driver into every arc of the model.
read_db $::env(LOAD_DB)
set ::clock_tree_built 1
set ::scan_en_free 0
source [file dirname [file dirname [file normalize [info script]]]]/lib/sdc.tcl
read_sdc_strict $::env(VIEW_SDC)
source $platform/setRC.tcl
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
report_wns
report_worst_slack -min

# Views
write_timing_model -library_name tsu_$corner $out/tsu_$corner.lib
if {$corner eq "ss"} {
  write_abstract_lef -bloat_occupied_layers $out/tsu.lef
  write_verilog $out/tsu.v
  write_sdc -no_timestamp $out/tsu.sdc
}
