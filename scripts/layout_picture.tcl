# PNG of a layout: DEF, PNG and PLATFORM_DIR from the environment
set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
read_lef $platform/lef/fakeram7_64x256.lef
read_def $::env(DEF)

# The supply nets are hidden on every layer, so that cells and signal wires show.
set hidden {Nets/Power Nets/Ground}
if {[gui::enabled]} {
  foreach control $hidden {
    gui::set_display_controls $control visible false
  }
}
set options {}
if {![gui::enabled]} {
  foreach control $hidden {
    lappend options -display_option [list $control false]
  }
}
set width 2400
if {[info exists ::env(PICTURE_WIDTH)]} {
  set width $::env(PICTURE_WIDTH)
}
save_image -width $width {*}$options $::env(PNG)
