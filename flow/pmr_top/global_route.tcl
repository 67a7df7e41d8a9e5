source [file join [file dirname [file normalize [info script]]] stage.tcl]
set out_dir $::env(TOP_ROUTE_DIR)

open_stage $::env(TOP_CTS_DIR)/cts.odb
set block [ord::get_db_block]
lift_fence

# The partition's abstract has no antenna values, so the router's check sees neither
# the gates behind its inputs nor a driver behind its outputs. A diode goes on the top's
# side of each input pin and beside each gate that an output drives. A diode for an
# east pin starts at the nearest point of the fence, since from the pin itself the
# legalizer found no room near the crowded pin band and put some in the input strip,
# 2.7 mm away.
lassign [lindex $::fence_regions 0 2 0] fence_x0 fence_y0 fence_x1 fence_y1
set row_height [[lindex [$block getRows] 0] getBBox]
set row_height [expr {[$row_height yMax] - [$row_height yMin]}]
set diode_master [[ord::get_db] findMaster $::env(TOP_DIODE)]
set diodes 0
proc add_diode {net x y} {
    global block diode_master diodes
    set diode [odb::dbInst_create $block $diode_master partition_diode_$diodes]
    [$diode findITerm A] connect $net
    $diode setLocation $x $y
    $diode setPlacementStatus PLACED
    incr diodes
}
foreach tap [partitions] {
    foreach iterm [$tap getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
            continue
        }
        if {[$iterm isInputSignal]} {
            lassign [$iterm getAvgXY] found x y
            if {$x > $fence_x0 - [um 100]} {
                set x $fence_x0
                set y [expr {min(max($y, $fence_y0), $fence_y1 - $row_height)}]
            }
            add_diode $net $x $y
            continue
        }
        foreach load [$net getITerms] {
            set inst [$load getInst]
            if {[$load isInputSignal] && [[$inst getMaster] isCore]} {
                lassign [$inst getLocation] x y
                add_diode $net $x $y
            }
        }
    }
}
utl::info FLW 940 "antenna: $diodes diodes at the partition pins"
global_connect
legalize

# Signals route up to TopMetal1, which alone may cross the keep-out. Crowding on
# Metal2 and Metal3 slows the detailed router most.
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15
set_routing_layers -signal $::env(TOP_MIN_LAYER)-$::env(TOP_MAX_LAYER) \
    -clock $::env(TOP_CLOCK_MIN_LAYER)-$::env(TOP_MAX_LAYER)

# Overflow left after the congestion iterations (2 edges on Metal4 in one run) goes on
# to the detailed router instead of stopping the stage. The reports keep the count.
pin_access
global_route -congestion_report_file $out_dir/congestion.rpt -congestion_iterations 30 -verbose -allow_congestion
estimate_parasitics -global_routing
stage_summary global_route_first $out_dir/first_timing.rpt

# slew, capacitance and fanout on the routed wires
repair_electrical
global_route -start_incremental
legalize
global_route -end_incremental -allow_congestion -congestion_report_file $out_dir/congestion_repair_design.rpt

# setup, then hold, then setup once more without undoing the hold buffers
estimate_parasitics -global_routing
repair_timing -setup -setup_margin $::env(TOP_SETUP_MARGIN) -repair_tns 100 -sequence $::env(TOP_SETUP_MOVES)
repair_timing -hold -hold_margin $::env(TOP_HOLD_MARGIN)
repair_timing -setup -setup_margin $::env(TOP_SETUP_MARGIN) -repair_tns 100 -sequence $::env(TOP_SETUP_MOVES) \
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
repair_antennas $::env(TOP_DIODE) -iterations 5 -ratio_margin 20
foreach net $held {
    $net setDoNotTouch 1
}
global_connect
check_placement -verbose

# The jumpers and diodes change wires that the repairs above had settled: hold at the
# fast corner fell from +0.025 to -0.394 ns, and one net of 0.23 pF came back with
# 3.5 ns of slew. Slew, hold and setup are repaired once more on the new routes.
estimate_parasitics -global_routing
repair_electrical
repair_timing -hold -hold_margin $::env(TOP_HOLD_MARGIN)
repair_timing -setup -setup_margin $::env(TOP_SETUP_MARGIN) -repair_tns 100 -sequence $::env(TOP_SETUP_MOVES) \
    -skip_buffer_removal
global_route -start_incremental
legalize
global_route -end_incremental -allow_congestion -congestion_report_file $out_dir/congestion_antennas.rpt
check_antennas -report_file $out_dir/antennas.rpt

estimate_parasitics -global_routing
stage_summary global_route $out_dir/timing.rpt

restore_fence
write_guides $out_dir/route.guide
write_db $out_dir/global_route.odb
