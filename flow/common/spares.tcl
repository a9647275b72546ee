# Spare cell groups on a regular grid, for every level

# Instance suffix and cell of each member, in their order along the row
set spare_members {
    tielo TIELOx1 inv0 INVx2 inv1 INVx2 buf BUFx2 nor0 NOR2x1 nor1 NOR2x1
    xor XOR2x1 flop SDFHx1 nand0 NAND2x1 nand1 NAND2x1 ao22 AO22x1 tiehi TIEHIx1
}
# Inputs tied high; every other data input is tied low
set spare_high_inputs {nand0 nand1 ao22}

# Points of a regular grid, each {ROW COLUMN X Y} in database units:
# columns at x0 + c * x_pitch for c in 0..columns-1, rows likewise
proc spare_grid {x0 x_pitch columns y0 y_pitch rows} {
    set points {}
    for {set r 0} {$r < $rows} {incr r} {
        for {set c 0} {$c < $columns} {incr c} {
            lappend points [list $r $c [expr {round($x0 + $c * $x_pitch)}] [expr {round($y0 + $r * $y_pitch)}]]
        }
    }
    return $points
}

# Occupied x intervals of a row: placed cells and macros, each macro widened
# by its halo (halo_x, halo_y in database units), and placement blockages
proc spare_row_obstacles {row halo_x halo_y} {
    set block [ord::get_db_block]
    set box [$row getBBox]
    set y1 [$box yMin]
    set y2 [$box yMax]
    set intervals {}
    foreach inst [$block getInsts] {
        if {![$inst isPlaced]} continue
        set ibox [$inst getBBox]
        set grow_x 0
        set grow_y 0
        if {[[$inst getMaster] isBlock]} {
            set grow_x $halo_x
            set grow_y $halo_y
        }
        if {[$ibox yMax] + $grow_y <= $y1 || [$ibox yMin] - $grow_y >= $y2} continue
        lappend intervals [list [expr {[$ibox xMin] - $grow_x}] [expr {[$ibox xMax] + $grow_x}]]
    }
    foreach blockage [$block getBlockages] {
        set bbox [$blockage getBBox]
        if {[$bbox yMax] <= $y1 || [$bbox yMin] >= $y2} continue
        lappend intervals [list [$bbox xMin] [$bbox xMax]]
    }
    return $intervals
}

# Left edge, on the row's sites, of the free stretch of width that lies
# nearest to x, or {} when the row has none within reach
proc spare_fit_in_row {row x width reach halo_x halo_y} {
    set box [$row getBBox]
    set site [[$row getSite] getWidth]
    lassign [$row getOrigin] row_x row_y
    set free [list [list [$box xMin] [$box xMax]]]
    foreach obstacle [spare_row_obstacles $row $halo_x $halo_y] {
        lassign $obstacle o1 o2
        set next {}
        foreach span $free {
            lassign $span f1 f2
            if {$o2 <= $f1 || $o1 >= $f2} { lappend next $span; continue }
            if {$o1 > $f1} { lappend next [list $f1 $o1] }
            if {$o2 < $f2} { lappend next [list $o2 $f2] }
        }
        set free $next
    }
    set best {}
    foreach span $free {
        lassign $span f1 f2
        # first and last site-aligned left edges inside the span
        set lo [expr {$row_x + int(ceil(double($f1 - $row_x) / $site)) * $site}]
        set hi [expr {$row_x + int(floor(double($f2 - $width - $row_x) / $site)) * $site}]
        if {$hi < $lo} continue
        set want [expr {$row_x + round(double($x - $width / 2 - $row_x) / $site) * $site}]
        set left [expr {min(max($want, $lo), $hi)}]
        set miss [expr {abs($left + $width / 2 - $x)}]
        if {$miss > $reach} continue
        if {$best eq {} || $miss < [lindex $best 1]} { set best [list $left $miss] }
    }
    return [lindex $best 0]
}

# One group at its grid point (x, y): created, connected, placed in the
# nearest row that has room within reach of the point, and fixed. Returns
# the group's instances, or {} when no row near the point has room.
proc spare_group {group x y clock_net enable_net reach halo_x halo_y} {
    global spare_members spare_high_inputs
    set db [ord::get_db]
    set block [ord::get_db_block]
    set width 0
    foreach {member cell} $spare_members {
        incr width [[$db findMaster ${cell}_ASAP7_75t_L] getWidth]
    }

    # Rows by distance from the point, the nearest with room
    set rows {}
    foreach row [$block getRows] {
        set box [$row getBBox]
        set middle [expr {([$box yMin] + [$box yMax]) / 2}]
        if {abs($middle - $y) > $reach} continue
        lappend rows [list $row [expr {abs($middle - $y)}]]
    }
    set place {}
    foreach entry [lsort -integer -index 1 $rows] {
        set row [lindex $entry 0]
        set left [spare_fit_in_row $row $x $width $reach $halo_x $halo_y]
        if {$left ne {}} { set place [list $row $left]; break }
    }
    if {$place eq {}} { return {} }
    lassign $place row left
    lassign [$row getOrigin] row_x row_y

    # Ties
    set lo [odb::dbNet_create $block spare_${group}_lo]
    set hi [odb::dbNet_create $block spare_${group}_hi]
    set insts {}
    set x_at $left
    foreach {member cell} $spare_members {
        set inst [odb::dbInst_create $block [$db findMaster ${cell}_ASAP7_75t_L] spare_${group}_$member]
        switch $member {
            tielo { [$inst findITerm L] connect $lo }
            tiehi { [$inst findITerm H] connect $hi }
            flop {
                [$inst findITerm D] connect $lo
                [$inst findITerm CLK] connect $clock_net
                [$inst findITerm SE] connect $enable_net
            }
            default {
                set tie [expr {$member in $spare_high_inputs ? $hi : $lo}]
                foreach iterm [$inst getITerms] {
                    if {[$iterm isInputSignal]} { $iterm connect $tie }
                }
            }
        }
        # The flop is left without dont_touch, because a dont_touch flop
        # stops the tree builder.
        if {$member ne "flop"} { $inst setDoNotTouch 1 }
        $inst setOrient [$row getOrient]
        $inst setLocation $x_at $row_y
        $inst setPlacementStatus FIRM
        incr x_at [[$inst getMaster] getWidth]
        lappend insts $inst
    }
    $lo setDoNotTouch 1
    $hi setDoNotTouch 1
    return $insts
}

# Every group of a grid on clock_net. Points where no row within reach has
# room are left out and counted. Returns the groups' names.
proc spare_groups {points clock_net enable_net reach halo_x halo_y} {
    set groups {}
    set missed 0
    foreach point $points {
        lassign $point r c x y
        set group [format "r%02dc%02d" $r $c]
        if {[llength [spare_group $group $x $y $clock_net $enable_net $reach $halo_x $halo_y]]} {
            lappend groups $group
        } else {
            incr missed
        }
    }
    puts "spare groups: [llength $groups] placed, $missed grid points without room"
    return $groups
}

# Centre of a group's cells, in database units
proc spare_group_centre {group} {
    set block [ord::get_db_block]
    set xs {}
    set ys {}
    foreach inst [$block getInsts] {
        if {![string match spare_${group}_* [$inst getName]]} continue
        set box [$inst getBBox]
        lappend xs [$box xMin] [$box xMax]
        lappend ys [$box yMin] [$box yMax]
    }
    list [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}] \
         [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]
}
