name,figure,value
hiu_lane,cell_area_um2,3807.38
hiu_lane,core_area_um2,5150.56
hiu_lane,die_area_um2,5465.37
hiu_lane,excepted_endpoints,0
hiu_lane,exceptions,2
hiu_lane,hold_slack_ns,0.005949
hiu_lane,period_ns,0.952
hiu_lane,power_mw,12.66
hiu_lane,setup_slack_ns,0.049649
hiu_lane,synth_cells,19034
hiu_lane,timed_endpoints,21634
hiu_lane,wire_length_um,121073
hiu_lane_1200,cell_area_um2,3859.22
hiu_lane_1200,core_area_um2,5150.56
hiu_lane_1200,die_area_um2,5465.37
hiu_lane_1200,excepted_endpoints,0
hiu_lane_1200,exceptions,2
hiu_lane_1200,hold_slack_ns,0.006513
hiu_lane_1200,period_ns,0.833
hiu_lane_1200,power_mw,14.8007
hiu_lane_1200,setup_slack_ns,0.017109
hiu_lane_1200,synth_cells,19125
hiu_lane_1200,timed_endpoints,21634
hiu_lane_1200,wire_length_um,125642
hiu_top,bench_iterations,576
hiu_top,bench_lanes,12
hiu_top,bench_window_cycles,2304
hiu_top,bench_window_end_ns,4476.3
hiu_top,bench_window_start_ns,2276.3
hiu_top,cell_area_um2,6921.21
hiu_top,core_area_um2,119215
hiu_top,die_area_um2,141210
hiu_top,excepted_endpoints,554
hiu_top,exceptions,20
hiu_top,hold_slack_ns,0.009036
hiu_top,lane_iteration_interval,48
hiu_top,max_delays_ns,0.952
hiu_top,period_ns,0.952
hiu_top,power_mw,221.736
hiu_top,setup_slack_ns,0.130704
hiu_top,synth_cells,30997
hiu_top,timed_endpoints,46992
hiu_top,wire_length_um,944265
hiu_top_1200,bench_iterations,576
hiu_top_1200,bench_lanes,12
hiu_top_1200,bench_window_cycles,2304
hiu_top_1200,bench_window_end_ns,3946.3
hiu_top_1200,bench_window_start_ns,2021.3
hiu_top_1200,cell_area_um2,6989.97
hiu_top_1200,core_area_um2,119215
hiu_top_1200,die_area_um2,141210
hiu_top_1200,excepted_endpoints,554
hiu_top_1200,exceptions,20
hiu_top_1200,hold_slack_ns,0.005373
hiu_top_1200,lane_iteration_interval,48
hiu_top_1200,max_delays_ns,0.833
hiu_top_1200,period_ns,0.833
hiu_top_1200,power_mw,253.915
hiu_top_1200,setup_slack_ns,0.030939
hiu_top_1200,synth_cells,31212
hiu_top_1200,timed_endpoints,46992
hiu_top_1200,wire_length_um,923366
hiu_top_1200_idle_status,bench_iterations,576
hiu_top_1200_idle_status,bench_lanes,12
hiu_top_1200_idle_status,bench_window_cycles,2304
hiu_top_1200_idle_status,bench_window_end_ns,3946.3
hiu_top_1200_idle_status,bench_window_start_ns,2021.3
hiu_top_1200_idle_status,cell_area_um2,6989.97
hiu_top_1200_idle_status,core_area_um2,119215
hiu_top_1200_idle_status,die_area_um2,141210
hiu_top_1200_idle_status,excepted_endpoints,558
hiu_top_1200_idle_status,exceptions,22
hiu_top_1200_idle_status,hold_slack_ns,0.005373
hiu_top_1200_idle_status,lane_iteration_interval,48
hiu_top_1200_idle_status,max_delays_ns,0.833
hiu_top_1200_idle_status,period_ns,0.833
hiu_top_1200_idle_status,power_mw,251.615
hiu_top_1200_idle_status,setup_slack_ns,0.03038
hiu_top_1200_idle_status,synth_cells,31308
hiu_top_1200_idle_status,timed_endpoints,46998
hiu_top_1200_idle_status,wire_length_um,926629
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
hiu_top_idle_status,bench_iterations,576
hiu_top_idle_status,bench_lanes,12
hiu_top_idle_status,bench_window_cycles,2304
hiu_top_idle_status,bench_window_end_ns,4476.3
hiu_top_idle_status,bench_window_start_ns,2276.3
hiu_top_idle_status,cell_area_um2,6921.21
hiu_top_idle_status,core_area_um2,119215
hiu_top_idle_status,die_area_um2,141210
hiu_top_idle_status,excepted_endpoints,558
hiu_top_idle_status,exceptions,22
hiu_top_idle_status,hold_slack_ns,0.009036
hiu_top_idle_status,lane_iteration_interval,48
hiu_top_idle_status,max_delays_ns,0.952
hiu_top_idle_status,period_ns,0.952
hiu_top_idle_status,power_mw,220.428
hiu_top_idle_status,setup_slack_ns,0.130682
hiu_top_idle_status,synth_cells,31100
hiu_top_idle_status,timed_endpoints,46998
hiu_top_idle_status,wire_length_um,947469
