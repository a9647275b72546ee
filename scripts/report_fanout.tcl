# Sinks of every register output, counted through buffers and inverters,
# against the fanout limit. Run by the layout tool with FANOUT_INPUT (a placed
# or routed .odb or .def) and FANOUT_REPORT in the environment.

source flow/common/kit.tcl

set input $::env(FANOUT_INPUT)
set report_file $::env(FANOUT_REPORT)
set platform $::env(PLATFORM_DIR)

# Most sinks a register may drive
set limit 24

read_asap7_views $platform SS {L SL}
switch -- [file extension $input] {
    .odb { read_db $input }
    .def { read_def $input }
    default { error "FANOUT_INPUT is neither an .odb nor a .def file: $input" }
}
set block [ord::get_db_block]
set block_name [$block getName]

# Cell kinds from the Liberty
# A cell with signal pins but no Liberty cannot be classed, so it stops the
# check instead of being counted either way.
set kinds [dict create]
proc cell_kind {master} {
    global kinds
    set name [$master getName]
    if {![dict exists $kinds $name]} {
        set cell [sta::find_liberty_cell $name]
        if {$cell eq "" || $cell eq "NULL"} {
            error "no Liberty cell for $name"
        } elseif {[$cell is_buffer] || [$cell is_inverter]} {
            dict set kinds $name pass
        } else {
            dict set kinds $name leaf
        }
    }
    return [dict get $kinds $name]
}

# Sinks of a net
# Returns the leaf input pins and output ports behind the net, the scan
# inputs among them, and the buffers and inverters passed on the way. A scan
# input counts as a sink, because it loads the net in every mode.
proc net_sinks {net} {
    set sinks 0
    set scan 0
    set passed 0
    set pending [list $net]
    set seen [dict create [$net getId] 1]
    while {[llength $pending]} {
        set pending [lassign $pending current]
        foreach iterm [$current getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {[cell_kind [$inst getMaster]] eq "leaf"} {
                incr sinks
                if {[[$iterm getMTerm] getName] eq "SI"} { incr scan }
                continue
            }
            incr passed
            foreach out [$inst getITerms] {
                if {![$out isOutputSignal]} continue
                set next [$out getNet]
                if {$next eq "NULL" || [dict exists $seen [$next getId]]} continue
                dict set seen [$next getId] 1
                lappend pending $next
            }
        }
        foreach bterm [$current getBTerms] {
            if {[$bterm getIoType] eq "OUTPUT"} { incr sinks }
        }
    }
    return [list $sinks $scan $passed]
}

# Registers: sequential cells with a Q or QN output
set rows {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isSequential]} continue
    set outputs 0
    set totals {0 0 0}
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getName] ni {Q QN} || ![$iterm isOutputSignal]} continue
        incr outputs
        set net [$iterm getNet]
        if {$net eq "NULL"} continue
        set totals [lmap total $totals count [net_sinks $net] { expr {$total + $count} }]
    }
    if {$outputs} { lappend rows [list [string map {\\ ""} [$inst getName]] {*}$totals] }
}
set rows [lsort -index 0 $rows]
set rows [lsort -integer -decreasing -index 1 $rows]

# Report
file mkdir [file dirname $report_file]
set report [open $report_file w]
puts $report "# Register fanout of $block_name from $input"
puts $report "# Sinks are leaf input pins (scan inputs too) and output ports behind buffers and inverters; limit $limit"
puts $report [format "%-64s %6s %6s %8s" register sinks scan buffers]
foreach row $rows {
    puts $report [format "%-64s %6d %6d %8d" {*}$row]
}
close $report

# Verdict
set over {}
foreach row $rows {
    if {[lindex $row 1] > $limit} { lappend over $row }
}
set failures 0
if {![llength $rows]} {
    puts "FAIL fanout: no registers found in $input"
    incr failures
} else {
    foreach row [lrange $over 0 19] {
        puts "FAIL fanout: [lindex $row 0] drives [lindex $row 1] sinks, limit $limit"
    }
    if {[llength $over] > 20} {
        puts "FAIL fanout: [expr {[llength $over] - 20}] more registers above $limit sinks in $report_file"
    }
    lassign [lindex $rows 0] worst_name worst_sinks
    set summary "[llength $over] of [llength $rows] registers above $limit sinks, the most $worst_sinks ($worst_name)"
    if {[llength $over]} {
        puts "FAIL fanout: $summary"
        incr failures
    } else {
        puts "PASS fanout: $summary"
    }
}

puts "[expr {$failures ? "FAILED" : "PASSED"}] $block_name fanout check, report in $report_file"
if {$failures} { exit 1 }
