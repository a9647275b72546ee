source flow/hiu_lane/corners.tcl

read_db $build/5_clock.odb
set ::clock_tree_built 1
read_sdc constraints/hiu_lane.func.sdc
source $platform/setRC.tcl
set_wire_rc -clock -layer M5

# Global route
# The lane routes on M2 to M6 only: M1 holds the rails and the cells' pins,
# and M7 and up belong to the top, which crosses the tile there. Without
# -allow_congestion the router stops on an overflow it can't remove.
set_routing_layers -signal M2-M6 -clock M2-M6
set_global_routing_layer_adjustment M2-M6 0.25
global_route -congestion_iterations 100 -verbose \
    -congestion_report_file $build/reports/6_route.congestion.rpt
estimate_parasitics -global_routing
report_stage $build 6_global_route

# Repair on global routes
global_route -start_incremental
repair_design
repair_timing -setup
repair_timing -hold -hold_margin 5
detailed_placement
check_placement
global_route -end_incremental -congestion_report_file $build/reports/6_route.congestion_repair.rpt
estimate_parasitics -global_routing
report_stage $build 6_global_repair

# Detailed route
# The thread count is fixed, because the router's result depends on it.
set_thread_count 6
detailed_route -bottom_routing_layer M2 -top_routing_layer M6 -verbose 1 \
    -output_drc $build/reports/6_route.drc.rpt
set violations [detailed_route_num_drvs]
puts "router violations: $violations"
if {$violations > 0} {
    error "the router left $violations violations, listed in $build/reports/6_route.drc.rpt"
}

# Fill
# Plain fillers of both thresholds, since gaps beside SLVT cells take SLVT
# fill. Decap cells put in after routing can break the spacing to wires
# that are already there.
filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
global_connect
check_placement

# Routed database
# Views, extraction and the last repairs follow in the ECO stage.
save_stage $build 6_route
