source [file join [file dirname [file normalize [info script]]] stage.tcl]
source $flow_dir/clock_latency.tcl
source $flow_dir/gate_trees.tcl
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

source $flow_dir/route_layers.tcl

# Overflow left after the congestion iterations (2 edges on Metal4 in one run) goes on
# to the detailed router instead of stopping the stage. The reports keep the count.
pin_access
global_route -congestion_report_file $out_dir/congestion_first.rpt -congestion_iterations 30 -verbose -allow_congestion
estimate_parasitics -global_routing
stage_summary global_route_first $out_dir/first_timing.rpt

# The tree was balanced on placement estimates. On the routed layers the gated trees
# came 0.3 to 0.8 ns ahead of the ungated registers, and the worst paths after detailed
# routing ran into them (the sums of the tracking loop, the enables of its engine
# gates). The balance and the useful skew are made again on the global route's wires.
balance_gates $::env(TOP_CLOCK_PORT) 0.12 route_
balance_gates s_axi_aclk 0.12 route_
legalize
global_route -congestion_report_file $out_dir/congestion_balance.rpt -congestion_iterations 30 -allow_congestion
estimate_parasitics -global_routing
skew_gates 0.12 route_skew_
legalize

# Repair in the session that made these edits stopped with EST-0104 (inconsistent
# parasitics state), so the repairs start from this database in a session of their own.
restore_fence
write_db $out_dir/balanced.odb
