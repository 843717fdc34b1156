# Plane-path stage balance: longest path from a register output into each rank
#
# Sourced in a timing session with the design linked, constraints read and
# parasitics estimated. Writes $stage_report_file and exits 1 when a rank
# matches no register, a plane-path register belongs to no rank or to two, or
# a rank lies more than $stage_spread_limit_ps below the slowest one (the
# specification's 20% of the clk period in the constraints read).

if {![info exists stage_spread_limit_ps]} {
    set stage_spread_limit_ps [expr {0.2 * [get_property [get_clocks clk] period]}]
}

# Ranks as the specification's stage balance section defines them: every
# register that one stage of logic reads, joined where a register has several
# readers. Each rank lists its groups by register name; a group's figure is
# printed for information and only the rank is judged.
set plane_ranks {
    acceptance {
        eye_deltas {u_input_stage.u_attribute.d1z_d1q* u_input_stage.u_attribute.d2z_d2q*}
        held_beats {u_input_stage.u_attribute.vertex0* u_input_stage.u_attribute.attributes0* u_input_stage.u_attribute.q1* u_input_stage.u_attribute.q2*}
        selects {u_input_stage.u_attribute.position_pick* u_plane_path.u_sequencer.sel_recip_first*}
    }
    recip_01 {recip_01 {u_plane_path.u_recip.st01_*}}
    recip_02 {recip_02 {u_plane_path.u_recip.st02_*}}
    recip_03 {recip_03 {u_plane_path.u_recip.st03_*}}
    recip_04 {recip_04 {u_plane_path.u_recip.st04_*}}
    recip_05 {recip_05 {u_plane_path.u_recip.st05_*}}
    recip_06 {recip_06 {u_plane_path.u_recip.st06_*}}
    recip_07 {recip_07 {u_plane_path.u_recip.st07_*}}
    recip_08 {recip_08 {u_plane_path.u_recip.st08_*}}
    recip_09 {recip_09 {u_plane_path.u_recip.st09_*}}
    recip_10 {recip_10 {u_plane_path.u_recip.st10_*}}
    recip_11 {recip_11 {u_plane_path.u_recip.st11_*}}
    recip_12 {recip_12 {u_plane_path.u_recip.st12_*}}
    sub_1 {sub_1 {u_input_stage.u_attribute.g_subtractor*.u_subtractor.st1_*}}
    sub_2 {sub_2 {u_input_stage.u_attribute.g_subtractor*.u_subtractor.st2_*}}
    fma_1 {fma_1 {u_plane_path.u_lane*.u_fma.st1_*}}
    fma_2 {fma_2 {u_plane_path.u_lane*.u_fma.st2_*}}
    fma_3 {fma_3 {u_plane_path.u_lane*.u_fma.st3_*}}
    operands {
        lane_results {u_plane_path.u_lane*.st4_*}
        slots {u_plane_path.u_eye_context.*slot_*}
        eye_context {u_plane_path.u_eye_context.*ctx_*}
        reciprocal {u_plane_path.u_recip.rdet* u_plane_path.u_eye_context.rdet_*}
        context {u_plane_path.u_plane_context.ctx_*}
        broadcast {u_plane_path.u_plane_context.bc_*}
        operand_selects {u_plane_path.u_lane*.sel_*}
        descriptor_flags {u_plane_path.u_write_stage.first_pending*}
    }
    outputs {
        gather {u_plane_path.u_write_stage.*gather_*}
        descriptor {u_plane_path.u_write_stage.desc_*}
        shared_write {u_input_stage.u_attribute.shared_*}
    }
}

# The controller's own state: job records, phases and result strobes. These
# registers hold no plane data and steer nothing through a datapath select.
set plane_scope {u_plane_path.* u_input_stage.u_attribute.*}
set controller {
    u_plane_path.u_sequencer.seq_*
    u_plane_path.u_recip.valid_stage*
    u_input_stage.u_attribute.beat*_delay*
    u_input_stage.u_attribute.reserve_delay*
}

set failures {}

