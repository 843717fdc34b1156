# Hand-off views of tsu, one session per corner and one per mode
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
read_db $::env(LOAD_DB)

# Router settings of these sessions
source $::env(VIEW_TIMING_HOOK)

# Parasitics
# A corner session extracts and writes its SPEF, and a mode session reads the
# slow one back. ASAP7 has one set of RC rules, so the SS and FF files hold
# the same values, though their internal node numbers may differ.
set mode ""
if {[info exists ::env(VIEW_MODE)]} {
  set mode $::env(VIEW_MODE)
}
set spef $out/tsu_$corner.spef
if {$mode eq ""} {
  extract_parasitics -exact -ext_model_file $platform/rcx_patterns.rules
  write_spef $spef
}
read_spef $spef

# Constraints
# They are read after the parasitics, so that the port budgets count from the
# extracted clock arrival. The corner sessions read the functional constraints
# without set_driving_cell, which would count the driver of the clock port
# into every arc of the model.
set ::clock_tree_built 1
set ::scan_en_free 0
source [file dirname [file dirname [file normalize [info script]]]]/lib/sdc.tcl
read_sdc_strict $::env(VIEW_SDC)

# set_load in the constraints is timed wrongly until the SPEF is read again.
read_spef $spef
report_wns
report_worst_slack -min

# Views
# A mode session writes its constraints with the budgets resolved against
# this layout, a corner session its timing model, and the slow one also the
# abstract and the netlist.
if {$mode ne ""} {
  write_sdc -no_timestamp $out/tsu_$mode.sdc
} else {
  write_timing_model -library_name tsu_$corner $out/tsu_$corner.lib
  if {$corner eq "ss"} {
    write_abstract_lef -bloat_occupied_layers $out/tsu.lef
    write_verilog $out/tsu.v
  }
}
