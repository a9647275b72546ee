source flow/hiu_top/setup.tcl

read_verilog $build/synth/$block_name.v
link_design $block_name
read_sdc constraints/hiu_top.func.sdc

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Sizes of the hardened lane and the SRAM, from their LEF
set lane_master [$db findMaster hiu_lane]
set lane_width [expr {double([$lane_master getWidth]) / $dbu}]
set lane_height [expr {double([$lane_master getHeight]) / $dbu}]
set sram_master [$db findMaster fakeram_256x128]
set sram_width [expr {double([$sram_master getWidth]) / $dbu}]
set sram_height [expr {double([$sram_master getHeight]) / $dbu}]

# Outline
# East-west: a 4 um strip for the link pins, six lane columns with 8 um
# channels, 4 um to the keep-out and the 40 um keep-out. The lane pitch is a
# whole number of M5 tracks (0.048 um), so every lane's pins land on the
# top's tracks. North-south: two lane rows and the spine between them. The
# spine's height is what sizes the die. It is set in whole rows from the
# frozen netlist after scan insertion (run record "RTL freeze"), so that
# cells, taps and macros fill 62% of the core less the keep-out.
set core_margin 1.08
set west_strip 4.032
set channel 8.028
set lane_pitch [expr {$lane_width + $channel}]
set keepout_size 40.0
set keepout_gap 4.0
set spine_height 117.45
set site_width 0.054

set rows_end [expr {$west_strip + 6 * $lane_pitch - $channel}]
set core_width [expr {ceil(($rows_end + $keepout_gap + $keepout_size - 2 * $core_margin) / $site_width) * $site_width}]
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {2 * $core_margin + 2 * $lane_height + $spine_height}]
initialize_floorplan -site asap7sc7p5t \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin $core_margin \
                    [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]
source $platform/openRoad/make_tracks.tcl
puts [format "die %.3f x %.3f um, spine %.2f um" $die_width $die_height $spine_height]

# Routing layers
# Signals start on M2, since M1 holds the rails and the cells' own pins, and
# end on M7, which alone crosses the lanes. M8 and M9 carry power only.
set_routing_layers -signal M2-M7 -clock M2-M7

# Spine and lane rows
set south_row_y $core_margin
set spine_bottom [expr {$south_row_y + $lane_height}]
set spine_top [expr {$spine_bottom + $spine_height}]
set spine_middle [expr {($spine_bottom + $spine_top) / 2}]
set north_row_y $spine_top

# Lanes
# Lanes 0 to 5 belong to bank 0 and take the three west columns, lanes 6 to
# 11 bank 1 and the three east columns. Within a bank, even lanes go to the
# north row (R0) and odd lanes to the south row (MX), so that both rows face
# the spine with their link pins.
proc snap {value grid} {
    expr {round($value / $grid) * $grid}
}
proc plain_name {inst} {
    string map {\\ {}} [$inst getName]
}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "hiu_lane"} continue
    regexp {g_lane\[(\d+)\]} [plain_name $inst] -> lane
    set bank [expr {$lane / 6}]
    set column [expr {3 * $bank + ($lane % 6) / 2}]
    set x [snap [expr {$west_strip + $column * $lane_pitch}] 0.048]
    if {$lane % 2 == 0} {
        place_macro -macro_name [$inst getName] -location [list $x $north_row_y] -orientation R0 -exact
    } else {
        place_macro -macro_name [$inst getName] -location [list $x $south_row_y] -orientation MX -exact
    }
    $inst setPlacementStatus FIRM
}

