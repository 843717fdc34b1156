# Congestion heat map of a layout's global routes, in OpenROAD from DEF
set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram7_64x256.lef
read_def $::env(DEF)
set_routing_layers -signal M2-M7 -clock M4-M7
global_route -allow_congestion

set options {}
foreach layer {M1 M2 M8 M9 V1 V7 V8} {
  lappend options -display_option [list Layers/$layer false]
}
lappend options -display_option [list "Heat Maps/Routing Congestion" true]
gui::set_heatmap Routing rebuild
save_image -width 2400 {*}$options $::env(PNG)
