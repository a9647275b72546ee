# ECO round on a routed block: shared by the blocks' eco.tcl

# Database, DEF and netlists of the routed block
# Written before each extraction, which drops the router's patches.
proc write_routed_views {build block_name} {
    set final $build/final
    file mkdir $final
    save_stage $build 7_eco
    write_db $final/$block_name.odb
    write_def $final/$block_name.def
    write_verilog $final/$block_name.v
    write_verilog -include_pwr_gnd $final/$block_name.pwr.v
}

# Extraction, read at each corner
proc extract_routed {build block_name corners} {
    set spef $build/final/$block_name.spef
    extract_parasitics -ext_model_file $::platform/rcx_patterns.rules
    write_spef $spef
    foreach corner $corners {
        read_spef -corner $corner $spef
    }
}

# Misses on extracted wires
# Setup below 0, hold below the margin (ps, the libraries' unit), slew,
# capacitance and fanout over their limits, and ports without a buffer.
proc eco_misses {hold_margin} {
    set misses [dict create]
    dict set misses setup [llength [find_timing_paths -path_delay max -group_path_count 100000 \
        -endpoint_path_count 1 -slack_max 0]]
    dict set misses hold [llength [find_timing_paths -path_delay min -group_path_count 100000 \
        -endpoint_path_count 1 -slack_max $hold_margin]]
    dict set misses slew [sta::max_slew_violation_count]
    dict set misses capacitance [sta::max_capacitance_violation_count]
    dict set misses fanout [sta::max_fanout_violation_count]
    dict set misses port_buffers [llength [unbuffered_ports]]
    return $misses
}

# Ports whose net meets a cell other than a buffer or inverter
# Setup repair can rebuild a cone up to an input pin and drop the port's
# buffer, which leaves the port on logic.
proc unbuffered_ports {} {
    set ports {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        if {[$bterm getSigType] in {POWER GROUND}} continue
        set net [$bterm getNet]
        if {$net eq "NULL"} continue
        foreach iterm [$net getITerms] {
            if {![regexp {^(BUF|INV|HB|CKINV)} [[[$iterm getInst] getMaster] getName]]} {
                lappend ports $bterm
                break
            }
        }
    }
    return $ports
}

# A buffer at each such port, beside its pin, with every cell of the port's
# net moved behind it (in front of it for an output)
proc buffer_ports_again {} {
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
    foreach bterm [unbuffered_ports] {
        set net [$bterm getNet]
        set base [string map {[ _ ] {}} [$bterm getName]]
        set buffer [odb::dbInst_create $block $master port_buffer_$base]
        set inner [odb::dbNet_create $block ${base}_port_buffered]
        foreach iterm [$net getITerms] {
            $iterm disconnect
            $iterm connect $inner
        }
        if {[$bterm getIoType] eq "OUTPUT"} {
            [$buffer findITerm A] connect $inner
            [$buffer findITerm Y] connect $net
        } else {
            [$buffer findITerm A] connect $net
            [$buffer findITerm Y] connect $inner
        }
        lassign [$bterm getFirstPinLocation] found x y
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        puts "port buffer [$buffer getName] at [$bterm getName]"
    }
}

# Cells of the block by name, with master and origin
proc cell_places {block} {
    set places [dict create]
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getType] ni {CORE CORE_WELLTAP}} continue
        dict set places [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getOrigin]]
    }
    return $places
}

# Repair in place
# Only new and resized cells are legalized: every other cell is locked
# around detailed placement. The nets on changed cells lose their wires
# and are routed again with the rest left as they are. The report lists
# each added, resized or moved cell.
proc eco_repair {build block_name hold_margin hold_cells top_layer threads} {
    set block [ord::get_db_block]
    remove_fillers
    set before [cell_places $block]

    global_route -start_incremental
    repair_design
    repair_timing -setup
    if {[llength $hold_cells]} { unset_dont_use $hold_cells }
    repair_timing -hold -hold_margin $hold_margin
    if {[llength $hold_cells]} { set_dont_use $hold_cells }
    buffer_ports_again

    set locked {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![dict exists $before $name]} continue
        if {[lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]} continue
        if {[$inst getPlacementStatus] ne "PLACED"} continue
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    check_placement

    set after [cell_places $block]
    set changes [open $build/reports/7_eco.changes.rpt w]
    set touched {}
    dict for {name place} $after {
        if {![dict exists $before $name]} {
            puts $changes "added $name [lindex $place 0]"
        } elseif {[lindex [dict get $before $name] 0] ne [lindex $place 0]} {
            puts $changes "resized $name [lindex [dict get $before $name] 0] -> [lindex $place 0]"
        } elseif {[dict get $before $name] ne $place} {
            puts $changes "moved $name"
        } else {
            continue
        }
        lappend touched $name
    }
    dict for {name place} $before {
        if {![dict exists $after $name]} {
            puts $changes "removed $name [lindex $place 0]"
        }
    }
    close $changes

    set nets {}
    foreach name $touched {
        foreach iterm [[$block findInst $name] getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
            dict set nets [$net getName] $net
        }
    }
    dict for {name net} $nets {
        set wire [$net getWire]
        if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    }
    puts "ECO: [llength $touched] cells changed, [dict size $nets] nets rerouted"

    global_route -end_incremental -congestion_report_file $build/reports/7_eco.congestion.rpt
    set_thread_count $threads
    detailed_route -bottom_routing_layer M2 -top_routing_layer $top_layer -verbose 1 \
        -output_drc $build/reports/7_eco.drc.rpt
    set violations [detailed_route_num_drvs]
    puts "router violations after the ECO: $violations"
    if {$violations > 0} {
        error "the ECO's routing left $violations violations, listed in $build/reports/7_eco.drc.rpt"
    }

    filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
    global_connect
    check_placement
}

# The stage: misses, a repair where there are any, and the final views
# A block whose budgets need more than the SDC gives during repair names a
# command in adjust, run after each read of the parasitics.
proc eco_stage {build block_name corners hold_margin hold_cells top_layer threads {adjust {}}} {
    write_routed_views $build $block_name
    extract_routed $build $block_name $corners
    uplevel #0 $adjust
    set misses [eco_misses $hold_margin]
    puts "misses before the ECO: $misses"

    set report [open $build/reports/7_eco.misses.rpt w]
    puts $report "before: $misses"
    if {[tcl::mathop::+ {*}[dict values $misses]] > 0} {
        eco_repair $build $block_name $hold_margin $hold_cells $top_layer $threads
        write_routed_views $build $block_name
        extract_routed $build $block_name $corners
        uplevel #0 $adjust
        set misses [eco_misses $hold_margin]
        puts "misses after the ECO: $misses"
        puts $report "after: $misses"
    } else {
        puts $report "no ECO"
    }
    close $report
}
