source flow/hiu_lane/setup.tcl

read_db $build/3_scan.odb
read_sdc constraints/hiu_lane.func.sdc
source $platform/setRC.tcl

# Global placement
global_placement -timing_driven -density 0.72

# Repair on estimated wires
estimate_parasitics -placement
repair_design
repair_timing -setup

# Legal placement
detailed_placement
improve_placement
check_placement

estimate_parasitics -placement
save_stage $build 4_place
report_stage $build 4_place
