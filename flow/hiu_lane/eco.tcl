source flow/hiu_lane/corners.tcl
source flow/common/eco.tcl

read_db $build/6_route.odb
set ::clock_tree_built 1
read_sdc constraints/hiu_lane.func.sdc
source $platform/setRC.tcl
set_wire_rc -clock -layer M5

# Misses on extracted wires
# Hold is judged to 2 ps. Flat timing has found hold inside a block a few
# picoseconds worse than the block alone, and the route stage leaves more.
set eco_hold_margin 2
write_routed_views $build $block_name
extract_routed $build $block_name {SS FF}
set misses [eco_misses $eco_hold_margin]
puts "misses before the ECO: $misses"

# Repair in place
# Without misses the routed views stand as they are.
set report [open $build/reports/7_eco.misses.rpt w]
puts $report "before: $misses"
if {[tcl::mathop::+ {*}[dict values $misses]] > 0} {
    eco_repair $build $block_name $eco_hold_margin {} M6 6
    write_routed_views $build $block_name
    extract_routed $build $block_name {SS FF}
    set misses [eco_misses $eco_hold_margin]
    puts "misses after the ECO: $misses"
    puts $report "after: $misses"
} else {
    puts $report "no ECO"
}
close $report

# Extracted timing
report_stage $build 7_eco
report_corners 7_eco
