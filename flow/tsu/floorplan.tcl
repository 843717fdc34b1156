# Floorplan of tsu: outline, rows, macros, pins, taps, grid and scan flops
source [file dirname [info script]]/setup.tcl
source $flow_dir/lib/macros.tcl
source $flow_dir/tsu/scan.tcl

# Outline
# The core fills the die, whose sides are whole sites and rows.
set die_width $::env(TSU_DIE_WIDTH)
set die_height $::env(TSU_DIE_HEIGHT)
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list 0 0 $die_width $die_height]
source $platform/openRoad/make_tracks.tcl

# Macros
# One row along the north edge, shared banks 0 to 2 and then the eye banks,
# each bottom edge on a row and each pin side facing a channel.
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set row_height 0.270
set site_width 0.054
set west_end $::env(TSU_WEST_END)
set macros [macros_by_name fakeram7_64x256]
if {[llength $macros] != 7} {
  error "floorplan: [llength $macros] fakeram7_64x256 macros, 7 expected"
}
set master [[lindex $macros 0] getMaster]
set macro_width [expr {double([$master getWidth]) / $dbu}]
set macro_height [expr {double([$master getHeight]) / $dbu}]
set macro_y [expr {floor(($die_height - $macro_height) / $row_height) * $row_height}]

# R0 gives every macro its own channel on the west. Mirrored pairs put an MY
# macro back to back with the R0 macro west of it, so two pin sides share a
# channel: 0 | 1 2 | 3 4 | 5 6 with 0 alone.
set style $::env(TSU_MACRO_STYLE)
if {$style eq "r0"} {
  set orients {R0 R0 R0 R0 R0 R0 R0}
  set channel_before {1 1 1 1 1 1 1}
} elseif {$style eq "mirrored"} {
  set orients {R0 MY R0 MY R0 MY R0}
  set channel_before {1 0 1 0 1 0 1}
} else {
  error "floorplan: macro style $style is neither r0 nor mirrored"
}
set channels [tcl::mathop::+ {*}$channel_before]
# Each macro snaps east by up to a site, so the channels leave seven sites,
# and two more at each macro placed back to back with its neighbour.
set channel [expr {($die_width - $west_end - 7 * ($macro_width + $site_width)
                    - 2 * (7 - $channels) * $site_width) / $channels}]
puts [format "macro channel %.2f um, %d channels, macro row at y %.3f" $channel $channels $macro_y]

# Back to back, the full-size M1 to M4 obstructions of two macros need the
# 72 nm spacing of wide metal, so such a macro keeps two sites from its
# neighbour.
set x $west_end
foreach inst $macros orient $orients open $channel_before {
  set x [expr {$x + ($open ? $channel : 2 * $site_width)}]
  set snapped [expr {ceil($x / $site_width - 1e-6) * $site_width}]
  place_macro -macro_name [$inst getName] -location [list $snapped $macro_y] -orientation $orient
  $inst setPlacementStatus FIRM
  set x [expr {double([[$inst getBBox] xMax]) / $dbu}]
}
set faults [macro_faults]
if {[llength $faults]} {
  error "floorplan: [join $faults {; }]"
}

# Halos and channel blockages
# Rows stop a halo short of each macro. The pin channels are soft blockages:
# the global placer keeps logic out of them and only buffers may land there.
set halo $::env(TSU_MACRO_HALO)
foreach inst $macros {
  set box [$inst getBBox]
  if {[$inst getOrient] eq "R0"} {
    set channel_x0 [expr {[$box xMin] - round($channel * $dbu)}]
    set channel_x1 [$box xMin]
  } else {
    set channel_x0 [$box xMax]
    set channel_x1 [expr {[$box xMax] + round($channel * $dbu)}]
  }
  set channel_x0 [expr {max($channel_x0, round($west_end * $dbu))}]
  set blockage [odb::dbBlockage_create $block $channel_x0 [$box yMin] $channel_x1 [$box yMax]]
  $blockage setSoft
}

# Rows and taps
# Taps stand 25 um apart, inside sign-off's 30 um along each well.
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x $halo -halo_width_y $halo

# Routing layers
set_routing_layers -signal M2-M7 -clock M4-M7

# Power grid
source $flow_dir/tsu/pdn.tcl

# Pins
# Stream on the west edge, descriptors and read ports on the south under the
# banks, clock and reset at the south centre, APB and scan at the north-west.
# Pins follow the grid, so that they keep clear of its M5 straps at the north
# and south edges. Pins stand four tracks apart. At two, the M4 landings of
# neighbouring M5 pins on the south edge broke spacing that the router could
# not mend.
# A variant that keeps another layout's pin order names that layout's pin
# table in TSU_PIN_TABLE, and its pins take the same order along each edge.
if {[info exists ::env(TSU_PIN_TABLE)] && $::env(TSU_PIN_TABLE) ne ""} {
  source $flow_dir/tsu/pins.tcl
  pins_from_table $::env(TSU_PIN_TABLE) $west_end 4 0.084
} else {
  set_io_pin_constraint -region left:* -pin_names [get_ports {in_*}]
  set_io_pin_constraint -region [format "bottom:%.1f-%.1f" $west_end $die_width] \
    -pin_names [get_ports {desc_* rd0_* rd1_*}]
  set centre [expr {$die_width / 2}]
  set_io_pin_constraint -region [format "bottom:%.1f-%.1f" [expr {$centre - 4}] [expr {$centre + 4}]] \
    -pin_names [get_ports {clk rst_n}]
  set_io_pin_constraint -region [format "top:0-%.1f" [expr {$west_end - 2}]] \
    -pin_names [get_ports {apb_* pclk presetn scan_*}]
  place_pins -hor_layers M4 -ver_layers M5 -corner_avoidance 1 -min_distance 4 -min_distance_in_tracks
}

# Scan flops
scan_swap_flops

# Checks
set missing [unconnected_supply_pins]
if {[llength $missing]} {
  error "floorplan: supply pins on no net: [lrange $missing 0 9]"
}
check_power_grid -net VDD
check_power_grid -net VSS

# Results
set out $::env(STAGE_DIR)
write_db $out/tsu.odb
write_def $out/tsu.def
write_verilog $out/tsu.v
report_design_area