# SRAMs
# Each bank's five SRAMs stand upright in a row with a channel on the west
# side of each, where its pin edge faces the access registers, the hold
# buffers and the read capture flops. All face west, towards the intake that
# writes them and the hit engine that reads the state words. The state SRAM
# is the westmost of its bank, nearest the hit engine. Bank 1 is centred on
# the middle column of its lanes. Bank 0 stands half an SRAM pitch east of
# that, so the west end of the spine, which holds the intake, the hit engine
# and the ring node, is 16.2 um wider. Centred, bank 0's north strip
# overflowed in global routing (run record "Top route: clock tree to GDS",
# section "Overflow in bank 0"). The pitch is six M5 strap pitches (32.4 um,
# a 15.68 um channel), and every SRAM's edges fall midway between straps, so
# each strap that crosses a macro lies wholly over its M4 supply pins. The y
# position is a whole number of M4 tracks, so the macro's pins land on the
# top's tracks.
set strap_pitch 5.4
set sram_pitch [expr {6 * $strap_pitch}]
set sram_channel [expr {$sram_pitch - $sram_width}]
set sram_phase [expr {$core_margin + $strap_pitch / 2}]
set sram_y [snap [expr {$spine_bottom + ($spine_height - $sram_height) / 2}] 0.048]
set sram_order {u_state_sram g_coef[0].u_coef_sram g_coef[1].u_coef_sram g_coef[2].u_coef_sram g_coef[3].u_coef_sram}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "fakeram_256x128"} continue
    regexp {g_bank\[(\d+)\]\.u_bank\.(.*)\.u_macro} [plain_name $inst] -> bank wrapper
    set position [lsearch -exact $sram_order $wrapper]
    set middle [expr {$west_strip + (3 * $bank + 1) * $lane_pitch + $lane_width / 2}]
    set bank_west [expr {$middle - 5 * $sram_pitch / 2}]
    if {$bank == 0} { set bank_west [expr {$bank_west + $sram_pitch / 2}] }
    set x [expr {$bank_west + $position * $sram_pitch + $sram_channel}]
    set x [expr {$sram_phase + [snap [expr {$x - $sram_phase}] $strap_pitch]}]
    place_macro -macro_name [$inst getName] -location [list $x $sram_y] -orientation R0 -exact
    $inst setPlacementStatus FIRM
}

# Request beat registers
# Each of the 512 beat registers takes its bit straight from a west pin and
# writes a coefficient SRAM in both banks. Left free, the placer puts them
# midway, in the north strip of bank 0 among return arbiter 0's registers,
# where global routing overflowed. A region holds them and their two clock
# gates in the west end of the spine, short of the state SRAM's channel,
# between the SRAMs' south edge and the middle of the spine. From there
# their outputs run east at the height of the SRAMs, over them on M6, and
# stay out of the north strip, which the return links and the lanes' pins
# already fill.
set sram_west [tcl::mathfunc::min {*}[lmap inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "fakeram_256x128"} continue
    expr {double([lindex [$inst getLocation] 0]) / $dbu}
}]]
set beats_box [list $core_margin $sram_y [expr {$sram_west - $sram_channel}] $spine_middle]
lassign [lmap value $beats_box { expr {round($value * $dbu)} }] beats_x1 beats_y1 beats_x2 beats_y2
set beats_region [odb::dbRegion_create $block request_beats]
$beats_region setRegionType INCLUSIVE
odb::dbBox_create $beats_region $beats_x1 $beats_y1 $beats_x2 $beats_y2
set beats_group [odb::dbGroup_create $block request_beats]
$beats_region addGroup $beats_group
foreach inst [$block getInsts] {
    set name [plain_name $inst]
    foreach pattern {u_intake.first_data_q* u_intake.second_data_q* u_intake.u_first_gate.* u_intake.u_second_gate.*} {
        if {[string match $pattern $name]} { $beats_group addInst $inst }
    }
}
puts [format "request beat registers: %d in %.2f %.2f %.2f %.2f" \
    [llength [$beats_group getInsts]] {*}$beats_box]

# Keep-out
# 40 x 40 um at the north-east corner for the chip's droop detector and
# process monitor: no cells, no rows, and no wires on M1 to M7. Rows are cut
# back to its west edge before the taps go in.
set keepout [list [expr {$die_width - $keepout_size}] [expr {$die_height - $keepout_size}] $die_width $die_height]
lassign [lmap value $keepout { expr {round($value * $dbu)} }] keepout_x1 keepout_y1 keepout_x2 keepout_y2
odb::dbBlockage_create $block $keepout_x1 $keepout_y1 $keepout_x2 $keepout_y2
foreach level {1 2 3 4 5 6 7} {
    set layer [[$db getTech] findRoutingLayer $level]
    odb::dbObstruction_create $block $layer $keepout_x1 $keepout_y1 $keepout_x2 $keepout_y2
}
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMax] <= $keepout_y1 || [$box xMax] <= $keepout_x1} continue
    set name [$row getName]
    set site [$row getSite]
    set orient [$row getOrient]
    lassign [$row getOrigin] x y
    set spacing [$row getSpacing]
    set sites [expr {($keepout_x1 - $x) / $spacing}]
    odb::dbRow_destroy $row
    odb::dbRow_create $block $name $site $x $y $orient HORIZONTAL $sites $spacing
}

# Macro halos
# No top cell comes within 2 um of a macro's east or west edge. The rows in
# the 8 um channels between lanes are then too short to keep (under 5 um),
# so those channels hold no cells, only the M7 wires that cross the lane
# rows. Two rows are kept free above and below each macro, so that no M1
# rail runs along a macro's edge.
set macro_halo_x 2.0
set macro_halo_y 0.54

# Taps and end caps
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
    -halo_width_x $macro_halo_x -halo_width_y $macro_halo_y -row_min_width 5

