source [file join [file dirname [file normalize [info script]]] stage.tcl]
source $flow_dir/clock_latency.tcl
set out_dir $::env(TOP_REPORT_DIR)

open_stage $::env(TOP_REPORT_ODB)
set routed 0
foreach net [[ord::get_db_block] getNets] {
    if {[$net getWire] ne "NULL"} {
        set routed 1
        break
    }
}
if {$routed} {
    read_extracted $out_dir/clock_report.spef
} else {
    estimate_parasitics -placement
}

proc percentile {sorted fraction} {
    return [lindex $sorted [expr {int($fraction * ([llength $sorted] - 1))}]]
}

set at_ports [port_registers]

# one report a clock: its registers' arrivals at each corner, their spread as skew and
# their mean as insertion delay
foreach clock [list $::env(TOP_CLOCK_PORT) s_axi_aclk] {
    set report [open $out_dir/clock_$clock.rpt w]
    set arrivals [register_arrivals $clock]
    foreach corner {slow fast} {
        set times [lsort -real [dict get $arrivals $corner]]
        set line [format "%s %s registers %d min %.3f max %.3f mean %.3f p5 %.3f p95 %.3f skew %.3f insertion %.3f" \
            $clock $corner [llength $times] [lindex $times 0] [lindex $times end] [mean $times] \
            [percentile $times 0.05] [percentile $times 0.95] \
            [expr {[lindex $times end] - [lindex $times 0]}] [mean $times]]
        puts $report $line
        utl::info FLW 950 $line

        # port registers against the mean: sign-off allows 0.5 ns
        set mean [mean $times]
        set apart {}
        dict for {pin time} [register_pins $clock $corner] {
            if {[dict exists $at_ports $pin]} {
                lappend apart [list [expr {$time - $mean}] $pin]
            }
        }
        set apart [lsort -real -index 0 $apart]
        set over 0
        foreach entry $apart {
            if {abs([lindex $entry 0]) > 0.5} {
                incr over
            }
        }
        if {[llength $apart]} {
            set line [format "%s %s port registers %d from %+.3f to %+.3f ns of the mean, %d over 0.5" $clock $corner \
                [llength $apart] [lindex $apart 0 0] [lindex $apart end 0] $over]
            puts $report $line
            utl::info FLW 952 $line
            foreach entry [concat [lrange $apart 0 4] [lrange $apart end-4 end]] {
                puts $report [format "    %+.3f %s" {*}$entry]
            }
        }
    }
    if {$clock eq $::env(TOP_CLOCK_PORT)} {
        set taps [partition_arrivals]
        foreach corner {slow fast} {
            set line [format "%s %s partition registers mean %.3f, top registers %+.3f from them" $clock $corner \
                [mean [dict get $taps $corner]] \
                [expr {[mean [dict get $arrivals $corner]] - [mean [dict get $taps $corner]]}]]
            puts $report $line
            utl::info FLW 951 $line
        }
    }
    close $report
}

# Clock pin slew of the top's registers. Sign-off allows 150 ps at the typical corner,
# which the slow corner's tables put at about 230 ps.
set slews {}
foreach pin [all_registers -clock_pins] {
    if {[[[[sta::sta_to_db_pin $pin] getInst] getMaster] isBlock]} {
        continue
    }
    lappend slews [list [expr {1000 * [get_property $pin slew_max]}] [get_full_name $pin]]
}
set slews [lsort -real -decreasing -index 0 $slews]
set report [open $out_dir/clock_slew.rpt w]
set over 0
foreach entry $slews {
    if {[lindex $entry 0] > 230.0} {
        incr over
    }
}
set line [format "clock pin slew at slow: worst %.0f ps at %s, %d of %d over 230 ps" \
    [lindex $slews 0 0] [lindex $slews 0 1] $over [llength $slews]]
puts $report $line
utl::info FLW 953 $line
foreach entry [lrange $slews 0 29] {
    puts $report [format "    %.0f %s" {*}$entry]
}
close $report
