source flow/hiu_top/corners.tcl
source scripts/report_clock_tree.tcl

read_db $build/4_place.odb
read_sdc constraints/hiu_top.func.sdc
source $platform/setRC.tcl

# No repairs against crosstalk, which sign-off does not time
if {[info commands noise_repairs_off] ne ""} {
    noise_repairs_off
}

set block [ord::get_db_block]

# Port buffers
# Every input that switches, and every output, gets a buffer at its pin.
# The clocks are left to the tree and scan_en, under case analysis, keeps
# its own buffer tree.
buffer_ports -inputs -outputs
detailed_placement

# SRAM clock pins off the tree
# The tree builder would put the ten SRAMs on a macro tree of their own,
# clocked well before the registers that drive their inputs. Their clock
# pins wait outside until the register tree stands.
set srams {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "fakeram_256x128"} continue
    [$inst findITerm clk] disconnect
    lappend srams $inst
}
puts "SRAM clock pins taken off core_clk: [llength $srams]"

# Clock wires
# The platform prices clock wire at 51 ohm/um. The trunks run on M5
# (19 ohm/um), so the tree is sized for that layer.
set_wire_rc -clock -layer M5

# Trees
# core_clk grows from its pin at the west end of the spine, ring_clk from
# the north edge over the ring node. The lanes' clock pins are sinks with the
# insertion delay of the lane's Liberty, so each lane's pin is reached that
# much before the top's registers.
set tree_options {}
if {[info commands clock_tree_bounds] ne ""} {
    set tree_options [clock_tree_bounds 20]
}
clock_tree_synthesis {*}$tree_options

# SRAM clock pins onto the register tree
# Each SRAM gets a buffer of its own beside its clock pin, a twin of the
# leaf buffer of the ungated core_clk tree that stands nearest the pin, fed
# from the same net. The macro is then clocked at the leaf level of the
# registers around it, and no leaf net is dragged out to a macro corner. A
# state SRAM's own access registers can sit far from it, near the units
# that share it, so the leaf is chosen by place, not by name. The walk down
# the tree passes buffers and inverters, the kit's CKINVDC clock inverters
# included, which the tree builder takes on some placements.
proc register_leaves {root_net} {
    set leaves {}
    set nets [list $root_net]
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        set registers 0
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [$inst getMaster]
            if {[$master isBlock]} continue
            if {[$master isSequential] && ![string match ICG* [$master getName]]} {
                incr registers
            } elseif {[regexp {^(BUF|INV|CKINV)} [$master getName]]} {
                foreach pin [$inst getITerms] {
                    if {[$pin isOutputSignal] && [$pin getNet] ne "NULL"} { lappend nets [$pin getNet] }
                }
            }
        }
        if {$registers} { lappend leaves $net }
    }
    return $leaves
}
set leaf_buffers {}
foreach net [register_leaves [[$block findBTerm core_clk] getNet]] {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { lappend leaf_buffers [$iterm getInst] }
    }
}
puts "ungated core_clk leaf buffers: [llength $leaf_buffers]"
if {![llength $leaf_buffers]} {
    error "no ungated leaf buffer of core_clk found for the SRAM clock pins"
}
set dbu [$block getDbUnitsPerMicron]
foreach sram $srams {
    set pin [$sram findITerm clk]
    lassign [$pin getAvgXY] found pin_x pin_y
    set nearest ""
    foreach buffer $leaf_buffers {
        lassign [$buffer getLocation] x y
        set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
        if {$nearest eq "" || $distance < [lindex $nearest 1]} { set nearest [list $buffer $distance] }
    }
    set leaf [lindex $nearest 0]
    foreach iterm [$leaf getITerms] {
        if {[$iterm isInputSignal]} { set feed [$iterm getNet] }
    }
    set base [string map {\\ {} [ _ ] _ . _} [$sram getName]]
    set twin [odb::dbInst_create $block [$leaf getMaster] ${base}_clock]
    set twin_net [odb::dbNet_create $block ${base}_clock_net]
    $twin_net setSigType CLOCK
    foreach iterm [$twin getITerms] {
        if {[$iterm isInputSignal]} { $iterm connect $feed }
        if {[$iterm isOutputSignal]} { $iterm connect $twin_net }
    }
    $pin connect $twin_net
    $twin setLocation [expr {$pin_x - round(3 * $dbu)}] $pin_y
    $twin setPlacementStatus PLACED
    puts [format "%s clocked by a twin of %s, %.1f um away" [$sram getName] [$leaf getName] \
        [expr {double([lindex $nearest 1]) / $dbu}]]
}
detailed_placement

# Port budgets against the tree
# With the tree built, the port delays count from the register nearest the
# mean clock arrival at each corner.
set ::clock_tree_built 1
read_sdc constraints/hiu_top.func.sdc
estimate_parasitics -placement
report_clock_tree $build/reports/5_clock.tree.rpt $lane_views

# Repair at both corners
# Each SRAM input needs hold buffers: 50 ps of hold time in the macro's
# Liberty against a wrapper register's clock-to-output of about 24 ps at FF.
# So does the shift path from each scan flop to the next, whose SI keeps its
# hold check in functional mode. The 10 ps hold margin covers the change
# from estimated to extracted wires and the few picoseconds that flat timing
# finds worse.
repair_design
repair_timing -setup
unset_dont_use $hold_cells
repair_timing -hold -hold_margin 10
set_dont_use $hold_cells

# Legal placement
detailed_placement
check_placement

estimate_parasitics -placement
save_stage $build 5_clock
report_stage $build 5_clock
report_top_utilization $build 5_clock
report_corners 5_clock
report_clock_tree $build/reports/5_clock.clock_tree.rpt $lane_views
