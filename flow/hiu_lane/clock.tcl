source flow/hiu_lane/corners.tcl

read_db $build/4_place.odb
read_sdc constraints/hiu_lane.func.sdc
source $platform/setRC.tcl

# Input buffers
# Each input that switches drives one buffer at its pin, and only that
# buffer, so the top sees the same load on every lane input. The clock and
# scan_en, which has its own tree, are left out.
buffer_ports -inputs
detailed_placement

# Clock wires
# The platform prices clock wire at 51 ohm/um. The tree's trunks run on M5
# (19 ohm/um), so the tree is sized for that layer.
set_wire_rc -clock -layer M5

# Tree
# Every register on a port path must sit within 30 ps of the mean arrival
# at every corner, so the tree is kept balanced and its skew bounded.
set tree_options {}
if {[info commands clock_tree_bounds] ne ""} {
    set tree_options [clock_tree_bounds 20]
}
clock_tree_synthesis {*}$tree_options
estimate_parasitics -placement

# Port budgets against the tree
# With the tree built, the port delays count from the register nearest the
# mean clock arrival at each corner.
set ::clock_tree_built 1
read_sdc constraints/hiu_lane.func.sdc
estimate_parasitics -placement

# Repair at both corners
# The 5 ps hold margin covers the difference between estimated and
# extracted wires. The input registers need most of the hold buffers: their
# -6 ps minimum input delay, 10 ps of uncertainty and the derates cost
# about 40 ps at FF.
repair_design
repair_timing -setup
repair_timing -hold -hold_margin 5

# Legal placement
detailed_placement
check_placement

estimate_parasitics -placement
save_stage $build 5_clock
report_stage $build 5_clock
report_corners 5_clock
