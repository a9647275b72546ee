# Boundary arcs of the flat top, every lane as its routed netlist and
# parasitics, against the constraints from which the timing models are
# written (no driving cells). One corner a session. BOUNDARY_TOP_BUILD names
# the top's build folder where it is not build/hiu_top.
set corner $::env(BOUNDARY_CORNER)
set sdc $::env(BOUNDARY_SDC)
set output $::env(BOUNDARY_OUT)
set platform $::env(PLATFORM_DIR)
set top_build build/hiu_top
if {[info exists ::env(BOUNDARY_TOP_BUILD)]} { set top_build $::env(BOUNDARY_TOP_BUILD) }
set lane_build build/hiu_lane
if {[info exists ::env(HIU_LANE_BUILD)]} { set lane_build $::env(HIU_LANE_BUILD) }

# Cells and SRAM at the corner
set vt_names {L LVT SL SLVT}
foreach flavour {L SL} {
    set vt [dict get $vt_names $flavour]
    foreach lib [glob $platform/lib/NLDM/asap7sc7p5t_{AO,INVBUF,OA,SIMPLE}_${vt}_${corner}_nldm_*.lib.gz] {
        read_liberty $lib
    }
    read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
}
read_liberty $platform/lib/NLDM/fakeram_256x128.lib

# Both levels' netlists and parasitics
read_verilog $lane_build/final/hiu_lane.v
read_verilog $top_build/final/hiu_top.v
link_design hiu_top
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]
read_spef $top_build/final/hiu_top.spef
foreach lane [get_cells -filter "ref_name == hiu_lane" *] {
    read_spef -path [get_full_name $lane] $lane_build/final/hiu_lane.spef
}

source scripts/boundary_arcs.tcl
set arcs [open $output w]
foreach lane {{g_lane[0].u_lane} {g_lane[11].u_lane}} {
    write_lane_boundary $arcs $lane $lane_boundary_ports
}
write_port_boundary $arcs $top_boundary_ports
close $arcs
