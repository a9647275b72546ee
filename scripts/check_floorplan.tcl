# Holds a placed block and its flow settings to the floorplan and scan targets.
# Run by the layout tool with CHECK_BLOCK, CHECK_DEF and CHECK_FLOW (the
# block's flow folder) in the environment; exits 1 on any failure.

# Targets by block
# Utilization counts cells and taps over the core. The outline is set for 68%
# of the synthesized netlist with its scan flops and taps; repair may add up
# to seven points before the design stops being routable at this size, and
# an outline that leaves the lane under 64% is larger than the plan.
set targets {
    hiu_lane {
        utilization {64.0 75.0}
        top_layer 6
        signal_pins {south M5}
        supply_pins M6
        chains 4
        plain_flops {}
        slvt_pct 35.0
    }
}

set block_name $::env(CHECK_BLOCK)
set def_file $::env(CHECK_DEF)
set flow_dir $::env(CHECK_FLOW)
set target [dict get $targets $block_name]
set platform $::env(PLATFORM_DIR)

read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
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
set core [$block getCoreArea]

# Utilization
set cell_area 0.0
set cells 0
set slvt 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set type [$master getType]
    if {$type ni {CORE CORE_WELLTAP CORE_TIEHIGH CORE_TIELOW}} continue
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight]}]
    if {$type eq "CORE_WELLTAP"} continue
    incr cells
    if {[string match *_SL [$master getName]]} { incr slvt }
}
set utilization [expr {100.0 * $cell_area / ([$core dx] * double([$core dy]))}]
lassign [dict get $target utilization] low high
result [expr {$utilization >= $low && $utilization <= $high}] utilization \
    [format "%.1f%% of the core, target %.0f to %.0f%%" $utilization $low $high]

# Threshold mix
set share [expr {$cells ? 100.0 * $slvt / $cells : 100.0}]
result [expr {$share <= [dict get $target slvt_pct]}] slvt_share \
    [format "%.1f%% SLVT of %d cells, at most %.0f%%" $share $cells [dict get $target slvt_pct]]

# Routing layers in the flow's settings
set top_layer [dict get $target top_layer]
set ranges {}
foreach script [glob $flow_dir/*.tcl] {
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

# Nothing drawn above the top layer
set high_shapes 0
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            set layer [$box getTechLayer]
            if {$layer ne "NULL" && [$layer getRoutingLevel] > $top_layer} { incr high_shapes }
        }
    }
}
result [expr {$high_shapes == 0}] supply_layers "$high_shapes supply shapes above M$top_layer"

# Pins
lassign [dict get $target signal_pins] edge signal_layer
set supply_layer [dict get $target supply_pins]
set misplaced {}
set supply_pins 0
foreach bterm [$block getBTerms] {
    set supply [expr {[$bterm getSigType] in {POWER GROUND}}]
    set boxes {}
    foreach pin [$bterm getBPins] { lappend boxes {*}[$pin getBoxes] }
    if {![llength $boxes]} {
        lappend misplaced "[$bterm getName] (no shape)"
        continue
    }
    foreach box $boxes {
        set layer [[$box getTechLayer] getName]
        if {$supply} {
            incr supply_pins
            if {$layer ne $supply_layer} { lappend misplaced "[$bterm getName] on $layer" }
            continue
        }
        set on_edge [dict get {
            south {[$box yMin] == [$die yMin]}
            north {[$box yMax] == [$die yMax]}
            west {[$box xMin] == [$die xMin]}
            east {[$box xMax] == [$die xMax]}
        } $edge]
        if {$layer ne $signal_layer || ![expr $on_edge]} {
            lappend misplaced "[$bterm getName] on $layer at [$box xMin] [$box yMin]"
        }
    }
}
result [expr {[llength $misplaced] == 0}] pins \
    "signal pins on $signal_layer at the $edge edge, supply pins on $supply_layer: [llength $misplaced] misplaced [lrange $misplaced 0 4]"
result [expr {$supply_pins > 0}] supply_pins "$supply_pins supply pin shapes"

# Every flop a scan flop
set plain {}
set scan_flops {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match SDF* $master]} {
        lappend scan_flops $inst
    } elseif {[string match DFF* $master]} {
        set allowed 0
        foreach pattern [dict get $target plain_flops] {
            if {[string match $pattern [$inst getName]]} { set allowed 1 }
        }
        if {!$allowed} { lappend plain [$inst getName] }
    }
}
result [expr {[llength $plain] == 0}] scan_flops \
    "[llength $scan_flops] scan flops, [llength $plain] plain flops [lrange $plain 0 4]"

# Buffers and inverters that a chain or the enable tree may pass through
proc passes_through {inst} {
    regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]
}

# Scan flops and scan outputs that a net reaches through buffers
proc scan_loads {net} {
    set found {}
    foreach bterm [$net getBTerms] {
        if {[string match scan_out* [$bterm getName]]} { lappend found [list port [$bterm getName]] }
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set pin [[$iterm getMTerm] getName]
        if {$pin eq "SI"} {
            lappend found [list flop $inst]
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

# Chains, traced from scan_in to scan_out
set chains [dict get $target chains]
set visited [dict create]
set lengths {}
set broken {}
for {set i 0} {$i < $chains} {incr i} {
    set port [$block findBTerm "scan_in\[$i\]"]
    if {$port eq "NULL" || [$port getNet] eq "NULL"} {
        lappend broken "scan_in\[$i\] missing"
        continue
    }
    set net [$port getNet]
    set length 0
    while 1 {
        set loads [scan_loads $net]
        if {[llength $loads] != 1} {
            lappend broken "chain $i forks or ends after $length flops ([llength $loads] scan loads)"
            break
        }
        lassign [lindex $loads 0] kind item
        if {$kind eq "port"} {
            if {$item ne "scan_out\[$i\]"} { lappend broken "chain $i ends at $item" }
            break
        }
        if {[dict exists $visited $item]} {
            lappend broken "chain $i meets [$item getName] twice"
            break
        }
        dict set visited $item $i
        incr length
        set net [[$item findITerm QN] getNet]
        if {$net eq "NULL"} {
            lappend broken "chain $i stops at [$item getName]"
            break
        }
    }
    lappend lengths $length
}
set unchained [expr {[llength $scan_flops] - [dict size $visited]}]
result [expr {[llength $broken] == 0 && [llength $lengths] == $chains}] chains \
    "$chains chains expected, traced lengths [join $lengths {, }] [lrange $broken 0 3]"
result [expr {$unchained == 0}] chained_flops "$unchained scan flops on no chain"
if {[llength $lengths]} {
    set spread [expr {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths]}]
    result [expr {$spread <= 1}] chain_balance "lengths differ by $spread"
}

# Scan enable reaches every scan flop and clock gate through buffers alone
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
foreach inst [$block getInsts] {
    set se [$inst findITerm SE]
    if {$se eq "NULL"} continue
    if {[enable_source $se] ne "scan_en"} { lappend loose [$inst getName] }
}
result [expr {[llength $loose] == 0}] scan_enable "[llength $loose] SE pins not driven from scan_en [lrange $loose 0 4]"

puts "[expr {$failures ? "FAILED" : "PASSED"}] $block_name floorplan and scan check, $failures failures"
if {$failures} { exit 1 }
