# Workload power of a placed layout, before the clock tree
#
# DEF, ACTIVITY, OUT, PLATFORM_DIR, SDC_FUNC and PERIOD come from the
# environment, MACRO_MW is the SRAM estimate added for each macro. The
# activity file is a Tcl file of pin and port activities from a workload run
# on the same netlist. Wires are estimated from placement, clocks are ideal,
# so the clock tree's buffers are missing from the figure.
set platform $::env(PLATFORM_DIR)
set lib_dir $platform/lib/NLDM
set out $::env(OUT)
file mkdir [file dirname $out]

# Typical corner, as the sign-off power check takes it
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram7_64x256.lef
foreach vt {RVT LVT SLVT} {
  foreach group {AO_%s_TT_nldm_211120.lib.gz INVBUF_%s_TT_nldm_220122.lib.gz
                 OA_%s_TT_nldm_211120.lib.gz SIMPLE_%s_TT_nldm_211120.lib.gz
                 SEQ_%s_TT_nldm_220123.lib} {
    read_liberty $lib_dir/asap7sc7p5t_[format $group $vt]
  }
}
read_liberty $lib_dir/fakeram7_64x256.lib
read_def $::env(DEF)
read_sdc $::env(SDC_FUNC)
source $platform/setRC.tcl
estimate_parasitics -placement

# Activity of the workload; a pin without a figure keeps the default, so
# the share of pins covered is counted
namespace eval ::so {}
source $::env(ACTIVITY)
set pins 0
set covered 0
foreach pin [get_pins -hierarchical *] {
  incr pins
  set name [string map {\\ {} / .} [get_full_name $pin]]
  if {[info exists ::so::activity($name)]} {
    incr covered
  }
}
if {$pins == 0 || $covered < 0.95 * $pins} {
  error "placed_power: activity for $covered of $pins pins, fewer than 95%"
}

report_power > $out.report
set macros [llength [get_cells -hierarchical -filter "ref_name == fakeram7_64x256"]]
set total_w [lindex [sta::design_power [sta::cmd_scene]] 3]
set estimate_mw [expr {$macros * $::env(MACRO_MW)}]
set channel [open $out w]
puts $channel [format "period %s ns, activity for %d of %d pins" $::env(PERIOD) $covered $pins]
puts $channel [format "cells and macros (Liberty, TT) %.2f mW" [expr {$total_w * 1e3}]]
puts $channel [format "SRAM estimate %d x %s mW = %.2f mW" $macros $::env(MACRO_MW) $estimate_mw]
puts $channel [format "placed workload power %.2f mW, without the clock tree" [expr {$total_w * 1e3 + $estimate_mw}]]
close $channel
puts [exec cat $out]
