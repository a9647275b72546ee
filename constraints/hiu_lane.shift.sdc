# hiu_lane scan shift mode, in ps and fF

# core_clk, 100 MHz shift clock
create_clock -name core_clk -period 10000 [get_ports core_clk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -hold 10 [get_clocks core_clk]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -late -net_delay 1.05

# Scan enable held on
# Every scan flop takes SI and every clock gate is open for the whole shift.
set_case_analysis 1 [get_ports scan_en]

# Functional core clock period in ps, for the budgets and bounds below.
# The 1.05 GHz grade's 952 ps is the default; the flow's environment and the
# sign-off modes' variables set HIU_CORE_PERIOD_PS for another grade (833 ps
# for the 1.2 GHz grade).
set core_period 952
if {[info exists ::env(HIU_CORE_PERIOD_PS)]} { set core_period $::env(HIU_CORE_PERIOD_PS) }

# Boundary cells
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]

# Port budgets
# The chain ends pass through the top between lane tiles and the top's own
# chains, so the top gets half of the shift period on each side. Minimum
# delays carry the same 30 ps boundary skew as in functional mode, less the
# fastest clock-to-output of 24 ps. The functional ports keep their
# functional budgets, which the 10 ns clock meets with room, so that no port
# is left untimed in this mode.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]
set scan_budget 5000
set input_budget [expr {int(($core_period - 30) / 20) * 10}]
set input_hold -6
set output_budget $input_budget
set output_hold 0

# Scan chain ends
set_input_delay {*}$outside -max $scan_budget [get_ports {scan_in[*]}]
set_input_delay {*}$outside -min $input_hold [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max $scan_budget [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min $output_hold [get_ports {scan_out[*]}]

# Dispatch and return links
set_input_delay {*}$outside -max $input_budget [get_ports {disp_valid disp_data[*]}]
set_input_delay {*}$outside -min $input_hold [get_ports {disp_valid disp_data[*]}]
set_output_delay {*}$outside -max $output_budget [get_ports {disp_open[*] ret_valid ret_data[*]}]
set_output_delay {*}$outside -min $output_hold [get_ports {disp_open[*] ret_valid ret_data[*]}]

# Configuration and reset
set_input_delay {*}$outside -max $input_budget [get_ports {cfg_tolerance[*] core_rst_n}]
set_input_delay {*}$outside -min $input_hold [get_ports {cfg_tolerance[*] core_rst_n}]
