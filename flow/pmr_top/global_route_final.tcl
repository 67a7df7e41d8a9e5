source [file join [file dirname [file normalize [info script]]] stage.tcl]
source $flow_dir/clock_latency.tcl
source $flow_dir/gate_trees.tcl
set out_dir $::env(TOP_ROUTE_DIR)

open_stage $out_dir/repaired.odb
set block [ord::get_db_block]
lift_fence
source $flow_dir/route_layers.tcl

set setup_margin 0.4
set hold_margin 0.08

# The last route is made in full. Incremental routes keep every earlier wire, and the
# last one detoured the repaired nets over the partitions (6,507 overflowing cells,
# against 56 at the stage's first full route).
pin_access
global_route -congestion_iterations 30 -allow_congestion -congestion_report_file $out_dir/congestion_final.rpt
estimate_parasitics -global_routing
stage_summary global_route_full $out_dir/full_timing.rpt
clock_spread global_route_full

# The full route reroutes the clock nets too, whose gated trees the stage balanced on
# its first route, and it ended with hold at fast -0.495 ns on the crossings from the
# AXI registers into the tracking loop, and 130 pins over the transition limit. Slew,
# hold and setup are repaired on its wires, and only the nets that the repairs change
# are routed again.
repair_electrical
repair_timing -hold -hold_margin $hold_margin
repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -sequence $::env(TOP_SETUP_MOVES) \
    -skip_buffer_removal
global_route -start_incremental
legalize
global_route -end_incremental -allow_congestion -congestion_report_file $out_dir/congestion_last.rpt
check_antennas -report_file $out_dir/antennas.rpt

estimate_parasitics -global_routing
stage_summary global_route $out_dir/timing.rpt
clock_spread global_route

restore_fence
write_guides $out_dir/route.guide
write_db $out_dir/global_route.odb
