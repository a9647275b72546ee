# Abstract of the routed top, sourced by views.tcl in its slow-corner session
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Keep-out
# The chip places its droop detector and process monitor in the 40 um square
# at the north-east corner, so the abstract must leave M1 to M7 free there.
# The layer-wide blockages of the abstract are cut around it, which is right
# only while the database has no cell and no wire there below M8.
set keepout_size 40.0
set die [$block getDieArea]
set keepout [list [expr {[$die xMax] - round($keepout_size * $dbu)}] \
                  [expr {[$die yMax] - round($keepout_size * $dbu)}] [$die xMax] [$die yMax]]
lassign $keepout keepout_x1 keepout_y1 keepout_x2 keepout_y2
proc overlaps_keepout {box} {
    global keepout_x1 keepout_y1 keepout_x2 keepout_y2
    expr {[$box xMax] > $keepout_x1 && [$box xMin] < $keepout_x2 &&
          [$box yMax] > $keepout_y1 && [$box yMin] < $keepout_y2}
}
set found {}
foreach inst [$block getInsts] {
    if {[overlaps_keepout [$inst getBBox]]} { lappend found "cell [$inst getName]" }
}
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} {
                set via [$box getTechVia]
                if {$via eq "NULL"} { set via [$box getBlockVia] }
                set layer [$via getBottomLayer]
            } else {
                set layer [$box getTechLayer]
            }
            if {[$layer getRoutingLevel] >= 8} continue
            if {[overlaps_keepout $box]} { lappend found "supply [$net getName] on [$layer getName]" }
        }
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    set shapes [odb::dbWireShapeItr]
    set shape [odb::dbShape]
    $shapes begin $wire
    while {[$shapes next $shape]} {
        if {[overlaps_keepout $shape]} { lappend found "signal [$net getName]" }
    }
}
if {[llength $found]} {
    error "the keep-out holds [llength $found] shapes below M8 ([lrange [lsort -unique $found] 0 4])"
}

# Abstract of the routed top
# Every layer that the top uses is blocked over the whole block but the
# keep-out, and the supply pins are the M9 straps.
set raw $views/hiu_top.raw.lef
write_abstract_lef -bloat_occupied_layers $raw
set blocked_layers {M1 M2 M3 M4 M5 M6 M7 V1 V2 V3 V4 V5 V6 LVTN LVTP SLVTN SLVTP}
set box_um [lmap value $keepout { expr {double($value) / $dbu} }]
lassign $box_um cut_x1 cut_y1 cut_x2 cut_y2
set source [open $raw]
set abstract [open $views/hiu_top.lef w]
set section ""
set layer ""
foreach line [split [string trimright [read $source] \n] \n] {
    if {[regexp {^\s*OBS\s*$} $line]} { set section obs }
    if {[regexp {^\s*END\s*$} $line] && $section eq "obs"} { set section "" }
    if {[regexp {^\s*LAYER\s+(\S+)} $line -> name]} { set layer $name }
    if {$section eq "obs" && $layer in $blocked_layers &&
        [regexp {^(\s*)RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $line -> indent x1 y1 x2 y2] &&
        $x2 > $cut_x1 && $x1 < $cut_x2 && $y2 > $cut_y1 && $y1 < $cut_y2} {
        set pieces {}
        if {$y1 < $cut_y1} { lappend pieces [list $x1 $y1 $x2 $cut_y1] }
        if {$y2 > $cut_y2} { lappend pieces [list $x1 $cut_y2 $x2 $y2] }
        set low [expr {max($y1, $cut_y1)}]
        set high [expr {min($y2, $cut_y2)}]
        if {$x1 < $cut_x1} { lappend pieces [list $x1 $low $cut_x1 $high] }
        if {$x2 > $cut_x2} { lappend pieces [list $cut_x2 $low $x2 $high] }
        foreach piece $pieces {
            puts $abstract [format "%sRECT  %s %s %s %s ;" $indent {*}[lmap value $piece { format %.3f $value }]]
        }
        continue
    }
    puts $abstract $line
}
close $source
close $abstract
