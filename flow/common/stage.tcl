# Database and DEF of a finished stage
proc save_stage {build stage} {
    write_db $build/$stage.odb
    write_def $build/$stage.def
}

# Timing, area and threshold mix of a stage, into build/BLOCK/reports/STAGE.*
proc report_stage {build stage} {
    set reports $build/reports
    file mkdir $reports

    report_checks -path_delay max -group_path_count 20 -fields {slew capacitance fanout} \
        -digits 1 > $reports/$stage.setup.rpt
    report_checks -path_delay min -group_path_count 5 -digits 1 > $reports/$stage.hold.rpt
    report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/$stage.limits.rpt
    check_setup -verbose > $reports/$stage.check_setup.rpt

    set block [ord::get_db_block]
    set cells 0
    set slvt 0
    set flops 0
    set area 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master getType] ne "CORE"} continue
        incr cells
        set area [expr {$area + [$master getWidth] * [$master getHeight]}]
        if {[string match *_SL [$master getName]]} { incr slvt }
        if {[$master isSequential]} { incr flops }
    }
    set dbu [$block getDbUnitsPerMicron]
    set area [expr {$area / $dbu / $dbu}]
    set core [$block getCoreArea]
    set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
    set taps 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master getType] eq "CORE_WELLTAP"} {
            set taps [expr {$taps + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
        }
    }

    set summary [open $reports/$stage.summary w]
    puts $summary [format "wns_ps %.1f" [sta::worst_slack -max]]
    puts $summary [format "tns_ps %.1f" [sta::total_negative_slack -max]]
    puts $summary [format "hold_wns_ps %.1f" [sta::worst_slack -min]]
    puts $summary "cells $cells"
    puts $summary "sequential $flops"
    puts $summary [format "cell_area_um2 %.1f" $area]
    puts $summary [format "tap_area_um2 %.1f" $taps]
    puts $summary [format "core_area_um2 %.1f" $core_area]
    puts $summary [format "utilization_pct %.1f" [expr {100.0 * ($area + $taps) / $core_area}]]
    puts $summary [format "slvt_pct %.1f" [expr {$cells ? 100.0 * $slvt / $cells : 0}]]
    close $summary
    puts [exec cat $reports/$stage.summary]
}
