# Views and cell choices of the top, read by every stage
source flow/common/kit.tcl
source flow/common/stage.tcl

set block_name hiu_top
# Build folders of the grade: build/hiu_top and build/hiu_lane for
# 1.05 GHz, HIU_TOP_BUILD and HIU_LANE_BUILD for another grade
set build build/hiu_top
if {[info exists ::env(HIU_TOP_BUILD)]} { set build $::env(HIU_TOP_BUILD) }
set platform $::env(PLATFORM_DIR)
set lane_views build/hiu_lane/views
if {[info exists ::env(HIU_LANE_BUILD)]} { set lane_views $::env(HIU_LANE_BUILD)/views }

read_asap7_views $platform SS {L SL}

# Hardened lane and SRAM
read_lef $lane_views/hiu_lane.lef
read_liberty $lane_views/hiu_lane_SS.lib
read_lef $platform/lef/fakeram_256x128.lef
read_liberty $platform/lib/NLDM/fakeram_256x128.lib

# Same bars as synthesis: no flop without a scan twin, no inferred clock gate
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQx4_* DFFASRHQN* ICG*}

# Utilization as the floorplan counts it
source flow/hiu_top/utilization.tcl
