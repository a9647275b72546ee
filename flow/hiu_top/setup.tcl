# Views and cell choices of the top, read by every stage
source flow/common/kit.tcl
source flow/common/stage.tcl

set block_name hiu_top
set build build/hiu_top
set platform $::env(PLATFORM_DIR)
set lane_views build/hiu_lane/views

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
