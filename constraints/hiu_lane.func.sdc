# hiu_lane functional mode, in ps and fF

# Core clock period in ps. The 1.05 GHz grade's 952 ps is the default; the
# flow's environment and the sign-off modes' variables set
# HIU_CORE_PERIOD_PS for another grade (833 ps for the 1.2 GHz grade).
set core_period 952
if {[info exists ::env(HIU_CORE_PERIOD_PS)]} { set core_period $::env(HIU_CORE_PERIOD_PS) }

# core_clk: 1.05 GHz, or 1.2 GHz in the 1.2 GHz grade
create_clock -name core_clk -period $core_period [get_ports core_clk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -hold 10 [get_clocks core_clk]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -late -net_delay 1.05

# Scan enable held off
# Shift is timed in its own mode, so here the scan muxes and clock gates
# take their functional inputs.
set_case_analysis 0 [get_ports scan_en]

# Boundary cells
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]

# Port budgets
# Every lane port is registered at the pin on both sides, so a port path is
# one register's clock-to-output plus wire on one side and wire plus setup on
# the other. The top's side is the long one: up to 130 um of M5 from the
# bank's dispatch register to the lane pin, or from the lane pin to the
# return arbiter. At SS with 5% derate a DFFHQNx1 (51 ps), one BUFx2 and
# 130 um of M5 (102 ps) and the 30 ps boundary skew take 183 ps; a capture
# adds its 29 ps setup. The lane's side runs at most across the 72 um tile.
# Of the period less the 30 ps uncertainty each side gets about half,
# rounded down to 10 ps: at 952 ps the top gets 460 ps of the 922 ps, over
# twice its estimate, and the lane 462 ps; at 833 ps the top gets 400 ps of
# the 803 ps, still 188 ps over its estimate, and the lane 403 ps.
# Input minimum delays carry the boundary skew. A top register may be
# clocked up to 30 ps before the lane's registers, and its fastest
# clock-to-output is 24 ps (FF, lightly loaded), so data can reach a lane pin
# 6 ps before the lane's mean clock edge, and the lane repairs the hold that
# this costs. Hold at the top's capture of lane outputs is the top's, so
# outputs get no minimum of their own.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]
set input_budget [expr {int(($core_period - 30) / 20) * 10}]
set input_hold -6
set output_budget $input_budget
set output_hold 0

# Dispatch link
set_input_delay {*}$outside -max $input_budget [get_ports {disp_valid disp_data[*]}]
set_input_delay {*}$outside -min $input_hold [get_ports {disp_valid disp_data[*]}]
set_output_delay {*}$outside -max $output_budget [get_ports {disp_open[*]}]
set_output_delay {*}$outside -min $output_hold [get_ports {disp_open[*]}]

# Return link
set_output_delay {*}$outside -max $output_budget [get_ports {ret_valid ret_data[*]}]
set_output_delay {*}$outside -min $output_hold [get_ports {ret_valid ret_data[*]}]

# Configuration and reset
set_input_delay {*}$outside -max $input_budget [get_ports {cfg_tolerance[*] core_rst_n}]
set_input_delay {*}$outside -min $input_hold [get_ports {cfg_tolerance[*] core_rst_n}]

# Scan chain ends
set_input_delay {*}$outside -max $input_budget [get_ports {scan_in[*]}]
set_input_delay {*}$outside -min $input_hold [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max $output_budget [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min $output_hold [get_ports {scan_out[*]}]
