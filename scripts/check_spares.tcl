# Spare-cell groups of a finished level

read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Grid figures from the make rules: group count, nominal pitch and distance
# limit in um, and the range of spare flops on ring_clk as MIN..MAX
set expected_groups $::env(CHECK_GROUPS)
set pitch $::env(CHECK_PITCH)
set distance_limit $::env(CHECK_DISTANCE)
if {![regexp {^(\d+)\.\.(\d+)$} $::env(CHECK_RING_FLOPS) -> ring_min ring_max]} {
    error "CHECK_RING_FLOPS is '$::env(CHECK_RING_FLOPS)', not MIN..MAX"
}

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

# Count and first five faults of a list, for a result line
proc fault_text {faults} {
    set count [llength $faults]
    if {$count == 0} { return "no faults" }
    set more [expr {$count > 5 ? "; ..." : ""}]
    return "$count fault[expr {$count > 1 ? "s" : ""}]: [join [lrange $faults 0 4] {; }]$more"
}

# Members of a group and their cells
set members {
    tielo TIELOx1 inv0 INVx2 inv1 INVx2 buf BUFx2 nor0 NOR2x1 nor1 NOR2x1
    xor XOR2x1 flop SDFHx1 nand0 NAND2x1 nand1 NAND2x1 ao22 AO22x1 tiehi TIEHIx1
}
set high_members {nand0 nand1 ao22}
set gates {inv0 inv1 buf nor0 nor1 xor nand0 nand1 ao22}

# Spoiled copy for the bad-input run (CHECK_DAMAGE)
# The database refuses to edit a dont_touch cell or net or to move a fixed
# cell, so each edit lifts the flag or the status and sets it back, and the
# ties item sees only the fault meant for it.
if {[info exists ::env(CHECK_DAMAGE)]} {
    set names [lsort [lmap inst [$block getInsts] {
        if {![regexp {^spare_(r\d+c\d+)_flop$} [$inst getName] -> group]} continue
        set group
    }]]

    # The first row of groups goes, ties and all
    set row [string range [lindex $names 0] 0 2]
    set ties [lmap net [$block getNets] {
        if {![regexp "^spare_${row}c\\d+_(lo|hi)\$" [$net getName]]} continue
        $net setDoNotTouch 0
        set net
    }]
    set removed 0
    foreach inst [$block getInsts] {
        if {[string match spare_${row}c* [$inst getName]]} {
            $inst setDoNotTouch 0
            odb::dbInst_destroy $inst
            incr removed
        }
    }
    foreach net $ties { odb::dbNet_destroy $net }
    puts "damage: $removed cells of grid row $row removed"
    set names [lsearch -all -inline -not $names ${row}*]

    set group [lindex $names 0]
    set inst [$block findInst spare_${group}_xor]
    set net [$block findNet spare_${group}_lo]
    $inst setDoNotTouch 0
    $net setDoNotTouch 0
    odb::dbInst_destroy $inst
    $net setDoNotTouch 1
    puts "damage: spare_${group}_xor removed"
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getType] eq "CORE" && ![$inst isDoNotTouch] && ![string match spare_* [$inst getName]]} {
            puts "damage: [$inst getName] renamed to spare_stray"
            $inst rename spare_stray
            break
        }
    }

    set group [lindex $names 1]
    foreach inst [$block getInsts] {
        if {![string match spare_${group}_* [$inst getName]]} continue
        lassign [$inst getLocation] x y
        set status [$inst getPlacementStatus]
        $inst setPlacementStatus PLACED
        $inst setLocation [expr {$x + 8 * $dbu}] $y
        $inst setPlacementStatus $status
    }
    puts "damage: group $group moved 8 um east"

    set group [lindex $names 2]
    set inst [$block findInst spare_${group}_nand0]
    set lo [$block findNet spare_${group}_lo]
    set hi [$block findNet spare_${group}_hi]
    foreach object [list $inst $lo $hi] { $object setDoNotTouch 0 }
    [$inst findITerm A] disconnect
    [$inst findITerm A] connect $lo
    foreach object [list $inst $lo $hi] { $object setDoNotTouch 1 }
    puts "damage: spare_${group}_nand0/A moved to spare_${group}_lo"

    set group [lindex $names 3]
    foreach other [$block getInsts] {
        if {[[$other getMaster] getType] ne "CORE" || [string match spare_* [$other getName]]} continue
        set load [$other getFirstInput]
        if {$load eq "NULL" || [$load getNet] eq "NULL" || [[$load getNet] getSigType] ne "SIGNAL" ||
            [[$load getNet] isDoNotTouch]} continue
        set inst [$block findInst spare_${group}_inv0]
        $inst setDoNotTouch 0
        [$inst findITerm Y] connect [$load getNet]
        $inst setDoNotTouch 1
        puts "damage: spare_${group}_inv0/Y joined to [[$load getNet] getName], which loads [$other getName]"
        break
    }

    set group [lindex $names 4]
    foreach inst [$block getInsts] {
        if {![string match ICG* [[$inst getMaster] getName]]} continue
        set gated [[$inst getFirstOutput] getNet]
        set pin [[$block findInst spare_${group}_flop] findITerm CLK]
        $pin disconnect
        $pin connect $gated
        puts "damage: spare_${group}_flop/CLK moved to [$gated getName] behind [$inst getName]"
        break
    }
    set ring_port [$block findBTerm ring_clk]
    if {$ring_port ne "NULL"} {
        foreach group [lrange $names 5 7] {
            set pin [[$block findInst spare_${group}_flop] findITerm CLK]
            $pin disconnect
            $pin connect [$ring_port getNet]
            puts "damage: spare_${group}_flop/CLK moved to ring_clk"
        }
    }

    set group [lindex $names 8]
    [[$block findInst spare_${group}_flop] findITerm SI] disconnect
    puts "damage: spare_${group}_flop/SI disconnected"
}

