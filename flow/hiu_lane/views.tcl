# Abstract and timing views of the lane, one corner a session
source flow/common/kit.tcl

# Build folder of the grade: build/hiu_lane for 1.05 GHz, HIU_LANE_BUILD
# for another grade
set build build/hiu_lane
if {[info exists ::env(HIU_LANE_BUILD)]} { set build $::env(HIU_LANE_BUILD) }
set platform $::env(PLATFORM_DIR)
set corner $::env(VIEW_CORNER)
set source_stage $::env(VIEW_SOURCE)
set views $build/views
file mkdir $views

# Propagated clocks once the lane has its tree
# Each Liberty then carries the lane's insertion delay (min and
# max_clock_tree_path), which the top's tree balances against, and port
# checks that count from the lane's clock pin.
set routed [expr {$source_stage eq "7_eco"}]
if {$source_stage in {5_clock 7_eco}} {
    set ::clock_tree_built 1
}

# Only this corner's Liberty is loaded. With several corners in one session
# every view gets the slow clock-to-output, which hides hold at the top.
read_asap7_views $platform $corner {L SL}
read_db $build/$source_stage.odb

# Constraints without the boundary drivers
# The drivers would be counted into every arc of the model (about 25 ps), and
# the top times the lane's inputs from its own cells, so a run-time copy of
# the functional constraints leaves set_driving_cell out.
set constraints [open constraints/hiu_lane.func.sdc]
set lines {}
foreach line [split [read $constraints] \n] {
    if {![regexp {^\s*set_driving_cell\s} $line]} { lappend lines $line }
}
close $constraints
set view_sdc $views/hiu_lane_$corner.sdc
set copy [open $view_sdc w]
puts $copy [join $lines \n]
close $copy

# Parasitics
# The routed lane is timed on its extracted SPEF. An earlier stage has no
# routes, so its wires are estimated from placement.
source $platform/setRC.tcl
if {$routed} {
    read_spef $build/final/hiu_lane.spef
} else {
    estimate_parasitics -placement
}

# The port budgets count from the mean clock arrival, which needs the
# parasitics, so the constraints are read after them. The SPEF is read once
# more, because a load set after it is timed wrongly until it is read again.
read_sdc $view_sdc
if {$routed} {
    read_spef $build/final/hiu_lane.spef
}

# Timing view of this corner
write_timing_model -library_name hiu_lane_$corner -cell_name hiu_lane $views/hiu_lane_$corner.lib

# Abstract, written with the slow corner only
# Every layer that the lane uses is blocked over the whole tile, so the top
# crosses it on M7 alone and lands its supply straps on the M6 pins.
if {$corner eq "SS"} {
    write_abstract_lef -bloat_occupied_layers $views/hiu_lane.lef
}
