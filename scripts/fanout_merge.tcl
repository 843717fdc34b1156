# Broadcast clones merged back into one register per signal on the placed database, for the slack before cloning
source [file dirname [file dirname [file normalize [info script]]]]/flow/tsu/setup.tcl
source [file dirname [file normalize [info script]]]/fanout_report.tcl
set out $::env(STAGE_DIR)

proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm getIoType] eq "OUTPUT" && [$iterm getNet] ne "NULL"} {
            return [$iterm getNet]
        }
    }
    return ""
}

proc output_pins {inst} {
    set pins {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getIoType] eq "OUTPUT"} {
            lappend pins [[$iterm getMTerm] getName]
        }
    }
    return $pins
}

# Clones as placed
estimate_parasitics -placement
report_worst_slack -max -digits 1
lassign [broadcast_signals $broadcast_groups] signals failures
set lines {}
dict for {signal entry} $signals {
    foreach name [dict get $entry registers] cell [dict get $entry cells] {
        lappend lines [list register $name $signal {*}[register_loads $cell] \
            [slack_text [register_slack $cell]]]
    }
}

# Merge
# A clone whose output pin differs from the first clone's (Q against QN) is
# merged all the same and noted in the log. The merged netlist is then no
# longer the RTL's, but it is only timed.
set removed 0
dict for {signal entry} $signals {
    set cells [dict get $entry cells]
    if {[llength $cells] < 2} {
        continue
    }
    set keep [sta::sta_to_db_inst [lindex $cells 0]]
    set keep_net [output_net $keep]
    foreach cell [lrange $cells 1 end] {
        set inst [sta::sta_to_db_inst $cell]
        if {[output_pins $inst] ne [output_pins $keep]} {
            puts "fanout merge: [$inst getName] drives from [output_pins $inst], [$keep getName] from [output_pins $keep]"
        }
        set net [output_net $inst]
        if {$net ne ""} {
            foreach iterm [$net getITerms] {
                if {[$iterm getInst] ne $inst} {
                    $iterm disconnect
                    $iterm connect $keep_net
                }
            }
            foreach bterm [$net getBTerms] {
                $bterm disconnect
                $bterm connect $keep_net
            }
        }
        odb::dbInst_destroy $inst
        if {$net ne ""} {
            odb::dbNet_destroy $net
        }
        incr removed
    }
}
puts "fanout merge: $removed clones removed"

# Legalize and time
detailed_placement
check_placement
estimate_parasitics -placement
report_worst_slack -max -digits 1
dict for {signal entry} $signals {
    set cell [lindex [dict get $entry cells] 0]
    lappend lines [list merged $signal [lindex [dict get $entry registers] 0] {*}[register_loads $cell] \
        [slack_text [register_slack $cell]] [llength [dict get $entry cells]]]
}
foreach failure $failures {
    lappend lines [list fail $failure]
}

set file [open $out/merged.txt w]
puts $file "# Written by scripts/fanout_merge.tcl from $::env(LOAD_DB)"
foreach line $lines {
    puts $file [join $line " "]
}
close $file
