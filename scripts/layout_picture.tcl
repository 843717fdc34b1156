# PNG of a layout: DEF, PNG and PLATFORM_DIR from the environment
set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
read_lef $platform/lef/fakeram7_64x256.lef
read_def $::env(DEF)

# Under the GUI the upper straps are hidden so that cells show.
if {[gui::enabled]} {
  foreach layer {M1 M2 M8 M9 V1 V7 V8} {
    gui::set_display_controls "Layers/$layer" visible false
  }
}
set options {}
if {![gui::enabled]} {
  foreach layer {M1 M2 M8 M9 V1 V7 V8} {
    lappend options -display_option [list Layers/$layer false]
  }
}
set width 2400
if {[info exists ::env(PICTURE_WIDTH)]} {
  set width $::env(PICTURE_WIDTH)
}
save_image -width $width {*}$options $::env(PNG)

