source [file join [file dirname [file normalize [info script]]] stage.tcl]
source $flow_dir/clock_latency.tcl
source $flow_dir/gate_trees.tcl
set out_dir $::env(TOP_CTS_DIR)

read_db $::env(TOP_PLACE_DIR)/placed.odb
estimate_wires
set block [ord::get_db_block]
set_dont_use $::env(TOP_DONT_USE)
hold_trunk
[$block findNet clk_trunk_own_out] setDoNotTouch 0
lift_fence

# The tree builder starts at a clock's source and would buffer the trunk again. For the
# build, the clocks start at the trunk's own branch and at the AXI clock port, so that
# the builder still finds the clock gates below them and balances their trees.
set period [expr {$::env(TOP_PERIOD_PS) / 1000.0}]
create_clock -name tree_own -period $period [get_pins clk_trunk_own/X]
create_clock -name tree_axi -period [expr {2 * $period}] [get_ports s_axi_aclk]
clock_tree_synthesis -sink_clustering_enable -sink_clustering_size $::env(TOP_CTS_CLUSTER_SIZE) \
    -sink_clustering_max_diameter $::env(TOP_CTS_CLUSTER_DIAMETER) \
    -distance_between_buffers $::env(TOP_CTS_BUF_DISTANCE) \
    -sink_clustering_buffer $::env(TOP_CTS_SINK_BUFFER) \
    -buf_list $::env(TOP_CTS_BUFFERS) -root_buf $::env(TOP_TRUNK_BUFFER) \
    -repair_clock_nets -apply_ndr none
delete_clock [all_clocks]

# The builder puts most of its buffers (1,051 of about 1,230) at the die's east edge,
# in the blocked column beside the fence, and legalizing them into the fence's east
# rows moved logic cells by up to 250 um. Each buffer outside the fence goes to the
# centre of its loads inside the fence instead. A few passes let the upper levels
# follow the leaves.
proc centre {iterms} {
    set x 0
    set y 0
    foreach iterm $iterms {
        lassign [$iterm getAvgXY] found load_x load_y
        incr x $load_x
        incr y $load_y
    }
    return [list [expr {$x / [llength $iterms]}] [expr {$y / [llength $iterms]}]]
}

proc clock_buffer_loads {inst} {
    set pins {}
    set output [$inst findITerm X]
    if {$output eq "NULL"} {
        set output [$inst findITerm Y]
    }
    if {$output ne "NULL" && [$output getNet] ne "NULL"} {
        foreach iterm [[$output getNet] getITerms] {
            if {[$iterm isInputSignal]} {
                lappend pins $iterm
            }
        }
    }
    if {![llength $pins]} {
        foreach iterm [[[$inst findITerm A] getNet] getITerms] {
            if {[$iterm getInst] ne $inst} {
                lappend pins $iterm
            }
        }
    }
    return $pins
}

lassign [lindex $::fence_regions 0 2 0] fence_x0 fence_y0 fence_x1 fence_y1
set outside {}
foreach inst [$block getInsts] {
    if {![string match clkbuf* [$inst getName]] && ![string match *delaybuf* [$inst getName]] &&
        ![string match clkload* [$inst getName]]} {
        continue
    }
    lassign [$inst getLocation] x y
    if {$x < $fence_x0 || $x > $fence_x1 || $y < $fence_y0 || $y > $fence_y1} {
        lappend outside $inst
    }
}
for {set pass 0} {$pass < 4} {incr pass} {
    foreach inst $outside {
        lassign [centre [clock_buffer_loads $inst]] x y
        set master [$inst getMaster]
        set x [expr {min(max($x, $fence_x0), $fence_x1 - [$master getWidth])}]
        set y [expr {min(max($y, $fence_y0), $fence_y1 - [$master getHeight])}]
        $inst setLocation $x $y
    }
}
utl::info FLW 942 "clock: [llength $outside] tree buffers outside the fence moved to their loads"
legalize

# Clocks from the ports, edges aligned, for the latency only.
create_clock -name $::env(TOP_CLOCK_PORT) -period $period [get_ports $::env(TOP_CLOCK_PORT)]
create_clock -name s_axi_aclk -period [expr {2 * $period}] [get_ports s_axi_aclk]
set_propagated_clock [all_clocks]
estimate_parasitics -placement

proc spread {iterms} {
    set xs {}
    set ys {}
    foreach iterm $iterms {
        lassign [$iterm getAvgXY] found x y
        lappend xs $x
        lappend ys $y
    }
    return [to_um [expr {max([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs], \
        [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys])}]]
}


