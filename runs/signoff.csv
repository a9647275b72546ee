name,figure,value
hiu_lane,cell_area_um2,3768.49
hiu_lane,core_area_um2,5150.56
hiu_lane,die_area_um2,5465.37
hiu_lane,excepted_endpoints,0
hiu_lane,exceptions,2
hiu_lane,hold_slack_ns,0.005828
hiu_lane,period_ns,0.952
hiu_lane,power_mw,12.6064
hiu_lane,setup_slack_ns,0.041229
hiu_lane,synth_cells,19034
hiu_lane,timed_endpoints,21584
hiu_lane,wire_length_um,121633
