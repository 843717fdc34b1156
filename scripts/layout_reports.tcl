# Stage balance and broadcast fanout of a placed or routed layout at SS
#
# DEF, OUT, PLATFORM_DIR and SDC_FUNC come from the environment; ROUTED=1
# extracts parasitics from the wires, else they are estimated from placement.
set platform $::env(PLATFORM_DIR)
set lib_dir $platform/lib/NLDM
set out $::env(OUT)
file mkdir $out

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram7_64x256.lef
foreach vt {RVT LVT SLVT} {
  foreach group {AO_%s_SS_nldm_211120.lib.gz INVBUF_%s_SS_nldm_220122.lib.gz
                 OA_%s_SS_nldm_211120.lib.gz SIMPLE_%s_SS_nldm_211120.lib.gz
                 SEQ_%s_SS_nldm_220123.lib} {
    read_liberty $lib_dir/asap7sc7p5t_[format $group $vt]
  }
}
read_liberty $lib_dir/fakeram7_64x256.lib
read_def $::env(DEF)

set routed [expr {[info exists ::env(ROUTED)] && $::env(ROUTED) eq "1"}]
set ::clock_tree_built $routed
read_sdc $::env(SDC_FUNC)
set_timing_derate -early 0.95
set_timing_derate -late 1.05
source $platform/setRC.tcl
if {$routed} {
  set_propagated_clock [all_clocks]
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
} else {
  estimate_parasitics -placement
}

# Both reports run unless REPORTS names one; the exit status says whether either failed.
set reports [expr {[info exists ::env(REPORTS)] ? $::env(REPORTS) : {stage fanout}}]
set report_keep_going 1
set stage_report_failed 0
set fanout_report_failed 0
if {"stage" in $reports} {
  set stage_report_file $out/stage_report.txt
  source [file dirname [info script]]/stage_report.tcl
}

# Fanout against the merged run of the placed database (FANOUT_BEFORE)
if {"fanout" in $reports} {
  set fanout_report_file $out/fanout_report.txt
  set fanout_registers_file $out/fanout_registers.txt
  if {[info exists ::env(FANOUT_BEFORE)]} {
    set fanout_before_file $::env(FANOUT_BEFORE)
  }
  if {[info exists ::env(FANOUT_LIMIT)]} {
    set fanout_limit $::env(FANOUT_LIMIT)
  }
  source [file dirname [info script]]/fanout_report.tcl
}
puts "stage report: $stage_report_failed failures, fanout report: $fanout_report_failed failures"
exit [expr {($stage_report_failed + $fanout_report_failed) > 0}]