# distance in um from a point to the centre of the loads, the larger of x and y
proc distance {iterms x y} {
    lassign [centre $iterms] centre_x centre_y
    return [to_um [expr {max(abs($centre_x - $x), abs($centre_y - $y))}]]
}

# Loads of a net in groups of at most limit and at most reach um across, halved along
# their wider spread.
proc load_groups {iterms limit reach} {
    if {[llength $iterms] <= 1 || ([llength $iterms] <= $limit && [spread $iterms] <= $reach)} {
        return [list $iterms]
    }
    set placed {}
    foreach iterm $iterms {
        lassign [$iterm getAvgXY] found x y
        lappend placed [list $x $y $iterm]
    }
    set xs [lsort -integer [lmap entry $placed {lindex $entry 0}]]
    set ys [lsort -integer [lmap entry $placed {lindex $entry 1}]]
    set axis [expr {[lindex $xs end] - [lindex $xs 0] >= [lindex $ys end] - [lindex $ys 0] ? 0 : 1}]
    set sorted [lmap entry [lsort -integer -index $axis $placed] {lindex $entry 2}]
    set half [expr {[llength $sorted] / 2}]
    return [concat [load_groups [lrange $sorted 0 $half-1] $limit $reach] \
        [load_groups [lrange $sorted $half end] $limit $reach]]
}

# Liberty's fanout limit holds on the clock nets too, and the builder leaves the roots
# of small gated trees over it (16 loads on the configuration bus's payload clock). It
# also leaves leaf nets that run up to 740 um to their registers, whose clock pins then
# see 240 ps of slew at the slow corner. The loads of such a net are split by place into
# groups, each behind a buffer at its centre, until the driver meets the limit and each
# net that reaches registers stays within reach of them. Upper nets of the tree, which
# drive only buffers, keep their span.
proc split_clock_nets {limit reach} {
    set buffers 0
    set nets 0
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isDoNotTouch] || [$net getSigType] in {POWER GROUND}} {
            continue
        }
        set driver ""
        set loads {}
        set sinks 0
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            } elseif {[$iterm isInputSignal]} {
                lappend loads $iterm
                if {![string match sg13g2_buf_* [[[$iterm getInst] getMaster] getName]] &&
                    ![string match sg13g2_inv_* [[[$iterm getInst] getMaster] getName]]} {
                    incr sinks
                }
            }
        }
        if {$driver eq "" || ![sta::is_clock [sta::find_pin [$driver getName]]]} {
            continue
        }
        set net_reach [expr {$sinks ? $reach : 1e9}]
        lassign [$driver getAvgXY] found driver_x driver_y
        if {[llength $loads] <= $limit && [spread $loads] <= $net_reach &&
            [distance $loads $driver_x $driver_y] <= $net_reach} {
            continue
        }
        incr nets
        set pass 0
        while {$pass == 0 || [llength $loads] > $limit} {
            set groups [load_groups $loads $limit $net_reach]
            set loads {}
            foreach group $groups {
                if {[llength $group] == 1 && ($pass > 0 || [distance $group $driver_x $driver_y] <= $net_reach)} {
                    lappend loads [lindex $group 0]
                    continue
                }
                set pins [lmap iterm $group {sta::find_pin [$iterm getName]}]
                # without -buffer_name and -net_name insert_buffer crashes
                insert_buffer -buffer_cell $::env(TOP_CLOCK_SPLIT_BUFFER) -load_pins $pins \
                    -location [lmap value [centre $group] {to_um $value}] \
                    -buffer_name clock_split_$buffers -net_name clock_split_net_$buffers
                set buffer [[[lindex $group 0] getNet] getFirstOutput]
                lappend loads [[$buffer getInst] findITerm A]
                incr buffers
            }
            set net_reach 1e9
            incr pass
        }
    }
    utl::info FLW 941 "clock: $buffers buffers split $nets clock nets over $limit loads or $reach um"
}

split_clock_nets $::env(TOP_CTS_CLUSTER_SIZE) $::env(TOP_CLOCK_REACH)
estimate_parasitics -placement

