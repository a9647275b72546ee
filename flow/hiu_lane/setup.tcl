# Views and cell choices of the lane, read by every stage
source flow/common/kit.tcl
source flow/common/stage.tcl

set block_name hiu_lane
# Build folder of the grade: build/hiu_lane for 1.05 GHz, HIU_LANE_BUILD
# for another grade
set build build/hiu_lane
if {[info exists ::env(HIU_LANE_BUILD)]} { set build $::env(HIU_LANE_BUILD) }
set platform $::env(PLATFORM_DIR)

read_asap7_views $platform SS {L SL}

# Same bars as synthesis: no flop without a scan twin, no inferred clock gate
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQx4_* DFFASRHQN* ICG*}
