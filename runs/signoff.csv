name,figure,value
pac,bench_idle_end_ns,156040
pac,bench_idle_start_ns,153040
pac,bench_lanes,5
pac,bench_latency_cycles,2705
pac,bench_line_interval_cycles,3476
pac,cell_area_um2,857925
pac,core_area_um2,4.67123e+06
pac,die_area_um2,4.76364e+06
pac,excepted_endpoints,1610
pac,exceptions,14
pac,hold_slack_ns,0.072225
pac,latency_over_correlation_cycles,285
pac,line_interval_over_correlation_cycles,1056
pac,max_delays_ns,50
pac,period_ns,10
pac,power_mw,176.966
pac,setup_slack_ns,0.602413
pac,synth_cells,60022
pac,timed_endpoints,62875
pac,wire_length_um,3.88128e+06
pac_125,bench_idle_end_ns,125680
pac_125,bench_idle_start_ns,122680
pac_125,bench_lanes,5
pac_125,bench_latency_cycles,2705
pac_125,bench_line_interval_cycles,3476
pac_125,cell_area_um2,880598
pac_125,core_area_um2,4.68693e+06
pac_125,die_area_um2,4.77951e+06
pac_125,excepted_endpoints,1622
pac_125,exceptions,14
pac_125,hold_slack_ns,0.062247
pac_125,latency_over_correlation_cycles,285
pac_125,line_interval_over_correlation_cycles,1056
pac_125,max_delays_ns,48
pac_125,period_ns,8
pac_125,power_mw,223.44
pac_125,setup_slack_ns,0.25175
pac_125,synth_cells,61277
pac_125,timed_endpoints,62881
pac_125,wire_length_um,4.10703e+06
pac_eco,bench_idle_end_ns,156040
pac_eco,bench_idle_start_ns,153040
pac_eco,bench_lanes,5
pac_eco,bench_latency_cycles,2705
pac_eco,bench_line_interval_cycles,3476
pac_eco,cell_area_um2,858731
pac_eco,core_area_um2,4.67123e+06
pac_eco,die_area_um2,4.76364e+06
pac_eco,excepted_endpoints,1610
pac_eco,exceptions,14
pac_eco,hold_slack_ns,0.048988
pac_eco,latency_over_correlation_cycles,285
pac_eco,line_interval_over_correlation_cycles,1056
pac_eco,max_delays_ns,50
pac_eco,period_ns,10
pac_eco,power_mw,177.014
pac_eco,setup_slack_ns,0.606303
pac_eco,synth_cells,60022
pac_eco,timed_endpoints,62875
pac_eco,wire_length_um,3.87826e+06
pac_eco_spares,bench_idle_end_ns,156040
pac_eco_spares,bench_idle_start_ns,153040
pac_eco_spares,bench_lanes,5
pac_eco_spares,bench_latency_cycles,2705
pac_eco_spares,bench_line_interval_cycles,3476
pac_eco_spares,cell_area_um2,865217
pac_eco_spares,core_area_um2,4.67123e+06
pac_eco_spares,die_area_um2,4.76364e+06
pac_eco_spares,excepted_endpoints,1610
pac_eco_spares,exceptions,14
pac_eco_spares,hold_slack_ns,0.05022
pac_eco_spares,latency_over_correlation_cycles,285
pac_eco_spares,line_interval_over_correlation_cycles,1056
pac_eco_spares,max_delays_ns,50
pac_eco_spares,period_ns,10
pac_eco_spares,power_mw,177.026
pac_eco_spares,setup_slack_ns,0.606304
pac_eco_spares,synth_cells,60022
pac_eco_spares,timed_endpoints,62875
pac_eco_spares,wire_length_um,3.88246e+06
pac_lp,bench_idle_end_ns,156040
pac_lp,bench_idle_start_ns,153040
pac_lp,bench_lanes,5
pac_lp,bench_latency_cycles,2705
pac_lp,bench_line_interval_cycles,3476
pac_lp,cell_area_um2,798344
pac_lp,cell_power_mw,88.6013
pac_lp,core_area_um2,4.5535e+06
pac_lp,die_area_um2,4.64475e+06
pac_lp,excepted_endpoints,1770
pac_lp,exceptions,14
pac_lp,hold_slack_ns,0.064069
pac_lp,latency_over_correlation_cycles,285
pac_lp,line_interval_over_correlation_cycles,1056
pac_lp,max_delays_ns,50
pac_lp,period_ns,10
pac_lp,power_mw,149.619
pac_lp,setup_slack_ns,0.584687
pac_lp,synth_cells,56508
pac_lp,timed_endpoints,55227
pac_lp,wire_length_um,3.66561e+06
pac_metal_eco,bench_idle_end_ns,156040
pac_metal_eco,bench_idle_start_ns,153040
pac_metal_eco,bench_lanes,5
pac_metal_eco,bench_latency_cycles,2705
pac_metal_eco,bench_line_interval_cycles,3476
pac_metal_eco,cell_area_um2,865217
pac_metal_eco,core_area_um2,4.67123e+06
pac_metal_eco,die_area_um2,4.76364e+06
pac_metal_eco,excepted_endpoints,1616
pac_metal_eco,exceptions,14
pac_metal_eco,hold_slack_ns,0.05022
pac_metal_eco,latency_over_correlation_cycles,285
pac_metal_eco,line_interval_over_correlation_cycles,1056
pac_metal_eco,max_delays_ns,50
pac_metal_eco,period_ns,10
pac_metal_eco,power_mw,177.036
pac_metal_eco,setup_slack_ns,0.606304
pac_metal_eco,synth_cells,59898
pac_metal_eco,timed_endpoints,62881
pac_metal_eco,wire_length_um,3.88362e+06
pac_v2,bench_idle_end_ns,156040
pac_v2,bench_idle_start_ns,153040
pac_v2,bench_lanes,5
pac_v2,bench_latency_cycles,2705
pac_v2,bench_line_interval_cycles,3476
pac_v2,cell_area_um2,782922
pac_v2,cell_power_mw,84.6879
pac_v2,core_area_um2,4.53563e+06
pac_v2,die_area_um2,4.6267e+06
pac_v2,die_aspect_ratio,1.49527
pac_v2,excepted_endpoints,1770
pac_v2,exceptions,14
pac_v2,hold_slack_ns,0.087052
pac_v2,latency_over_correlation_cycles,285
pac_v2,line_interval_over_correlation_cycles,1056
pac_v2,max_delays_ns,50
pac_v2,period_ns,10
pac_v2,power_mw,145.716
pac_v2,setup_slack_ns,0.310291
pac_v2,synth_cells,56471
pac_v2,timed_endpoints,55234
pac_v2,wire_length_um,3.60692e+06
