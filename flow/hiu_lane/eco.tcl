source flow/hiu_lane/corners.tcl
source flow/common/eco.tcl

read_db $build/6_route.odb
set ::clock_tree_built 1
read_sdc constraints/hiu_lane.func.sdc
source $platform/setRC.tcl
set_wire_rc -clock -layer M5

# Misses and repair
# Hold is judged to 2 ps. Flat timing has found hold inside a block a few
# picoseconds worse than the block alone, and the route stage leaves more.
# Without misses the routed views stand.
eco_stage $build $block_name {SS FF} 2 {} M6 6

# Extracted timing
report_stage $build 7_eco
report_corners 7_eco