# Groups
# Every instance named spare_* must be a member of a group rRRcCC.
set groups {}
set faults {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![string match spare_* $name]} continue
    if {[regexp {^spare_(r\d+c\d+)_(\w+)$} $name -> group member] && [dict exists $members $member]} {
        dict set groups $group $member $inst
    } else {
        lappend faults "$name ([[$inst getMaster] getName]) belongs to no group"
    }
}
dict for {group cells} $groups {
    foreach {member cell} $members {
        if {![dict exists $cells $member]} {
            lappend faults "spare_${group}_$member missing"
            continue
        }
        set master [[[dict get $cells $member] getMaster] getName]
        if {$master ne "${cell}_ASAP7_75t_L"} { lappend faults "spare_${group}_$member is $master" }
    }
}
set count [dict size $groups]
result [expr {$count == $expected_groups && [llength $faults] == 0}] groups \
    "$count groups, $expected_groups expected, [fault_text $faults]"

# Used spares
# CHECK_USED names the list of an ECO's used spares, one pin a line as
# INSTANCE PIN NET. Every signal pin of a listed spare must be listed and on
# its net, and the ties and outputs items leave that spare to this one. A
# tie cell cannot be listed, because it must keep driving the pins left on
# its net. The ECO lifts dont_touch from the cells it uses, so theirs is not
# checked.
set used {}
set used_pins {}
if {![info exists ::env(CHECK_USED)] || $::env(CHECK_USED) eq ""} {
    puts "NOTE used: no list of used spares, so every spare is held as unused"
} else {
    set used_list $::env(CHECK_USED)
    set faults {}
    if {[catch {open $used_list} handle]} {
        lappend faults "cannot read $used_list"
        set lines {}
    } else {
        set lines [split [read $handle] \n]
        close $handle
    }
    set number 0
    foreach line $lines {
        incr number
        set words [regexp -all -inline {\S+} [lindex [split $line #] 0]]
        if {[llength $words] == 0} continue
        if {[llength $words] != 3} {
            lappend faults "line $number is not INSTANCE PIN NET"
            continue
        }
        lassign $words name pin_name net_name
        if {![regexp {^spare_(r\d+c\d+)_(\w+)$} $name -> group member] || ![dict exists $groups $group $member]} {
            lappend faults "line $number: $name is no spare of a group"
            continue
        }
        if {$member in {tielo tiehi}} {
            lappend faults "line $number: $name is a tie cell"
            continue
        }
        set inst [dict get $groups $group $member]
        set iterm [$inst findITerm $pin_name]
        if {$iterm eq "NULL" || [[$iterm getMTerm] getSigType] in {POWER GROUND}} {
            lappend faults "line $number: $name has no signal pin $pin_name"
            continue
        }
        if {[dict exists $used_pins $name $pin_name]} {
            lappend faults "line $number: $name/$pin_name listed again"
            continue
        }
        dict set used $name $inst
        dict set used_pins $name $pin_name $net_name
    }

    dict for {name inst} $used {
        foreach iterm [$inst getITerms] {
            set pin_name [[$iterm getMTerm] getName]
            if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
            set net [$iterm getNet]
            set on [expr {$net eq "NULL" ? "nothing" : [$net getName]}]
            if {![dict exists $used_pins $name $pin_name]} {
                lappend faults "$name/$pin_name on $on, not in the list"
            } elseif {$on ne [dict get $used_pins $name $pin_name]} {
                lappend faults "$name/$pin_name on $on, listed on [dict get $used_pins $name $pin_name]"
            }
        }
    }
    set used_groups {}
    set listed 0
    dict for {name pins} $used_pins {
        regexp {^spare_(r\d+c\d+)_} $name -> group
        dict set used_groups $group 1
        incr listed [dict size $pins]
    }
    set where [expr {[dict size $used_groups] ? " in [join [dict keys $used_groups] {, }]" : ""}]
    result [expr {[llength $faults] == 0}] used \
        "[dict size $used] spares$where, $listed pins listed in $used_list, [fault_text $faults]"
}

# Group centres, in um
set centres {}
dict for {group cells} $groups {
    set xs {}
    set ys {}
    dict for {member inst} $cells {
        set box [$inst getBBox]
        lappend xs [$box xMin] [$box xMax]
        lappend ys [$box yMin] [$box yMax]
    }
    dict set centres $group [list \
        [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2.0 / $dbu}] \
        [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2.0 / $dbu}]]
}

# Grid
# Least-squares line through {index position} pairs, as {offset pitch}, or
# {} when the indices do not spread
proc fit_line {pairs} {
    set n [llength $pairs]
    set sum_i 0.0
    set sum_p 0.0
    set sum_ii 0.0
    set sum_ip 0.0
    foreach pair $pairs {
        lassign $pair i p
        set sum_i [expr {$sum_i + $i}]
        set sum_p [expr {$sum_p + $p}]
        set sum_ii [expr {$sum_ii + $i * $i}]
        set sum_ip [expr {$sum_ip + $i * $p}]
    }
    set spread [expr {$n * $sum_ii - $sum_i * $sum_i}]
    if {$n < 2 || $spread == 0} { return {} }
    set slope [expr {($n * $sum_ip - $sum_i * $sum_p) / $spread}]
    return [list [expr {($sum_p - $slope * $sum_i) / $n}] $slope]
}

set x_pairs {}
set y_pairs {}
dict for {group centre} $centres {
    regexp {^r(\d+)c(\d+)$} $group -> row column
    lappend x_pairs [list [scan $column %d] [lindex $centre 0]]
    lappend y_pairs [list [scan $row %d] [lindex $centre 1]]
}
set x_fit [fit_line $x_pairs]
set y_fit [fit_line $y_pairs]
if {$x_fit eq {} || $y_fit eq {}} {
    result 0 grid "$count groups span fewer than two rows or two columns, no grid to fit"
} else {
    lassign $x_fit x0 x_pitch
    lassign $y_fit y0 y_pitch
    set worst 0.0
    set worst_at ""
    dict for {group centre} $centres {
        regexp {^r(\d+)c(\d+)$} $group -> row column
        lassign $centre x y
        set x_residual [expr {abs($x - $x0 - [scan $column %d] * $x_pitch)}]
        set y_residual [expr {abs($y - $y0 - [scan $row %d] * $y_pitch)}]
        if {$x_residual > $worst} { set worst $x_residual; set worst_at "$group in x" }
        if {$y_residual > $worst} { set worst $y_residual; set worst_at "$group in y" }
    }
    set pitches_ok [expr {abs($x_pitch - $pitch) <= 0.2 * $pitch && abs($y_pitch - $pitch) <= 0.2 * $pitch}]
    result [expr {$pitches_ok && $worst <= 3.0}] grid \
        [format "pitch %.2f um in x and %.2f um in y (nominal %g um, within 20%%), largest residual %.2f um at %s (at most 3 um)" \
             $x_pitch $y_pitch $pitch $worst $worst_at]
}

# Distance to the nearest group
# Only the level's own logic cells count, so taps, fill, decaps and macros
# are left out.
set worst 0.0
set worst_at ""
set cells 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set type [$master getType]
    if {![string match CORE* $type] || $type in {CORE_SPACER CORE_WELLTAP}} continue
    if {[regexp {^(TAPCELL|FILL|DECAP|ENDCAP)} [$master getName]] || [string match spare_* [$inst getName]]} continue
    incr cells
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    set nearest Inf
    set nearest_group ""
    dict for {group centre} $centres {
        set d [expr {hypot($x - [lindex $centre 0], $y - [lindex $centre 1])}]
        if {$d < $nearest} { set nearest $d; set nearest_group $group }
    }
    if {$nearest > $worst} {
        set worst $nearest
        set worst_at [format "%s at (%.2f, %.2f) um, nearest group %s" [$inst getName] $x $y $nearest_group]
    }
}
if {$count == 0 || $cells == 0} {
    result 0 distance "$cells cells and $count groups, nothing to measure"
} else {
    result [expr {$worst <= $distance_limit}] distance \
        [format "largest %.2f um over %d cells (at most %g um), %s" $worst $cells $distance_limit $worst_at]
}

