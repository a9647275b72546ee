source flow/hiu_top/corners.tcl
source scripts/report_clock_tree.tcl

read_db $build/5_clock.odb
set ::clock_tree_built 1
read_sdc constraints/hiu_top.func.sdc
source $platform/setRC.tcl
set_wire_rc -clock -layer M5

# No repairs against crosstalk, which sign-off does not time
if {[info commands noise_repairs_off] ne ""} {
    noise_repairs_off
}

set block [ord::get_db_block]

# Global route
# Signals route on M2 to M7: M1 holds the rails and the cells' pins, M7 alone
# crosses the lanes, and M8 and M9 carry power only. The keep-out's routing
# blockages from the floorplan hold every layer up to M7 out of the
# north-east corner. M2 to M4 keep a quarter of their tracks for the way
# into cell pins. M5 to M7 reach no cell pin, and over the SRAMs M6 is the
# only layer left for east-west wires, so they keep a tenth.
set_routing_layers -signal M2-M7 -clock M2-M7
set_global_routing_layer_adjustment M2-M4 0.25
set_global_routing_layer_adjustment M5-M7 0.10
global_route -congestion_iterations 100 -verbose \
    -congestion_report_file $build/reports/6_route.congestion.rpt
estimate_parasitics -global_routing
report_stage $build 6_global_route

# Repair on global routes
# The hold margin falls to 5 ps, since the wires are now routed ones.
global_route -start_incremental
repair_design
repair_timing -setup
widen_input_hold $input_hold_margin
unset_dont_use $hold_cells
repair_timing -hold -hold_margin 5
set_dont_use $hold_cells
read_sdc constraints/hiu_top.func.sdc
detailed_placement
check_placement
global_route -end_incremental -congestion_report_file $build/reports/6_route.congestion_repair.rpt
estimate_parasitics -global_routing
report_stage $build 6_global_repair
report_corners 6_global_repair

# Detailed route
# The thread count is fixed, because the router's result depends on it.
set_thread_count 6
detailed_route -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1 \
    -output_drc $build/reports/6_route.drc.rpt
set violations [detailed_route_num_drvs]
puts "router violations: $violations"
if {$violations > 0} {
    error "the router left $violations violations, listed in $build/reports/6_route.drc.rpt"
}

# Keep-out and top layer
# No signal wire or via may lie in the keep-out on M1 to M7, and none may
# rise above M7.
set keepout [lindex [$block getBlockages] 0]
if {$keepout eq ""} { error "no keep-out blockage in the database" }
set keepout_box [$keepout getBBox]
set inside {}
set above {}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    set shapes [odb::dbWireShapeItr]
    set shape [odb::dbShape]
    $shapes begin $wire
    while {[$shapes next $shape]} {
        set level 0
        if {![$shape isVia]} { set level [[$shape getTechLayer] getRoutingLevel] }
        if {$level > 7} { lappend above [$net getName] }
        if {[$shape xMax] > [$keepout_box xMin] && [$shape xMin] < [$keepout_box xMax] &&
            [$shape yMax] > [$keepout_box yMin] && [$shape yMin] < [$keepout_box yMax]} {
            lappend inside [$net getName]
        }
    }
}
set inside [lsort -unique $inside]
set above [lsort -unique $above]
puts "signal nets in the keep-out: [llength $inside], above M7: [llength $above]"
if {[llength $inside] || [llength $above]} {
    error "signal wiring in the keep-out ([lrange $inside 0 4]) or above M7 ([lrange $above 0 4])"
}

# Supply joins to the lanes and the upper straps
# Every lane must take both rails from the M7 straps through vias onto its
# M6 supply pins, and VDD and VSS must each have straps on M8 and M9.
set lane_joins {}
set lane_boxes {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "hiu_lane"} continue
    dict set lane_joins [$inst getName] {VDD 0 VSS 0}
    lappend lane_boxes [$inst getName] [$inst getBBox]
}
set upper {}
foreach name {VDD VSS} {
    foreach swire [[$block findNet $name] getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia]} {
                set layer [[$box getTechLayer] getName]
                if {$layer in {M8 M9}} { dict incr upper "$name $layer" }
                continue
            }
            set via [$box getTechVia]
            if {$via eq "NULL"} { set via [$box getBlockVia] }
            if {[[$via getBottomLayer] getName] ne "M6" || [[$via getTopLayer] getName] ne "M7"} continue
            foreach {lane lane_box} $lane_boxes {
                if {[$box xMin] >= [$lane_box xMin] && [$box xMax] <= [$lane_box xMax] &&
                    [$box yMin] >= [$lane_box yMin] && [$box yMax] <= [$lane_box yMax]} {
                    dict set lane_joins $lane $name [expr {[dict get $lane_joins $lane $name] + 1}]
                }
            }
        }
    }
}
set grid_report [open $build/reports/6_route.grid.rpt w]
set unjoined {}
dict for {lane joins} $lane_joins {
    puts $grid_report "$lane M6-M7 vias: VDD [dict get $joins VDD], VSS [dict get $joins VSS]"
    if {[dict get $joins VDD] == 0 || [dict get $joins VSS] == 0} { lappend unjoined $lane }
}
foreach key {{VDD M8} {VDD M9} {VSS M8} {VSS M9}} {
    set count [expr {[dict exists $upper $key] ? [dict get $upper $key] : 0}]
    puts $grid_report "[lindex $key 0] straps on [lindex $key 1]: $count"
    if {$count == 0} { lappend unjoined "no [lindex $key 0] on [lindex $key 1]" }
}
close $grid_report
puts [exec cat $build/reports/6_route.grid.rpt]
if {[llength $unjoined]} { error "supply grid incomplete: $unjoined" }

# Fill
# Plain fillers only, of both thresholds, so that each gap takes the implant
# of its neighbours. Decap cells put in after routing can break the spacing
# to wires that are already there.
filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
global_connect
check_placement

# Routed database
# Views, extraction and the last repairs follow in the ECO stage.
save_stage $build 6_route
