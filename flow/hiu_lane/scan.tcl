source flow/hiu_lane/setup.tcl
source flow/common/scan.tcl

read_db $build/2_floorplan.odb
read_sdc constraints/hiu_lane.func.sdc
source $platform/setRC.tcl

# Scan flops
# The lane has no synchronizer, so every flop becomes a scan flop.
set swapped [swap_scan_flops scan_en]
puts "scan flops: $swapped"

# Spare cells
# Groups on a grid over the whole core at about 15 um, each fixed at its
# point before placement, with its flop on core_clk's root net, ahead of
# every clock gate (flow/common/spares.tcl)
source flow/common/spares.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set columns [expr {max(1, round(double([$core dx]) / $dbu / 15.0))}]
set rows [expr {max(1, round(double([$core dy]) / $dbu / 15.0))}]
set x_pitch [expr {double([$core dx]) / $columns}]
set y_pitch [expr {double([$core dy]) / $rows}]
set points [spare_grid [expr {[$core xMin] + $x_pitch / 2}] $x_pitch $columns \
                       [expr {[$core yMin] + $y_pitch / 2}] $y_pitch $rows]
puts [format "spare grid: %d x %d points at %.2f x %.2f um" $columns $rows \
    [expr {$x_pitch / $dbu}] [expr {$y_pitch / $dbu}]]
set spares [spare_groups $points [[$block findBTerm core_clk] getNet] [$block findNet scan_en] \
    [expr {round(3 * $dbu)}] 0 0]
if {[llength $spares] != [llength $points]} {
    error "spare groups: only [llength $spares] of [llength $points] grid points had room"
}

# First placement, for the chain order only
global_placement -density 0.72

# Chains
# Four chains of equal length in vertical stripes, each starting and ending
# at the south edge beside its pins.
set chains [scan_chain_order 4 2.16]
set index 0
foreach chain $chains {
    stitch_scan_chain $chain scan_in\[$index\] scan_out\[$index\] BUFx2_ASAP7_75t_L
    puts "chain $index: [llength $chain] flops"
    incr index
}

# Scan enable tree
# scan_en is constant under case analysis in the functional constraints, so
# the repair steps leave its net alone; it gets a tree of its own by location.
set tree [build_buffer_tree scan_en 24 BUFx4_ASAP7_75t_L scan_en_tree]
puts "scan enable buffers: [llength $tree]"
foreach buffer $tree { set_dont_touch [$buffer getName] }

save_stage $build 3_scan
report_stage $build 3_scan
