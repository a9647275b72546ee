# Views and cell choices of the lane, read by every stage
source flow/common/kit.tcl
source flow/common/stage.tcl

set block_name hiu_lane
set build build/hiu_lane
set platform $::env(PLATFORM_DIR)

read_asap7_views $platform SS {L SL}

# Same bars as synthesis: no flop without a scan twin, no inferred clock gate
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQx4_* DFFASRHQN* ICG*}
