# Figures of a stage: slack by corner, area and the worst paths

proc stage_figures {out stage} {
  set block [ord::get_db_block]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set cell_area 0.0
  set tap_area 0.0
  set macro_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + $area}]
    } elseif {[$master getType] eq "CORE_WELLTAP"} {
      set tap_area [expr {$tap_area + $area}]
    } elseif {[$master getType] ne "CORE_SPACER"} {
      set cell_area [expr {$cell_area + $area}]
    }
  }
  set core [$block getCoreArea]
  set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
  set lines [list \
    [format "setup wns ss  %8.1f ps" [worst_slack -max -corner ss]] \
    [format "setup tns ss  %8.1f ps" [total_negative_slack -max -corner ss]] \
    [format "hold wns ss   %8.1f ps" [worst_slack -min -corner ss]] \
    [format "hold tns ss   %8.1f ps" [total_negative_slack -min -corner ss]] \
    [format "hold wns ff   %8.1f ps" [worst_slack -min -corner ff]] \
    [format "hold tns ff   %8.1f ps" [total_negative_slack -min -corner ff]] \
    [format "cell area     %8.1f um2" $cell_area] \
    [format "utilization   %8.1f %%" [expr {100 * ($cell_area + $tap_area + $macro_area) / $core_area}]] \
    [format "instances     %8d" [llength [$block getInsts]]]]
  set file [open $out/figures.txt w]
  foreach line $lines {
    puts "$stage: $line"
    puts $file $line
  }
  close $file

  report_checks -corner ss -path_delay max -group_path_count 50 -endpoint_path_count 1 \
    -sort_by_slack -format end > $out/setup_ss.rpt
  report_checks -corner ss -path_delay max -group_path_count 5 -fields {fanout cap slew} >> $out/setup_ss.rpt
  foreach scene {ss ff} {
    report_checks -corner $scene -path_delay min -group_path_count 50 -endpoint_path_count 1 \
      -sort_by_slack -format end > $out/hold_$scene.rpt
    report_checks -corner $scene -path_delay min -group_path_count 3 >> $out/hold_$scene.rpt
  }
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/limits.rpt
}

# Markers in a report of the global or detailed router: overflowing gcells or
# rule violations. The global router writes no file without overflow, so a
# missing file counts as none there; a missing rule report is an error.
proc report_markers {file {optional 0}} {
  if {![file exists $file]} {
    if {$optional} {
      return 0
    }
    error "report_markers: $file was not written"
  }
  set count 0
  set channel [open $file]
  while {[gets $channel line] >= 0} {
    if {[string match "violation type:*" $line]} {
      incr count
    }
  }
  close $channel
  return $count
}
