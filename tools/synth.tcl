# Synthesis of one hardened block with gatesyn.
# Run as: gatesyn tools/synth.tcl TOP SDC OUT_DIR THREADS RTL_FILES..
lassign $argv top sdc out threads
set rtl [lrange $argv 4 end]
set platform $::env(PLATFORM_DIR)

# Libraries: slow corner, LVT first (it sets the units) then SLVT
set corner SS
foreach vt {L SL} {
    set vt_name [expr {$vt eq "L" ? "LVT" : "SLVT"}]
    read_liberty [glob $platform/lib/NLDM/asap7sc7p5t_{AO,INVBUF,OA,SIMPLE}_${vt_name}_${corner}_nldm_*.lib.gz]
    read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt_name}_${corner}_nldm_220123.lib
}
# Macros and hardened blocks, as timing views only
if {[info exists ::env(SYNTH_MACRO_LIBS)]} {
    foreach lib $::env(SYNTH_MACRO_LIBS) { read_liberty $lib }
}
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef

# Barred cells
# DFFHQx4 and DFFLQx4 have no scan twin, and the asynchronous-reset flop has none either.
# Scan flops come in during layout, and clock gates only where the RTL places them.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQx4_* DFFASRHQN* SDF* ICG*}

# Registers stay as written, with their own polarity
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

read_rtl -top $top $rtl
read_sdc -read_dir /opt/signoff $sdc

set_thread_count $threads
synthesize -stages $out/stages

write_netlist $out/$top.v
write_register_record $out/$top.registers.tsv
report_results > $out/results.rpt
report_cell_usage -flat > $out/cells.rpt
report_checks -path_count 20 -group_path_count 5 > $out/timing.rpt
report_wns > $out/wns.rpt
report_tns > $out/tns.rpt
report_design_area > $out/area.rpt

# Threshold mix, which the specification caps at 35% SLVT
set total 0
set slvt 0
foreach cell [get_cells *] {
    incr total
    if {[string match *_SL [get_property $cell ref_name]]} { incr slvt }
}
set share [expr {100.0 * $slvt / $total}]
set report [open $out/vt_mix.rpt w]
puts $report [format "cells %d slvt %d slvt_pct %.1f" $total $slvt $share]
close $report
