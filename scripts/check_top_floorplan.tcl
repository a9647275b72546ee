# Holds the placed top and its flow settings to the floorplan and scan targets.
# Run by the layout tool with CHECK_DEF, CHECK_FLOW (the top's flow folder)
# and CHECK_LANE_LEF (the lane's abstract) in the environment; exits 1 on any
# failure.

# Targets
# Utilization counts cells, taps and macros over the core less the keep-out.
# The outline is set for 62% of the netlist after scan insertion; placement
# repair adds one to two points, and an outline that leaves the top under
# 60% is larger than the plan.
set utilization_range {60.0 66.0}
set keepout_size 40.0
set keepout_gap 4.0
set max_channel 12.0
set sram_channel 12.0
set top_layer 7
set supply_pin_layer M9
set chains 16
set lane_chains_per_chain 3
set slvt_pct 35.0
set edges {
    west  {core_clk core_rst_n req_* hit_*}
    north {ring_*}
    south {scan_*}
}
set edge_layers {
    west  {M4 M6}
    north {M7}
    south {M7}
}

set def_file $::env(CHECK_DEF)
set flow_dir $::env(CHECK_FLOW)
set platform $::env(PLATFORM_DIR)

read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
read_lef $platform/lef/fakeram_256x128.lef
read_lef $::env(CHECK_LANE_LEF)
read_def $def_file

set failures 0
proc result {ok name detail} {
    global failures
    if {$ok} {
        puts "PASS $name: $detail"
    } else {
        puts "FAIL $name: $detail"
        incr failures
    }
}

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
proc um {value} {
    global dbu
    expr {double($value) / $dbu}
}
proc plain_name {object} {
    string map {\\ {}} [$object getName]
}

# Keep-out box at the north-east corner of the die
set keepout_x1 [expr {[$die xMax] - round($keepout_size * $dbu)}]
set keepout_y1 [expr {[$die yMax] - round($keepout_size * $dbu)}]
set keepout_x2 [$die xMax]
set keepout_y2 [$die yMax]
proc in_keepout {box} {
    global keepout_x1 keepout_y1 keepout_x2 keepout_y2
    expr {[$box xMax] > $keepout_x1 && [$box xMin] < $keepout_x2 &&
          [$box yMax] > $keepout_y1 && [$box yMin] < $keepout_y2}
}
proc covers_keepout {box} {
    global keepout_x1 keepout_y1 keepout_x2 keepout_y2
    expr {[$box xMin] <= $keepout_x1 && [$box yMin] <= $keepout_y1 &&
          [$box xMax] >= $keepout_x2 && [$box yMax] >= $keepout_y2}
}

# Shapes of a net's routing: {level xMin yMin xMax yMax} a shape, level 0
# for a via
proc wire_shapes {net} {
    set wire [$net getWire]
    if {$wire eq "NULL"} { return {} }
    set shapes {}
    set iterator [odb::dbWireShapeItr]
    set shape [odb::dbShape]
    $iterator begin $wire
    while {[$iterator next $shape]} {
        set level 0
        if {![$shape isVia]} { set level [[$shape getTechLayer] getRoutingLevel] }
        lappend shapes [list $level [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
    }
    return $shapes
}
proc shape_in_keepout {shape} {
    global keepout_x1 keepout_y1 keepout_x2 keepout_y2
    lassign $shape level x1 y1 x2 y2
    expr {$x2 > $keepout_x1 && $x1 < $keepout_x2 && $y2 > $keepout_y1 && $y1 < $keepout_y2}
}

# Keep-out: blockages
set placement_blocked 0
foreach blockage [$block getBlockages] {
    if {[covers_keepout [$blockage getBBox]]} { set placement_blocked 1 }
}
result $placement_blocked keepout_placement_blockage "a placement blockage covers the 40 x 40 um corner"
set routing_blocked {}
foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[covers_keepout $box]} { lappend routing_blocked [[$box getTechLayer] getName] }
}
set missing {}
for {set level 1} {$level <= $top_layer} {incr level} {
    set name [[$tech findRoutingLayer $level] getName]
    if {$name ni $routing_blocked} { lappend missing $name }
}
result [expr {[llength $missing] == 0}] keepout_routing_blockages "routing blockages on M1 to M$top_layer, missing: [join $missing { }]"

