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

# Misses on extracted wires
# Hold is judged to 2 ps, and the functional inputs to the input margin
# on top of it, as in the route stage.
set eco_hold_margin 2
write_routed_views $build $block_name
extract_routed $build $block_name {SS FF}
widen_input_hold $input_hold_margin
set misses [eco_misses $eco_hold_margin]
puts "misses before the ECO: $misses"

# Repair in place
# Without misses the routed views stand as they are.
set report [open $build/reports/7_eco.misses.rpt w]
puts $report "before: $misses"
if {[tcl::mathop::+ {*}[dict values $misses]] > 0} {
    eco_repair $build $block_name $eco_hold_margin $hold_cells M7 6
    write_routed_views $build $block_name
    extract_routed $build $block_name {SS FF}
    widen_input_hold $input_hold_margin
    set misses [eco_misses $eco_hold_margin]
    puts "misses after the ECO: $misses"
    puts $report "after: $misses"
} else {
    puts $report "no ECO"
}
close $report

# Extracted timing against the sign-off constraints
read_sdc constraints/hiu_top.func.sdc
foreach corner {SS FF} {
    read_spef -corner $corner $build/final/$block_name.spef
}
report_stage $build 7_eco
report_top_utilization $build 7_eco
report_corners 7_eco
report_clock_tree $build/reports/7_eco.clock_tree.rpt $lane_views
