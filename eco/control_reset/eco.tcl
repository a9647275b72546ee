# ECO stage of release 1.1 on the routed 1.0 top: the netlist edit that
# scripts/eco_cones.py wrote, new cells in free sites, the touched nets
# routed again, extraction and the final views
source flow/hiu_top/corners.tcl
source scripts/report_clock_tree.tcl
source flow/common/eco.tcl

set start build/hiu_top/final/hiu_top.odb
set build build/hiu_top_control_reset
set edit $build/eco/edit.tcl
set prefix eco_control_reset_

read_db $start
set ::clock_tree_built 1
read_sdc constraints/hiu_top.func.sdc
source $platform/setRC.tcl
set_wire_rc -clock -layer M5

# No repairs against crosstalk, which sign-off does not time
if {[info commands noise_repairs_off] ne ""} {
    noise_repairs_off
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
file mkdir $build/reports

# Incremental global routing watches every change from here on, with the
# route stage's layers and adjustments
set_routing_layers -signal M2-M7 -clock M2-M7
set_global_routing_layer_adjustment M2-M4 0.25
set_global_routing_layer_adjustment M5-M7 0.10
global_route -start_incremental

# Netlist edit
# The database keeps the brackets of flattened names escaped.
proc find_object {kind name} {
    set block [ord::get_db_block]
    foreach candidate [list $name [string map {[ \\[ ] \\]} $name]] {
        set object [$block find$kind $candidate]
        if {$object ne "NULL"} { return $object }
    }
    error "ECO: no [string tolower $kind] named $name"
}

proc eco_connect {inst pin net_name} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} { error "ECO: [[$inst getMaster] getName] has no pin $pin" }
    $iterm connect [find_object Net $net_name]
}

proc eco_reconnect {inst_name pin old_net new_net} {
    set iterm [[find_object Inst $inst_name] findITerm $pin]
    if {[[$iterm getNet] getName] ne [[find_object Net $old_net] getName]} {
        error "ECO: $inst_name/$pin is not on $old_net"
    }
    $iterm disconnect
    $iterm connect [find_object Net $new_net]
}

proc eco_remove {inst_name master} {
    set inst [find_object Inst $inst_name]
    if {[[$inst getMaster] getName] ne $master} {
        error "ECO: $inst_name is a [[$inst getMaster] getName], not a $master"
    }
    set outputs {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            lappend outputs [$iterm getNet]
        }
    }
    odb::dbInst_destroy $inst
    foreach net $outputs {
        if {[llength [$net getITerms]] || [llength [$net getBTerms]]} {
            error "ECO: [$net getName] still has loads after $inst_name was removed"
        }
        odb::dbNet_destroy $net
    }
}

# Paths into the changed registers before the edit, on the 1.0 parasitics
proc report_changed_paths {nets file} {
    file delete $file
    foreach corner {SS FF} {
        foreach delay {max min} {
            report_checks -corner $corner -path_delay $delay -through [get_nets $nets] \
                -group_path_count 4 -digits 1 >> $file
        }
    }
}
set eco_rewired {}
foreach line [split [exec grep {^lappend eco_rewired} $edit] \n] { eval $line }
set old_d_nets {}
set new_d_nets {}
foreach rewired $eco_rewired {
    lappend old_d_nets [lindex $rewired 2]
    lappend new_d_nets [lindex $rewired 3]
}
foreach corner {SS FF} {
    read_spef -corner $corner build/hiu_top/final/hiu_top.spef
}
report_changed_paths $old_d_nets $build/reports/eco.paths_before.rpt

source $edit

# Free sites for the new cells
# A new cell takes the nearest run of sites, in the rows around the register
# or new cell it feeds, that holds only fillers. The cones are placed from
# the register back, so each cell's load is placed before it. Those fillers are removed and the sites
# left over beside the cell are filled again, so no 1.0 cell moves.
set filler_masters [dict create 2 [[ord::get_db] findMaster FILLER_ASAP7_75t_L] \
                                1 [[ord::get_db] findMaster FILLERxp5_ASAP7_75t_L]]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

proc cells_in_window {x0 y0 x1 y1} {
    set cells {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![$inst isPlaced]} continue
        set box [$inst getBBox]
        if {[$box xMax] <= $x0 || [$box xMin] >= $x1 || [$box yMax] <= $y0 || [$box yMin] >= $y1} continue
        lappend cells $inst
    }
    return $cells
}

proc fill_gap {x0 x1 y orient} {
    global block filler_masters site_width prefix fill_count added_fillers
    set x $x0
    while {$x < $x1} {
        set sites [expr {($x1 - $x) / $site_width >= 2 ? 2 : 1}]
        incr fill_count
        set name ${prefix}fill$fill_count
        set filler [odb::dbInst_create $block [dict get $filler_masters $sites] $name]
        $filler setOrient $orient
        $filler setLocation $x $y
        $filler setPlacementStatus PLACED
        lappend added_fillers $name
        set x [expr {$x + $sites * $site_width}]
    }
}

