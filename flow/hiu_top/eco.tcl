source flow/hiu_top/corners.tcl
source scripts/report_clock_tree.tcl
source flow/common/eco.tcl

read_db $build/6_route.odb
set ::clock_tree_built 1
read_sdc constraints/hiu_top.func.sdc
source $platform/setRC.tcl
set_wire_rc -clock -layer M5

# No repairs against crosstalk, which sign-off does not time
if {[info commands noise_repairs_off] ne ""} {
    noise_repairs_off
}

# Misses and repair
# Hold is judged to 2 ps, and the functional inputs to the input margin on
# top of it, as in the route stage. Without misses the routed views stand.
eco_stage $build $block_name {SS FF} 2 $hold_cells M7 6 [list widen_input_hold $input_hold_margin]

# Extracted timing against the sign-off constraints
read_sdc constraints/hiu_top.func.sdc
foreach corner {SS FF} {
    read_spef -corner $corner $build/final/$block_name.spef
}
report_stage $build 7_eco
report_top_utilization $build 7_eco
report_corners 7_eco
report_clock_tree $build/reports/7_eco.clock_tree.rpt $lane_views