# Keep-out: contents
set inside {}
foreach inst [$block getInsts] {
    if {[in_keepout [$inst getBBox]]} { lappend inside [plain_name $inst] }
}
result [expr {[llength $inside] == 0}] keepout_cells "[llength $inside] instances inside [lrange $inside 0 4]"
set rows_inside 0
foreach row [$block getRows] {
    if {[in_keepout [$row getBBox]]} { incr rows_inside }
}
result [expr {$rows_inside == 0}] keepout_rows "$rows_inside rows inside"
set wires_inside {}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                set layer [$box getTechLayer]
                if {$layer eq "NULL" || [$layer getRoutingLevel] > $top_layer} continue
                if {[in_keepout $box]} { lappend wires_inside "[$net getName] on [$layer getName]" }
            }
        }
        continue
    }
    foreach shape [wire_shapes $net] {
        if {[shape_in_keepout $shape]} { lappend wires_inside [plain_name $net] }
    }
    foreach bterm [$net getBTerms] {
        foreach pin [$bterm getBPins] {
            foreach box [$pin getBoxes] {
                if {[in_keepout $box]} { lappend wires_inside "pin [$bterm getName]" }
            }
        }
    }
}
set wires_inside [lsort -unique $wires_inside]
result [expr {[llength $wires_inside] == 0}] keepout_wires \
    "[llength $wires_inside] nets with wires or pins inside on M1 to M$top_layer [lrange $wires_inside 0 4]"

# Macros by kind
set lanes {}
set srams {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {$master eq "hiu_lane"} { lappend lanes $inst }
    if {$master eq "fakeram_256x128"} { lappend srams $inst }
}
result [expr {[llength $lanes] == 12 && [llength $srams] == 10}] macros "[llength $lanes] lanes and [llength $srams] SRAMs, 12 and 10 expected"

# Lane rows
# Lanes 0 to 5 in the west half and 6 to 11 in the east half, three of each
# bank in the north row placed R0 and three in the south row placed MX, the
# two rows against the spine and ending at least 4 um west of the keep-out.
set middle [expr {([$die xMin] + [$die xMax]) / 2}]
set rows {north {} south {}}
set misplaced {}
foreach inst $lanes {
    regexp {g_lane\[(\d+)\]} [plain_name $inst] -> lane
    set box [$inst getBBox]
    set orient [$inst getOrient]
    set bank [expr {$lane / 6}]
    set west [expr {[$box xMax] <= $middle}]
    if {$west != ($bank == 0)} { lappend misplaced "lane $lane in the wrong half" }
    if {$orient eq "R0"} {
        dict lappend rows north $inst
    } elseif {$orient eq "MX"} {
        dict lappend rows south $inst
    } else {
        lappend misplaced "lane $lane placed $orient"
    }
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} { lappend misplaced "lane $lane not fixed" }
}
foreach row {north south} {
    set members [dict get $rows $row]
    set per_bank {0 0 1 0}
    foreach inst $members {
        regexp {g_lane\[(\d+)\]} [plain_name $inst] -> lane
        dict incr per_bank [expr {$lane / 6}]
    }
    if {[dict get $per_bank 0] != 3 || [dict get $per_bank 1] != 3} {
        lappend misplaced "$row row holds [dict get $per_bank 0] lanes of bank 0 and [dict get $per_bank 1] of bank 1"
    }
    set heights [lsort -unique [lmap inst $members { [$inst getBBox] yMin }]]
    if {[llength $heights] > 1} { lappend misplaced "$row row not in line" }
}
set north [dict get $rows north]
set south [dict get $rows south]
if {[llength $north] && [llength $south]} {
    set north_bottom [[lindex $north 0] getBBox]
    set south_top [[lindex $south 0] getBBox]
    if {[$north_bottom yMin] <= [$south_top yMax]} { lappend misplaced "north row not above the south row" }
}
result [expr {[llength $misplaced] == 0}] lane_rows "north row R0, south row MX, by bank: [llength $misplaced] faults [lrange $misplaced 0 4]"

set row_end 0
foreach inst $lanes { set row_end [expr {max($row_end, [[$inst getBBox] xMax])}] }
set gap [um [expr {$keepout_x1 - $row_end}]]
result [expr {$gap >= $keepout_gap}] keepout_gap [format "lane rows end %.2f um west of the keep-out, at least %.0f" $gap $keepout_gap]