# Ties
set faults {}
dict for {group cells} $groups {
    foreach tie {lo hi} source [list spare_${group}_tielo/L spare_${group}_tiehi/H] {
        set net [$block findNet spare_${group}_$tie]
        if {$net eq "NULL"} {
            lappend faults "no net spare_${group}_$tie"
            continue
        }
        if {![$net isDoNotTouch]} { lappend faults "[$net getName] not dont_touch" }
        if {[llength [$net getBTerms]]} { lappend faults "[$net getName] reaches a port" }
        set drivers {}
        foreach iterm [$net getITerms] {
            set pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
            if {[$iterm isOutputSignal]} {
                lappend drivers $pin
            } elseif {![regexp "^spare_${group}_(\\w+)/(\\w+)\$" $pin -> member pin_name] ||
                      ![dict exists $members $member] || $pin_name in {CLK SE SI}} {
                lappend faults "[$net getName] loads $pin"
            }
        }
        if {$drivers ne [list $source]} { lappend faults "[$net getName] driven by [join $drivers {, }], not $source" }
    }
    dict for {member inst} $cells {
        if {[dict exists $used [$inst getName]]} continue
        set tie [expr {$member in $high_members ? "hi" : "lo"}]
        foreach iterm [$inst getITerms] {
            set pin_name [[$iterm getMTerm] getName]
            if {![$iterm isInputSignal] || $pin_name in {CLK SE SI}} continue
            set net [$iterm getNet]
            set on [expr {$net eq "NULL" ? "nothing" : [$net getName]}]
            if {$on ne "spare_${group}_$tie"} { lappend faults "[$inst getName]/$pin_name on $on, not spare_${group}_$tie" }
        }
        if {[$inst isDoNotTouch] != ($member ne "flop")} {
            lappend faults "[$inst getName] dont_touch is [$inst isDoNotTouch]"
        }
    }
}
result [expr {$count > 0 && [llength $faults] == 0}] ties \
    "[expr {2 * $count}] tie nets of $count groups, [fault_text $faults]"

