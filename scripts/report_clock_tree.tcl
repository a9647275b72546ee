# Clock insertion delay and skew of the top, and skew across each lane boundary

# Midpoint of the early and late rising arrival at a pin, or "" for none
proc clock_tree_arrival {pin corner} {
    with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
    foreach line [split $text \n] {
        if {[regexp {^\(\S+ \^\) r ([-0-9.]+):([-0-9.]+)} [string trim $line] -> early late]} {
            return [expr {($early + $late) / 2.0}]
        }
    }
    return ""
}

# Greatest rising slew at a pin at one corner
proc clock_tree_slew {pin corner} {
    with_output_to_variable text [list report_slews -corner $corner -digits 3 $pin]
    set numbers [regexp -all -inline {[-0-9]+\.[0-9]+} $text]
    if {[llength $numbers] < 2} {
        error "report_clock_tree: no slew read at [get_full_name $pin] ($corner): $text"
    }
    return [lindex $numbers 1]
}

# {index min_rise max_rise} of the clock tree path tables of one Liberty pin
proc clock_tree_liberty_tables {liberty pin_name} {
    set file [open $liberty]
    set text [read $file]
    close $file
    set start [string first "pin(\"$pin_name\")" $text]
    if {$start < 0} { error "report_clock_tree: no pin $pin_name in $liberty" }
    set body [string range $text $start end]
    set tables {}
    foreach kind {min_clock_tree_path max_clock_tree_path} {
        set at [string first "timing_type : $kind;" $body]
        if {$at < 0} { error "report_clock_tree: no $kind on $pin_name in $liberty" }
        if {![regexp {cell_rise\((\w+)\)\s*\{\s*values\("([^"]+)"\)} [string range $body $at end] -> template values]} {
            error "report_clock_tree: no cell_rise table for $kind on $pin_name in $liberty"
        }
        dict set tables $kind [split $values ,]
    }
    set at [string first "lu_table_template($template)" $text]
    if {$at < 0 || ![regexp {index_1\("([^"]+)"\)} [string range $text $at end] -> index]} {
        error "report_clock_tree: no template $template in $liberty"
    }
    list [split $index ,] [dict get $tables min_clock_tree_path] [dict get $tables max_clock_tree_path]
}

# Linear lookup in a one-dimensional table, held at its ends
proc clock_tree_lookup {index values x} {
    if {$x <= [lindex $index 0]} { return [lindex $values 0] }
    for {set i 1} {$i < [llength $index]} {incr i} {
        set x1 [lindex $index $i]
        if {$x <= $x1} {
            set x0 [lindex $index [expr {$i - 1}]]
            set y0 [lindex $values [expr {$i - 1}]]
            set y1 [lindex $values $i]
            return [expr {$y0 + ($y1 - $y0) * ($x - $x0) / ($x1 - $x0)}]
        }
    }
    return [lindex $values end]
}

proc clock_tree_is_register {pin} {
    set cell [get_cells -of_objects $pin]
    regexp {^(SDFH|DFFH|DFFL|DLL|DHL)} [get_property $cell ref_name]
}

# Clock pins of the top registers on the links of one lane
proc clock_tree_boundary_registers {lane} {
    set clock_pins {}
    foreach pin [get_pins -of_objects $lane -filter "direction == input"] {
        set name [get_property $pin lib_pin_name]
        if {$name in {core_clk scan_en} || [string match scan_in* $name]} continue
        foreach start [get_fanin -to $pin -startpoints_only] {
            if {[get_property $start direction] ne "input" || ![clock_tree_is_register $start]} continue
            dict set clock_pins [get_full_name $start] $start
        }
    }
    foreach pin [get_pins -of_objects $lane -filter "direction == output"] {
        if {[string match scan_out* [get_property $pin lib_pin_name]]} continue
        foreach end [get_fanout -from $pin -endpoints_only] {
            if {![clock_tree_is_register $end]} continue
            set cell [get_cells -of_objects $end]
            set clock [get_pins -of_objects $cell -filter "is_clock"]
            if {[llength $clock] != 1} continue
            dict set clock_pins [get_full_name $clock] $clock
        }
    }
    dict values $clock_pins
}

proc clock_tree_stats {values} {
    set count [llength $values]
    set mean [expr {[tcl::mathop::+ {*}$values] / double($count)}]
    set low [tcl::mathfunc::min {*}$values]
    set high [tcl::mathfunc::max {*}$values]
    list $count $low $mean $high
}

# Report into file, and return a dict of the main figures:
# {CLOCK CORNER} -> {count min mean max skew}, {lane NAME CORNER} -> skew
proc report_clock_tree {file lane_views {corners {SS FF}} {lane_master hiu_lane} {limit 30.0}} {
    set report [open $file w]
    set figures {}
    set macro_pins {}
    foreach cell [get_cells -hierarchical *] {
        if {[get_property $cell is_macro]} { dict set macro_pins [get_full_name $cell] 1 }
    }

    # Own registers of each clock
    puts $report "Clock insertion delay and skew at the registers (ps)"
    puts $report [format "%-10s %-6s %8s %8s %8s %8s %8s" clock corner registers min mean max skew]
    foreach clock [get_clocks *] {
        set name [get_name $clock]
        set pins {}
        foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
            if {[dict exists $macro_pins [get_full_name [get_cells -of_objects $pin]]]} continue
            lappend pins $pin
        }
        if {![llength $pins]} { error "report_clock_tree: clock $name reaches no register" }
        foreach corner $corners {
            set arrivals {}
            foreach pin $pins {
                set arrival [clock_tree_arrival $pin $corner]
                if {$arrival eq ""} { error "report_clock_tree: no $name arrival at [get_full_name $pin] ($corner)" }
                lappend arrivals $arrival
            }
            lassign [clock_tree_stats $arrivals] count low mean high
            set skew [expr {$high - $low}]
            dict set figures [list $name $corner] [list $count $low $mean $high $skew]
            puts $report [format "%-10s %-6s %8d %8.1f %8.1f %8.1f %8.1f" $name $corner $count $low $mean $high $skew]
        }
    }

    # Lane boundaries
    # A lane's registers are taken at its clock pin's arrival plus the lane's
    # insertion delay, the midpoint of min_clock_tree_path and
    # max_clock_tree_path in the lane's Liberty of that corner at the pin's
    # slew. They are held to the top registers that feed the lane's inputs
    # and those that capture its outputs.
    set lanes [get_cells -filter "ref_name == $lane_master" *]
    if {![llength $lanes]} {
        close $report
        return $figures
    }
    set tables {}
    foreach corner $corners {
        dict set tables $corner [clock_tree_liberty_tables $lane_views/${lane_master}_$corner.lib core_clk]
    }
    puts $report ""
    puts $report "Lane boundaries: lane registers at the lane's clock pin plus its insertion delay,"
    puts $report "against the top registers on its links (ps); skew is the largest difference, limit $limit"
    puts $report [format "%-16s %-6s %6s %8s %8s %8s %8s %8s %8s %6s" lane corner regs pin insertion lane top_min top_mean top_max skew]
    set worst 0.0
    foreach lane [lsort -dictionary -command {apply {{a b} {string compare [get_full_name $a] [get_full_name $b]}}} $lanes] {
        set lane_name [get_full_name $lane]
        set clock_pin [get_pins $lane_name/core_clk]
        set registers [clock_tree_boundary_registers $lane]
        if {![llength $registers]} { error "report_clock_tree: no top register on the links of $lane_name" }
        foreach corner $corners {
            set pin_arrival [clock_tree_arrival $clock_pin $corner]
            if {$pin_arrival eq ""} { error "report_clock_tree: no arrival at $lane_name/core_clk ($corner)" }
            lassign [dict get $tables $corner] index lowest highest
            set slew [clock_tree_slew $clock_pin $corner]
            set insertion [expr {([clock_tree_lookup $index $lowest $slew] + [clock_tree_lookup $index $highest $slew]) / 2.0}]
            set lane_arrival [expr {$pin_arrival + $insertion}]
            set arrivals {}
            foreach pin $registers {
                set arrival [clock_tree_arrival $pin $corner]
                if {$arrival eq ""} { error "report_clock_tree: no arrival at [get_full_name $pin] ($corner)" }
                lappend arrivals $arrival
            }
            lassign [clock_tree_stats $arrivals] count low mean high
            set skew [expr {max(abs($high - $lane_arrival), abs($low - $lane_arrival))}]
            set worst [expr {max($worst, $skew)}]
            dict set figures [list lane $lane_name $corner] $skew
            puts $report [format "%-16s %-6s %6d %8.1f %8.1f %8.1f %8.1f %8.1f %8.1f %6.1f" \
                $lane_name $corner $count $pin_arrival $insertion $lane_arrival $low $mean $high $skew]
        }
    }
    puts $report ""
    set verdict [expr {$worst <= $limit ? "within" : "OVER"}]
    puts $report [format "worst lane boundary skew %.1f ps, %s the %.0f ps limit" $worst $verdict $limit]
    dict set figures lane_worst $worst
    close $report
    puts [exec cat $file]
    return $figures
}
