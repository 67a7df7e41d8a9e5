source [file join [file dirname [info script]] flat_load.tcl]

# Register arrivals come from the sign-off helper, which takes the active edge of each
# register, midway between early and late, and leaves clock gates out. report_clock_skew
# would count the gates' clock pins as well.
set rows {}
set means {}
dict for {clock pins} [::clock_arrival::latencies] {
    set groups {}
    dict for {pin corners} $pins {
        set name [get_full_name $pin]
        set arrival [expr {[lindex [dict values $corners] 0] * 1e9}]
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
    set rank [expr {$group eq "own" ? 0 : $group eq "all" ? 2 : 1}]
    return [list [expr {$clock ne "clk"}] $clock $rank $group]
}
set rows [lsort -command {apply {{a b} {string compare [row_order $a] [row_order $b]}}} $rows]

# Targets. Each level's registers must lie within the window of their own mean, and in the
# flat view each partition copy's mean within the window of the top's own registers. The
# window is the sign-off command's for registers on port paths of a block with macros, 3%
# of the period or 0.5 ns, whichever is wider, and the boundary budgets count from these means.
set failures 0
set output [open $::env(FLAT_OUT) w]
foreach row $rows {
    lassign $row row_level group clock row_corner count low high mean spread
    set offset [expr {max($high - $mean, $mean - $low)}]
    set limit [expr {max(0.03 * [get_property [get_clocks $clock] period], 0.5)}]
    if {$group eq "all"} {
        set limit ""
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