# Gate outputs
set faults {}
set outputs 0
set used_outputs 0
dict for {group cells} $groups {
    foreach member $gates {
        if {![dict exists $cells $member]} continue
        set inst [dict get $cells $member]
        if {[dict exists $used [$inst getName]]} {
            incr used_outputs
            continue
        }
        incr outputs
        set net [[$inst findITerm Y] getNet]
        if {$net eq "NULL"} continue
        set others [expr {[llength [$net getITerms]] - 1 + [llength [$net getBTerms]]}]
        if {$others > 0} { lappend faults "[$inst getName]/Y on [$net getName] with $others other pins" }
    }
}
set used_text [expr {$used_outputs ? " ($used_outputs more of used spares)" : ""}]
result [expr {$outputs > 0 && [llength $faults] == 0}] outputs \
    "$outputs gate outputs$used_text, [fault_text $faults]"

# From an input pin back through cells whose master matches pass, to the
# first port or other cell output: {port NAME}, {pin ITERM} or {stop REASON}
proc trace_back {iterm pass} {
    for {set stage 0} {$stage < 100} {incr stage} {
        set net [$iterm getNet]
        set pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
        if {$net eq "NULL"} { return [list stop "$pin unconnected"] }
        set drivers {}
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} { lappend drivers [list port [$bterm getName]] }
        }
        foreach other [$net getITerms] {
            if {[$other isOutputSignal]} { lappend drivers [list pin $other] }
        }
        if {[llength $drivers] != 1} { return [list stop "[$net getName] at $pin has [llength $drivers] drivers"] }
        lassign [lindex $drivers 0] kind driver
        if {$kind eq "port"} { return [lindex $drivers 0] }
        set inst [$driver getInst]
        if {![regexp $pass [[$inst getMaster] getName]]} { return [lindex $drivers 0] }
        set inputs [lmap other [$inst getITerms] { if {![$other isInputSignal]} continue; set other }]
        if {[llength $inputs] != 1} { return [list stop "[$inst getName] has [llength $inputs] inputs"] }
        set iterm [lindex $inputs 0]
    }
    return [list stop "$pin more than 100 stages from a source"]
}

