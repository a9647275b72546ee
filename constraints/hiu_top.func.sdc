# hiu_top functional mode, in ps and fF

# Core clock period in ps. The 1.05 GHz grade's 952 ps is the default; the
# flow's environment and the sign-off modes' variables set
# HIU_CORE_PERIOD_PS for another grade (833 ps for the 1.2 GHz grade).
set core_period 952
if {[info exists ::env(HIU_CORE_PERIOD_PS)]} { set core_period $::env(HIU_CORE_PERIOD_PS) }

# core_clk: 1.05 GHz, or 1.2 GHz in the 1.2 GHz grade
create_clock -name core_clk -period $core_period [get_ports core_clk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -hold 10 [get_clocks core_clk]

# ring_clk, 200 MHz
create_clock -name ring_clk -period 5000 [get_ports ring_clk]
set_clock_uncertainty -setup 30 [get_clocks ring_clk]
set_clock_uncertainty -hold 10 [get_clocks ring_clk]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -late -net_delay 1.05

# The SRAM's Liberty is typical only, so its arcs get 10% each way.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x128]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram_256x128]

# Scan enable held off
# Shift is timed in its own mode; here the scan muxes and clock gates take
# their functional inputs.
set_case_analysis 0 [get_ports scan_en]

# Boundary cells
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]

# Port budgets, counted from the mean clock arrival at the port registers
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set ring_outside [at_mean_arrival ring_clk]

# Request link
set_input_delay {*}$core_outside -max 380 [get_ports {req_valid req_last req_data[*]}]
set_input_delay {*}$core_outside -min 0 [get_ports {req_valid req_last req_data[*]}]
set_output_delay {*}$core_outside -max 430 [get_ports req_ready]
set_output_delay {*}$core_outside -min 0 [get_ports req_ready]

# Hit link
set_output_delay {*}$core_outside -max 430 [get_ports {hit_valid hit_data[*]}]
set_output_delay {*}$core_outside -min 0 [get_ports {hit_valid hit_data[*]}]
set_input_delay {*}$core_outside -max 380 [get_ports hit_ready]
set_input_delay {*}$core_outside -min 0 [get_ports hit_ready]

# Configuration ring
set_input_delay {*}$ring_outside -max 2500 [get_ports {ring_in_valid ring_in_data[*]}]
set_input_delay {*}$ring_outside -min 0 [get_ports {ring_in_valid ring_in_data[*]}]
set_output_delay {*}$ring_outside -max 2500 [get_ports {ring_out_valid ring_out_data[*]}]
set_output_delay {*}$ring_outside -min 0 [get_ports {ring_out_valid ring_out_data[*]}]

# Scan chain ends
# They carry no functional data, but the scan inputs reach the first chain
# flops and the scan outputs leave the last ones in this mode too, so they
# get the link budgets and no port is left untimed. Each scan input is timed
# on the clock of the flop that it reaches first. Chain 0 starts at the ring
# node's flops, so scan_in[0] is a ring_clk input with a hold check. Timed on
# core_clk it would be a crossing whose input delay still counted from the
# core_clk tree under a bound with -ignore_clock_latency.
set core_scan_in {}
foreach port [get_ports {scan_in[*]}] {
    if {[get_full_name $port] ne "scan_in\[0\]"} { lappend core_scan_in $port }
}
set_input_delay {*}$core_outside -max 380 $core_scan_in
set_input_delay {*}$core_outside -min 0 $core_scan_in
set_input_delay {*}$ring_outside -max 380 [get_ports {scan_in[0]}]
set_input_delay {*}$ring_outside -min 0 [get_ports {scan_in[0]}]
set_output_delay {*}$core_outside -max 430 [get_ports {scan_out[*]}]
set_output_delay {*}$core_outside -min 0 [get_ports {scan_out[*]}]

# Raw resets
# Each is asynchronous and goes only into the first stage of its reset
# synchronizer. A zero input delay on its own clock keeps the port timed, and
# the path is bounded by one core period, the same as the other crossings,
# with no hold check, because the pin changes at any time. The bound keeps
# the pin's wire to its synchronizer short; the synchronizer's two stages
# give the settling time in either grade.
set core_reset_first [get_pins {u_reset_control.u_reset_sync.sync_first_q*/D}]
set ring_reset_first [get_pins {u_ring_node.u_reset_sync.sync_first_q*/D}]
set_input_delay {*}$core_outside 0 [get_ports core_rst_n]
set_input_delay {*}$ring_outside 0 [get_ports ring_rst_n]
set_max_delay $core_period -ignore_clock_latency -from [get_ports core_rst_n] -to $core_reset_first
set_false_path -hold -from [get_ports core_rst_n] -to $core_reset_first
set_max_delay $core_period -ignore_clock_latency -from [get_ports ring_rst_n] -to $ring_reset_first
set_false_path -hold -from [get_ports ring_rst_n] -to $ring_reset_first

# Crossings from ring_clk to core_clk
# The offer's request and the snapshot's acknowledge and ask enter core
# synchronizers. The offer word changes with its request, and the core takes
# it into its configuration register only once the request has passed both
# synchronizer stages, at least two core periods later, so a bound of one
# core period keeps the word settled by then. The bound follows the grade's
# period: 952 ps, or 833 ps at 1.2 GHz, where two core periods are 1,666 ps
# and the word still has one period to spare. The clocks are unrelated, so
# these paths get no hold check.
set core_capture [get_pins {u_core_config.u_sync.sync_first_q*/D u_core_config.config_q*/D}]
set_max_delay $core_period -ignore_clock_latency -from [get_clocks ring_clk] -to $core_capture
set_false_path -hold -from [get_clocks ring_clk] -to $core_capture

# Crossings from core_clk to ring_clk
# The acknowledge, the configuration request and the snapshot request enter
# ring synchronizers. The snapshot changes with its request and is taken into
# the ring node's control and counter registers only after the request has
# passed both stages, two ring periods (10 ns) later, so the same bound of
# one core period holds in either grade, with over 9 ns to spare.
set ring_capture [get_pins {u_ring_node.u_sync.sync_first_q*/D u_ring_node.control_q*/D u_ring_node.registers_q*/D}]
set_max_delay $core_period -ignore_clock_latency -from [get_clocks core_clk] -to $ring_capture
set_false_path -hold -from [get_clocks core_clk] -to $ring_capture

# Scan chain 0 through the ring node
# Chain 0 runs from scan_in[0] through the ring node's flops and a ring_clk
# lockup latch into lane 0's first chain. The step into the lane crosses
# from ring_clk to core_clk. With scan_en at 0 it carries no data here, and
# it is bounded like the other crossings, without a hold check. Before scan
# insertion the same bound covers scan_in[0], which then drives lane 0's pin
# directly.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks ring_clk] -to [get_pins {g_lane[0].u_lane/scan_in[0]}]
set_false_path -hold -from [get_clocks ring_clk] -to [get_pins {g_lane[0].u_lane/scan_in[0]}]
