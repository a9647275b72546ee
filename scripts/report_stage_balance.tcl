# Worst setup path delay into each FMA stage, and the spread of the stages of
# each FMA against the stage balance limit. Run by the layout tool with
# STAGE_INPUT (a placed or routed .odb or .def), STAGE_SDC and STAGE_REPORT in
# the environment, and optionally STAGE_SPEF (parasitics of a routed database),
# STAGE_CLOCK_TREE (1 for a database with its clock tree) and STAGE_LIMIT_PS
# (a tighter limit than the specification's, for tests).

source flow/common/kit.tcl

set input $::env(STAGE_INPUT)
set sdc $::env(STAGE_SDC)
set report_file $::env(STAGE_REPORT)
set platform $::env(PLATFORM_DIR)

read_asap7_views $platform SS {L SL}
switch -- [file extension $input] {
    .odb { read_db $input }
    .def { read_def $input }
    default { error "STAGE_INPUT is neither an .odb nor a .def file: $input" }
}
# Clocks
# A database with its clock tree is timed with propagated clocks, and the
# port budgets count from the tree's mean arrival, as in the flow's stages
# after the tree.
set clock_tree [expr {[info exists ::env(STAGE_CLOCK_TREE)] && $::env(STAGE_CLOCK_TREE)}]
if {$clock_tree} { set ::clock_tree_built 1 }
read_sdc $sdc
if {$clock_tree} { set_propagated_clock [all_clocks] }

# Limit: 10% of the core clock's period in the constraints, in whole ps
# (95 ps at 952 ps, 83 ps at 833 ps)
set period [get_property [get_clocks core_clk] period]
set limit [expr {double(int($period / 10.0))}]
if {[info exists ::env(STAGE_LIMIT_PS)]} {
    if {$::env(STAGE_LIMIT_PS) > $limit} { error "STAGE_LIMIT_PS may only tighten the limit of $limit ps" }
    set limit $::env(STAGE_LIMIT_PS)
}
source $platform/setRC.tcl
if {[info exists ::env(STAGE_SPEF)]} {
    read_spef $::env(STAGE_SPEF)
    set parasitics "SPEF $::env(STAGE_SPEF)"
} else {
    estimate_parasitics -placement
    set parasitics "estimated from placement"
}
set block_name [[ord::get_db_block] getName]

# Registers by FMA and stage
# A register named PREFIX.stageN_* belongs to stage N of the FMA at PREFIX,
# and PREFIX.operand_* to its operand cycle.
set groups [dict create]
set fmas {}
foreach cell [all_registers -cells] {
    set name [string map {\\ ""} [get_full_name $cell]]
    if {[regexp {^(.+)\.(stage[1-4]|operand)_[^.]+$} $name -> fma stage]} {
        dict lappend groups [list $fma $stage] $cell
        if {$fma ni $fmas} { lappend fmas $fma }
    }
}

# Worst path into one group of registers
# The delay of a path is its data arrival less the arrival of the launching
# clock at the start register, so clock skew does not count in it. Under
# ideal clocks the launch is taken as the edge at 0. A clock latency in the
# constraints would then add to every stage alike and leave the spread as it
# is.
set propagated 0
foreach clock [all_clocks] {
    if {[get_property $clock is_propagated]} { set propagated 1 }
}
proc worst_path {cells} {
    global propagated
    set ends [find_timing_paths -to $cells -path_delay max -group_path_count [expr {4 * [llength $cells]}] \
                  -endpoint_path_count 1]
    set worst {}
    foreach end $ends {
        set start [get_property $end startpoint]
        set launch 0.0
        if {$propagated && ![$start is_top_level_port]} {
            set clock_pin [get_pins -of_objects [$start instance] -filter "is_register_clock == 1"]
            set launch [get_property $clock_pin arrival_max_rise]
        }
        set arrival [get_property [lindex [get_property $end points] end] arrival]
        set delay [expr {$arrival - $launch}]
        if {![llength $worst] || $delay > [lindex $worst 0]} {
            set worst [list $delay [get_property $end slack] \
                           [get_full_name $start] [get_full_name [get_property $end endpoint]]]
        }
    }
    return $worst
}

set stages {operand stage1 stage2 stage3 stage4}
file mkdir [file dirname $report_file]
set report [open $report_file w]
puts $report "# FMA stage balance of $block_name from $input"
puts $report "# SS, $sdc, wires $parasitics; limit $limit ps between stages 1 to 4"
puts $report [format "%-18s %-8s %9s %9s  %s" fma stage delay_ps slack_ps "worst path"]

set failures 0
if {![llength $fmas]} {
    puts "FAIL stage_balance: no FMA stage registers found in $input"
    incr failures
}
foreach fma [lsort $fmas] {
    set delays {}
    foreach stage $stages {
        if {![dict exists $groups [list $fma $stage]]} {
            puts "FAIL stage_balance: $fma has no $stage registers"
            incr failures
            continue
        }
        set worst [worst_path [dict get $groups [list $fma $stage]]]
        if {![llength $worst]} {
            puts "FAIL stage_balance: no timed path ends at the $stage registers of $fma"
            incr failures
            continue
        }
        lassign $worst delay slack from to
        puts $report [format "%-18s %-8s %9.1f %9.1f  %s -> %s" $fma $stage $delay $slack $from $to]
        if {$stage ne "operand"} { dict set delays $stage $delay }
    }
    if {[dict size $delays] != 4} continue

    set values [dict values $delays]
    set longest [tcl::mathfunc::max {*}$values]
    set shortest [tcl::mathfunc::min {*}$values]
    set spread [expr {$longest - $shortest}]
    set summary [format "%s stages 1 to 4 at %s ps, spread %.1f ps, limit %.1f ps" $fma \
                     [join [lmap value $values { format %.1f $value }] ", "] $spread $limit]
    puts $report "# $summary"
    if {$spread > $limit} {
        puts "FAIL stage_balance: $summary"
        incr failures
    } else {
        puts "PASS stage_balance: $summary"
    }
}
close $report

puts "[expr {$failures ? "FAILED" : "PASSED"}] $block_name stage balance check, report in $report_file"
if {$failures} { exit 1 }
