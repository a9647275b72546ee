source flow/hiu_top/setup.tcl
source flow/common/scan.tcl

read_db $build/2_floorplan.odb
read_sdc constraints/hiu_top.func.sdc
source $platform/setRC.tcl

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Scan flops
# Every flop becomes a scan flop except the first stages of the data and
# reset synchronizers, which sample the other clock domain or a raw reset.
set synchronizer_first_stages {*.u_sync.sync_first_q* *.u_reset_sync.sync_first_q*}
set swapped [swap_scan_flops scan_en $synchronizer_first_stages]
puts "scan flops: $swapped"

# Spare cells
# Groups over the spine, where all of the top's own cells lie, and not in
# the lane rows, their channels, the SRAMs' halos or beside the keep-out.
# The columns follow the SRAMs' pitch, about 30 um, one column down the
# middle of every SRAM channel, and four rows at a quarter of the spine's
# height, so every group stands clear of the macros and their halos. Each
# group is fixed at its point before placement (flow/common/spares.tcl).
source flow/common/spares.tcl
set core [$block getCoreArea]
set die_middle [expr {([$core yMin] + [$core yMax]) / 2}]
set spine_bottom [$core yMin]
set spine_top [$core yMax]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "hiu_lane"} continue
    set box [$inst getBBox]
    if {[$box yMax] < $die_middle} {
        set spine_bottom [expr {max($spine_bottom, [$box yMax])}]
    } else {
        set spine_top [expr {min($spine_top, [$box yMin])}]
    }
}
set srams [lsort -integer -index 0 [lmap inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "fakeram_256x128"} continue
    list [[$inst getBBox] xMin] [[$inst getBBox] dx]
}]]
set sram_pitch {}
foreach a [lrange $srams 0 end-1] b [lrange $srams 1 end] {
    set step [expr {[lindex $b 0] - [lindex $a 0]}]
    if {$sram_pitch eq {} || $step < $sram_pitch} { set sram_pitch $step }
}
lassign [lindex $srams 0] sram_x sram_width
set channel_middle [expr {$sram_x - ($sram_pitch - $sram_width) / 2}]
set margin [expr {round(3 * $dbu)}]
set x0 [expr {$channel_middle - (($channel_middle - [$core xMin] - $margin) / $sram_pitch) * $sram_pitch}]
set columns [expr {([$core xMax] - $margin - $x0) / $sram_pitch + 1}]
set rows 4
set y_pitch [expr {double($spine_top - $spine_bottom) / $rows}]
set points [spare_grid $x0 $sram_pitch $columns [expr {$spine_bottom + $y_pitch / 2}] $y_pitch $rows]
puts [format "spare grid: %d x %d points at %.2f x %.2f um over the spine" $columns $rows \
    [expr {double($sram_pitch) / $dbu}] [expr {$y_pitch / $dbu}]]
set spares [spare_groups $points [[$block findBTerm core_clk] getNet] [$block findNet scan_en] \
    $margin [expr {round(2.0 * $dbu)}] [expr {round(0.54 * $dbu)}]]

# First placement, for the chain order only
global_placement -density 0.7

# Spare flops on ring_clk
# The group nearest the middle of the ring node's placed cells, and the next
# one if it lies among them, move their flops to ring_clk's root net, so a
# later fix in the ring node finds a register on its own clock.
set ring_xs {}
set ring_ys {}
foreach inst [$block getInsts] {
    if {![string match u_ring_node.* [$inst getName]]} continue
    lassign [$inst getLocation] x y
    lappend ring_xs $x
    lappend ring_ys $y
}
set ring_x [expr {([tcl::mathfunc::min {*}$ring_xs] + [tcl::mathfunc::max {*}$ring_xs]) / 2}]
set ring_y [expr {([tcl::mathfunc::min {*}$ring_ys] + [tcl::mathfunc::max {*}$ring_ys]) / 2}]
set by_distance {}
foreach group $spares {
    lassign [spare_group_centre $group] x y
    lappend by_distance [list $group [expr {hypot($x - $ring_x, $y - $ring_y)}] $x $y]
}
set by_distance [lsort -real -index 1 $by_distance]
set ring_groups [list [lindex $by_distance 0 0]]
lassign [lindex $by_distance 1] group distance x y
if {$x >= [tcl::mathfunc::min {*}$ring_xs] && $x <= [tcl::mathfunc::max {*}$ring_xs] &&
    $y >= [tcl::mathfunc::min {*}$ring_ys] && $y <= [tcl::mathfunc::max {*}$ring_ys]} {
    lappend ring_groups $group
}
set ring_clock_net [[$block findBTerm ring_clk] getNet]
foreach group $ring_groups {
    set clock_pin [[$block findInst spare_${group}_flop] findITerm CLK]
    $clock_pin disconnect
    $clock_pin connect $ring_clock_net
}
puts [format "spare groups on ring_clk: %s, the ring node's cells centred at %.1f %.1f um" \
    $ring_groups [expr {double($ring_x) / $dbu}] [expr {double($ring_y) / $dbu}]]

# Top flops by clock
# The ring node's flops are the ones on ring_clk; every other scan flop is
# on core_clk or one of its gated branches.
set ring_clock [[$block findBTerm ring_clk] getNet]
set core_flops {}
set ring_flops {}
foreach inst [$block getInsts] {
    if {[$inst findITerm SI] eq "NULL"} continue
    lassign [$inst getLocation] x y
    if {[[$inst findITerm CLK] getNet] eq $ring_clock} {
        lappend ring_flops [list $inst $x $y]
    } else {
        lappend core_flops [list $inst $x $y]
    }
}
puts "core_clk scan flops: [llength $core_flops], ring_clk scan flops: [llength $ring_flops]"

