source [file join [file dirname [file normalize [info script]]] stage.tcl]
source $flow_dir/clock_latency.tcl
set out_dir $::env(TOP_CTS_DIR)

read_db $::env(TOP_PLACE_DIR)/placed.odb
source $platform/setRC.tcl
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
    -buf_list $::env(TOP_CTS_BUFFERS) -root_buf $::env(TOP_TRUNK_BUFFER) \
    -repair_clock_nets -apply_ndr none
delete_clock [all_clocks]
legalize

# Clocks from the ports, edges aligned, for the latency only.
create_clock -name $::env(TOP_CLOCK_PORT) -period $period [get_ports $::env(TOP_CLOCK_PORT)]
create_clock -name s_axi_aclk -period [expr {2 * $period}] [get_ports s_axi_aclk]
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Delay ahead of a tree root: buffers between the driver of the net and its loads,
# next to the driver.
proc delay_stage {net_name index x y} {
    set block [ord::get_db_block]
    set net [$block findNet $net_name]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::env(TOP_CLOCK_DELAY_BUFFER)] ${net_name}_delay_$index]
    set output [odb::dbNet_create $block ${net_name}_delay_$index]
    $output setSigType CLOCK
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            $iterm disconnect
            $iterm connect $output
        }
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $output
    $buffer setLocation [um $x] [um $y]
    $buffer setPlacementStatus PLACED
    return $output
}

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

# Register clock pins below a net, through the tree's buffers.
proc registers_below {net} {
    set found {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set output [$inst findITerm X]
        if {[string match sg13g2_buf_* [[$inst getMaster] getName]] && $output ne "NULL"} {
            if {[$output getNet] ne "NULL"} {
                lappend found {*}[registers_below [$output getNet]]
            }
        } else {
            lappend found [$inst getName]/[[$iterm getMTerm] getName]
        }
    }
    return $found
}

# The builder delays the ungated registers to meet the clock gates' trees, and
# overshoots: they came 0.25 ns after the gated ones on average, and single gated trees
# up to 0.5 ns ahead of them. Each gate that leads the ungated registers' mean by more
# than half a stage gets stages at its output.
proc balance_gates {clock stage_ns} {
    set block [ord::get_db_block]
    set latencies [register_latencies $clock]
    set gated {}
    set gates {}
    foreach inst [$block getInsts] {
        set output [$inst findITerm GCLK]
        if {$output eq "NULL" || [$output getNet] eq "NULL"} {
            continue
        }
        set times {}
        foreach pin [registers_below [$output getNet]] {
            if {[dict exists $latencies $pin]} {
                lappend times [dict get $latencies $pin]
                dict set gated $pin 1
            }
        }
        if {[llength $times]} {
            dict set gates [[$output getNet] getName] [list $inst [mean $times]]
        }
    }
    set ungated {}
    dict for {pin time} $latencies {
        if {![dict exists $gated $pin]} {
            lappend ungated $time
        }
    }
    if {![dict size $gates] || ![llength $ungated]} {
        return
    }
    set target [mean $ungated]
    set stages 0
    dict for {net_name entry} $gates {
        lassign $entry inst time
        set count [expr {int(round(($target - $time) / $stage_ns))}]
        lassign [$inst getLocation] x y
        for {set index 0} {$index < $count} {incr index} {
            delay_stage $net_name $index [to_um $x] [to_um $y]
            incr stages
        }
    }
    utl::info FLW 936 [format "clock: %s, %d stages on %d gated trees to meet the ungated mean of %.3f ns" \
        $clock $stages [dict size $gates] $target]
}

balance_gates $::env(TOP_CLOCK_PORT) 0.12
balance_gates s_axi_aclk 0.12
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
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
stage_summary cts_tree $out_dir/tree_timing.rpt

repair_timing -setup -setup_margin $::env(TOP_SETUP_MARGIN) -repair_tns 100 -sequence $::env(TOP_SETUP_MOVES)

proc worst_slack_at {pin_name} {
    set pin [sta::find_pin $pin_name]
    if {$pin eq "NULL" || $pin eq ""} {
        return 1e9
    }
    set path [sta::vertex_worst_slack_path [lindex [$pin vertices] 0] max]
    if {$path eq "NULL" || $path eq ""} {
        return 1e9
    }
    return [sta::time_sta_ui [$path slack]]
}

# Useful skew by clock gate: a gated tree whose registers miss setup as endpoints and
# have slack as start points is clocked later, by half the difference and at most by
# the miss, in whole stages at the gate's output.
proc skew_gates {stage_ns} {
    set shifted 0
    set stages 0
    foreach inst [[ord::get_db_block] getInsts] {
        set output [$inst findITerm GCLK]
        if {$output eq "NULL" || [$output getNet] eq "NULL"} {
            continue
        }
        set capture 1e9
        set launch 1e9
        foreach pin [registers_below [$output getNet]] {
            set register [file dirname $pin]
            set capture [expr {min($capture, [worst_slack_at $register/D])}]
            set launch [expr {min($launch, [worst_slack_at $register/Q])}]
        }
        if {$capture >= 0 || $launch <= $capture} {
            continue
        }
        set count [expr {int(min(($launch - $capture) / 2, -$capture) / $stage_ns)}]
        set net_name [[$output getNet] getName]
        lassign [$inst getLocation] x y
        for {set index 0} {$index < $count} {incr index} {
            delay_stage $net_name skew_$index [to_um $x] [to_um $y]
        }
        if {$count > 0} {
            incr shifted
            incr stages $count
            utl::info FLW 938 [format "clock: %s later by %d stages, setup %.3f ns as endpoints, %.3f as start points" \
                [$inst getName] $count $capture $launch]
        }
    }
    utl::info FLW 939 "clock: $stages stages on $shifted gated trees for setup"
}
skew_gates 0.12
estimate_parasitics -placement
repair_timing -setup -setup_margin $::env(TOP_SETUP_MARGIN) -repair_tns 100 -sequence $::env(TOP_SETUP_MOVES)
repair_timing -hold -hold_margin $::env(TOP_HOLD_MARGIN)
repair_timing -setup -setup_margin $::env(TOP_SETUP_MARGIN) -repair_tns 100 -sequence $::env(TOP_SETUP_MOVES) \
    -skip_buffer_removal
global_connect
legalize
estimate_parasitics -placement
stage_summary cts $out_dir/timing.rpt

restore_fence
write_db $out_dir/cts.odb
