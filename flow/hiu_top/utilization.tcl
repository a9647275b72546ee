# Utilization as the floorplan counts it: standard cells, taps and macros
# over the core less the keep-out, added to the stage's summary. Fillers
# are left out.
proc report_top_utilization {build stage} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set cells 0.0
    set macros 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master getType] eq "CORE_SPACER"} continue
        set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
        if {[$master isBlock]} {
            set macros [expr {$macros + $area}]
        } else {
            set cells [expr {$cells + $area}]
        }
    }
    set core [$block getCoreArea]
    set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
    set blocked 0.0
    foreach blockage [$block getBlockages] {
        set box [$blockage getBBox]
        set dx [expr {min([$box xMax], [$core xMax]) - max([$box xMin], [$core xMin])}]
        set dy [expr {min([$box yMax], [$core yMax]) - max([$box yMin], [$core yMin])}]
        if {$dx > 0 && $dy > 0} { set blocked [expr {$blocked + double($dx) * $dy / $dbu / $dbu}] }
    }
    set die [$block getDieArea]
    set summary [open $build/reports/$stage.summary a]
    puts $summary [format "die_um %.3f %.3f" [expr {double([$die dx]) / $dbu}] [expr {double([$die dy]) / $dbu}]]
    puts $summary [format "standard_cell_area_um2 %.1f" $cells]
    puts $summary [format "macro_area_um2 %.1f" $macros]
    puts $summary [format "keepout_area_um2 %.1f" $blocked]
    puts $summary [format "top_utilization_pct %.1f" [expr {100.0 * ($cells + $macros) / ($core_area - $blocked)}]]
    close $summary
    puts [exec cat $build/reports/$stage.summary]
}
