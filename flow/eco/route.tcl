# Metal-only ECO route: the listed nets are routed, tapped nets gain a branch,
# every other wire is held

# Edited database, changed and tapped nets (one a line, '#' comments),
# output folder, macro abstracts and the changed nets' layers
set platform $::env(PLATFORM_DIR)
set eco_odb $::env(ECO_ROUTE_ODB)
set out $::env(ECO_ROUTE_OUT)
set layers M2-M5
if {[info exists ::env(ECO_ROUTE_LAYERS)]} { set layers $::env(ECO_ROUTE_LAYERS) }
lassign [split $layers -] bottom_layer top_layer
set scripts [file normalize [file join [file dirname [info script]] ../../scripts]]
set work $out/work
file mkdir $out $work
set failures {}
set started [clock seconds]

proc fail {message} {
    puts "FAIL $message"
    error $message
}

proc note_failure {message} {
    global failures
    puts "FAIL $message"
    lappend failures $message
}

# Layer and rectangle of each shape of a wire, vias as their boxes
proc wire_rects {wire} {
    set rects {}
    set shapes [odb::dbWireShapeItr]
    set shape [odb::dbShape]
    $shapes begin $wire
    while {[$shapes next $shape]} {
        if {[$shape isVia]} {
            set via [$shape getTechVia]
            if {$via eq "NULL"} { set via [$shape getVia] }
            set box [$via getBBox]
            set dx [expr {[$shape xMin] - [$box xMin]}]
            set dy [expr {[$shape yMin] - [$box yMin]}]
            set boxes {}
            foreach part [$via getBoxes] {
                lappend boxes [list [[$part getTechLayer] getName] [expr {[$part xMin] + $dx}] \
                    [expr {[$part yMin] + $dy}] [expr {[$part xMax] + $dx}] [expr {[$part yMax] + $dy}]]
            }
            lappend rects [list via [$via getName] $boxes]
        } else {
            lappend rects [list wire [[$shape getTechLayer] getName] \
                [list [list [[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]]]
        }
    }
    return $rects
}

# Layer and rectangle of each shape of a cell's or a port's pin
proc pin_rects {iterm} {
    set inst [$iterm getInst]
    lassign [$inst getOrigin] ox oy
    set orient [$inst getOrient]
    set rects {}
    foreach mpin [[$iterm getMTerm] getMPins] {
        foreach box [$mpin getGeometry] {
            if {[$box getTechLayer] eq "NULL"} continue
            set corners {}
            foreach {x y} [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {
                switch $orient {
                    R0 { lappend corners $x $y }
                    R90 { lappend corners [expr {-$y}] $x }
                    R180 { lappend corners [expr {-$x}] [expr {-$y}] }
                    R270 { lappend corners $y [expr {-$x}] }
                    MY { lappend corners [expr {-$x}] $y }
                    MYR90 { lappend corners [expr {-$y}] [expr {-$x}] }
                    MX { lappend corners $x [expr {-$y}] }
                    MXR90 { lappend corners $y $x }
                }
            }
            lassign $corners x1 y1 x2 y2
            lappend rects [list [[$box getTechLayer] getName] \
                [expr {min($x1, $x2) + $ox}] [expr {min($y1, $y2) + $oy}] \
                [expr {max($x1, $x2) + $ox}] [expr {max($y1, $y2) + $oy}]]
        }
    }
    set bbox [$iterm getBBox]
    set outline [list [tcl::mathfunc::min {*}[lmap rect $rects { lindex $rect 1 }]] \
        [tcl::mathfunc::min {*}[lmap rect $rects { lindex $rect 2 }]] \
        [tcl::mathfunc::max {*}[lmap rect $rects { lindex $rect 3 }]] \
        [tcl::mathfunc::max {*}[lmap rect $rects { lindex $rect 4 }]]]
    if {$outline ne [list [$bbox xMin] [$bbox yMin] [$bbox xMax] [$bbox yMax]]} {
        fail "pin [$inst getName]/[[$iterm getMTerm] getName] is misread ($orient)"
    }
    return $rects
}

proc bterm_rects {bterm} {
    set rects {}
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            lappend rects [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    return $rects
}

proc touching {rects_a rects_b} {
    foreach a $rects_a {
        lassign $a layer ax1 ay1 ax2 ay2
        foreach b $rects_b {
            lassign $b other bx1 by1 bx2 by2
            if {$layer eq $other && $ax1 <= $bx2 && $bx1 <= $ax2 && $ay1 <= $by2 && $by1 <= $ay2} {
                return 1
            }
        }
    }
    return 0
}

proc read_net_list {path} {
    set names {}
    set list_file [open $path]
    foreach line [split [read $list_file] \n] {
        set line [string trim [regsub {#.*} $line {}]]
        if {$line ne ""} { lappend names $line }
    }
    close $list_file
    return [lsort -unique $names]
}

# Gap between two rectangles on any layers, 0 where they touch
proc gap {a b} {
    lassign $a layer ax1 ay1 ax2 ay2
    lassign $b other bx1 by1 bx2 by2
    return [expr {max(0, $bx1 - $ax2, $ax1 - $bx2) + max(0, $by1 - $ay2, $ay1 - $by2)}]
}

# Change list and tapped nets
# A tapped net only gained pins in the edit and kept its wires. Those stay
# as they are and only a branch to the new pins is routed.
set changed [read_net_list $::env(ECO_ROUTE_NETS)]
if {![llength $changed]} { fail "the change list $::env(ECO_ROUTE_NETS) names no net" }
if {![info exists ::env(ECO_ROUTE_TAPS)]} { fail "ECO_ROUTE_TAPS names no list of tapped nets" }
set tapped [read_net_list $::env(ECO_ROUTE_TAPS)]
foreach name $tapped {
    if {$name ni $changed} { fail "tapped net $name is not in the change list" }
}
puts "changed nets: [llength $changed], tapped: [llength $tapped]"

# Start
# Its DEF is the scratch design's source and the reference of the final
# comparison.
read_db $eco_odb
set block [ord::get_db_block]
set design [$block getName]
set start_insts [llength [$block getInsts]]
foreach name $changed {
    set net [$block findNet $name]
    if {$net eq "NULL"} { fail "changed net $name is not in the design" }
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
        fail "changed net $name is a supply or special net"
    }
}
write_def $work/start.def
ord::clear

# Scratch design
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
foreach lef $::env(ECO_ROUTE_LEFS) { read_lef $lef }
read_def $work/start.def
set block [ord::get_db_block]

set is_changed [dict create]
foreach name $changed {
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL" && $name ni $tapped} {
        puts "WARNING: changed net $name still had wires, which are routed anew"
        odb::dbWire_destroy [$net getWire]
    }
    dict set is_changed $name 1
}

# Held nets as special wiring
# The router moves neighbouring wires to make way, clock trunks included,
# whatever their wire type or dont_touch says, so every held net becomes
# special here and only the changed nets are left to route. Each wire shape
# becomes a special box of the same rectangle and each via a special via at
# the same place, which keeps patches, end extensions and the clock tree's
# wider rule as drawn.
set held 0
set held_shapes 0
set shapes [odb::dbWireShapeItr]
set shape [odb::dbShape]
foreach net [$block getNets] {
    if {[$net isSpecial] || [dict exists $is_changed [$net getName]]} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        set swire [odb::dbSWire_create $net ROUTED]
        $shapes begin $wire
        while {[$shapes next $shape]} {
            if {[$shape isVia]} {
                set via [$shape getTechVia]
                if {$via eq "NULL"} { set via [$shape getVia] }
                set box [$via getBBox]
                odb::dbSBox_create $swire $via [expr {[$shape xMin] - [$box xMin]}] \
                    [expr {[$shape yMin] - [$box yMin]}] NONE
            } else {
                odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] \
                    [$shape xMax] [$shape yMax] NONE
            }
            incr held_shapes
        }
        odb::dbWire_destroy $wire
    }
    $net setSpecial
    incr held
}
puts "held nets made special: $held, with $held_shapes shapes"

# Tapped nets
# The old wiring of a tapped net is held like any other, and a stand-in net
# joins its new pins to the old pin nearest to them. The branch so lands on
# that pin, never in the middle of an old wire, which the rule check would
# take for an overlap. Of the old vias on that pin only the metal off the
# pin is held: their metal on the pin would short it, and a cut without
# both its metals breaks the enclosure rule. A port on the old wire does
# not serve, since the router wires all of a port's boxes over again. A
# tapped net without wires is routed in full.
proc hold_tapped {net old_shapes joint} {
    set tech [[[$net getBlock] getDataBase] getTech]
    foreach swire [$net getSWires] { odb::dbSWire_destroy $swire }
    set swire [odb::dbSWire_create $net ROUTED]
    set joint_rects [pin_rects $joint]
    foreach record $old_shapes {
        set args [lassign $record kind]
        if {$kind eq "via"} {
            lassign $args via dx dy boxes
            if {![touching $boxes $joint_rects]} {
                odb::dbSBox_create $swire $via $dx $dy NONE
                continue
            }
            foreach box $boxes {
                set layer [$tech findLayer [lindex $box 0]]
                if {[$layer getType] ne "ROUTING" || [touching [list $box] $joint_rects]} continue
                odb::dbSBox_create $swire $layer {*}[lrange $box 1 4] NONE
            }
        } else {
            odb::dbSBox_create $swire {*}$args NONE
        }
    }
}

set branches [dict create]
set joints [dict create]
foreach name $tapped {
    set net [$block findNet $name]
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        puts "tapped net $name has no wires and is routed in full"
        continue
    }
    set items [wire_rects $wire]
    set boxes {}
    foreach item $items { lappend boxes {*}[lindex $item 2] }
    set old_pins {}
    set new_pins {}
    set new_rects {}
    foreach iterm [$net getITerms] {
        if {[$iterm getSigType] in {POWER GROUND}} continue
        set rects [pin_rects $iterm]
        if {[touching $rects $boxes]} {
            lappend old_pins [list $iterm $rects]
        } else {
            lappend new_pins $iterm
            lappend new_rects {*}$rects
        }
    }
    if {![llength $new_pins]} { fail "tapped net $name has no pin off its wires" }
    if {![llength $old_pins]} { fail "tapped net $name has no pin on its wires" }

    set candidates {}
    foreach entry $old_pins {
        lassign $entry iterm rects
        set distance [tcl::mathfunc::min {*}[concat {*}[lmap a $rects { lmap b $new_rects { gap $a $b } }]]]
        lappend candidates [list $iterm $distance]
    }
    set candidates [lsort -integer -index 1 $candidates]
    set joint [lindex $candidates 0 0]

    set old_shapes {}
    set index 0
    $shapes begin $wire
    while {[$shapes next $shape]} {
        if {[$shape isVia]} {
            set via [$shape getTechVia]
            if {$via eq "NULL"} { set via [$shape getVia] }
            set box [$via getBBox]
            lappend old_shapes [list via $via [expr {[$shape xMin] - [$box xMin]}] \
                [expr {[$shape yMin] - [$box yMin]}] [lindex $items $index 2]]
        } else {
            lappend old_shapes [list rect [$shape getTechLayer] [$shape xMin] [$shape yMin] \
                [$shape xMax] [$shape yMax]]
        }
        incr index
    }
    odb::dbWire_destroy $wire
    $net setSpecial

    set stand_in [odb::dbNet_create $block eco_branch_[dict size $branches]]
    if {$stand_in eq "NULL"} { fail "no stand-in net for $name" }
    foreach iterm [concat $new_pins [list $joint]] {
        $iterm disconnect
        $iterm connect $stand_in
    }
    hold_tapped $net $old_shapes $joint
    dict set branches $name [$stand_in getName]
    dict set joints $name [list $net $stand_in $joint $candidates $old_shapes]
}

# Route the changed nets
# Timing is left out, since the scratch design has no constraints, and
# antenna cures may only bridge, never add a cell.
set_thread_count 4
set_routing_layers -signal $layers -clock $layers

# Another joint for a branch
proc next_joint {name reason} {
    global joints
    lassign [dict get $joints $name] net stand_in joint candidates old_shapes
    set candidates [lrange $candidates 1 end]
    if {![llength $candidates]} { fail "tapped net $name: no old pin serves for the branch" }
    if {[$stand_in getWire] ne "NULL"} { odb::dbWire_destroy [$stand_in getWire] }
    $joint disconnect
    $joint connect $net
    set joint [lindex $candidates 0 0]
    $joint disconnect
    $joint connect $stand_in
    hold_tapped $net $old_shapes $joint
    dict set joints $name [list $net $stand_in $joint $candidates $old_shapes]
    puts "tapped net $name: $reason, the next old pin is taken"
}

# Sources of each violation in the router's report
proc violation_sources {path} {
    set sources {}
    set file [open $path]
    foreach line [split [read $file] \n] {
        if {[regexp {^\s*srcs:(.*)$} $line -> names]} {
            lappend sources [lmap source [split [string trim $names]] {
                regsub {^(net|inst):} $source {}
            }]
        }
    }
    close $file
    return $sources
}

# An old pin can have no access left beside the old via, which stops the
# router, or only one that breaks a rule with a neighbour. The branch then
# moves to the next nearest old pin and the route runs again. Violations of
# a tapped net or its branch are left to the final check: both are one net
# in the result, and the scratch design sees the two as neighbours.
set stand_ins [dict create]
dict for {name entry} $joints { dict set stand_ins [[lindex $entry 1] getName] $name }
for {set round 1} {1} {incr round} {
    global_route -verbose -congestion_report_file $out/eco_route.congestion.rpt
    utl::teeStringBegin
    set stopped [catch {detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
        -no_timing -bridge_antennas -verbose 1 -output_drc $out/eco_route.drc.rpt} message]
    set log [utl::teeStringEnd]
    set moved 0
    if {$stopped} {
        set blocked [lmap {match pin} [regexp -all -inline {No access point for (\S+) } $log] {
            string map {\\ {}} $pin
        }]
        dict for {name entry} $joints {
            set joint [lindex $entry 2]
            set pin [string map {\\ {}} [[$joint getInst] getName]]/[[$joint getMTerm] getName]
            if {$pin ni $blocked} continue
            next_joint $name "$pin has no access"
            incr moved
        }
        if {!$moved} { fail "the router stopped: $message" }
        continue
    }
    set counted 0
    set spoiled [dict create]
    foreach sources [violation_sources $out/eco_route.drc.rpt] {
        set tapped_sources [lmap source $sources {
            expr {[dict exists $stand_ins $source] || [dict exists $joints $source] ? $source : [continue]}
        }]
        if {![llength $tapped_sources]} {
            incr counted
            continue
        }
        foreach source $tapped_sources {
            if {![dict exists $stand_ins $source]} continue
            set name [dict get $stand_ins $source]
            if {[llength [lsearch -all -inline -not -exact [lsearch -all -inline -not -exact $sources $source] $name]]} {
                dict set spoiled $name 1
            }
        }
    }
    if {$round < 4} {
        foreach name [dict keys $spoiled] {
            next_joint $name "its branch breaks a rule with a neighbour"
            incr moved
        }
    }
    if {!$moved} break
}
dict for {name entry} $joints {
    lassign $entry net stand_in joint candidates
    puts [format "tapped net %s: branch on %s to the old pin %s/%s, %.3f um from the new pins" $name \
        [$stand_in getName] [[$joint getInst] getName] [[$joint getMTerm] getName] \
        [expr {[lindex $candidates 0 1] / double([$block getDbUnitsPerMicron])}]]
}

set violations [detailed_route_num_drvs]
if {[llength [violation_sources $out/eco_route.drc.rpt]] < $violations} {
    set counted $violations
}
puts "router violations: $violations, of which [expr {$violations - $counted}] of tapped nets and branches"
if {$counted > 0} {
    note_failure "the router left $counted violations, listed in $out/eco_route.drc.rpt"
}
if {[llength [$block getInsts]] != $start_insts} {
    note_failure "the scratch design has [llength [$block getInsts]] instances, the start $start_insts"
}

# Routes as wire codes
# Junctions refer to earlier shapes by position, so they are kept as the
# positions of the scratch wire and renumbered when written again.
proc wire_codes {wire} {
    set codes {}
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    while {[set op [$decoder next]] != 12} {
        set id [$decoder getJunctionId]
        switch $op {
            0 { lappend codes [list path [[$decoder getLayer] getName] [$decoder getWireType]] }
            1 { lappend codes [list junction [$decoder getJunctionValue] [$decoder getWireType]] }
            2 { lappend codes [list short [$decoder getJunctionValue] [[$decoder getLayer] getName] [$decoder getWireType]] }
            3 { lappend codes [list virtual [$decoder getJunctionValue] [[$decoder getLayer] getName] [$decoder getWireType]] }
            4 { lappend codes [list point $id {*}[$decoder getPoint]] }
            5 { lappend codes [list point_ext $id {*}[$decoder getPoint_ext]] }
            6 { lappend codes [list via $id [[$decoder getVia] getName]] }
            7 { lappend codes [list tech_via $id [[$decoder getTechVia] getName]] }
            8 { lappend codes [list rect {*}[$decoder getRect]] }
            9 {
                set iterm [$decoder getITerm]
                lappend codes [list iterm [[$iterm getInst] getName] [[$iterm getMTerm] getName]]
            }
            10 { lappend codes [list bterm [[$decoder getBTerm] getName]] }
            default { fail "wire code $op (a rule or mask) is not carried over" }
        }
    }
    return $codes
}

proc write_wire_codes {net codes {append 0}} {
    set block [$net getBlock]
    set tech [[$block getDataBase] getTech]
    set encoder [odb::dbWireEncoder]
    if {$append} {
        $encoder append [$net getWire]
    } else {
        $encoder begin [odb::dbWire_create $net]
    }
    set ids [dict create]
    foreach code $codes {
        set args [lassign $code kind]
        switch $kind {
            path {
                lassign $args layer type
                $encoder newPath [$tech findLayer $layer] $type
            }
            junction {
                lassign $args old type
                $encoder newPath [dict get $ids $old] $type
            }
            short {
                lassign $args old layer type
                $encoder newPathShort [dict get $ids $old] [$tech findLayer $layer] $type
            }
            virtual {
                lassign $args old layer type
                $encoder newPathVirtualWire [dict get $ids $old] [$tech findLayer $layer] $type
            }
            point {
                lassign $args old x y
                dict set ids $old [$encoder addPoint $x $y]
            }
            point_ext {
                lassign $args old x y ext
                dict set ids $old [$encoder addPoint $x $y $ext]
            }
            via {
                lassign $args old name
                set via [$block findVia $name]
                if {$via eq "NULL"} { fail "via $name is not in the edited database" }
                dict set ids $old [$encoder addVia $via]
            }
            tech_via {
                lassign $args old name
                dict set ids $old [$encoder addTechVia [$tech findVia $name]]
            }
            rect { $encoder addRect {*}$args }
            iterm {
                lassign $args inst term
                $encoder addITerm [[$block findInst $inst] findITerm $term]
            }
            bterm { $encoder addBTerm [$block findBTerm [lindex $args 0]] }
        }
    }
    $encoder end
}

set routes [dict create]
foreach name $changed {
    set routed $name
    if {[dict exists $branches $name]} { set routed [dict get $branches $name] }
    set wire [[$block findNet $routed] getWire]
    if {$wire eq "NULL"} {
        dict set routes $name {codes {} rects {}}
    } else {
        dict set routes $name [list codes [wire_codes $wire] rects [wire_rects $wire]]
    }
}
ord::clear

# Routes into the edited database
# Only the changed nets are written, so nothing else in the database is
# rewritten. A tapped net's branch is appended to its old wire.
read_db $eco_odb
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set old_rects [dict create]
foreach name $changed {
    set net [$block findNet $name]
    set codes [dict get $routes $name codes]
    if {[dict exists $branches $name]} {
        if {[$net getWire] eq "NULL"} { fail "tapped net $name lost its wires before the write" }
        set old [wire_rects [$net getWire]]
        dict set old_rects $name $old
        if {![llength $codes]} continue
        write_wire_codes $net $codes 1
        set expected [concat $old [dict get $routes $name rects]]
    } else {
        if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
        if {![llength $codes]} continue
        write_wire_codes $net $codes
        set expected [dict get $routes $name rects]
    }
    if {[wire_rects [$net getWire]] ne $expected} {
        note_failure "$name: the written route differs from the router's"
    }
}

# Spoiled result for the bad-input run (ECO_ROUTE_DAMAGE): one changed net
# loses its wires, another gains a via above the top layer and one held net
# loses its wires. Tapped nets with a branch are spoiled first, so that the
# first loses its old wiring.
if {[info exists ::env(ECO_ROUTE_DAMAGE)]} {
    set spoiled {}
    foreach name [concat [dict keys $branches] $changed] {
        set net [$block findNet $name]
        if {[$net getWire] eq "NULL" || [llength [$net getITerms]] < 2 || $net in $spoiled} continue
        lappend spoiled $net
    }
    if {[llength $spoiled] < 2} { fail "the damage needs two routed changed nets" }
    odb::dbWire_destroy [[lindex $spoiled 0] getWire]
    puts "damage: wires of [[lindex $spoiled 0] getName] removed"
    set encoder [odb::dbWireEncoder]
    $encoder append [[lindex $spoiled 1] getWire]
    lassign [lindex [wire_rects [[lindex $spoiled 1] getWire]] 0 2 0] layer x1 y1 x2 y2
    $encoder newPath [$tech findLayer M5] ROUTED
    $encoder addPoint [expr {($x1 + $x2) / 2}] [expr {($y1 + $y2) / 2}]
    $encoder addTechVia [$tech findVia VIA56]
    $encoder end
    puts "damage: a via from M5 to M6 added to [[lindex $spoiled 1] getName]"
    foreach net [$block getNets] {
        if {[$net isSpecial] || [$net getWire] eq "NULL" || [$net getName] in $changed} continue
        odb::dbWire_destroy [$net getWire]
        puts "damage: wires of held net [$net getName] removed"
        break
    }
}

# Checks of the changed nets
# Every pin of a net must meet one body of metal with all its wires, and no
# shape may lie above the top routing layer, except a tapped net's old ones.
proc find_root {parents_name node} {
    upvar $parents_name parents
    while {$parents($node) != $node} { set node $parents($node) }
    return $node
}

# Pieces of metal of a net: the number of bodies that hold a pin, and the
# number of wire-only bodies
proc net_bodies {net} {
    set nodes {}
    set pins {}
    foreach iterm [$net getITerms] {
        if {[$iterm getSigType] in {POWER GROUND}} continue
        lappend nodes [pin_rects $iterm]
        lappend pins [expr {[llength $nodes] - 1}]
    }
    foreach bterm [$net getBTerms] {
        lappend nodes [bterm_rects $bterm]
        lappend pins [expr {[llength $nodes] - 1}]
    }
    if {[$net getWire] ne "NULL"} {
        foreach item [wire_rects [$net getWire]] { lappend nodes [lindex $item 2] }
    }
    set count [llength $nodes]
    for {set i 0} {$i < $count} {incr i} { set parents($i) $i }
    for {set i 0} {$i < $count} {incr i} {
        for {set j [expr {$i + 1}]} {$j < $count} {incr j} {
            if {[find_root parents $i] == [find_root parents $j]} continue
            if {[touching [lindex $nodes $i] [lindex $nodes $j]]} {
                set parents([find_root parents $i]) [find_root parents $j]
            }
        }
    }
    set pin_bodies {}
    set all_bodies {}
    for {set i 0} {$i < $count} {incr i} {
        set root [find_root parents $i]
        lappend all_bodies $root
        if {$i in $pins} { lappend pin_bodies $root }
    }
    set pin_bodies [lsort -unique $pin_bodies]
    set loose [llength [lsort -unique $all_bodies]]
    set loose [expr {$loose - [llength $pin_bodies]}]
    return [list [llength $pins] [llength $pin_bodies] $loose]
}

set top_level [[$tech findLayer $top_layer] getRoutingLevel]
set dbu [$block getDbUnitsPerMicron]
set report [open $out/eco_route.nets.rpt w]
set routing_names {}
foreach layer [$tech getLayers] {
    if {[$layer getType] eq "ROUTING"} { lappend routing_names [$layer getName] }
}
puts $report "# Routed length of each changed net in um (drawn length less one wire width a"
puts $report "# shape) and its via count, from $design after the ECO route"
puts $report [format "%-40s %s %s" net [join [lmap name $routing_names { format %8s $name }]] "    vias"]
set added_rows {}
foreach name $changed {
    set net [$block findNet $name]
    lassign [net_bodies $net] pins pin_bodies loose
    if {$pins > 1 && $pin_bodies != 1} {
        note_failure "$name is open: its $pins pins lie on $pin_bodies pieces of metal"
    }
    if {$loose > 0} {
        note_failure "$name has $loose pieces of wire that meet no pin"
    }
    set old [dict create]
    if {[dict exists $old_rects $name]} {
        foreach item [dict get $old_rects $name] { dict incr old $item }
    }
    set lengths [dict create]
    set added [dict create]
    set vias 0
    set added_vias 0
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        foreach item [wire_rects $wire] {
            set is_old [expr {[dict exists $old $item] && [dict get $old $item] > 0}]
            if {$is_old} { dict incr old $item -1 }
            lassign $item kind label boxes
            if {$kind eq "via"} {
                incr vias
                if {!$is_old} { incr added_vias }
                set via [$tech findVia $label]
                if {$via eq "NULL"} { set via [$block findVia $label] }
                set level [[$via getTopLayer] getRoutingLevel]
            } else {
                lassign [lindex $boxes 0] layer x1 y1 x2 y2
                set long [expr {max($x2 - $x1, $y2 - $y1)}]
                set short [expr {min($x2 - $x1, $y2 - $y1)}]
                dict incr lengths $layer [expr {$long - $short}]
                if {!$is_old} { dict incr added $layer [expr {$long - $short}] }
                set level [[$tech findLayer $layer] getRoutingLevel]
            }
            if {!$is_old && $level > $top_level} {
                note_failure "$name has a new shape ($kind $label) above $top_layer"
            }
        }
    }
    set row [lmap layer $routing_names {
        format %8.2f [expr {([dict exists $lengths $layer] ? [dict get $lengths $layer] : 0) / double($dbu)}]
    }]
    puts $report [format "%-40s %s %8d" $name [join $row] $vias]
    if {[dict exists $branches $name]} {
        set row [lmap layer $routing_names {
            format %8.2f [expr {([dict exists $added $layer] ? [dict get $added $layer] : 0) / double($dbu)}]
        }]
        set total [expr {[tcl::mathop::+ 0 {*}[dict values $added]] / double($dbu)}]
        lappend added_rows [format "%-40s %s %8d %8.2f" $name [join $row] $added_vias $total]
    }
}
if {[llength $added_rows]} {
    puts $report ""
    puts $report "# Tapped nets: the branch added to the old wires, in um and vias"
    puts $report [format "%-40s %s %s %s" net [join [lmap name $routing_names { format %8s $name }]] \
        "    vias" "   total"]
    foreach row $added_rows { puts $report $row }
}
close $report
puts [exec cat $out/eco_route.nets.rpt]

# Antennas and cells
# The kit's LEFs hold no antenna rules, so the check is run but can find
# nothing on this kit.
set antenna_violations [check_antennas -report_file $out/eco_route.antenna.rpt]
puts "antenna violations: $antenna_violations"
if {$antenna_violations > 0} { note_failure "$antenna_violations antenna violations" }
if {[llength [$block getInsts]] != $start_insts} {
    note_failure "the result has [llength [$block getInsts]] instances, the start $start_insts"
}

# Result
write_db $out/$design.odb
write_def $out/$design.def

# The router's rule check on the whole result, after it is written,
# because the check rewrites the tapers of nets with a non-default rule
detailed_route -check_only -output_drc $out/eco_route.check.rpt -verbose 0
set violations [detailed_route_num_drvs]
puts "rule violations in the result: $violations"
if {$violations > 0} {
    note_failure "the result has $violations rule violations, listed in $out/eco_route.check.rpt"
}

# Held wiring, cells, pins and supply wires against the start
# and every old wiring element of the tapped nets still in place
if {[catch {exec python3 $scripts/def_held.py $work/start.def $out/$design.def \
        $::env(ECO_ROUTE_NETS) --tapped $::env(ECO_ROUTE_TAPS) 2>@1} comparison]} {
    puts $comparison
    if {[regexp -line {^DIFF TAPPED } $comparison]} {
        note_failure "a tapped net lost old wiring in the result"
    }
    if {[regexp -line {^DIFF (?!TAPPED )} $comparison] || ![regexp -line {^DIFF } $comparison]} {
        note_failure "the result differs from the start outside the changed nets"
    }
} else {
    puts $comparison
}
set comparison_file [open $out/eco_route.held.rpt w]
puts $comparison_file $comparison
close $comparison_file

puts "ECO route: [llength $changed] nets in [expr {[clock seconds] - $started}] s"
if {[llength $failures]} {
    error "ECO route failed: [llength $failures] checks, first: [lindex $failures 0]"
}
file delete $work/start.def $work
puts "PASS ECO route of [llength $changed] nets, written to $out/$design.odb and .def"
