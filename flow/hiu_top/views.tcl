# Abstract and timing views of the top, one corner a session
source flow/common/kit.tcl

# VIEW_BUILD names the top's build folder where it is not build/hiu_top
set build build/hiu_top
if {[info exists ::env(HIU_TOP_BUILD)]} { set build $::env(HIU_TOP_BUILD) }
if {[info exists ::env(VIEW_BUILD)]} { set build $::env(VIEW_BUILD) }
set platform $::env(PLATFORM_DIR)
set corner $::env(VIEW_CORNER)
set lane_views build/hiu_lane/views
if {[info exists ::env(HIU_LANE_BUILD)]} { set lane_views $::env(HIU_LANE_BUILD)/views }
set views $build/views
file mkdir $views

# Cells, lanes and SRAM at this corner only
# With several corners in one session every view gets the slow
# clock-to-output, which hides hold at the chip. The SRAM has a typical view
# only, which the constraints derate.
read_asap7_views $platform $corner {L SL}
read_lef $lane_views/hiu_lane.lef
read_liberty $lane_views/hiu_lane_$corner.lib
read_lef $platform/lef/fakeram_256x128.lef
read_liberty $platform/lib/NLDM/fakeram_256x128.lib
read_db $build/final/hiu_top.odb
set ::clock_tree_built 1

# Constraints without the boundary drivers
# The drivers would be counted into every arc of the model, as at the lane.
set constraints [open constraints/hiu_top.func.sdc]
set lines {}
foreach line [split [read $constraints] \n] {
    if {![regexp {^\s*set_driving_cell\s} $line]} { lappend lines $line }
}
close $constraints
set view_sdc $views/hiu_top_$corner.sdc
set copy [open $view_sdc w]
puts $copy [join $lines \n]
close $copy

# Parasitics, then the constraints, then the parasitics again
# The port budgets count from the mean clock arrival, which needs the
# parasitics, and a load set after a SPEF is timed wrongly until it is read
# again.
source $platform/setRC.tcl
read_spef $build/final/hiu_top.spef
read_sdc $view_sdc
read_spef $build/final/hiu_top.spef

# Timing view of this corner
write_timing_model -library_name hiu_top_$corner -cell_name hiu_top $views/hiu_top_$corner.lib

# Lane arcs with the lane's model, for the comparison with flat timing
if {$corner in {SS FF}} {
    source scripts/boundary_arcs.tcl
    set arcs [open $views/boundary_model_$corner.tsv w]
    foreach lane {{g_lane[0].u_lane} {g_lane[11].u_lane}} {
        write_lane_boundary $arcs $lane $lane_boundary_ports
    }
    close $arcs
}

# Abstract, written with the slow corner only
if {$corner eq "SS"} {
    source flow/hiu_top/abstract.tcl
}
