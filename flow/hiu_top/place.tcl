source flow/hiu_top/setup.tcl

read_db $build/3_scan.odb
read_sdc constraints/hiu_top.func.sdc
source $platform/setRC.tcl

# Return arbiters
# Each bank's return arbiter gathers six lanes' return links into the write
# port of its state SRAM, and its holding registers crowd into the north
# strip under the lanes' pins. Four sites of padding on each side spread
# them, so global routing finds its tracks there (run record "Top route:
# clock tree to GDS", section "Overflow in bank 0").
set_placement_padding -instances [get_cells {g_bank*.u_bank.u_return_arbiter.*}] -left 4 -right 4

# Global placement
# The placer's own repair passes are left out. They run while the cells are
# still heaped (overflow 0.3 and 0.18), and in the first trial they added
# 17,400 buffers, where repair on the spread placement needs about 12,500
# and ends with more slack (runs/top_trial.rst).
global_placement -timing_driven -density 0.7 -keep_resize_below_overflow 0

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
report_top_utilization $build 4_place
