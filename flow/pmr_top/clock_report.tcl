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
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $platform/IHP_rcx_patterns.rules
} else {
    estimate_parasitics -placement
}

proc percentile {sorted fraction} {
    return [lindex $sorted [expr {int($fraction * ([llength $sorted] - 1))}]]
}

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