# Flops of one stripe in chain order: bands of band microns from north to
# south, west to east and back in turn, so the segment ends at the south
# side where the scan outputs are.
proc band_order {flops band} {
    global dbu
    set band_dbu [expr {int($band * $dbu)}]
    set banded {}
    foreach flop $flops {
        lassign $flop inst x y
        set row [expr {$y / $band_dbu}]
        set key [expr {$row % 2 ? -$x : $x}]
        lappend banded [list $inst $row $key]
    }
    set banded [lsort -integer -index 2 $banded]
    set banded [lsort -integer -decreasing -index 1 $banded]
    lmap flop $banded { lindex $flop 0 }
}

# Net at an output pin, made when the pin has none
proc output_net {inst pin} {
    global block
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "[$inst getName]_scan_q"]
        $iterm connect $net
    }
    return $net
}

# Join flops in series from net, SI to QN, and return the last QN net
proc join_flops {net flops} {
    foreach flop $flops {
        [$flop findITerm SI] connect $net
        set net [output_net $flop QN]
    }
    return $net
}

# Chain segments
# Each top chain already runs from its scan input through three lane chains
# of its half to its scan output. The core_clk flops are cut into sixteen
# vertical stripes of equal count, west to east, and stripe k is put between
# the last lane chain and scan_out[k]. The ring node's flops go in front of
# chain 0, ahead of a lockup latch on ring_clk, and chain 0 takes that many
# fewer core flops, so every chain holds the same number of top flops.
set chains 16
set band 2.16
set core_flops [lsort -integer -index 1 $core_flops]
set total [expr {[llength $core_flops] + [llength $ring_flops]}]
set first 0
for {set chain 0} {$chain < $chains} {incr chain} {
    set share [expr {($chain + 1) * $total / $chains - $chain * $total / $chains}]
    if {$chain == 0} { set share [expr {$share - [llength $ring_flops]}] }
    set stripe [lrange $core_flops $first [expr {$first + $share - 1}]]
    incr first $share

    # The lane chains' end moves onto a net of its own, and the port keeps
    # its net, so the net that carries the port's name drives the port.
    set port_net [[$block findBTerm "scan_out\[$chain\]"] getNet]
    set lane_end [odb::dbNet_create $block "scan_out${chain}_lanes"]
    foreach iterm [$port_net getITerms] {
        $iterm disconnect
        $iterm connect $lane_end
    }
    set last [join_flops $lane_end [band_order $stripe $band]]
    set buffer [odb::dbInst_create $block [$db findMaster BUFx2_ASAP7_75t_L] "scan_out${chain}_buffer"]
    [$buffer findITerm A] connect $last
    [$buffer findITerm Y] connect $port_net
    puts "chain $chain: [llength $stripe] core_clk flops after the lane chains"
}

# Ring node at the head of chain 0
# The lockup latch is open while ring_clk is low, so the lane flops that
# follow it take the ring's last bit half a period after the ring node
# launched it, whatever the skew between the two trees.
set in_net [[$block findBTerm "scan_in\[0\]"] getNet]
foreach iterm [$in_net getITerms] {
    if {[[$iterm getInst] getMaster] eq [$db findMaster hiu_lane]} { set lane_input $iterm }
}
$lane_input disconnect
set last [join_flops $in_net [band_order $ring_flops $band]]
set latch [odb::dbInst_create $block [$db findMaster DLLx1_ASAP7_75t_L] scan_lockup_ring]
[$latch findITerm D] connect $last
[$latch findITerm CLK] connect $ring_clock
set latch_net [odb::dbNet_create $block scan_lockup_ring_q]
[$latch findITerm Q] connect $latch_net
$lane_input connect $latch_net
puts "chain 0: [llength $ring_flops] ring_clk flops and a lockup latch ahead of the lane chains"

# Lane scan enables
# A lane's scan_en pin loads about 26 fF at SS, as much as 30 scan flops, so
# each gets a buffer of its own beside it, just inside the spine. A tree
# buffer that shares it with flops spread over the spine leaves the pin over
# its 262 ps slew limit at SS.
set enable_net [[$block findBTerm scan_en] getNet]
set lane_buffers {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "hiu_lane"} continue
    set pin [$inst findITerm scan_en]
    lassign [$pin getAvgXY] found pin_x pin_y
    set base [string map {\\ {} [ _ ] {} . _} [$inst getName]]
    set buffer [odb::dbInst_create $block [$db findMaster BUFx4_ASAP7_75t_L] ${base}_scan_en_buffer]
    set lane_net [odb::dbNet_create $block ${base}_scan_en]
    $pin disconnect
    $pin connect $lane_net
    [$buffer findITerm Y] connect $lane_net
    [$buffer findITerm A] connect $enable_net
    set box [$inst getBBox]
    set step [expr {round(1.08 * $dbu)}]
    if {$pin_y - [$box yMin] < [$box yMax] - $pin_y} { set step [expr {-$step}] }
    $buffer setLocation $pin_x [expr {$pin_y + $step}]
    $buffer setPlacementStatus PLACED
    lappend lane_buffers $buffer
}
puts "lane scan enable buffers: [llength $lane_buffers]"

# Scan enable tree
# scan_en is constant under case analysis in the functional constraints, so
# the repair steps leave its net alone; it gets a tree of its own by
# location, down to the scan flops, the clock gates and the lanes' buffers.
set tree [build_buffer_tree scan_en 24 BUFx4_ASAP7_75t_L scan_en_tree]
puts "scan enable buffers: [llength $tree]"
foreach buffer [concat $lane_buffers $tree] { set_dont_touch [$buffer getName] }

save_stage $build 3_scan
report_stage $build 3_scan
report_top_utilization $build 3_scan
