# Releases 2.2 and 2.3: extraction, timing and final views of the routed ECO top
source flow/hiu_top/corners.tcl
source scripts/report_clock_tree.tcl
source flow/common/eco.tcl
set build $::env(ECO_BUILD)
file mkdir $build/reports

read_db $build/route/hiu_top.odb
set ::clock_tree_built 1
read_sdc constraints/hiu_top.func.sdc
read_sdc constraints/hiu_top_idle_status.sdc
source $platform/setRC.tcl
set_wire_rc -clock -layer M5

# No repairs against crosstalk, which sign-off does not time
if {[info commands noise_repairs_off] ne ""} {
    noise_repairs_off
}

# Final views and extraction
# Repair may neither add nor resize a cell here, so the misses are only
# counted, with the route stage's input hold margin.
write_routed_views $build $block_name
extract_routed $build $block_name {SS FF}
widen_input_hold $input_hold_margin
set misses [eco_misses 2]
puts "misses after the ECO: $misses"
set report [open $build/reports/7_eco.misses.rpt w]
puts $report "after: $misses"
close $report

# Extracted timing against the sign-off constraints
read_sdc constraints/hiu_top.func.sdc
read_sdc constraints/hiu_top_idle_status.sdc
foreach corner {SS FF} {
    read_spef -corner $corner $build/final/$block_name.spef
}
report_stage $build 7_eco
report_top_utilization $build 7_eco
report_corners 7_eco
report_clock_tree $build/reports/7_eco.clock_tree.rpt $lane_views

# Paths through the change's new nets, at both corners
set new_nets [get_nets eco_*]
set paths $build/reports/7_eco.change_paths.rpt
file delete $paths
foreach corner {SS FF} {
    foreach delay {max min} {
        report_checks -corner $corner -path_delay $delay -through $new_nets \
            -group_path_count 8 -endpoint_path_count 1 -fields {slew capacitance fanout} -digits 1 >> $paths
    }
}
if {[tcl::mathop::+ {*}[dict values $misses]] > 0} {
    error "the ECO leaves misses: $misses"
}
