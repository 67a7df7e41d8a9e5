source [file join [file dirname [info script]] flat_load.tcl]

# Useful skew delays some gated trees of the top on purpose, and the clock stage lists
# each of them with its stages. A tree left out of the list is held to the window with
# its offset. The stage writes the list even when it delays no tree, with the header
# alone, so a missing list fails the report.
set offset_files {}
if {[info exists ::env(FLAT_TREE_OFFSETS)]} {
    set offset_files $::env(FLAT_TREE_OFFSETS)
}
if {$level eq "pmr_top" && ![llength $offset_files]} {
    puts "$run: missing the list of tree offsets (FLAT_TREE_OFFSETS)"
    exit 1
}
set listed {}
set intended {}
foreach file $offset_files {
    if {![file readable $file]} {
        puts "$run: missing $file"
        exit 1
    }
    set channel [open $file]
    set lines [split [string trimright [read $channel] "\n"] "\n"]
    close $channel
    if {[lindex $lines 0] ne "gate\tstages\tdelay_ns"} {
        puts "$run: $file has no header line gate, stages, delay_ns"
        exit 1
    }
    foreach line [lrange $lines 1 end] {
        lassign [split $line "\t"] gate stages delay
        if {$gate eq "" || ![llength $stages] || ![string is double -strict $delay]} {
            puts "$run: $file: unreadable line '$line'"
            exit 1
        }
        dict lappend listed $gate {*}$stages
        dict set intended $gate [expr {[dict exists $intended $gate] ? [dict get $intended $gate] + $delay : $delay}]
    }
}

# register clock pins below a clock gate, through the tree's buffers
proc tree_registers {gate} {
    set found {}
    set drivers [list [sta::find_pin $gate/GCLK]]
    while {[llength $drivers]} {
        set drivers [lassign $drivers driver]
        set pins [$driver connected_pin_iterator]
        while {[$pins has_next]} {
            set pin [$pins next]
            if {![$pin is_load] || [$pin is_hierarchical]} {
                continue
            }
            set instance [$pin instance]
            if {[string match sg13g2_buf_* [[$instance cell] name]]} {
                lappend drivers [sta::find_pin [get_full_name $instance]/X]
            } else {
                lappend found [get_full_name $pin]
            }
        }
        $pins finish
    }
    return $found
}

# {clock ns}: rising clock arrival at a pin, midway between early and late
proc clock_at {pin} {
    set found {}
    dict for {clock corners} [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1] {
        dict set found $clock [expr {[lindex [dict values $corners] 0] * 1e9}]
    }
    return $found
}

# the pin that drives a load's net
proc driver_of {load} {
    set driver ""
    set pins [$load connected_pin_iterator]
    while {[$pins has_next]} {
        set pin [$pins next]
        if {[$pin is_driver] && ![$pin is_hierarchical]} {
            set driver $pin
        }
    }
    $pins finish
    return $driver
}

# Register arrivals come from the sign-off helper, which takes the active edge of each
# register, midway between early and late, and leaves clock gates out. report_clock_skew
# would count the gates' clock pins as well.
set latencies [::clock_arrival::latencies]
set register_names {}
dict for {clock pins} $latencies {
    foreach pin [dict keys $pins] {
        dict set register_names $clock [get_full_name $pin] 1
    }
}

