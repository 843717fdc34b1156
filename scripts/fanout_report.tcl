# Broadcast register fanout: loads on each broadcast register's output and its worst slack
#
# Sourced in a timing session with the design linked and timed. Writes
# $fanout_report_file and exits 1 when a group matches no register or one of
# its registers drives more than $fanout_limit loads (the specification's 24).

if {![info exists fanout_limit]} {
    set fanout_limit 24
}

# Reciprocal, region scale and offset, lane controls
set broadcast_groups {
    reciprocal {u_plane_path.u_recip.rdet* u_plane_path.u_eye_context.rdet_*}
    region_scale_offset {u_plane_path.u_plane_context.bc_*}
    lane_controls {u_plane_path.u_lane*.sel_* u_plane_path.u_sequencer.sel_*}
}

set failures {}
set report [open $fanout_report_file w]
puts $report [format "%-20s %6s %6s %9s  %s" group regs loads slack_ps worst_register]
foreach {group patterns} $broadcast_groups {
    set cells {}
    foreach pattern $patterns {
        set cells [concat $cells [get_cells -quiet -hierarchical $pattern]]
    }
    if {![llength $cells]} {
        lappend failures "$group: no register matches $patterns"
        continue
    }
    set worst_loads 0
    set worst_name ""
    set worst_slack 1.0
    set over 0
    foreach cell $cells {
        foreach pin [get_pins -quiet -of_objects $cell -filter "direction==output"] {
            set net [get_nets -quiet -of_objects $pin]
            if {$net eq ""} continue
            set loads [llength [get_pins -quiet -of_objects $net -filter "direction==input"]]
            if {$loads > $worst_loads} {
                set worst_loads $loads
                set worst_name [get_full_name $cell]
            }
            if {$loads > $fanout_limit} {
                incr over
            }
            set path_end [lindex [find_timing_paths -path_delay max -through $pin] 0]
            if {$path_end ne ""} {
                set worst_slack [expr {min($worst_slack, [$path_end slack])}]
            }
        }
    }
    puts $report [format "%-20s %6d %6d %9.1f  %s" $group [llength $cells] $worst_loads [expr {$worst_slack * 1e12}] $worst_name]
    if {$over} {
        lappend failures "$group: $over outputs over $fanout_limit loads"
    }
}
foreach failure $failures {
    puts $report "FAIL $failure"
}
if {[llength $failures]} {
    puts $report "FANOUT FAIL"
} else {
    puts $report "FANOUT PASS"
}
close $report

set fanout_report_failed [llength $failures]
if {[llength $failures] && ![info exists report_keep_going]} {
    puts "fanout report: [llength $failures] failures, see $fanout_report_file"
    exit 1
}
