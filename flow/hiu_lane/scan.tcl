source flow/hiu_lane/setup.tcl
source flow/common/scan.tcl

read_db $build/2_floorplan.odb
read_sdc constraints/hiu_lane.func.sdc
source $platform/setRC.tcl

# Scan flops
# The lane has no synchronizer, so every flop becomes a scan flop.
set swapped [swap_scan_flops scan_en]
puts "scan flops: $swapped"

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