# Channels between neighbouring lanes of a row
set widest 0.0
set overlaps 0
foreach row {north south} {
    set boxes [lsort -integer -index 0 [lmap inst [dict get $rows $row] {
        set box [$inst getBBox]
        list [$box xMin] [$box xMax]
    }]]
    for {set i 1} {$i < [llength $boxes]} {incr i} {
        set channel [um [expr {[lindex $boxes $i 0] - [lindex $boxes [expr {$i - 1}] 1]}]]
        if {$channel < 0} { incr overlaps }
        set widest [expr {max($widest, $channel)}]
    }
}
result [expr {$widest <= $max_channel && $overlaps == 0}] lane_channels \
    [format "widest channel %.2f um, at most %.0f; %d overlaps" $widest $max_channel $overlaps]

# SRAMs upright, R0 or MY, each with a channel on its pin edge
# The pin edge is the side of the master that holds its signal pins, taken
# from the LEF and turned with the instance.
set turned {}
foreach inst $srams {
    set orient [$inst getOrient]
    set name [plain_name $inst]
    if {$orient ni {R0 MY}} {
        lappend turned "$name placed $orient"
        continue
    }
    set master [$inst getMaster]
    set pin_x {}
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] in {POWER GROUND}} continue
        foreach pin [$mterm getMPins] {
            foreach box [$pin getGeometry] { lappend pin_x [$box xMin] }
        }
    }
    set pins_west [expr {[tcl::mathfunc::max {*}$pin_x] < [$master getWidth] / 2}]
    set faces_west [expr {$pins_west == ($orient eq "R0")}]
    set box [$inst getBBox]
    set free [um [expr {[$die xMax] - [$die xMin]}]]
    foreach other [concat $srams $lanes] {
        if {$other eq $inst} continue
        set other_box [$other getBBox]
        if {[$other_box yMax] <= [$box yMin] || [$other_box yMin] >= [$box yMax]} continue
        if {$faces_west && [$other_box xMax] <= [$box xMin]} {
            set free [expr {min($free, [um [expr {[$box xMin] - [$other_box xMax]}]])}]
        }
        if {!$faces_west && [$other_box xMin] >= [$box xMax]} {
            set free [expr {min($free, [um [expr {[$other_box xMin] - [$box xMax]}]])}]
        }
    }
    if {$free < $sram_channel} { lappend turned [format "%s has %.1f um at its pin edge" $name $free] }
}
result [expr {[llength $turned] == 0}] sram_orientation \
    "upright, R0 or MY, at least $sram_channel um free at the pin edge: [llength $turned] faults [lrange $turned 0 3]"

# Utilization
set cell_area 0.0
set macro_area 0.0
set cells 0
set slvt 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        continue
    }
    set cell_area [expr {$cell_area + $area}]
    if {[$master getType] ne "CORE"} continue
    incr cells
    if {[string match *_SL [$master getName]]} { incr slvt }
}
# A DEF holds no core outline, and the rows that it keeps stop short of the
# lane rows, so the core is taken as the box round the rows and the macros,
# which the lanes fill out to the floorplan's core edges.
set boxes [concat [lmap row [$block getRows] { $row getBBox }] [lmap inst [concat $lanes $srams] { $inst getBBox }]]
set core_x1 [tcl::mathfunc::min {*}[lmap box $boxes { $box xMin }]]
set core_y1 [tcl::mathfunc::min {*}[lmap box $boxes { $box yMin }]]
set core_x2 [tcl::mathfunc::max {*}[lmap box $boxes { $box xMax }]]
set core_y2 [tcl::mathfunc::max {*}[lmap box $boxes { $box yMax }]]
set keepout_core [expr {max(0, min($keepout_x2, $core_x2) - max($keepout_x1, $core_x1)) *
                        double(max(0, min($keepout_y2, $core_y2) - max($keepout_y1, $core_y1)))}]
set free_core [expr {double($core_x2 - $core_x1) * ($core_y2 - $core_y1) - $keepout_core}]
set utilization [expr {100.0 * ($cell_area + $macro_area) / $free_core}]
lassign $utilization_range low high
result [expr {$utilization >= $low && $utilization <= $high}] utilization \
    [format "%.1f%% of the core less the keep-out, target 62%%, accepted %.0f to %.0f%%" $utilization $low $high]

