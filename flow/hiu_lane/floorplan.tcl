source flow/hiu_lane/setup.tcl

read_verilog $build/synth/$block_name.v
link_design $block_name
read_sdc constraints/hiu_lane.func.sdc

# Outline
# The width stays at the 72 um lane pitch of the top's rows. The height gives
# 273 rows, so that the lane of the frozen RTL with its scan flops, scan
# enable tree and taps fills 68% of the core (run record "RTL freeze").
set die_width 72.036
set die_height 75.87
set core_margin 1.08
initialize_floorplan -site asap7sc7p5t \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin $core_margin \
                    [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]
source $platform/openRoad/make_tracks.tcl

# Routing layers
# Signals start on M2, since M1 holds the rails and the cells' own pins.
set_routing_layers -signal M2-M6 -clock M2-M6

# Pins
# Every signal pin is on M5 along the south edge, which faces the spine. The
# clock sits in the middle, the dispatch link and configuration fill the west
# half in bit order and the return link, reset and scan ports the east half,
# so both rows of the top see the same order (the south row is mirrored
# about x).
proc bus_ports {pattern} {
    lsort -dictionary [lmap port [get_ports -quiet $pattern] { get_full_name $port }]
}
set west [concat [bus_ports disp_valid] [bus_ports disp_data*] [bus_ports disp_open*] \
              [bus_ports cfg_*]]
set east {}
foreach port [bus_ports *] {
    if {$port ni $west && $port ne "core_clk"} { lappend east $port }
}
set track_pitch 0.048
set track_offset 0.012
set pin_length 0.4
set pin_y [expr {$pin_length / 2}]
set middle [expr {$track_offset + round(($die_width / 2 - $track_offset) / $track_pitch) * $track_pitch}]
place_pin -pin_name core_clk -layer M5 -location [list $middle $pin_y] -pin_size [list 0.024 $pin_length]
foreach ports [list $west $east] from [list $core_margin [expr {$middle + 2 * $track_pitch}]] \
        to [list [expr {$middle - 2 * $track_pitch}] [expr {$die_width - $core_margin}]] {
    set tracks [expr {int(($to - $from) / $track_pitch)}]
    set step [expr {$tracks / [llength $ports]}]
    set first [expr {$track_offset + ceil(($from - $track_offset) / $track_pitch) * $track_pitch}]
    set index 0
    foreach port $ports {
        set x [expr {$first + ($index * $step + $step / 2) * $track_pitch}]
        place_pin -pin_name $port -layer M5 -location [list $x $pin_y] -pin_size [list 0.024 $pin_length]
        incr index
    }
}

# Taps and end caps
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L

# Power grid
# Each net has an M5 strap every 5.4 um, so no rail runs more than 2.7 um
# to a via. The M6 straps at the same pitch are the supply pins on which the
# top's M7 straps land.
# The rails are doubled on M2, so that the straps' V1 cuts lie under an M2
# rail. Dropped onto a bare M1 rail they have no M2 end-cap, and a cell or
# signal V1 on the first M2 track, 27 nm away corner to corner, breaks the
# kit's 30 nm rule for such cuts (V1.S.3).
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -name lane -voltage_domains CORE -pins M6
add_pdn_stripe -grid lane -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid lane -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid lane -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid lane -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_connect -grid lane -layers {M1 M2}
add_pdn_connect -grid lane -layers {M2 M5}
add_pdn_connect -grid lane -layers {M5 M6}
pdngen

save_stage $build 2_floorplan
report_stage $build 2_floorplan