# Name and master of a cell pin, for a result line
proc pin_text {iterm} {
    set inst [$iterm getInst]
    return "[$inst getName]/[[$iterm getMTerm] getName] ([[$inst getMaster] getName])"
}

# Where a trace ended, for a result line
proc trace_text {kind where} {
    switch $kind {
        port { return "from port $where" }
        pin { return "from [pin_text $where]" }
        default { return "stops, $where" }
    }
}

# Clocks
# Clock buffers and inverters, hold buffers and plain buffers may lie
# between a spare flop and its port. A clock gate would stop the flop
# whenever its branch is off.
set clock_cells {^(BUF|INV|CKINV|HB)}
set faults {}
set core_flops 0
set ring_groups {}
dict for {group cells} $groups {
    if {![dict exists $cells flop]} continue
    set flop [dict get $cells flop]
    lassign [trace_back [$flop findITerm CLK] $clock_cells] kind where
    if {$kind eq "port" && $where eq "core_clk"} {
        incr core_flops
    } elseif {$kind eq "port" && $where eq "ring_clk"} {
        lappend ring_groups $group
    } else {
        lappend faults "[$flop getName]/CLK [trace_text $kind $where]"
    }
}
set ring_count [llength $ring_groups]
if {$ring_count < $ring_min || $ring_count > $ring_max} {
    lappend faults "$ring_count flops on ring_clk, $ring_min..$ring_max expected"
}

