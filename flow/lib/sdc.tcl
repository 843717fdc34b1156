# Constraints that name nothing stop the run

# Object queries inside the SDC raise an error on an empty result, so a
# constraint whose pattern matches nothing cannot slip through as a warning.
proc read_sdc_strict {file} {
  set queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}
  foreach query $queries {
    rename ::$query ::_sdc_$query
    proc ::$query {args} [string map [list QUERY $query] {
      set found [::_sdc_QUERY {*}$args]
      if {$found eq "" && [lsearch -exact $args -quiet] < 0} {
        error "SDC: QUERY $args matches nothing"
      }
      return $found
    }]
  }
  set failed [catch {read_sdc $file} message]
  foreach query $queries {
    rename ::$query {}
    rename ::_sdc_$query ::$query
  }
  if {$failed} {
    error $message
  }
}
