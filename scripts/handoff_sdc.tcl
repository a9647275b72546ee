# Constraints of a routed level as the timer resolved them, for chip
# integration. HANDOFF_SDC names the SDC to read: the project's own to write
# the resolved copy to HANDOFF_SDC_OUT, or that copy to read it back. Both
# sessions print the same slack summary, which make compares. HANDOFF_BUILD
# names the level's build folder where it is not build/LEVEL.
set level $::env(HANDOFF_LEVEL)
set sdc $::env(HANDOFF_SDC)
source flow/$level/corners.tcl
if {[info exists ::env(HANDOFF_BUILD)]} { set build $::env(HANDOFF_BUILD) }

# The routed level at SS and FF, as the ECO stage times it
read_db $build/final/$level.odb
foreach corner {SS FF} {
    read_spef -corner $corner $build/final/$level.spef
}
set ::clock_tree_built 1
read_sdc $sdc
if {[info exists ::env(HANDOFF_EXTRA_SDC)] && $::env(HANDOFF_EXTRA_SDC) ne ""} { read_sdc $::env(HANDOFF_EXTRA_SDC) }
foreach corner {SS FF} {
    read_spef -corner $corner $build/final/$level.spef
}

# Resolved copy
# The port budgets' reference pins are fixed here, as the timer chose them
# with both corners loaded, and the copy sources no file.
if {[info exists ::env(HANDOFF_SDC_OUT)]} {
    write_sdc -digits 4 $::env(HANDOFF_SDC_OUT)
}

# Slack summary
foreach corner {SS FF} {
    puts [format "SLACK %s setup %.2f hold %.2f tns %.2f" $corner [sta::worst_slack -max -corner $corner] \
        [sta::worst_slack -min -corner $corner] [sta::total_negative_slack -max -corner $corner]]
}
puts "ENDPOINTS [llength [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1]]"
