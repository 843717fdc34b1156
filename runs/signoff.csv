name,figure,value
tsu,bench_lanes,3
tsu,bench_plane_latency,37
tsu,bench_read_latency,5
tsu,bench_region_cycles,6
tsu,bench_tri_cycles,24
tsu,cell_area_um2,16155.6
tsu,core_area_um2,47143.8
tsu,die_area_um2,47143.8
tsu,excepted_endpoints,8280
tsu,exceptions,15
tsu,hold_slack_ns,0.0113
tsu,max_delays_ns,15.943
tsu,period_ns,0.943
tsu,power_mw,80.6311
tsu,region_lane_cycles,18
tsu,setup_slack_ns,0.027629
tsu,synth_cells,83754
tsu,timed_endpoints,86583
tsu,tri_lane_cycles,72
tsu,wire_length_um,1.04414e+06
