# clock entry
# The tree's root stands near the middle of the registers, about 1,360 um of wire from the
# clock pin, too far for the port's sg13g2_buf_4 to reach within the clock limit of
# 0.43 ns. The port therefore drives a buffer beside its pin, just inside the strip kept
# clear along the east pins, and that buffer drives a second one halfway to the root. The
# halfway point is moved out of a macro's halo to the nearer row beyond it.
set block [ord::get_db_block]
set clock_port [$block findBTerm clk]
set pin_box [[lindex [$clock_port getBPins] 0] getBBox]
set clock_loads [get_pins -of_objects [get_nets [[$clock_port getNet] getName]] -filter "direction == input"]
set root [[$block findITerm [get_full_name [lindex $clock_loads 0]]] getInst]
set pin_x [expr {[$pin_box xMin] - [ord::microns_to_dbu 25.0]}]
set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
lassign [$root getLocation] root_x root_y
set half_x [expr {($pin_x + $root_x) / 2}]
set half_y $root_y
set halo [ord::microns_to_dbu 40.0]
foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {[[$inst getMaster] getType] eq "BLOCK" && $half_x > [$box xMin] - $halo && $half_x < [$box xMax] + $halo
            && $half_y > [$box yMin] - $halo && $half_y < [$box yMax] + $halo} {
        set below [expr {[$box yMin] - $halo - [ord::microns_to_dbu 3.78]}]
        set above [expr {[$box yMax] + $halo}]
        set half_y [expr {$half_y - $below < $above - $half_y && $below > 0 ? $below : $above}]
    }
}

foreach {name x y} [list clkbuf_port_clk $pin_x $pin_y clkbuf_half_clk $half_x $half_y] {
    # without -buffer_name and -net_name insert_buffer crashes, and it appends a number to both
    insert_buffer -buffer_cell sg13g2_buf_16 -load_pins $clock_loads \
        -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] -buffer_name $name -net_name clknet_$name
    set net [[$block findITerm [get_full_name [lindex $clock_loads 0]]] getNet]
    $net setSigType CLOCK
    utl::info FLW 917 [format "clock: %s at %.1f %.1f um ahead of %s" [[[$net getFirstOutput] getInst] getName] \
        [ord::dbu_to_microns $x] [ord::dbu_to_microns $y] [get_full_name $clock_loads]]
}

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
