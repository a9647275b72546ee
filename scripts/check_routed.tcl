# Holds a routed level to what the flow's own tools report: no router
# violation, no net without wires, every supply pin on its rail, macros
# legal, no negative slack in the stage's timing summary, and at most 35%
# SLVT among the level's own cells in its final database.
# Run by the layout tool with CHECK_DB (final database), CHECK_DRC (the
# router's violation report), CHECK_SUMMARY (the last stage's summary) and
# CHECK_LEFS (abstracts of the level's macros) in the environment. With
# CHECK_DAMAGE set, one wire, one supply pin and one macro are spoiled first,
# and every cell with an SLVT twin is swapped to it, so that each check is
# seen to fail.

set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
foreach lef $::env(CHECK_LEFS) { read_lef $lef }
read_db $::env(CHECK_DB)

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
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend macros $inst }
}

# Spoiled copy for the bad-input run
if {[info exists ::env(CHECK_DAMAGE)]} {
    foreach net [$block getNets] {
        if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
            puts "damage: wires of [$net getName] removed"
            break
        }
    }
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getType] ne "CORE"} continue
        foreach iterm [$inst getITerms] {
            if {[$iterm getSigType] eq "POWER"} {
                $iterm disconnect
                puts "damage: [$inst getName]/[[$iterm getMTerm] getName] disconnected"
                break
            }
        }
        break
    }
    if {[llength $macros] >= 2} {
        lassign [[lindex $macros 0] getOrigin] x y
        [lindex $macros 1] setPlacementStatus PLACED
        [lindex $macros 1] setLocation $x $y
        puts "damage: [[lindex $macros 1] getName] moved onto [[lindex $macros 0] getName]"
    }
    set db [ord::get_db]
    set swapped 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master getType] ne "CORE" || [$inst isDoNotTouch] ||
            ![regexp {^(.+)_L$} [$master getName] -> stem]} continue
        set twin [$db findMaster ${stem}_SL]
        if {$twin ne "NULL"} {
            $inst swapMaster $twin
            incr swapped
        }
    }
    puts "damage: $swapped cells swapped to SLVT"
}

# Router violations
# Every report of the level's detailed routing must exist and be empty,
# which is how the router writes a clean result.
foreach drc_file $::env(CHECK_DRC) {
    if {![file exists $drc_file]} {
        result 0 router "no violation report at $drc_file"
        continue
    }
    set report [open $drc_file]
    set lines [llength [lsearch -all -regexp [split [read $report] \n] {\S}]]
    close $report
    result [expr {$lines == 0}] router "$lines lines of violations in $drc_file"
}

# Nets without wires
# A signal net with a driver and a load must have routed wires.
set unrouted {}
set routed 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} continue
    set pins [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
    if {$pins < 2} continue
    if {[$net getWire] eq "NULL"} {
        lappend unrouted [$net getName]
    } else {
        incr routed
    }
}
result [expr {[llength $unrouted] == 0}] unrouted \
    "[llength $unrouted] nets without wires, $routed routed[expr {[llength $unrouted] ? ": [lrange $unrouted 0 4]" : ""}]"

# Supplies
# Every supply pin of every cell and macro sits on a special net with wires.
set open_pins {}
set supply_pins 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] ni {POWER GROUND}} continue
        incr supply_pins
        set net [$iterm getNet]
        if {$net eq "NULL" || ![$net isSpecial] || [llength [$net getSWires]] == 0} {
            lappend open_pins "[$inst getName]/[[$iterm getMTerm] getName]"
        }
    }
}
result [expr {[llength $open_pins] == 0}] supplies \
    "[llength $open_pins] of $supply_pins supply pins off a fed rail[expr {[llength $open_pins] ? ": [lrange $open_pins 0 4]" : ""}]"

# Macros
# Each is fixed, inside the core and clear of every other macro.
set core [$block getCoreArea]
set bad_macros {}
foreach inst $macros {
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        lappend bad_macros "[$inst getName] is [$inst getPlacementStatus]"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
        [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend bad_macros "[$inst getName] outside the core"
    }
    foreach other $macros {
        if {[string compare [$other getName] [$inst getName]] <= 0} continue
        set other_box [$other getBBox]
        if {[$box xMax] > [$other_box xMin] && [$box xMin] < [$other_box xMax] &&
            [$box yMax] > [$other_box yMin] && [$box yMin] < [$other_box yMax]} {
            lappend bad_macros "[$inst getName] overlaps [$other getName]"
        }
    }
}
result [expr {[llength $bad_macros] == 0}] macros \
    "[llength $macros] macros, [llength $bad_macros] faults[expr {[llength $bad_macros] ? ": [lrange $bad_macros 0 4]" : ""}]"

# Placement legality of every cell
if {[catch {check_placement} message]} {
    result 0 placement $message
} else {
    result 1 placement "legal"
}

# Threshold mix
# The specification caps SLVT at 35% of each level's cells. Clock, route and
# hold repair and the ECO stage swap thresholds after placement, so the share
# is counted again here, on the final database. Fill, taps and macros are not
# cells of the level's logic and do not count.
set cells 0
set slvt 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE"} continue
    incr cells
    if {[string match *_SL [$master getName]]} { incr slvt }
}
if {$cells == 0} {
    result 0 slvt "no cells in $::env(CHECK_DB)"
} else {
    set share [expr {100.0 * $slvt / $cells}]
    result [expr {$share <= 35.0}] slvt [format "%.1f%% SLVT, %d of %d cells, at most 35%%" $share $slvt $cells]
}

# Slack of the last stage, after extraction, at SS and FF
set summary_file $::env(CHECK_SUMMARY)
set setup ""
set hold ""
if {[file exists $summary_file]} {
    set summary [open $summary_file]
    foreach line [split [read $summary] \n] {
        regexp {^wns_ps\s+(\S+)} $line -> setup
        regexp {^hold_wns_ps\s+(\S+)} $line -> hold
    }
    close $summary
}
if {$setup eq "" || $hold eq ""} {
    result 0 slack "no setup and hold slack in $summary_file"
} else {
    result [expr {$setup >= 0 && $hold >= 0}] slack "setup $setup ps, hold $hold ps ($summary_file)"
}

if {$failures} {
    puts "FAILED: $failures checks of $::env(CHECK_DB)"
    exit 1
}
puts "PASSED: $::env(CHECK_DB)"
