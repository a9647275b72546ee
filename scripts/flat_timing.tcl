# Flat timing of the top with every lane as its routed netlist and parasitics.
# One corner and one mode a session, as sign-off times them.
set corner $::env(FLAT_CORNER)
set mode $::env(FLAT_MODE)
set top_netlist $::env(FLAT_TOP_NETLIST)
set top_spef $::env(FLAT_TOP_SPEF)
set lane_netlist $::env(FLAT_LANE_NETLIST)
set lane_spef $::env(FLAT_LANE_SPEF)
set report_dir $::env(FLAT_REPORT_DIR)
set platform $::env(PLATFORM_DIR)
file mkdir $report_dir
set prefix $report_dir/${mode}_$corner

# Cells and SRAM at the corner
# The SRAM has a typical view only, which the SDC derates.
set vt_names {L LVT SL SLVT}
foreach flavour {L SL} {
    set vt [dict get $vt_names $flavour]
    foreach lib [glob $platform/lib/NLDM/asap7sc7p5t_{AO,INVBUF,OA,SIMPLE}_${vt}_${corner}_nldm_*.lib.gz] {
        read_liberty $lib
    }
    read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
}
read_liberty $platform/lib/NLDM/fakeram_256x128.lib

# Both levels' netlists, the lane's standing for every lane instance
read_verilog $lane_netlist
read_verilog $top_netlist
link_design hiu_top

set lanes [lsort -dictionary [lmap cell [get_cells -filter "ref_name == hiu_lane" *] { get_full_name $cell }]]
if {[llength $lanes] != 12} {
    error "expected 12 lane instances, found [llength $lanes]"
}

# Constraints of the top, with its clock tree built
set ::clock_tree_built 1
read_sdc constraints/hiu_top.$mode.sdc
if {[info exists ::env(FLAT_EXTRA_SDC)]} { read_sdc $::env(FLAT_EXTRA_SDC) }
set_propagated_clock [all_clocks]

# The functional SDC bounds the step from the ring_clk lockup latch into
# lane 0's first chain at the lane's scan_in[0] pin. Flat, that pin lies
# inside the design and ends no path, so the same bound goes on the paths
# through it.
if {$mode eq "func"} {
    set lockup_pin [get_pins {g_lane[0].u_lane/scan_in[0]}]
    set_max_delay 952 -ignore_clock_latency -from [get_clocks ring_clk] -through $lockup_pin
    set_false_path -hold -from [get_clocks ring_clk] -through $lockup_pin
}

# Parasitics of each level
read_spef $top_spef
foreach lane $lanes {
    read_spef -path $lane $lane_spef
}
report_parasitic_annotation -report_unannotated > $prefix.annotation.rpt

# Pins of every lane instance, for the paths that cross the boundary
set boundary {}
foreach lane $lanes {
    foreach pin [get_pins $lane/*] { lappend boundary $pin }
}

# Whole design
report_checks -path_delay max -group_path_count 5 -digits 1 > $prefix.setup.rpt
report_checks -path_delay min -group_path_count 5 -digits 1 > $prefix.hold.rpt

# Across the lane boundary
report_checks -path_delay max -through $boundary -group_path_count 10 -digits 1 \
    -fields {slew capacitance fanout} > $prefix.boundary_setup.rpt
report_checks -path_delay min -through $boundary -group_path_count 10 -digits 1 \
    -fields {slew capacitance fanout} > $prefix.boundary_hold.rpt

# Worst slack of the paths across the boundary
proc boundary_slack {delay pins} {
    set paths [find_timing_paths -path_delay $delay -through $pins -group_path_count 1 -sort_by_slack]
    if {![llength $paths]} {
        error "no $delay path crosses the lane boundary"
    }
    set worst [get_property [lindex $paths 0] slack]
    foreach path $paths {
        set worst [expr {min($worst, [get_property $path slack])}]
    }
    return $worst
}

set figures [dict create \
    setup_wns [sta::worst_slack -max] \
    setup_tns [sta::total_negative_slack -max] \
    hold_wns [sta::worst_slack -min] \
    hold_tns [sta::total_negative_slack -min] \
    boundary_setup_wns [boundary_slack max $boundary] \
    boundary_hold_wns [boundary_slack min $boundary]]

set summary [open $prefix.summary w]
dict for {name value} $figures {
    puts $summary [format "%s %.1f" $name $value]
}
close $summary

set line [format "%s %s: setup WNS %.1f ps TNS %.1f ps, hold WNS %.1f ps TNS %.1f ps, across the lane boundary setup %.1f ps hold %.1f ps" \
    $mode $corner {*}[dict values $figures]]

# Misses listed in signoff/pending
# A miss passes only under its own key there, flat-timing-CHECK-MODE-CORNER.
set listed {}
set pending [open signoff/pending]
foreach row [split [read $pending] \n] {
    if {[regexp {^(flat-timing-\S+)} $row -> key]} { lappend listed $key }
}
close $pending
set misses {}
if {[dict get $figures setup_wns] < 0} { lappend misses flat-timing-setup-$mode-$corner }
if {[dict get $figures hold_wns] < 0} { lappend misses flat-timing-hold-$mode-$corner }
set unlisted {}
foreach miss $misses {
    if {$miss ni $listed} { lappend unlisted $miss }
}
foreach key $listed {
    if {[string match *-$mode-$corner $key] && $key ni $misses} {
        puts "NOTE $key is listed in signoff/pending, but that check is met"
    }
}
if {[llength $unlisted]} {
    puts "FAIL $line"
    error "negative slack in flat timing, $mode mode at $corner, not listed in signoff/pending ([join $unlisted {, }])"
}
if {[llength $misses]} {
    puts "LISTED $line ([join $misses {, }] in signoff/pending)"
} else {
    puts "PASS $line"
}
