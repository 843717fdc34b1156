# Plane-path stage balance: longest path from a register output into each stage's registers
#
# Sourced in a timing session with the design linked, constraints read and
# parasitics estimated. Writes $stage_report_file and exits 1 when a stage
# matches no register or lies more than $stage_spread_limit_ps below the
# slowest stage (the specification's 20% of the 943 ps period).

if {![info exists stage_spread_limit_ps]} {
    set stage_spread_limit_ps 188.6
}

# Stages by the stage names that the plane-path registers carry. The one-hot
# operand and reciprocal selects (u_lane*.sel_*, u_sequencer.sel_*) steer the
# datapath and carry no plane data, so they are left out, as the
# specification's stage balance section gives.
set plane_stages {
    recip_01 {u_plane_path.u_recip.st01_*}
    recip_02 {u_plane_path.u_recip.st02_*}
    recip_03 {u_plane_path.u_recip.st03_*}
    recip_04 {u_plane_path.u_recip.st04_*}
    recip_05 {u_plane_path.u_recip.st05_*}
    recip_06 {u_plane_path.u_recip.st06_*}
    recip_07 {u_plane_path.u_recip.st07_*}
    recip_08 {u_plane_path.u_recip.st08_*}
    recip_09 {u_plane_path.u_recip.st09_*}
    recip_10 {u_plane_path.u_recip.st10_*}
    recip_11 {u_plane_path.u_recip.st11_*}
    recip_12 {u_plane_path.u_recip.rdet*}
    sub_1 {u_input_stage.u_attribute.g_subtractor*.u_subtractor.st1_*}
    sub_2 {u_input_stage.u_attribute.g_subtractor*.u_subtractor.st2_*}
    attribute_out {u_input_stage.u_attribute.shared_d* u_input_stage.u_attribute.d1z_d1q* u_input_stage.u_attribute.d2z_d2q*}
    context {u_plane_path.u_plane_context.ctx_* u_plane_path.u_eye_context.rdet_*}
    broadcast {u_plane_path.u_plane_context.bc_*}
    fma_1 {u_plane_path.u_lane*.u_fma.st1_*}
    fma_2 {u_plane_path.u_lane*.u_fma.st2_*}
    fma_3 {u_plane_path.u_lane*.u_fma.st3_*}
    fma_4 {u_plane_path.u_lane*.st4_* u_plane_path.u_eye_context.*ctx_* u_plane_path.u_eye_context.*slot_* u_plane_path.u_write_stage.*gather_*}
    descriptor {u_plane_path.u_write_stage.desc_*}
}

set failures {}
set rows {}
foreach {stage patterns} $plane_stages {
    set ends {}
    foreach pattern $patterns {
        set ends [concat $ends [get_pins -quiet -hierarchical "$pattern/D"]]
    }
    if {![llength $ends]} {
        lappend failures "$stage: no register matches $patterns"
        continue
    }
    # Gated and ungated registers have different required times, so the
    # longest path is sought among the worst few hundred, not by slack alone.
    set path_ends [find_timing_paths -path_delay max -to $ends -group_path_count 400 -endpoint_path_count 1]
    if {![llength $path_ends]} {
        lappend failures "$stage: no timed path"
        continue
    }
    set delay_ps 0.0
    set endpoint ""
    foreach path_end $path_ends {
        # from the launch register's output, so that propagated clock
        # latency does not count; ps from the first point, seconds from the end
        set points [get_property $path_end points]
        set launch [get_property [lindex $points 0] arrival]
        set delay [expr {[$path_end data_arrival_time] * 1e12 - $launch}]
        if {$delay > $delay_ps} {
            set delay_ps $delay
            set endpoint [get_full_name [$path_end pin]]
        }
    }
    lappend rows [list $stage $delay_ps $endpoint [llength $ends]]
}

set slowest 0.0
foreach row $rows {
    set slowest [expr {max($slowest, [lindex $row 1])}]
}

set report [open $stage_report_file w]
puts $report [format "%-12s %9s %9s %7s  %s" stage delay_ps below_ps ends worst_endpoint]
foreach row $rows {
    lassign $row stage delay_ps endpoint count
    set below [expr {$slowest - $delay_ps}]
    set mark ""
    if {$below > $stage_spread_limit_ps} {
        set mark "  THIN"
        lappend failures [format "%s: %.1f ps below the slowest stage" $stage $below]
    }
    puts $report [format "%-12s %9.1f %9.1f %7d  %s%s" $stage $delay_ps $below $count $endpoint $mark]
}
puts $report [format "slowest stage %.1f ps, limit %.1f ps below it" $slowest $stage_spread_limit_ps]
foreach failure $failures {
    puts $report "FAIL $failure"
}
if {[llength $failures]} {
    puts $report "STAGE BALANCE FAIL"
} else {
    puts $report "STAGE BALANCE PASS"
}
close $report

set stage_report_failed [llength $failures]
if {[llength $failures] && ![info exists report_keep_going]} {
    puts "stage report: [llength $failures] failures, see $stage_report_file"
    exit 1
}