# Ring groups near the ring node: each centre inside the box of its cells,
# widened by one nominal pitch
if {$ring_count > 0} {
    set xs {}
    set ys {}
    foreach inst [$block getInsts] {
        if {![string match u_ring_node.* [$inst getName]]} continue
        set box [$inst getBBox]
        lappend xs [$box xMin] [$box xMax]
        lappend ys [$box yMin] [$box yMax]
    }
    if {[llength $xs] == 0} {
        lappend faults "flops on ring_clk, but no cells u_ring_node.*"
    } else {
        set x1 [expr {[tcl::mathfunc::min {*}$xs] / double($dbu) - $pitch}]
        set x2 [expr {[tcl::mathfunc::max {*}$xs] / double($dbu) + $pitch}]
        set y1 [expr {[tcl::mathfunc::min {*}$ys] / double($dbu) - $pitch}]
        set y2 [expr {[tcl::mathfunc::max {*}$ys] / double($dbu) + $pitch}]
        foreach group $ring_groups {
            lassign [dict get $centres $group] x y
            if {$x < $x1 || $x > $x2 || $y < $y1 || $y > $y2} {
                lappend faults [format "ring_clk group %s at (%.1f, %.1f) um, outside (%.1f, %.1f)-(%.1f, %.1f) um" \
                                    $group $x $y $x1 $y1 $x2 $y2]
            }
        }
    }
}
set ring_text [expr {$ring_count ? " ([join $ring_groups {, }])" : ""}]
result [expr {$core_flops + $ring_count > 0 && [llength $faults] == 0}] clocks \
    "$core_flops flops on core_clk, $ring_count on ring_clk$ring_text, $ring_min..$ring_max expected, [fault_text $faults]"

# Scan chains
# SE must come from scan_en through buffers alone, since an inverter would
# turn shift into capture. SI and QN may pass hold buffers and inverters.
set chain_cells {^(BUF|INV|CKINV|HB)}
set faults {}
set flops 0
dict for {group cells} $groups {
    if {![dict exists $cells flop]} continue
    set flop [dict get $cells flop]
    set name [$flop getName]
    incr flops

    lassign [trace_back [$flop findITerm SE] {^(BUF|HB)}] kind where
    if {$kind ne "port" || $where ne "scan_en"} {
        lappend faults "$name/SE [trace_text $kind $where]"
    }

    # Shift in
    lassign [trace_back [$flop findITerm SI] $chain_cells] kind where
    set ok 0
    if {$kind eq "port"} {
        set ok [string match {scan_in*} $where]
    } elseif {$kind eq "pin"} {
        set source [$where getInst]
        set master [$source getMaster]
        set pin_name [[$where getMTerm] getName]
        set ok [expr {[$master isBlock] ||
                      ([$source findITerm SI] ne "NULL" && $source ne $flop && $pin_name in {Q QN}) ||
                      ([string match DLL* [$master getName]] && $pin_name eq "Q")}]
    }
    if {!$ok} { lappend faults "$name/SI [trace_text $kind $where]" }

    # Shift out, breadth first through buffers and inverters
    set queue [list [$flop findITerm QN]]
    set reached ""
    set seen {}
    while {[llength $queue] && $reached eq "" && [llength $seen] < 1000} {
        set queue [lassign $queue output]
        set net [$output getNet]
        if {$net eq "NULL" || [dict exists $seen [$net getName]]} continue
        dict set seen [$net getName] 1
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "OUTPUT" && [string match {scan_out*} [$bterm getName]]} {
                set reached "port [$bterm getName]"
            }
        }
        foreach load [$net getITerms] {
            if {![$load isInputSignal]} continue
            set inst [$load getInst]
            set master [$inst getMaster]
            set pin_name [[$load getMTerm] getName]
            if {[$master isBlock] || ($pin_name eq "SI" && $inst ne $flop) ||
                ([string match DLL* [$master getName]] && $pin_name eq "D")} {
                set reached [pin_text $load]
            } elseif {[regexp $chain_cells [$master getName]] && [$inst getFirstOutput] ne "NULL"} {
                lappend queue [$inst getFirstOutput]
            }
        }
    }
    if {$reached eq ""} { lappend faults "$name/QN reaches no scan input, latch, macro or scan_out" }
}
result [expr {$flops > 0 && [llength $faults] == 0}] chains \
    "$flops flops, [fault_text $faults]"

if {$failures} {
    puts "FAILED: $failures checks of $::env(CHECK_DB)"
    exit 1
}
puts "PASSED: $::env(CHECK_DB)"