# Adds stages until the clock's mean register arrival at the slow corner is within
# half a stage of the target. The first stage alone gives the delay of one.
proc delay_to {clock net_name x y target} {
    set stage_ns 0.0
    set index 0
    set before [mean [dict get [register_arrivals $clock] slow]]
    set arrival $before
    while {$index < 200 && $target - $arrival > max($stage_ns, 0.1) / 2} {
        set count 1
        if {$stage_ns > 0.0} {
            set count [expr {max(1, int(0.8 * ($target - $arrival) / $stage_ns))}]
        }
        for {set step 0} {$step < $count} {incr step} {
            delay_stage $net_name $index $x $y
            incr index
        }
        estimate_parasitics -placement
        set now [mean [dict get [register_arrivals $clock] slow]]
        set stage_ns [expr {max(0.02, ($now - $arrival) / $count)}]
        set arrival $now
    }
    utl::info FLW 932 [format "clock: %s, %d delay stages, mean register arrival at slow from %.3f to %.3f ns, target %.3f" \
        $clock $index $before $arrival $target]
}

balance_gates $::env(TOP_CLOCK_PORT) 0.12 ""
balance_gates s_axi_aclk 0.12 ""
estimate_parasitics -placement

# The top's registers that meet a partition port are clocked with the partitions'
# registers, and the AXI registers with the core's, since crossings are timed.
set taps_at [partition_arrivals]
set target [mean [dict get $taps_at slow]]
set fence_x0 [to_um [lindex $::fence_regions 0 2 0 0]]
lassign [[$block findInst clk_trunk_own] getLocation] own_x own_y
delay_to $::env(TOP_CLOCK_PORT) clk_trunk_own_out [expr {$fence_x0 + 2.0}] [to_um $own_y] $target

set core_at [mean [dict get [register_arrivals $::env(TOP_CLOCK_PORT)] slow]]
set axi_pin [[lindex [[$block findBTerm s_axi_aclk] getBPins] 0] getBBox]
delay_to s_axi_aclk s_axi_aclk [to_um [$axi_pin xMin]] 30.0 $core_at
legalize
foreach net [$block getNets] {
    if {[string match *_delay_* [$net getName]]} {
        $net setDoNotTouch 1
    }
}
foreach corner {slow fast} {
    set core [register_arrivals $::env(TOP_CLOCK_PORT)]
    set axi [register_arrivals s_axi_aclk]
    utl::info FLW 933 [format "clock: at %s, partition registers %.3f ns, core registers %.3f, AXI registers %.3f" $corner \
        [mean [dict get [partition_arrivals] $corner]] [mean [dict get $core $corner]] [mean [dict get $axi $corner]]]
}
delete_clock [all_clocks]
restore_fence
write_db $out_dir/tree.odb
lift_fence

# Rebuffering at placement strings long chains of buffers ahead of loads that had
# slack with ideal clocks (up to 34 in a row). With the tree some of them lose it, so
# each chain is cut to its first buffer.
set chained {}
foreach inst [$block getInsts] {
    if {![string match rebuffer* [$inst getName]] && ![string match */rebuffer* [$inst getName]]} {
        continue
    }
    set driver ""
    foreach iterm [[[$inst findITerm A] getNet] getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [[$iterm getInst] getName]
        }
    }
    if {[string match *rebuffer* $driver]} {
        lappend chained [$inst getName]
    }
}
if {[llength $chained]} {
    remove_buffers {*}$chained
}
utl::info FLW 937 "repair: [llength $chained] chained buffers from placement removed"

# timing repair on the tree
set ::env(SIGNOFF_MODE) func
set ::env(PMR_SCAN_EN_FREE) 1
set ::env(PMR_OUTPUT_HOLD_MARGIN) $::env(TOP_OUTPUT_HOLD_MARGIN)
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
stage_summary cts_tree $out_dir/tree_timing.rpt

repair_timing -setup -setup_margin $::env(TOP_SETUP_MARGIN) -repair_tns 100 -sequence $::env(TOP_SETUP_MOVES)

skew_gates 0.12 skew_
estimate_parasitics -placement
repair_timing -setup -setup_margin $::env(TOP_SETUP_MARGIN) -repair_tns 100 -sequence $::env(TOP_SETUP_MOVES)
repair_timing -hold -hold_margin $::env(TOP_HOLD_MARGIN)
repair_timing -setup -setup_margin $::env(TOP_SETUP_MARGIN) -repair_tns 100 -sequence $::env(TOP_SETUP_MOVES) \
    -skip_buffer_removal
repair_electrical
global_connect
legalize
estimate_parasitics -placement
stage_summary cts $out_dir/timing.rpt

restore_fence
write_db $out_dir/cts.odb
