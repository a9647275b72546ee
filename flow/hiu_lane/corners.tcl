# Views of the lane at SS and FF, read by the stages from the clock tree on
source flow/common/stage.tcl

set block_name hiu_lane
# Build folder of the grade: build/hiu_lane for 1.05 GHz, HIU_LANE_BUILD
# for another grade
set build build/hiu_lane
if {[info exists ::env(HIU_LANE_BUILD)]} { set build $::env(HIU_LANE_BUILD) }
set platform $::env(PLATFORM_DIR)

# Settings that only the layout tool of tools/ takes, if it has any
if {[info exists ::env(LAYOUT_HOOKS)]} {
    source $::env(LAYOUT_HOOKS)
}

# Corners
# Setup is repaired at SS and hold at FF, in one session, so that a hold
# buffer is never bought with a setup miss at the other corner.
define_corners SS FF
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
foreach corner {SS FF} {
    foreach vt {LVT SLVT} {
        foreach lib [glob $platform/lib/NLDM/asap7sc7p5t_{AO,INVBUF,OA,SIMPLE}_${vt}_${corner}_nldm_*.lib.gz] {
            read_liberty -corner $corner $lib
        }
        read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
    }
}

# Same bars as in setup.tcl
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQx4_* DFFASRHQN* ICG*}

# Per-corner slacks and the clock tree, into build/hiu_lane/reports
proc report_corners {stage} {
    set reports $::build/reports
    foreach corner {SS FF} {
        report_checks -path_delay max -corner $corner -group_path_count 10 -digits 1 \
            > $reports/$stage.setup_$corner.rpt
        report_checks -path_delay min -corner $corner -group_path_count 10 -digits 1 \
            > $reports/$stage.hold_$corner.rpt
        report_checks -path_delay min -corner $corner -group_path_count 1000 -format end \
            -slack_max 0 > $reports/$stage.hold_ends_$corner.rpt
        report_clock_skew -corner $corner -digits 1 > $reports/$stage.skew_$corner.rpt
        report_clock_latency -corner $corner -digits 1 > $reports/$stage.latency_$corner.rpt
    }
}
