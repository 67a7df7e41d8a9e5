source [file join [file dirname [file normalize [info script]]] stage.tcl]
set out_dir $::env(TOP_ROUTE_DIR)

open_stage $out_dir/global_route.odb
if {![grt::have_routes]} {
    error "detailed route: $out_dir/global_route.odb has no global route"
}
lift_fence

# Decap cells break M1.b on this kit, so the rows get plain fill only, before the
# router runs.
filler_placement $::env(TOP_FILL_CELLS)
check_placement -verbose

set_routing_layers -signal $::env(TOP_MIN_LAYER)-$::env(TOP_MAX_LAYER) \
    -clock $::env(TOP_CLOCK_MIN_LAYER)-$::env(TOP_MAX_LAYER)
proc route {} {
    detailed_route -output_drc $::out_dir/drc.rpt -output_maze $::out_dir/maze.log -drc_report_iter_step 5 -verbose 1
}
route
write_db $out_dir/route.odb

# Diodes need free sites, so the fill leaves for each round of repair and comes back
# before the router runs again. A diode is no change to the trunk, so its nets are
# released for the repair.
set round 0
while {[check_antennas] && $round < $::env(TOP_ANTENNA_ROUNDS)} {
    incr round
    remove_fillers
    set held {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isDoNotTouch]} {
            $net setDoNotTouch 0
            lappend held $net
        }
    }
    repair_antennas $::env(TOP_DIODE)
    foreach net $held {
        $net setDoNotTouch 1
    }
    filler_placement $::env(TOP_FILL_CELLS)
    global_connect
    check_placement -verbose
    route
}
utl::info FLW 960 "antenna: $round rounds of repair after detailed routing"
check_antennas -report_file $out_dir/antennas_routed.rpt
global_connect

# the database goes out ahead of extraction, which drops the router's patches
restore_fence
write_db $::env(TOP_RESULT_DIR)/final.odb

read_extracted $out_dir/route.spef
stage_summary route $out_dir/timing.rpt
