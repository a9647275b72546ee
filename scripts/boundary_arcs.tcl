# Boundary arcs of the lanes and of the top's ports, for the comparison of
# the timing models with flat timing (scripts/model_vs_flat.py). Every value
# is written in ps, one line a pin, delay and transition.

proc picoseconds {seconds} {
    format %.2f [expr {$seconds * 1e12}]
}

# Worst path through a pin, or nothing where none is timed
proc worst_path {delay transition pin} {
    lindex [find_timing_paths -path_delay $delay -${transition}_through $pin -group_path_count 1] 0
}

# Lane pins, counted at the top's cells beside them
# An input is judged by the time at which its driver in the top must switch
# (latest for max, earliest for min), and an output by the arrival at the
# top pin that it reaches first. With the lane's model these include the
# model's constraint or arc (from the lane's clock pin), which is written
# beside them, and flat they include the lane's own cells and wires, so the
# two differ by the model's error alone.
proc write_lane_boundary {channel lane ports} {
    set prefix "$lane/"
    foreach port $ports {
        set pin [get_pins $lane/$port]
        if {$pin eq ""} { error "no pin $lane/$port" }
        set direction [get_property $pin direction]
        foreach delay {max min} {
            foreach transition {rise fall} {
                set path [worst_path $delay $transition $pin]
                if {$path eq ""} { error "no $delay path through $lane/$port ($transition)" }
                set points [get_property $path points]
                set names [lmap point $points { get_full_name [$point pin] }]
                set inside {}
                foreach name $names index [lsearch -all $names *] {
                    if {[string equal -length [string length $prefix] $prefix $name]} { lappend inside $index }
                }
                if {$direction eq "input"} {
                    set driver [lindex $points [expr {[lindex $inside 0] - 1}]]
                    set slack [$path slack]
                    if {$delay eq "min"} { set slack [expr {-$slack}] }
                    set value [picoseconds [expr {[$driver arrival] + $slack}]]
                    set model [expr {[$path pin] eq $pin ? [picoseconds [$path margin]] : "-"}]
                    set top_pin [get_full_name [$driver pin]]
                } else {
                    set load [lindex $points [expr {[lindex $inside end] + 1}]]
                    set value [picoseconds [$load arrival]]
                    set clock [get_property [get_pins $lane/core_clk] arrival_${delay}_rise]
                    set model -
                    if {[$path pin] ne $pin && [get_full_name [$path startpoint]] eq "$lane/$port"} {
                        set model [picoseconds [expr {[[lindex $points 0] arrival] - $clock * 1e-12}]]
                    }
                    set top_pin [get_full_name [$load pin]]
                }
                puts $channel [join [list lane $lane/$port $direction $delay $transition $value $model $top_pin] \t]
            }
        }
    }
}

# Top ports, as the top's model states them
# With the clocks' sources at the ports and no driving cell, an input's
# setup is the capture edge less uncertainty less the latest required
# arrival at the port, its hold the earliest required arrival less
# uncertainty, and an output's delay its arrival at the port. The
# uncertainty is left to scripts/model_vs_flat.py, which reads it from the
# constraints.
proc write_port_boundary {channel ports} {
    foreach port $ports {
        set pin [get_ports $port]
        if {$pin eq ""} { error "no port $port" }
        set direction [get_property $pin direction]
        foreach delay {max min} {
            foreach transition {rise fall} {
                set path [worst_path $delay $transition $pin]
                if {$path eq ""} { error "no $delay path through $port ($transition)" }
                if {$direction eq "input"} {
                    set arrival [[lindex [get_property $path points] 0] arrival]
                    set slack [$path slack]
                    if {$delay eq "min"} { set slack [expr {-$slack}] }
                    set value [picoseconds [expr {$arrival + $slack - [$path target_clk_time]}]]
                } else {
                    set value [picoseconds [$path data_arrival_time]]
                }
                set clock [get_name [$path target_clk]]
                puts $channel [join [list port $port $direction $delay $transition $value - $clock] \t]
            }
        }
    }
}

# Port groups at each level, without the resets and scan ends. The lane's
# cfg_tolerance[31] and ret_data[127:112], and the top's hit_data[127:103],
# are constant and have no arc.
set lane_boundary_ports [concat disp_valid [lmap i {0 31 63 95 127} { string cat "disp_data\[$i\]" }] \
    [lmap i {0 15 30} { string cat "cfg_tolerance\[$i\]" }] \
    {disp_open[0]} {disp_open[1]} \
    ret_valid [lmap i {0 31 63 95 111} { string cat "ret_data\[$i\]" }]]
set top_boundary_ports [concat req_valid req_last [lmap i {0 63 127 128 255} { string cat "req_data\[$i\]" }] \
    hit_ready ring_in_valid {ring_in_data[0]} {ring_in_data[31]} \
    req_ready hit_valid [lmap i {0 63 102} { string cat "hit_data\[$i\]" }] \
    ring_out_valid {ring_out_data[0]} {ring_out_data[31]}]
