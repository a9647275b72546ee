name,figure,value
hiu_lane,cell_area_um2,3768.49
hiu_lane,core_area_um2,5150.56
hiu_lane,die_area_um2,5465.37
hiu_lane,excepted_endpoints,0
hiu_lane,exceptions,2
hiu_lane,hold_slack_ns,0.005828
hiu_lane,period_ns,0.952
hiu_lane,power_mw,12.6049
hiu_lane,setup_slack_ns,0.041229
hiu_lane,synth_cells,19034
hiu_lane,timed_endpoints,21584
hiu_lane,wire_length_um,121633
hiu_lane_1200,cell_area_um2,3821.74
hiu_lane_1200,core_area_um2,5150.56
hiu_lane_1200,die_area_um2,5465.37
hiu_lane_1200,excepted_endpoints,0
hiu_lane_1200,exceptions,2
hiu_lane_1200,hold_slack_ns,0.006167
hiu_lane_1200,period_ns,0.833
hiu_lane_1200,power_mw,14.6663
hiu_lane_1200,setup_slack_ns,0.015546
hiu_lane_1200,synth_cells,19125
hiu_lane_1200,timed_endpoints,21584
hiu_lane_1200,wire_length_um,125554
hiu_top,bench_iterations,576
hiu_top,bench_lanes,12
hiu_top,bench_window_cycles,2304
hiu_top,bench_window_end_ns,4476.3
hiu_top,bench_window_start_ns,2276.3
hiu_top,cell_area_um2,6773.21
hiu_top,core_area_um2,119215
hiu_top,die_area_um2,141210
hiu_top,excepted_endpoints,554
hiu_top,exceptions,20
hiu_top,hold_slack_ns,0.009163
hiu_top,lane_iteration_interval,48
hiu_top,max_delays_ns,0.952
hiu_top,period_ns,0.952
hiu_top,power_mw,221.34
hiu_top,setup_slack_ns,0.157794
hiu_top,synth_cells,30993
hiu_top,timed_endpoints,46864
hiu_top,wire_length_um,931215
hiu_top_1200,bench_iterations,576
hiu_top_1200,bench_lanes,12
hiu_top_1200,bench_window_cycles,2304
hiu_top_1200,bench_window_end_ns,3946.3
hiu_top_1200,bench_window_start_ns,2021.3
hiu_top_1200,cell_area_um2,6863.21
hiu_top_1200,core_area_um2,119215
hiu_top_1200,die_area_um2,141210
hiu_top_1200,excepted_endpoints,554
hiu_top_1200,exceptions,20
hiu_top_1200,hold_slack_ns,0.005254
hiu_top_1200,lane_iteration_interval,48
hiu_top_1200,max_delays_ns,0.833
hiu_top_1200,period_ns,0.833
hiu_top_1200,power_mw,251.689
hiu_top_1200,setup_slack_ns,0.064953
hiu_top_1200,synth_cells,31163
hiu_top_1200,timed_endpoints,46864
hiu_top_1200,wire_length_um,944077
hiu_top_control_reset,bench_iterations,576
hiu_top_control_reset,bench_lanes,12
hiu_top_control_reset,bench_window_cycles,2304
hiu_top_control_reset,bench_window_end_ns,4476.3
hiu_top_control_reset,bench_window_start_ns,2276.3
hiu_top_control_reset,cell_area_um2,6773.23
hiu_top_control_reset,core_area_um2,119215
hiu_top_control_reset,die_area_um2,141210
hiu_top_control_reset,excepted_endpoints,554
hiu_top_control_reset,exceptions,20
hiu_top_control_reset,hold_slack_ns,0.009163
hiu_top_control_reset,lane_iteration_interval,48
hiu_top_control_reset,max_delays_ns,0.952
hiu_top_control_reset,period_ns,0.952
hiu_top_control_reset,power_mw,221.123
hiu_top_control_reset,setup_slack_ns,0.157794
hiu_top_control_reset,synth_cells,32314
hiu_top_control_reset,timed_endpoints,46864
hiu_top_control_reset,wire_length_um,931218