# Pins
# The link pins take the west edge at the height of the spine, alternating
# between M4 and M6: the request link above the middle, core_clk and
# core_rst_n at the middle, the hit link below. The ring pins are on M7 at
# the west end of the north edge, above the ring node, and the scan pins on
# M7 along the south edge, each chain's pair near the middle of its half.
proc bus_ports {pattern} {
    lsort -dictionary [lmap port [get_ports -quiet $pattern] { get_full_name $port }]
}
proc place_edge_pins {ports edge layers from step} {
    global die_width die_height
    set tracks {M4 {0.012 0.048 0.024} M6 {0.016 0.064 0.032} M7 {0.016 0.064 0.032}}
    set pin_length 0.4
    set index 0
    foreach port $ports {
        set layer [lindex $layers [expr {$index % [llength $layers]}]]
        lassign [dict get $tracks $layer] offset pitch width
        set along [expr {$from + $index * $step}]
        set along [expr {$offset + round(($along - $offset) / $pitch) * $pitch}]
        switch $edge {
            west {
                set location [list [expr {$pin_length / 2}] $along]
                set size [list $pin_length $width]
            }
            north {
                set location [list $along [expr {$die_height - $pin_length / 2}]]
                set size [list $width $pin_length]
            }
            south {
                set location [list $along [expr {$pin_length / 2}]]
                set size [list $width $pin_length]
            }
        }
        place_pin -pin_name $port -layer $layer -location $location -pin_size $size
        incr index
    }
}
set link_step 0.192
set request [concat [bus_ports req_valid] [bus_ports req_last] [bus_ports req_ready] [bus_ports req_data*]]
set hit [concat [bus_ports hit_valid] [bus_ports hit_ready] [bus_ports hit_data*]]
place_edge_pins {core_clk core_rst_n} west {M6 M4} [expr {$spine_middle - $link_step}] $link_step
place_edge_pins $request west {M4 M6} [expr {$spine_middle + 2 * $link_step}] $link_step
place_edge_pins [lreverse $hit] west {M4 M6} [expr {$spine_middle - 2 * $link_step - [llength $hit] * $link_step}] $link_step
set ring [concat {ring_clk ring_rst_n} [bus_ports ring_in*] [bus_ports ring_out*]]
place_edge_pins $ring north M7 [expr {$west_strip + 4.0}] 0.512
foreach bank {0 1} {
    set middle [expr {$west_strip + (3 * $bank + 1) * $lane_pitch + $lane_width / 2}]
    set chains {}
    for {set chain [expr {8 * $bank}]} {$chain < 8 * $bank + 8} {incr chain} {
        lappend chains "scan_in\[$chain\]" "scan_out\[$chain\]"
    }
    place_edge_pins $chains south M7 [expr {$middle - 8 * 0.512}] 0.512
}
set die_middle [expr {$die_width / 2}]
place_edge_pins scan_en south M7 $die_middle 0.512

# Power grid
# Standard-cell areas get M1 rails and M5 and M6 straps at 5.4 um as in the
# lanes, so no rail runs more than 2.7 um to a via. M7 straps run north-south
# over the whole die and land on the lanes' M6 pins, and M8 and M9 straps,
# for power only, carry it to the pins on M9. The via pitches on V6 and V8
# keep the cuts at the spacing that the kit's rules ask for.
# The rails are doubled on M2, as in the lanes, so that the straps' V1 cuts
# lie under an M2 rail and keep 30 nm from a cell's or signal's V1 (V1.S.3).
# M8 and M9 are thin for top layers and no wider than 2 um, so each rail
# has a 1.6 um strap every 7.2 um on both. At a 21.6 um pitch the current of
# twelve lanes crowded onto too few straps near each bump.
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -name top -voltage_domains CORE -pins M9
add_pdn_stripe -grid top -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 0.256 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid top -layer M8 -width 1.6 -spacing 2.0 -pitch 7.2 -offset 4.0
add_pdn_stripe -grid top -layer M9 -width 1.6 -spacing 2.0 -pitch 7.2 -offset 4.0
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# The lanes' M6 supply pins take the M7 straps that cross them.
define_pdn_grid -name lane -voltage_domains CORE -macro -cells hiu_lane
add_pdn_connect -grid lane -layers {M6 M7} -cut_pitch 0.078

# The SRAMs' M4 supply pins take the M5 straps that cross them.
define_pdn_grid -name sram -voltage_domains CORE -macro -cells fakeram_256x128
add_pdn_connect -grid sram -layers {M4 M5}
pdngen

save_stage $build 2_floorplan
report_stage $build 2_floorplan
report_top_utilization $build 2_floorplan