# every register of the plane path in exactly one rank or in the controller
set registers [dict create]
foreach cell [all_registers] {
    dict set registers [get_full_name $cell] 1
}
set owner [dict create]
foreach {rank groups} $plane_ranks {
    foreach {group patterns} $groups {
        foreach pattern $patterns {
            foreach cell [get_cells -quiet -hierarchical $pattern] {
                set name [get_full_name $cell]
                if {![dict exists $registers $name]} continue
                if {[dict exists $owner $name] && [dict get $owner $name] ne $rank} {
                    lappend failures "$name is in ranks [dict get $owner $name] and $rank"
                }
                dict set owner $name $rank
            }
        }
    }
}
set unassigned {}
foreach pattern $plane_scope {
    foreach cell [get_cells -quiet -hierarchical $pattern] {
        set name [get_full_name $cell]
        if {![dict exists $registers $name] || [dict exists $owner $name]} continue
        set in_controller 0
        foreach control $controller {
            if {[string match $control $name]} {
                set in_controller 1
            }
        }
        if {!$in_controller} {
            lappend unassigned $name
        }
    }
}
if {[llength $unassigned]} {
    lappend failures "[llength $unassigned] plane-path registers in no rank, first [lindex $unassigned 0]"
}

# Worst path into a set of D pins, from the launch register's output so that
# propagated clock latency does not count. Gated and ungated registers have
# different required times, so the longest path is sought among the worst few
# hundred, not by slack alone. Input ports launch no stage and are left out.
proc worst_stage_path {ends} {
    set path_ends [find_timing_paths -path_delay max -from [all_registers] -to $ends \
        -group_path_count 400 -endpoint_path_count 1]
    set delay_ps 0.0
    set endpoint ""
    foreach path_end $path_ends {
        set points [get_property $path_end points]
        set launch [get_property [lindex $points 0] arrival]
        set delay [expr {[$path_end data_arrival_time] * 1e12 - $launch}]
        if {$delay > $delay_ps} {
            set delay_ps $delay
            set endpoint [get_full_name [$path_end pin]]
        }
    }
    return [list [llength $path_ends] $delay_ps $endpoint]
}

set rows {}
foreach {rank groups} $plane_ranks {
    set rank_ends {}
    set group_rows {}
    foreach {group patterns} $groups {
        set ends {}
        foreach pattern $patterns {
            set ends [concat $ends [get_pins -quiet -hierarchical "$pattern/D"]]
        }
        if {![llength $ends]} {
            lappend failures "$rank: group $group matches no register ($patterns)"
            continue
        }
        set rank_ends [concat $rank_ends $ends]
        if {[llength $groups] > 2} {
            lassign [worst_stage_path $ends] count delay_ps endpoint
            lappend group_rows [list $group $delay_ps $endpoint [llength $ends]]
        }
    }
    if {![llength $rank_ends]} continue
    lassign [worst_stage_path $rank_ends] count delay_ps endpoint
    if {!$count} {
        lappend failures "$rank: no timed path"
        continue
    }
    lappend rows [list $rank $delay_ps $endpoint [llength $rank_ends] $group_rows]
}

set slowest 0.0
foreach row $rows {
    set slowest [expr {max($slowest, [lindex $row 1])}]
}

set report [open $stage_report_file w]
puts $report [format "%-16s %9s %9s %7s  %s" rank delay_ps below_ps ends worst_endpoint]
foreach row $rows {
    lassign $row rank delay_ps endpoint count group_rows
    set below [expr {$slowest - $delay_ps}]
    set mark ""
    if {$below > $stage_spread_limit_ps} {
        set mark "  THIN"
        lappend failures [format "%s: %.1f ps below the slowest rank" $rank $below]
    }
    puts $report [format "%-16s %9.1f %9.1f %7d  %s%s" $rank $delay_ps $below $count $endpoint $mark]
    foreach group_row $group_rows {
        lassign $group_row group group_delay group_endpoint group_count
        puts $report [format "  %-14s %9.1f %9s %7d  %s" $group $group_delay "" $group_count $group_endpoint]
    }
}
puts $report [format "slowest rank %.1f ps, limit %.1f ps below it; %d plane-path registers in ranks" \
    $slowest $stage_spread_limit_ps [dict size $owner]]
foreach failure $failures {
    puts $report "FAIL $failure"
}
foreach name [lrange $unassigned 0 19] {
    puts $report "  in no rank: $name"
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
