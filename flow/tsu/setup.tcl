# Libraries, netlist and constraints of the tsu block
set flow_dir [file dirname [file dirname [file normalize [info script]]]]
set platform $::env(PLATFORM_DIR)
set lib_dir $platform/lib/NLDM
set_thread_count $::env(THREADS)

# LEF
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram7_64x256.lef

# Liberty by corner
# The SRAM has a typical view only, so the same file serves both corners.
define_corners ss ff
foreach {corner tag} {ss SS ff FF} {
  foreach vt {RVT LVT SLVT} {
    foreach group {AO_%s_%s_nldm_211120.lib.gz INVBUF_%s_%s_nldm_220122.lib.gz
                   OA_%s_%s_nldm_211120.lib.gz SIMPLE_%s_%s_nldm_211120.lib.gz
                   SEQ_%s_%s_nldm_220123.lib} {
      read_liberty -corner $corner $lib_dir/asap7sc7p5t_[format $group $vt $tag]
    }
  }
  read_liberty -corner $corner $lib_dir/fakeram7_64x256.lib
}

# Netlist and constraints
if {[info exists ::env(LOAD_DB)]} {
  read_db $::env(LOAD_DB)
} else {
  read_verilog $::env(NETLIST)
  link_design tsu
}
# scan_en is held low through placement. Only hold repair after the clock tree
# needs it free, and its 380 ps core budget does not fit a tree to every flop.
set ::scan_en_free 0
source $flow_dir/lib/sdc.tcl
read_sdc_strict $::env(SDC_FUNC)

# OCV
# Set again after the SDC; a repeated set_timing_derate replaces the value.
set_timing_derate -early 0.95
set_timing_derate -late 1.05
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram7_64x256]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeram7_64x256]

# Wire RC
source $platform/setRC.tcl
set_wire_rc -clock -layer M5

# The platform leaves M8 and M9 without resistance, which stops drop analysis.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# Cells the flow never adds
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* SDF* ICG*}
