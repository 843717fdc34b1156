name,figure,value
tsu,bench_lanes,2
tsu,bench_plane_latency,40
tsu,bench_read_latency,5
tsu,bench_region_cycles,9
tsu,bench_tri_cycles,36
tsu,cell_area_um2,15575.8
tsu,core_area_um2,45324.8
tsu,die_area_um2,45324.8
tsu,excepted_endpoints,8280
tsu,exceptions,15
tsu,hold_slack_ns,0.010346
tsu,max_delays_ns,15.943
tsu,period_ns,0.943
tsu,power_mw,54.2893
tsu,region_lane_cycles,18
tsu,setup_slack_ns,0.124831
tsu,synth_cells,85031
tsu,timed_endpoints,82867
tsu,tri_lane_cycles,72
tsu,wire_length_um,1.09441e+06
tsu_1200,bench_lanes,2
tsu_1200,bench_plane_latency,40
tsu_1200,bench_read_latency,5
tsu_1200,bench_region_cycles,9
tsu_1200,bench_tri_cycles,36
tsu_1200,cell_area_um2,15575.8
tsu_1200,core_area_um2,45324.8
tsu_1200,die_area_um2,45324.8
tsu_1200,excepted_endpoints,8280
tsu_1200,exceptions,15
tsu_1200,hold_slack_ns,0.010346
tsu_1200,max_delays_ns,15.833
tsu_1200,period_ns,0.833
tsu_1200,power_mw,61.2143
tsu_1200,region_lane_cycles,18
tsu_1200,setup_slack_ns,0.014831
tsu_1200,synth_cells,85031
tsu_1200,timed_endpoints,82867
tsu_1200,tri_lane_cycles,72
tsu_1200,wire_length_um,1.09441e+06
tsu_compact,bench_lanes,2
tsu_compact,bench_plane_latency,40
tsu_compact,bench_read_latency,5
tsu_compact,bench_region_cycles,9
tsu_compact,bench_tri_cycles,36
tsu_compact,cell_area_um2,15452.2
tsu_compact,core_area_um2,38614
tsu_compact,die_area_um2,38614
tsu_compact,excepted_endpoints,8280
tsu_compact,exceptions,15
tsu_compact,hold_slack_ns,0.0103
tsu_compact,max_delays_ns,15.833
tsu_compact,period_ns,0.833
tsu_compact,power_mw,61.1608
tsu_compact,region_lane_cycles,18
tsu_compact,setup_slack_ns,0.011075
tsu_compact,synth_cells,85031
tsu_compact,timed_endpoints,82847
tsu_compact,tri_lane_cycles,72
tsu_compact,wire_length_um,993742
tsu_eco,bench_lanes,2
tsu_eco,bench_plane_latency,39
tsu_eco,bench_read_latency,5
tsu_eco,bench_region_cycles,9
tsu_eco,bench_tri_cycles,36
tsu_eco,cell_area_um2,14927.4
tsu_eco,core_area_um2,45324.8
tsu_eco,die_area_um2,45324.8
tsu_eco,excepted_endpoints,8280
tsu_eco,exceptions,15
tsu_eco,hold_slack_ns,0.011734
tsu_eco,max_delays_ns,15.943
tsu_eco,period_ns,0.943
tsu_eco,power_mw,53.8517
tsu_eco,region_lane_cycles,18
tsu_eco,setup_slack_ns,0.024735
tsu_eco,synth_cells,79299
tsu_eco,timed_endpoints,82219
tsu_eco,tri_lane_cycles,72
tsu_eco,wire_length_um,1.04617e+06
