source [file join [file dirname [file normalize [info script]]] stage.tcl]
source $flow_dir/clock_latency.tcl
source $flow_dir/gate_trees.tcl
set out_dir $::env(TOP_ROUTE_DIR)

open_stage $out_dir/repaired.odb
set block [ord::get_db_block]
lift_fence
source $flow_dir/route_layers.tcl

# The last route works to the capacity that the detailed router finds in the column.
# With the adjustments of the earlier routes (0.65 on Metal2, 0.5 on Metal3, 0.15
# above), this route overflowed in 3,294 cells, 2,432 of them over the partitions,
# where the top has no capacity on any layer; the detailed router then cleared the
# column to 11 violations and was left with 1,183 shorts over the partitions, on the
# wires that this route had put there. With 0.4, 0.3 and 0.1 the same route overflowed
# in 638 cells (175 over the partitions), the clock trunk kept its length, and setup
# read -0.330 ns against -0.905, hold at fast -0.076 against -0.594.
# The detailed router's third pass on that route left 7,790 shorts on Metal2 against
# 1,756 from the earlier adjustments, but keeping 0.65 and 0.5 on Metal2 and Metal3 with
# 0.1 above sent the route back over the partitions (1,068 cells, 530 of them there;
# setup -0.431 ns, hold at fast -0.426 ns), so the lower figures stand.
set_global_routing_layer_adjustment Metal2 0.4
set_global_routing_layer_adjustment Metal3 0.3
set_global_routing_layer_adjustment Metal4 0.1
set_global_routing_layer_adjustment Metal5 0.1

# The last route is made in full. Incremental routes keep every earlier wire, and the
# last one detoured the repaired nets over the partitions (6,507 overflowing cells,
# against 56 at the stage's first full route).
pin_access
global_route -congestion_iterations 30 -allow_congestion -congestion_report_file $out_dir/congestion_final.rpt
estimate_parasitics -global_routing
stage_summary global_route_full $out_dir/full_timing.rpt
clock_spread global_route_full

# {corner ns}: clock arrival at a pin, midway between its earliest and latest
proc clock_at {pin_name clock} {
    set pin [sta::find_pin $pin_name]
    set at [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
    set found {}
    dict for {corner time} [dict get $at $clock] {
        dict set found $corner [expr {$time * 1e9}]
    }
    return $found
}

# The full route reroutes the clock nets as well. In its first run it took the trunk
# from the clock port to the root 0.39 ns longer at fast (0.69 at slow), which moves
# every register of clk, the partitions' included, and not those of s_axi_aclk: the
# crossings from the AXI registers into the tracking loop and the configuration bus then
# missed hold by up to 0.594 ns at fast over 835 endpoints. Repair of that many hold
# misses took 25 minutes for 3 buffers, and electrical repair on these wires, with its
# legalization, moved cells by 11.6 um on average and broke the routes. As after the
# tree, the AXI registers are clocked again with the core's, by stages ahead of the AXI
# tree at its port. A stage gains 0.059 ns at fast and 0.145 at slow, where the wire
# took 0.39 and 0.69, so no count aligns both corners: 12 stages aligned fast and left
# the AXI registers 0.65 ns late at slow (hold -0.897 ns there, from the tracking loop
# into the AXI registers). The count taken is the one that leaves the smaller of the
# two offsets that cost hold: the AXI registers early at fast, and late at slow.
set axi_at [register_arrivals s_axi_aclk]
set core_at [register_arrivals $::env(TOP_CLOCK_PORT)]
# the tree stage's chain at the port, its highest index first
set stages 0
while {[$block findInst s_axi_aclk_delay_$stages] ne "NULL"} {
    incr stages
}
if {$stages == 0} {
    utl::error FLW 947 "clock: no delay stages on s_axi_aclk from the tree stage"
}
set first [clock_at s_axi_aclk_delay_[expr {$stages - 1}]/A s_axi_aclk]
set last [clock_at s_axi_aclk_delay_0/X s_axi_aclk]
set stage_fast [expr {([dict get $last fast] - [dict get $first fast]) / $stages}]
set stage_slow [expr {([dict get $last slow] - [dict get $first slow]) / $stages}]
set early_fast [expr {[mean [dict get $core_at fast]] - [mean [dict get $axi_at fast]]}]
set late_slow [expr {[mean [dict get $axi_at slow]] - [mean [dict get $core_at slow]]}]
set count 0
set best 1e9
for {set n 0} {$n <= 20} {incr n} {
    set worse [expr {max($early_fast - $n * $stage_fast, $late_slow + $n * $stage_slow)}]
    if {$worse < $best} {
        set best $worse
        set count $n
    }
}
utl::info FLW 946 [format "clock: AXI registers %.3f ns early at fast, %.3f ns late at slow; %d stages of %.3f ns at fast, %.3f at slow" \
    $early_fast $late_slow $count $stage_fast $stage_slow]

global_route -start_incremental
set axi_pin [[lindex [[$block findBTerm s_axi_aclk] getBPins] 0] getBBox]
for {set index 0} {$index < $count} {incr index} {
    delay_stage s_axi_aclk route_$index [to_um [$axi_pin xMin]] 30.0
}
legalize
global_route -end_incremental -allow_congestion -congestion_report_file $out_dir/congestion_last.rpt
foreach net [$block getNets] {
    if {[string match *_delay_* [$net getName]]} {
        $net setDoNotTouch 1
    }
}
check_antennas -report_file $out_dir/antennas.rpt

estimate_parasitics -global_routing
stage_summary global_route $out_dir/timing.rpt
clock_spread global_route
report_checks -path_delay max -corner slow -from [get_clocks s_axi_aclk] -to [get_clocks $::env(TOP_CLOCK_PORT)] \
    -format end -group_path_count 5 -endpoint_path_count 1 > $out_dir/crossings.rpt
report_checks -path_delay max -corner slow -from [get_clocks $::env(TOP_CLOCK_PORT)] -to [get_clocks s_axi_aclk] \
    -format end -group_path_count 5 -endpoint_path_count 1 >> $out_dir/crossings.rpt

restore_fence
write_guides $out_dir/route.guide
write_db $out_dir/global_route.odb
