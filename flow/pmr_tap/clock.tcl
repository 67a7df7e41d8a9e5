# port budgets count from the mean clock arrival, which exists once the tree does
set ::clock_tree_built 1
read_sdc $::env(PMR_SDC)
estimate_parasitics -placement
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3

# setup, then hold at the fast corner with HOLD_SLACK_MARGIN, then setup again on the
# paths that the hold buffers lengthened, keeping those buffers
repair_timing_helper -setup
repair_timing_helper -hold
report_worst_slack -max -digits 3
repair_timing_helper -setup -skip_buffer_removal
global_connect
detailed_placement
estimate_parasitics -placement
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3

# report_clock_skew counts the clock gates' pins, so the registers' spread is reported
# from their own arrivals
dict for {clock pins} [::clock_arrival::latencies] {
    foreach corner {slow fast} {
        set arrivals {}
        dict for {pin corners} $pins {
            lappend arrivals [expr {[dict get $corners $corner] * 1e9}]
        }
        set arrivals [lsort -real $arrivals]
        utl::info FLW 913 [format "clock: %s at %s, %d registers from %.3f to %.3f ns, mean %.3f, 5%% to 95%% %.3f to %.3f" \
            $clock $corner [llength $arrivals] [lindex $arrivals 0] [lindex $arrivals end] \
            [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}] \
            [lindex $arrivals [expr {[llength $arrivals] / 20}]] [lindex $arrivals [expr {[llength $arrivals] * 19 / 20}]]]
    }
}
