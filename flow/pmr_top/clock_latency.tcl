# Register arrivals of a clock and the partitions' register arrivals, from the timer.
# A partition's registers lie behind the arrival at its clock pin plus its own tree's
# latency.
source /opt/signoff/sdc.tcl

proc register_arrivals {clock} {
    set arrivals [dict create slow {} fast {}]
    set all [::clock_arrival::latencies [::clock_arrival::macros]]
    if {![dict exists $all $clock]} {
        return $arrivals
    }
    dict for {pin corners} [dict get $all $clock] {
        dict for {corner time} $corners {
            dict lappend arrivals $corner [expr {$time * 1e9}]
        }
    }
    return $arrivals
}

# {pin name} ns, for each register of the clock at one corner
proc register_pins {clock corner} {
    set found {}
    set all [::clock_arrival::latencies [::clock_arrival::macros]]
    if {[dict exists $all $clock]} {
        dict for {pin corners} [dict get $all $clock] {
            dict set found [sta::get_full_name $pin] [expr {[dict get $corners $corner] * 1e9}]
        }
    }
    return $found
}

proc mean {values} {
    return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

proc read_file {path} {
    set channel [open $path]
    set text [read $channel]
    close $channel
    return $text
}

# {corner ns}: the partition's own latency from its clock pin to its registers, as its
# views carry it: midway between their earliest and latest clock tree paths. Views
# written with ideal clocks inside carry none, and then no clock-to-output arc reaches
# the earliest path.
proc partition_latency {} {
    set latency {}
    set earliest_output 1e9
    foreach corner {slow fast} {
        set text [read_file $::env(TAP_LIB_[string toupper $corner])]
        set paths {}
        foreach kind {min max} {
            set pattern [string map [list KIND $kind] {timing_type : KIND_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([0-9.]+)"}]
            if {[regexp $pattern $text -> value]} {
                lappend paths $value
            }
        }
        if {[llength $paths] != 2} {
            error "clock: no clock tree paths in the partition's $corner view"
        }
        dict set latency $corner [mean $paths]
        if {$corner eq "slow"} {
            set earliest_path [lindex $paths 0]
            foreach {match value} [regexp -all -inline {timing_type : rising_edge;\s*cell_rise\([^)]*\) \{\s*(?:index_1\("[^"]*"\);\s*)?values\("([-0-9.]+)} $text] {
                set earliest_output [expr {min($earliest_output, $value)}]
            }
        }
    }
    if {$earliest_output < $earliest_path} {
        utl::warn FLW 934 [format "clock: the partition views carry no tree (clock to output from %.3f ns), so its registers are taken at its clock pin" $earliest_output]
        return [dict create slow 0.0 fast 0.0]
    }
    utl::info FLW 935 [format "clock: partition latency %.3f ns at slow, %.3f ns at fast" [dict get $latency slow] [dict get $latency fast]]
    return $latency
}

# {corner ns}: mean arrival at the partitions' registers
proc partition_arrivals {} {
    set latency [partition_latency]
    set arrivals [dict create slow {} fast {}]
    sta::worst_slack_cmd max
    foreach tap [partitions] {
        set pin [sta::find_pin [$tap getName]/$::env(TOP_CLOCK_PORT)]
        set at [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
        dict for {corner time} [dict get $at $::env(TOP_CLOCK_PORT)] {
            dict lappend arrivals $corner [expr {$time * 1e9 + [dict get $latency $corner]}]
        }
    }
    return $arrivals
}

# Registers that a port's path starts or ends at, as sign-off finds them: the
# capturing registers of paths from the inputs, other than bounded resets, and the
# start points behind the outputs.
proc port_registers {} {
    set found {}
    set inputs {}
    foreach port [all_inputs] {
        if {[get_full_name $port] ni $::env(TOP_CLOCK_PORTS)} {
            lappend inputs $port
        }
    }
    foreach end [find_timing_paths -from $inputs -path_delay max -group_path_count 1000000 -endpoint_path_count 1] {
        if {![$end is_path_delay] && [$end is_check]} {
            dict set found [get_full_name [[$end target_clk_path] pin]] 1
        }
    }
    foreach pin [get_fanin -to [all_outputs] -flat -startpoints_only] {
        dict set found [get_full_name $pin] 1
    }
    return $found
}
