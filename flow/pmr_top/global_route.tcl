source [file join [file dirname [file normalize [info script]]] stage.tcl]
set out_dir $::env(TOP_ROUTE_DIR)

open_stage $out_dir/balanced.odb
set block [ord::get_db_block]
lift_fence
source $flow_dir/route_layers.tcl

pin_access
global_route -congestion_report_file $out_dir/congestion.rpt -congestion_iterations 30 -verbose -allow_congestion
estimate_parasitics -global_routing
stage_summary global_route_balanced $out_dir/balanced_timing.rpt

# slew, capacitance and fanout on the routed wires
repair_electrical
global_route -start_incremental
legalize
global_route -end_incremental -allow_congestion -congestion_report_file $out_dir/congestion_repair_design.rpt

# setup, then hold, then setup once more without undoing the hold buffers
# Detailed routing and its antenna rounds took 0.30 ns of setup at slow and 0.05 ns of
# hold at fast from this stage's figures (+0.093 to -0.207, +0.050 to -0.002), so the
# repairs here work to wider margins than those after the tree.
set setup_margin 0.4
set hold_margin 0.08
estimate_parasitics -global_routing
repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -sequence $::env(TOP_SETUP_MOVES)
repair_timing -hold -hold_margin $hold_margin
repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -sequence $::env(TOP_SETUP_MOVES) \
    -skip_buffer_removal
repair_electrical
global_route -start_incremental
legalize
global_route -end_incremental -allow_congestion -congestion_report_file $out_dir/congestion_repair_timing.rpt

# antennas while the wires are still guides, so that the detailed router routes the
# diodes in its first pass
# A diode is no change to the trunk, so its nets are released for this step.
set held {}
foreach net [$block getNets] {
    if {[$net isDoNotTouch]} {
        $net setDoNotTouch 0
        lappend held $net
    }
}
# The repair reroutes the nets that it changes, and without -allow_congestion a reroute
# that meets the congested patch leaves the design with no routes at all.
repair_antennas $::env(TOP_DIODE) -iterations 5 -ratio_margin 20 -allow_congestion
foreach net $held {
    $net setDoNotTouch 1
}
global_connect
check_placement -verbose

# In the release run, before the repair allowed congestion, its reroute left no routes
# and the estimate below stopped with EST-0005. Should that recur, every net is routed
# again, diodes in place.
if {![grt::have_routes]} {
    utl::warn FLW 944 "global route: no routes after the antenna repair, routed again"
    global_route -allow_congestion -congestion_report_file $out_dir/congestion_antennas_reroute.rpt
}

# The jumpers and diodes change wires that the repairs above had settled: hold at the
# fast corner fell from +0.025 to -0.394 ns, and one net of 0.23 pF came back with
# 3.5 ns of slew. Slew, hold and setup are repaired once more on the new routes.
# Hold goes last, since setup repair to the wider margin undid 0.09 ns of it at fast.
estimate_parasitics -global_routing
repair_electrical
repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -sequence $::env(TOP_SETUP_MOVES) \
    -skip_buffer_removal
repair_timing -hold -hold_margin $hold_margin
global_route -start_incremental
legalize
global_route -end_incremental -allow_congestion -congestion_report_file $out_dir/congestion_antennas.rpt

# The hold buffers' new routes are timed only here. In one run a net rerouted round a
# congested patch came back at 0.10 pF and 1.34 ns of slew on a single-strength gate,
# and took setup from +0.08 to -1.67 ns.
estimate_parasitics -global_routing
repair_electrical
repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -sequence $::env(TOP_SETUP_MOVES) \
    -skip_buffer_removal
# The last route, made in full, and the repairs on its wires follow in a session of
# their own (global_route_final.tcl), from this database.
legalize
restore_fence
write_db $out_dir/repaired.odb