# The offset of a listed tree is the delay of its stages as laid out, from the first
# stage's input to the gate's CLK pin at this corner, and it is taken out of the arrival
# of every register below the gate.
set offset_limit 1.0
set trees {}
set shifted {}
dict for {gate stages} $listed {
    set gate_pin [sta::find_pin $gate/CLK]
    if {$gate_pin eq "NULL" || $gate_pin eq ""} {
        puts "$run: listed gate $gate is not in the netlist"
        exit 1
    }

    # the listed stages must form the chain right ahead of the gate's clock pin
    set entry $gate_pin
    set left $stages
    while {[set driver [driver_of $entry]] ne ""} {
        set stage [get_full_name [$driver instance]]
        set index [lsearch -exact $left $stage]
        if {$index < 0} {
            break
        }
        set left [lreplace $left $index $index]
        set entry [sta::find_pin $stage/A]
    }
    if {[llength $left]} {
        puts "$run: listed stages of $gate are not ahead of its clock pin: $left"
        exit 1
    }

    set entry_at [clock_at $entry]
    set found 0
    dict for {clock time} [clock_at $gate_pin] {
        if {![dict exists $entry_at $clock]} {
            continue
        }
        set measured [expr {$time - [dict get $entry_at $clock]}]
        set registers [lmap pin [tree_registers $gate] {
            if {![dict exists $register_names $clock $pin]} {
                continue
            }
            set pin
        }]
        if {![llength $registers]} {
            continue
        }
        incr found
        dict set trees $clock $gate [list $measured [dict get $intended $gate]]
        foreach pin $registers {
            dict set shifted $clock $pin [list $gate $measured]
        }
        puts [format "%s: %s, %d stages, %.3f ns listed, %.3f ns laid out, %d registers" $run $gate \
            [llength $stages] [dict get $intended $gate] $measured [llength $registers]]
    }
    if {!$found} {
        puts "$run: listed gate $gate clocks no register"
        exit 1
    }
}

set rows {}
set means {}
dict for {clock pins} $latencies {
    set groups {}
    dict for {pin corners} $pins {
        set name [get_full_name $pin]
        set arrival [expr {[lindex [dict values $corners] 0] * 1e9}]
        if {[dict exists $shifted $clock $name]} {
            lassign [dict get $shifted $clock $name] gate measured
            dict lappend groups $gate $arrival
            set arrival [expr {$arrival - $measured}]
        }
        set group $level
        if {$level eq "pmr_top"} {
            set group own
            foreach partition $partitions {
                if {[string match $partition/* $name]} {
                    set group $partition
                }
            }
            dict lappend groups all $arrival
        }
        dict lappend groups $group $arrival
    }
    dict for {group arrivals} $groups {
        set arrivals [lsort -real $arrivals]
        set count [llength $arrivals]
        set mean [expr {[tcl::mathop::+ {*}$arrivals] / $count}]
        dict set means $clock $group $mean
        lappend rows [list $level $group $clock $corner $count [lindex $arrivals 0] [lindex $arrivals end] $mean \
            [expr {[lindex $arrivals end] - [lindex $arrivals 0]}] \
            [lindex $arrivals [expr {$count / 20}]] [lindex $arrivals [expr {$count * 19 / 20}]]]
    }
}

proc row_order {row} {
    lassign $row level group clock
    set rank [expr {$group eq "own" ? 0 : [string match */* $group] ? 1 : $group eq "all" ? 3 : 2}]
    return [list [expr {$clock ne "clk"}] $clock $rank $group]
}
set rows [lsort -command {apply {{a b} {string compare [row_order $a] [row_order $b]}}} $rows]

# Targets. Each level's registers must lie within the window of their own mean, and in the
# flat view each partition copy's mean within the window of the top's own registers. The
# window is the sign-off command's for registers on port paths of a block with macros, 3%
# of the period or 0.5 ns, whichever is wider. A delayed tree's row gives its registers as
# laid out, and the larger of its listed and laid-out offsets, which must not exceed the
# specification's bound.
set failures 0
set output [open $::env(FLAT_OUT) w]
foreach row $rows {
    lassign $row row_level group clock row_corner count low high mean spread
    set offset [expr {max($high - $mean, $mean - $low)}]
    set limit [expr {max(0.03 * [get_property [get_clocks $clock] period], 0.5)}]
    if {$group eq "all"} {
        set limit ""
    } elseif {[dict exists $trees $clock $group]} {
        set offset [tcl::mathfunc::max {*}[dict get $trees $clock $group]]
        set limit $offset_limit
    } elseif {[string match u_tap* $group] && [dict exists $means $clock own]} {
        set offset [expr {abs($mean - [dict get $means $clock own])}]
    }
    set verdict -
    if {$limit ne ""} {
        set verdict [expr {$offset <= $limit ? "PASS" : "FAIL"}]
        if {$verdict eq "FAIL"} {
            incr failures
        }
    }
    set figures [lmap value [lrange $row 5 end] {format %.3f $value}]
    puts $output [join [concat [lrange $row 0 4] $figures [format %.3f $offset] \
        [expr {$limit eq "" ? "-" : [format %.3f $limit]}] $verdict] "\t"]
}
close $output
exit [expr {$failures > 0}]
