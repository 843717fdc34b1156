# Broadcast fanout: every broadcast register and its clones, loads and slack before and after cloning
#
# Clones are grouped by name. A register name is its hierarchy, a stem, an
# optional copy word and its indices, and the last index is the bit. The copy
# words are _high and _low (a 16-bit half), and _byte and _lane with an index
# of their own (a byte, or one lane's copy of the word). Registers with the
# same hierarchy, stem and bit are clones of one signal. Bits of a vector
# without a copy word are clones as well when their D pins trace back through
# buffers and inverters to one driver with the same polarity (sel_recip_first
# holds four copies of one phase bit).
#
# A load is an input pin that is neither a buffer's nor an inverter's, or an
# output port, reached from the register's output through any buffers and
# inverters (behind). The limit holds that count and the pins on the output
# net itself (loads).
#
# Sourced alone, the file only defines the groups and procs for the merged run.
# With fanout_report_file set, in a timed session, it writes that summary and
# every register ($fanout_registers_file) beside the merged run
# ($fanout_before_file). It fails when a group matches no register, a register
# has more than $fanout_limit loads on its net or behind its buffers and
# inverters, a register has no timed path, or the two runs disagree.

if {![info exists fanout_limit]} {
    set fanout_limit 24
}

# Broadcast groups
set broadcast_groups {
    reciprocal         u_plane_path.u_recip.rdet*
    rdet_first         u_plane_path.u_eye_context.rdet_first*
    rdet_second        u_plane_path.u_eye_context.rdet_second*
    bc_position        u_plane_path.u_plane_context.bc_position*
    bc_offset          u_plane_path.u_plane_context.bc_offset*
    bc_sx              u_plane_path.u_plane_context.bc_sx*
    bc_sy              u_plane_path.u_plane_context.bc_sy*
    lane_selects       u_plane_path.u_lane*.sel_*
    sequencer_selects  u_plane_path.u_sequencer.sel_*
}