# Threshold mix
set share [expr {$cells ? 100.0 * $slvt / $cells : 100.0}]
result [expr {$share <= $slvt_pct}] slvt_share [format "%.1f%% SLVT of %d cells, at most %.0f%%" $share $cells $slvt_pct]

# Routing layers in the flow's settings
set ranges {}
foreach script [glob -nocomplain $flow_dir/*.tcl] {
    set text [open $script]
    foreach line [split [read $text] \n] {
        if {[regexp {^\s*set_routing_layers\s+(.*)$} $line -> words]} {
            foreach {option range} $words { lappend ranges [file tail $script] $option $range }
        }
    }
    close $text
}
result [expr {[llength $ranges] > 0}] routing_settings "[expr {[llength $ranges] / 3}] layer ranges in $flow_dir"
foreach {script option range} $ranges {
    set ok [regexp {^M(\d+)-M(\d+)$} $range -> lowest highest]
    set ok [expr {$ok && $lowest >= 1 && $highest <= $top_layer}]
    result $ok routing_layers "$script $option $range, within M1-M$top_layer"
}

# Signal wires above the top layer
set high {}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    foreach shape [wire_shapes $net] {
        if {[lindex $shape 0] > $top_layer} { lappend high [plain_name $net] }
    }
}
set high [lsort -unique $high]
result [expr {[llength $high] == 0}] signal_layers "[llength $high] signal nets above M$top_layer [lrange $high 0 4]"

# Pins
set misplaced {}
set supply_pins 0
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    set boxes {}
    foreach pin [$bterm getBPins] { lappend boxes {*}[$pin getBoxes] }
    if {![llength $boxes]} {
        lappend misplaced "$name (no shape)"
        continue
    }
    if {[$bterm getSigType] in {POWER GROUND}} {
        foreach box $boxes {
            incr supply_pins
            if {[[$box getTechLayer] getName] ne $supply_pin_layer} { lappend misplaced "$name on [[$box getTechLayer] getName]" }
        }
        continue
    }
    set edge ""
    foreach {side patterns} $edges {
        foreach pattern $patterns {
            if {[string match $pattern $name]} { set edge $side }
        }
    }
    if {$edge eq ""} {
        lappend misplaced "$name (no edge planned)"
        continue
    }
    foreach box $boxes {
        set layer [[$box getTechLayer] getName]
        set on_edge [dict get {
            west {[$box xMin] == [$die xMin]}
            north {[$box yMax] == [$die yMax]}
            south {[$box yMin] == [$die yMin]}
        } $edge]
        if {$layer ni [dict get $edge_layers $edge] || ![expr $on_edge]} {
            lappend misplaced "$name on $layer at [um [$box xMin]] [um [$box yMin]], [join [dict get $edge_layers $edge] { or }] at the $edge edge expected"
        }
    }
}
result [expr {[llength $misplaced] == 0}] pins \
    "link pins west on M4 or M6, ring pins north and scan pins south on M7, supply on $supply_pin_layer: [llength $misplaced] misplaced [lrange $misplaced 0 3]"
result [expr {$supply_pins > 0}] supply_pins "$supply_pins supply pin shapes"

# Every flop a scan flop, but the synchronizers' first stages
set plain {}
set scan_flops {}
set first_stages 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match SDF* $master]} {
        lappend scan_flops $inst
    } elseif {[string match DFF* $master]} {
        if {[string match {*.u_sync.sync_first_q*} [plain_name $inst]] ||
            [string match {*.u_reset_sync.sync_first_q*} [plain_name $inst]]} {
            incr first_stages
        } else {
            lappend plain [plain_name $inst]
        }
    }
}
result [expr {[llength $plain] == 0 && $first_stages > 0}] scan_flops \
    "[llength $scan_flops] scan flops, $first_stages synchronizer first stages, [llength $plain] other plain flops [lrange $plain 0 4]"

# Buffers and inverters that a chain or the enable tree may pass through
proc passes_through {inst} {
    regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]
}

# What a chain net reaches through buffers: scan flops, lockup latches, lane
# scan inputs and scan output ports
proc scan_loads {net} {
    set found {}
    foreach bterm [$net getBTerms] {
        if {[string match scan_out* [$bterm getName]]} { lappend found [list port [$bterm getName]] }
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        set pin [[$iterm getMTerm] getName]
        if {$pin eq "SI"} {
            lappend found [list flop $inst]
        } elseif {$master eq "hiu_lane" && [string match scan_in* $pin]} {
            lappend found [list lane $iterm]
        } elseif {[string match DLL* $master] && $pin eq "D"} {
            lappend found [list latch $inst]
        } elseif {[passes_through $inst]} {
            foreach out [$inst getITerms] {
                if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                    lappend found {*}[scan_loads [$out getNet]]
                }
            }
        }
    }
    return $found
}

# Chains, traced from scan_in to scan_out through the lanes' own chains
set visited [dict create]
set flop_counts {}
set lane_counts {}
set broken {}
for {set i 0} {$i < $chains} {incr i} {
    set port [$block findBTerm "scan_in\[$i\]"]
    if {$port eq "NULL" || [$port getNet] eq "NULL"} {
        lappend broken "scan_in\[$i\] missing"
        continue
    }
    set net [$port getNet]
    set flops 0
    set lane_halves {}
    set lane_chains 0
    set steps 0
    while 1 {
        incr steps
        set loads [scan_loads $net]
        if {[llength $loads] != 1 || $steps > 100000} {
            lappend broken "chain $i forks or ends after $flops flops ([llength $loads] scan loads)"
            break
        }
        lassign [lindex $loads 0] kind item
        if {$kind eq "port"} {
            if {$item ne "scan_out\[$i\]"} { lappend broken "chain $i ends at $item" }
            break
        }
        if {$kind eq "lane"} {
            set lane [$item getInst]
            regexp {g_lane\[(\d+)\]} [plain_name $lane] -> index
            lappend lane_halves [expr {$index / 6}]
            incr lane_chains
            set out [$lane findITerm [string map {scan_in scan_out} [[$item getMTerm] getName]]]
            set net [$out getNet]
        } elseif {$kind eq "latch"} {
            set net [[$item findITerm Q] getNet]
        } else {
            if {[dict exists $visited $item]} {
                lappend broken "chain $i meets [plain_name $item] twice"
                break
            }
            dict set visited $item $i
            incr flops
            set net [[$item findITerm QN] getNet]
        }
        if {$net eq "NULL"} {
            lappend broken "chain $i stops after $flops flops"
            break
        }
    }
    if {$lane_chains != $lane_chains_per_chain || [llength [lsort -unique $lane_halves]] != 1 ||
        [lindex $lane_halves 0] != $i / 8} {
        lappend broken "chain $i passes lane chains of halves [join $lane_halves {, }]"
    }
    lappend flop_counts $flops
}
set unchained [expr {[llength $scan_flops] - [dict size $visited]}]
result [expr {[llength $broken] == 0 && [llength $flop_counts] == $chains}] chains \
    "$chains chains, each through $lane_chains_per_chain lane chains of its half, top flops [join $flop_counts {, }] [lrange $broken 0 3]"
result [expr {$unchained == 0}] chained_flops "$unchained scan flops on no chain"
if {[llength $flop_counts]} {
    set spread [expr {[tcl::mathfunc::max {*}$flop_counts] - [tcl::mathfunc::min {*}$flop_counts]}]
    result [expr {$spread <= 1}] chain_balance "top flops per chain differ by $spread"
}

# Scan enable reaches every scan flop, clock gate and lane through buffers alone
proc enable_source {iterm} {
    set net [$iterm getNet]
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] { return [$bterm getName] }
        set driver NULL
        foreach other [$net getITerms] {
            if {[$other isOutputSignal]} { set driver [$other getInst] }
        }
        if {$driver eq "NULL" || ![passes_through $driver]} { return "" }
        set net [[$driver findITerm A] getNet]
    }
    return ""
}
set loose {}
set enables 0
foreach inst [$block getInsts] {
    foreach pin {SE scan_en} {
        set iterm [$inst findITerm $pin]
        if {$iterm eq "NULL"} continue
        incr enables
        if {[enable_source $iterm] ne "scan_en"} { lappend loose [plain_name $inst] }
    }
}
result [expr {[llength $loose] == 0 && $enables > 0}] scan_enable \
    "$enables enable pins, [llength $loose] not driven from scan_en [lrange $loose 0 4]"

puts "[expr {$failures ? "FAILED" : "PASSED"}] hiu_top floorplan and scan check, $failures failures"
if {$failures} { exit 1 }
