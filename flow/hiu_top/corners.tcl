# Views of the top at SS and FF, read by the stages from the clock tree on.
# The cells, corners and reports are the lane's, and the top adds its macros.
source flow/hiu_lane/corners.tcl

set block_name hiu_top
# Build folders of the grade: build/hiu_top and build/hiu_lane for
# 1.05 GHz, HIU_TOP_BUILD and HIU_LANE_BUILD for another grade
set build build/hiu_top
if {[info exists ::env(HIU_TOP_BUILD)]} { set build $::env(HIU_TOP_BUILD) }
set lane_views build/hiu_lane/views
if {[info exists ::env(HIU_LANE_BUILD)]} { set lane_views $::env(HIU_LANE_BUILD)/views }

# Hardened lane and SRAM at both corners
# The SRAM's Liberty is typical only, so the same file stands at both.
read_lef $lane_views/hiu_lane.lef
read_lef $platform/lef/fakeram_256x128.lef
foreach corner {SS FF} {
    read_liberty -corner $corner $lane_views/hiu_lane_$corner.lib
    read_liberty -corner $corner $platform/lib/NLDM/fakeram_256x128.lib
}

# Hold cells
# The kit's hold buffers (HB1xp67 to HB4xp67) fall under the platform's bar
# on every xp cell, yet at FF an HB4xp67 gives about 30 ps for the area of a
# BUFx4 that gives 17. The stages free them for hold repair alone.
set hold_cells {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}

# Utilization as the floorplan counts it
source flow/hiu_top/utilization.tcl

# Input hold margin
# The port budgets count from the register nearest the mean clock arrival.
# Flat timing counts the lanes' own registers into that mean and picks a
# register 5.1 ps earlier than this session does with the lane views, which
# took a request input from +4.7 ps of hold here to -0.4 ps there. Hold
# repair therefore sees the functional inputs' minimum delay that much and
# 5 ps more early. The stages read the constraints again before they report.
set input_hold_margin 10

proc widen_input_hold {margin} {
    set inputs [get_ports {req_valid req_last req_data[*] hit_ready}]
    set_input_delay {*}[at_mean_arrival core_clk] -min [expr {-$margin}] $inputs
}