proc broadcast_signal_name {name} {
    regsub {\$.*$} $name {} name
    if {![regexp {^(.*\.)?([A-Za-z0-9_]+)((\[[0-9]+\])*)$} $name -> hierarchy base indices]} {
        return $name
    }
    if {[regexp {^(.*)_(high|low)$} $base -> stem]} {
        return $hierarchy$stem$indices
    }
    if {[regexp {^(.*)_(byte|lane)$} $base -> stem] && [regexp {^\[[0-9]+\](\[.*)$} $indices -> bit]} {
        return $hierarchy$stem$bit
    }
    return $hierarchy$base$indices
}

# Driver of a register's D pin behind buffers and inverters, with its polarity
proc register_input_root {cell} {
    set pin [get_pins -quiet -of_objects $cell -filter "lib_pin_name==D"]
    set inverted 0
    for {set depth 0} {$depth < 32 && [llength $pin] == 1} {incr depth} {
        set net [get_nets -quiet -of_objects $pin]
        if {$net eq ""} {
            return ""
        }
        set driver [get_pins -quiet -of_objects $net -filter "direction==output"]
        if {[llength $driver] != 1} {
            return "[get_full_name $net] $inverted"
        }
        set driver_cell [get_cells -of_objects $driver]
        set library_cell [get_property $driver_cell liberty_cell]
        if {$library_cell ne "" && [get_property $library_cell is_inverter]} {
            set inverted [expr {1 - $inverted}]
        } elseif {$library_cell eq "" || ![get_property $library_cell is_buffer]} {
            return "[get_full_name $driver] $inverted"
        }
        set pin [get_pins -quiet -of_objects $driver_cell -filter "direction==input"]
    }
    return ""
}

# Signals of every group: signal name -> group, register names and cells
proc broadcast_signals {groups} {
    set signals [dict create]
    set failures {}
    set registers [dict create]
    foreach cell [all_registers -cells] {
        dict set registers [get_full_name $cell] 1
    }
    foreach {group pattern} $groups {
        set cells {}
        foreach cell [get_cells -quiet -hierarchical $pattern] {
            if {[dict exists $registers [get_full_name $cell]]} {
                lappend cells $cell
            }
        }
        if {![llength $cells]} {
            lappend failures "$group: no register matches $pattern"
            continue
        }

        # Copies by name
        set named [dict create]
        foreach cell $cells {
            set name [get_full_name $cell]
            dict lappend named [broadcast_signal_name $name] [list $name $cell]
        }

        # Vector bits with one common input
        set shared [dict create]
        dict for {signal members} $named {
            lassign [lindex $members 0] name cell
            if {[llength $members] == 1 && [regsub {\$.*$} $name {}] eq $signal
                && [regexp {^(.*)\[[0-9]+\]$} $signal -> stem]} {
                set root [register_input_root $cell]
                if {$root ne ""} {
                    dict lappend shared [list $stem $root] $signal
                }
            }
        }
        dict for {key bits} $shared {
            if {[llength $bits] < 2} {
                continue
            }
            set bits [lsort -dictionary $bits]
            set members {}
            set indices {}
            foreach bit $bits {
                lappend members {*}[dict get $named $bit]
                lappend indices [regsub {^.*\[([0-9]+)\]$} $bit {\1}]
                dict unset named $bit
            }
            dict set named "[lindex $key 0]\[[join $indices ,]\]" $members
        }

        foreach signal [lsort -dictionary [dict keys $named]] {
            set members [lsort -dictionary -index 0 [dict get $named $signal]]
            dict set signals $signal [dict create group $group \
                registers [lmap member $members {lindex $member 0}] \
                cells [lmap member $members {lindex $member 1}]]
        }
    }
    return [list $signals $failures]
}

# Loads on the register's output nets, and loads behind buffers and inverters
proc register_loads {cell} {
    set direct 0
    set behind 0
    set outputs [get_pins -quiet -of_objects $cell -filter "direction==output"]
    set level 0
    while {[llength $outputs] && $level < 32} {
        set next {}
        foreach output $outputs {
            set net [get_nets -quiet -of_objects $output]
            if {$net eq ""} {
                continue
            }
            set loads [get_pins -quiet -of_objects $net -filter "direction==input"]
            set ports [llength [get_ports -quiet -of_objects $net -filter "direction==output"]]
            if {$level == 0} {
                incr direct [expr {[llength $loads] + $ports}]
            }
            incr behind $ports
            foreach load $loads {
                set load_cell [get_cells -of_objects $load]
                set library_cell [get_property $load_cell liberty_cell]
                if {$library_cell ne "" && ([get_property $library_cell is_buffer]
                                            || [get_property $library_cell is_inverter])} {
                    lappend next {*}[get_pins -quiet -of_objects $load_cell -filter "direction==output"]
                } else {
                    incr behind
                }
            }
        }
        set outputs $next
        incr level
    }
    return [list $direct $behind]
}

# Worst setup slack (ps) of the paths through the register's outputs; empty when untimed
# The paths are searched rather than the pin's slack read, because only a
# path carries the credit for clock reconvergence pessimism.
proc register_slack {cell} {
    set worst ""
    foreach pin [get_pins -quiet -of_objects $cell -filter "direction==output"] {
        foreach path_end [find_timing_paths -path_delay max -through $pin] {
            set slack [get_property $path_end slack]
            if {$worst eq "" || $slack < $worst} {
                set worst $slack
            }
        }
    }
    return $worst
}

proc slack_text {slack} {
    if {$slack eq ""} {
        return "-"
    }
    return [format %+.1f $slack]
}

if {![info exists fanout_report_file]} {
    return
}

lassign [broadcast_signals $broadcast_groups] signals failures

# Merged run
# Lines: register NAME SIGNAL LOADS BEHIND SLACK (as placed), merged SIGNAL
# NAME LOADS BEHIND SLACK CLONES (clones merged into their first), fail TEXT.
# Anything else fails.
set placed [dict create]
set merged [dict create]
if {![info exists fanout_before_file] || ![file readable $fanout_before_file]} {
    lappend failures "no merged run to compare ([expr {[info exists fanout_before_file] ? $fanout_before_file : {none given}}])"
} else {
    set before [open $fanout_before_file]
    while {[gets $before line] >= 0} {
        set fields [regexp -all -inline {\S+} $line]
        set kind [lindex $fields 0]
        if {$kind eq "" || [string index $kind 0] eq "#"} {
            continue
        } elseif {$kind eq "register" && [llength $fields] == 6} {
            dict set placed [lindex $fields 1] [lrange $fields 2 5]
        } elseif {$kind eq "merged" && [llength $fields] == 7} {
            dict set merged [lindex $fields 1] [lrange $fields 2 6]
        } elseif {$kind eq "fail"} {
            lappend failures "merged run: [join [lrange $fields 1 end]]"
        } else {
            lappend failures "merged run: unparsed line: $line"
        }
    }
    close $before
    if {![dict size $placed]} {
        lappend failures "merged run: no register in $fanout_before_file"
    }
}

# Clones on this layout against the merged run
# Row of a signal: name, group, clones, merged loads, behind and slack.
# Row of a clone: name, loads, behind, slack, placed loads and slack.
set rows {}
set seen [dict create]
dict for {signal entry} $signals {
    set clones {}
    foreach name [dict get $entry registers] cell [dict get $entry cells] {
        lassign [register_loads $cell] loads behind
        set slack [register_slack $cell]
        if {$loads > $fanout_limit} {
            lappend failures "$name: $loads loads on its net, over the limit of $fanout_limit"
        }
        if {$behind > $fanout_limit} {
            lappend failures "$name: $behind loads behind buffers and inverters, over the limit of $fanout_limit"
        }
        if {$slack eq ""} {
            lappend failures "$name: no timed path through its output"
        }
        set placed_loads "-"
        set placed_slack "-"
        if {[dict exists $placed $name]} {
            lassign [dict get $placed $name] placed_signal placed_loads - placed_slack
            dict set seen $name 1
            if {$placed_signal ne $signal} {
                lappend failures "$name: signal $signal here, $placed_signal in the merged run"
            }
        } elseif {[dict size $placed]} {
            lappend failures "$name: missing from the merged run"
        }
        lappend clones [list $name $loads $behind [slack_text $slack] $placed_loads $placed_slack]
    }
    set merged_values {- - -}
    if {[dict exists $merged $signal]} {
        set merged_values [lrange [dict get $merged $signal] 1 3]
    } elseif {[dict size $merged]} {
        lappend failures "$signal: missing from the merged run"
    }
    lappend rows [list $signal [dict get $entry group] $clones {*}$merged_values]
}
foreach name [dict keys $placed] {
    if {![dict exists $seen $name]} {
        lappend failures "$name: in the merged run, missing here"
    }
}

proc column {rows index} {
    lsearch -all -inline -index $index -subindices $rows *
}

proc worst_of {values} {
    set worst ""
    foreach value $values {
        if {[string is double -strict $value] && ($worst eq "" || $value < $worst)} {
            set worst $value
        }
    }
    if {$worst eq ""} {
        return "-"
    }
    return [format %+.1f $worst]
}

proc most_of {values} {
    set most ""
    foreach value $values {
        if {[string is integer -strict $value] && ($most eq "" || $value > $most)} {
            set most $value
        }
    }
    if {$most eq ""} {
        return "-"
    }
    return $most
}

# Every register
if {![info exists fanout_registers_file]} {
    set fanout_registers_file [file rootname $fanout_report_file]_registers.txt
}
set listing [open $fanout_registers_file w]
puts $listing "# Broadcast registers by signal: loads on the output net, loads behind buffers and"
puts $listing "# inverters, worst setup slack (ps, SS) through the output; generated by scripts/fanout_report.tcl"
puts $listing [format "%-48s %-20s %5s %6s %9s | %5s %9s | %5s %6s %9s" \
    signal register loads behind layout_ps loads placed_ps loads behind merged_ps]
foreach row $rows {
    lassign $row signal group clones merged_loads merged_behind merged_slack
    set label $signal
    set tail [format "| %5s %6s %9s" $merged_loads $merged_behind $merged_slack]
    foreach clone $clones {
        lassign $clone name loads behind slack placed_loads placed_slack
        regsub {^.*\.} [regsub {\$.*$} $name {}] {} leaf
        puts $listing [string trimright [format "%-48s %-20s %5d %6d %9s | %5s %9s %s" \
            $label $leaf $loads $behind $slack $placed_loads $placed_slack $tail]]
        set label ""
        set tail "|"
    }
}
foreach failure $failures {
    puts $listing "FAIL $failure"
}
close $listing

# Summary by group
set report [open $fanout_report_file w]
puts $report "Broadcast fanout (scripts/fanout_report.tcl): loads on each register's output net and loads behind"
puts $report "buffers and inverters (limit $fanout_limit on each), and the worst setup slack (ps, SS) through each register on this"
puts $report "layout, on the placed database, and through each signal's first clone with its clones merged into it there."
puts $report ""
puts $report [format "%-18s %7s %6s %5s | %5s %6s %9s | %9s | %5s %6s %9s" \
    group signals cloned regs loads behind layout_ps placed_ps loads behind merged_ps]
set cloned_rows {}
foreach {group pattern} $broadcast_groups {
    set group_rows [lsearch -all -inline -exact -index 1 $rows $group]
    if {![llength $group_rows]} {
        puts $report [format "%-18s %7s" $group none]
        continue
    }
    set cloned 0
    set clones {}
    foreach row $group_rows {
        if {[llength [lindex $row 2]] > 1} {
            incr cloned
            lappend cloned_rows $row
        }
        lappend clones {*}[lindex $row 2]
    }
    puts $report [format "%-18s %7d %6d %5d | %5s %6s %9s | %9s | %5s %6s %9s" $group [llength $group_rows] \
        $cloned [llength $clones] [most_of [column $clones 1]] [most_of [column $clones 2]] \
        [worst_of [column $clones 3]] [worst_of [column $clones 5]] \
        [most_of [column $group_rows 3]] [most_of [column $group_rows 4]] [worst_of [column $group_rows 5]]]
}

# Cloned signals, least merged slack first
set shown 12
set ordered [lsort -real -index end [lmap row $cloned_rows {
    linsert $row end [expr {[string is double -strict [lindex $row 5]] ? [lindex $row 5] : -1e9}]
}]]
puts $report ""
puts $report "Signals with clones: [llength $cloned_rows]; the [expr {min($shown, [llength $ordered])}] with least slack when merged"
puts $report [format "%-48s %6s | %5s %6s %9s | %9s | %5s %6s %9s" \
    signal clones loads behind layout_ps placed_ps loads behind merged_ps]
foreach row [lrange $ordered 0 [expr {$shown - 1}]] {
    lassign $row signal - clones merged_loads merged_behind merged_slack
    puts $report [format "%-48s %6d | %5s %6s %9s | %9s | %5s %6s %9s" $signal [llength $clones] \
        [most_of [column $clones 1]] [most_of [column $clones 2]] [worst_of [column $clones 3]] \
        [worst_of [column $clones 5]] $merged_loads $merged_behind $merged_slack]
}
puts $report ""

set shown_failures 20
foreach failure [lrange $failures 0 [expr {$shown_failures - 1}]] {
    puts $report "FAIL $failure"
}
if {[llength $failures] > $shown_failures} {
    puts $report "FAIL and [expr {[llength $failures] - $shown_failures}] more"
}
set register_count [llength [concat {*}[column $rows 2]]]
if {[llength $failures]} {
    puts $report "FANOUT FAIL ([llength $failures] failures; $register_count registers in [llength $rows] signals)"
} else {
    puts $report "FANOUT PASS ($register_count registers in [llength $rows] signals)"
}
close $report

set fanout_report_failed [llength $failures]
if {[llength $failures] && ![info exists report_keep_going]} {
    puts "fanout report: [llength $failures] failures, see $fanout_report_file"
    exit 1
}
