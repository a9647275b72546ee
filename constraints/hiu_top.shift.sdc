# hiu_top scan shift mode, in ps and fF

# Shift clocks, 100 MHz
# The tester drives both clock pins from one 10 ns shift clock, in phase, so
# the two are timed together here. Chain 0 steps from the ring node's flops
# into the lanes through a ring_clk lockup latch, which keeps that step safe
# whatever the skew between the two trees.
create_clock -name core_clk -period 10000 [get_ports core_clk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -hold 10 [get_clocks core_clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_clock_uncertainty -setup 30 [get_clocks ring_clk]
set_clock_uncertainty -hold 10 [get_clocks ring_clk]

# Functional core clock period in ps, for the budgets and bounds below.
# The 1.05 GHz grade's 952 ps is the default; the flow's environment and the
# sign-off modes' variables set HIU_CORE_PERIOD_PS for another grade (833 ps
# for the 1.2 GHz grade).
set core_period 952
if {[info exists ::env(HIU_CORE_PERIOD_PS)]} { set core_period $::env(HIU_CORE_PERIOD_PS) }

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -late -net_delay 1.05

# The SRAM's Liberty is typical only, so its arcs get 10% each way.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x128]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram_256x128]

# Scan enable held on
# Every scan flop takes SI and every clock gate is open for the whole shift.
set_case_analysis 1 [get_ports scan_en]

# Boundary cells
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]

# Port budgets, counted from the mean clock arrival at the port registers
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set ring_outside [at_mean_arrival ring_clk]

# Scan chain ends
# Half of the shift period on each side, as at the lanes' own chain ends.
set_input_delay {*}$core_outside -max 5000 [get_ports {scan_in[*]}]
set_input_delay {*}$core_outside -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$core_outside -max 5000 [get_ports {scan_out[*]}]
set_output_delay {*}$core_outside -min 0 [get_ports {scan_out[*]}]

# Functional ports
# They keep their functional budgets, which the 10 ns clocks meet with room,
# so that no port is left untimed in this mode.
set_input_delay {*}$core_outside -max 380 [get_ports {req_valid req_last req_data[*] hit_ready}]
set_input_delay {*}$core_outside -min 0 [get_ports {req_valid req_last req_data[*] hit_ready}]
set_output_delay {*}$core_outside -max 430 [get_ports {req_ready hit_valid hit_data[*]}]
set_output_delay {*}$core_outside -min 0 [get_ports {req_ready hit_valid hit_data[*]}]
set_input_delay {*}$ring_outside -max 2500 [get_ports {ring_in_valid ring_in_data[*]}]
set_input_delay {*}$ring_outside -min 0 [get_ports {ring_in_valid ring_in_data[*]}]
set_output_delay {*}$ring_outside -max 2500 [get_ports {ring_out_valid ring_out_data[*]}]
set_output_delay {*}$ring_outside -min 0 [get_ports {ring_out_valid ring_out_data[*]}]

# Raw resets
# As in functional mode: asynchronous, into the first synchronizer stage
# only, bounded by one core period and without a hold check.
set core_reset_first [get_pins {u_reset_control.u_reset_sync.sync_first_q*/D}]
set ring_reset_first [get_pins {u_ring_node.u_reset_sync.sync_first_q*/D}]
set_input_delay {*}$core_outside 0 [get_ports core_rst_n]
set_input_delay {*}$ring_outside 0 [get_ports ring_rst_n]
set_max_delay $core_period -ignore_clock_latency -from [get_ports core_rst_n] -to $core_reset_first
set_false_path -hold -from [get_ports core_rst_n] -to $core_reset_first
set_max_delay $core_period -ignore_clock_latency -from [get_ports ring_rst_n] -to $ring_reset_first
set_false_path -hold -from [get_ports ring_rst_n] -to $ring_reset_first

# Functional crossings
# The synchronizers' first stages stay plain flops and every D pin keeps its
# check in shift, while the two trees are not balanced against each other.
# These paths keep the functional bound and get no hold check, as in
# functional mode.
set core_capture [get_pins {u_core_config.u_sync.sync_first_q*/D u_core_config.config_q*/D}]
set_max_delay $core_period -ignore_clock_latency -from [get_clocks ring_clk] -to $core_capture
set_false_path -hold -from [get_clocks ring_clk] -to $core_capture
set ring_capture [get_pins {u_ring_node.u_sync.sync_first_q*/D u_ring_node.control_q*/D u_ring_node.registers_q*/D}]
set_max_delay $core_period -ignore_clock_latency -from [get_clocks core_clk] -to $ring_capture
set_false_path -hold -from [get_clocks core_clk] -to $ring_capture