set fill_count 0
set added_fillers {}
set removed_fillers {}
set reach [expr {20 * $dbu}]
foreach name [lreverse $eco_cells] {
    set inst [find_object Inst $name]
    set width [[$inst getMaster] getWidth]

    # The register that the cone ends in, or the new cell that this one feeds
    set anchor ""
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal]} continue
        foreach load [[$iterm getNet] getITerms] {
            if {[$load getInst] ne $inst && [[$load getInst] isPlaced]} { set anchor [$load getInst] }
        }
    }
    if {$anchor eq ""} { error "ECO: $name feeds no placed cell" }
    set anchor_box [$anchor getBBox]
    set anchor_x [$anchor_box xMin]
    set anchor_y [$anchor_box yMin]

    set window [cells_in_window [expr {$anchor_x - $reach}] [expr {$anchor_y - $reach}] \
                                [expr {$anchor_x + $reach}] [expr {$anchor_y + $reach}]]
    set best {}
    foreach row [$block getRows] {
        set row_box [$row getBBox]
        set y [$row_box yMin]
        if {abs($y - $anchor_y) > $reach} continue
        set blocked {}
        set fillers {}
        foreach cell $window {
            set box [$cell getBBox]
            if {[$box yMin] >= [$row_box yMax] || [$box yMax] <= $y} continue
            if {[[$cell getMaster] getType] eq "CORE_SPACER"} {
                lappend fillers $cell
            } else {
                lappend blocked [list [$box xMin] [$box xMax]]
            }
        }
        set first [expr {max([$row_box xMin], $anchor_x - $reach)}]
        set first [expr {[$row_box xMin] + (($first - [$row_box xMin] + $site_width - 1) / $site_width) * $site_width}]
        set last [expr {min([$row_box xMax], $anchor_x + $reach) - $width}]
        for {set x $first} {$x <= $last} {incr x $site_width} {
            set free 1
            foreach span $blocked {
                if {[lindex $span 0] < $x + $width && [lindex $span 1] > $x} { set free 0; break }
            }
            if {!$free} continue
            set distance [expr {abs($x - $anchor_x) + abs($y - $anchor_y)}]
            if {$best eq "" || $distance < [lindex $best 0]} {
                set best [list $distance $x $y [$row getOrient] $fillers]
            }
        }
    }
    if {$best eq ""} { error "ECO: no free sites for $name within 20 um of [$anchor getName]" }
    lassign $best distance x y orient fillers

    foreach filler $fillers {
        set box [$filler getBBox]
        if {[$box xMax] <= $x || [$box xMin] >= $x + $width} continue
        lappend removed_fillers [$filler getName]
        set left [$box xMin]
        set right [$box xMax]
        odb::dbInst_destroy $filler
        if {$left < $x} { fill_gap $left $x $y $orient }
        if {$right > $x + $width} { fill_gap [expr {$x + $width}] $right $y $orient }
    }
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    puts [format "ECO: %s at (%.3f, %.3f) %s, %.2f um from %s" $name \
        [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] $orient \
        [expr {double($distance) / $dbu}] [$anchor getName]]
}
global_connect
check_placement -verbose

# Routing of the touched nets
# Only the nets whose pins changed lose their wires; the router keeps the
# rest, though it may move neighbouring wires to make room.
set touched {}
foreach net_name [lsort -unique $eco_nets] {
    set net [$block findNet $net_name]
    if {$net eq "NULL"} { set net [$block findNet [string map {[ \\[ ] \\]} $net_name]] }
    if {$net eq "NULL"} continue
    lappend touched [$net getName]
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
global_route -end_incremental -congestion_report_file $build/reports/eco.congestion.rpt

set_thread_count 6
detailed_route -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1 \
    -output_drc $build/reports/eco.drc.rpt
set violations [detailed_route_num_drvs]
puts "router violations after the ECO: $violations"
if {$violations > 0} {
    error "the ECO's routing left $violations violations, listed in $build/reports/eco.drc.rpt"
}
global_connect

# Record of the edit
set record [open $build/reports/eco.changes.rpt w]
foreach name $eco_cells {
    set inst [find_object Inst $name]
    lassign [$inst getOrigin] x y
    puts $record [format "added %s %s %.3f %.3f" $name [[$inst getMaster] getName] \
        [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}
foreach name $eco_removed { puts $record "removed $name" }
foreach name $removed_fillers { puts $record "removed filler $name" }
foreach name $added_fillers { puts $record "added filler $name" }
foreach name $touched { puts $record "rerouted $name" }
close $record

# Final views, extraction and timing at both corners
set misses_margin 2
write_routed_views $build $block_name
extract_routed $build $block_name {SS FF}
widen_input_hold $input_hold_margin
set misses [eco_misses $misses_margin]
puts "misses after the ECO: $misses"
set report [open $build/reports/eco.misses.rpt w]
puts $report "after: $misses"
close $report

read_sdc constraints/hiu_top.func.sdc
foreach corner {SS FF} {
    read_spef -corner $corner $build/final/$block_name.spef
}
report_stage $build eco
report_corners eco
report_changed_paths $new_d_nets $build/reports/eco.paths_after.rpt
report_clock_tree $build/reports/eco.clock_tree.rpt $lane_views
if {[tcl::mathop::+ {*}[dict values $misses]] > 0} {
    error "the ECO leaves misses: $misses"
}
