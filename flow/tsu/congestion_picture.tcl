# Congestion heat map of a layout's global routes, in OpenROAD from DEF. The
# heat map is only filled in a session with the GUI, so make runs this with
# -gui on an offscreen display. It writes the map's cells as CSV, which
# scripts/congestion_map.py draws (the GUI's own picture fails offscreen).
set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram7_64x256.lef
read_def $::env(DEF)
set_routing_layers -signal M2-M7 -clock M4-M7
global_route -allow_congestion

gui::set_heatmap Routing rebuild
gui::dump_heatmap Routing $::env(CSV)
exit
