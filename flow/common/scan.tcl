# Scan insertion on the database, for every level

# Replace every plain rising-edge flop by the scan flop of the same drive and
# threshold, keeping the instance name and its placement group. Instances
# that match a pattern in except (a synchronizer's first stage) stay plain.
# SE joins scan_enable.
proc swap_scan_flops {scan_enable {except {}}} {
    set db [ord::get_db]
    set block [ord::get_db_block]
    set enable_net [$block findNet $scan_enable]
    set swapped 0
    foreach inst [$block getInsts] {
        set name [$inst getName]
        set plain [[$inst getMaster] getName]
        if {![regexp {^DFFHQNx([123])_ASAP7_75t_(L|SL|R)$} $plain -> drive flavour]} continue
        set skip 0
        foreach pattern $except {
            if {[string match $pattern $name]} { set skip 1 }
        }
        if {$skip} continue

        set scan [$db findMaster SDFHx${drive}_ASAP7_75t_$flavour]
        set nets {}
        foreach pin {CLK D QN} {
            dict set nets $pin [[$inst findITerm $pin] getNet]
        }
        set group [$inst getGroup]
        odb::dbInst_destroy $inst
        set inst [odb::dbInst_create $block $scan $name]
        dict for {pin net} $nets {
            if {$net ne "NULL"} { [$inst findITerm $pin] connect $net }
        }
        if {$group ne "NULL"} { $group addInst $inst }
        [$inst findITerm SE] connect $enable_net
        incr swapped
    }
    return $swapped
}

# The scan flops in placement order for count chains. The core is cut into
# count vertical stripes of equal flop count; each chain climbs the west half
# of its stripe and comes back down the east half, in bands of band microns,
# so that it starts and ends at the south edge where the scan pins are.
proc scan_chain_order {count band} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set flops {}
    foreach inst [$block getInsts] {
        if {[$inst findITerm SI] eq "NULL"} continue
        lassign [$inst getLocation] x y
        lappend flops [list $inst $x $y]
    }
    set flops [lsort -integer -index 1 $flops]
    set total [llength $flops]
    set band_dbu [expr {int($band * $dbu)}]
    set chains {}
    for {set i 0} {$i < $count} {incr i} {
        set first [expr {$i * $total / $count}]
        set last [expr {($i + 1) * $total / $count - 1}]
        set stripe [lrange $flops $first $last]
        set half [expr {[llength $stripe] / 2}]
        set order {}
        foreach part [list [lrange $stripe 0 [expr {$half - 1}]] [lrange $stripe $half end]] direction {up down} {
            set banded {}
            foreach flop $part {
                lassign $flop inst x y
                set row [expr {$y / $band_dbu}]
                set key [expr {$row % 2 ? -$x : $x}]
                lappend banded [list $inst $row $key]
            }
            set banded [lsort -integer -index 2 $banded]
            if {$direction eq "up"} {
                set banded [lsort -integer -increasing -index 1 $banded]
            } else {
                set banded [lsort -integer -decreasing -index 1 $banded]
            }
            foreach flop $banded { lappend order [lindex $flop 0] }
        }
        lappend chains $order
    }
    return $chains
}

# Join one chain: scan_in port, SI to QN from flop to flop, then a buffer to
# the scan_out port, whose constant driver from the RTL is removed.
proc stitch_scan_chain {flops scan_in scan_out buffer_master} {
    set db [ord::get_db]
    set block [ord::get_db_block]

    set in_port [$block findBTerm $scan_in]
    set net [$in_port getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $scan_in]
        $in_port connect $net
    }
    foreach flop $flops {
        [$flop findITerm SI] connect $net
        set net [[$flop findITerm QN] getNet]
        if {$net eq "NULL"} {
            set net [odb::dbNet_create $block "[$flop getName]_scan_q"]
            [$flop findITerm QN] connect $net
        }
    }

    set out_port [$block findBTerm $scan_out]
    set old [$out_port getNet]
    if {$old ne "NULL"} {
        $out_port disconnect
        remove_unloaded $old
    }
    set base [string map {[ _ ] {}} $scan_out]
    set buffer [odb::dbInst_create $block [$db findMaster $buffer_master] "${base}_buffer"]
    [$buffer findITerm A] connect $net
    set out_net [odb::dbNet_create $block "${base}_net"]
    [$buffer findITerm Y] connect $out_net
    $out_port connect $out_net
    return $buffer
}

# Remove a net that nothing reads, with the cells that only drive it, and so
# on backwards (a tie cell, or a buffer behind one).
proc remove_unloaded {net} {
    if {[llength [$net getBTerms]]} return
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} return
    }
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        foreach pin [$inst getITerms] {
            if {[$pin isOutputSignal] && [$pin getNet] ne "NULL" && [$pin getNet] ne $net} return
        }
    }
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set inputs {}
        foreach pin [$inst getITerms] {
            if {[$pin isInputSignal] && [$pin getNet] ne "NULL"} { lappend inputs [$pin getNet] }
        }
        odb::dbInst_destroy $inst
        foreach input $inputs { remove_unloaded $input }
    }
    odb::dbNet_destroy $net
}

# A buffer tree on a net with many sinks: sinks are split by recursive
# bisection into groups of at most max_fanout, each group gets a buffer at its
# centre, and the buffers are grouped again until the driver sees at most
# max_fanout loads. Returns the new buffers.
proc build_buffer_tree {net_name max_fanout buffer_master prefix} {
    set db [ord::get_db]
    set block [ord::get_db_block]
    set net [$block findNet $net_name]
    set master [$db findMaster $buffer_master]
    set sinks {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lassign [$iterm getAvgXY] found x y
            if {!$found} { lassign [[$iterm getInst] getLocation] x y }
            lappend sinks [list $iterm $x $y]
        }
    }
    set buffers {}
    set level 0
    while {[llength $sinks] > $max_fanout} {
        set next {}
        set index 0
        foreach group [bisect_points $sinks $max_fanout] {
            set name "${prefix}_${level}_$index"
            set buffer [odb::dbInst_create $block $master $name]
            set group_net [odb::dbNet_create $block "${name}_net"]
            set sum_x 0
            set sum_y 0
            foreach sink $group {
                lassign $sink iterm x y
                $iterm disconnect
                $iterm connect $group_net
                incr sum_x $x
                incr sum_y $y
            }
            [$buffer findITerm Y] connect $group_net
            [$buffer findITerm A] connect $net
            set x [expr {$sum_x / [llength $group]}]
            set y [expr {$sum_y / [llength $group]}]
            $buffer setLocation $x $y
            $buffer setPlacementStatus PLACED
            lappend buffers $buffer
            lappend next [list [$buffer findITerm A] $x $y]
            incr index
        }
        set sinks $next
        incr level
    }
    return $buffers
}

# Recursive bisection of {item x y} points into groups of at most size
proc bisect_points {points size} {
    if {[llength $points] <= $size} { return [list $points] }
    set xs [lmap point $points { lindex $point 1 }]
    set ys [lmap point $points { lindex $point 2 }]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set axis [expr {$width >= $height ? 1 : 2}]
    set sorted [lsort -integer -index $axis $points]
    set groups [expr {([llength $points] + $size - 1) / $size}]
    set half [expr {($groups / 2) * [llength $points] / $groups}]
    if {$half == 0} { set half [expr {[llength $points] / 2}] }
    concat [bisect_points [lrange $sorted 0 [expr {$half - 1}]] $size] \
           [bisect_points [lrange $sorted $half end] $size]
}
