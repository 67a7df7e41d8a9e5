# Diodes need free sites, so the fill leaves for each round of repair and comes back
# before the router runs again.
set round 0
while {[check_antennas] && $round < $::env(PMR_ANTENNA_ROUNDS)} {
    incr round
    remove_fillers
    repair_antennas
    filler_placement $::env(FILL_CELLS)
    check_placement -verbose
    detailed_route -output_drc $::env(REPORTS_DIR)/5_route_drc.rpt \
        -output_maze $::env(RESULTS_DIR)/maze.log -verbose 1
}
utl::info FLW 920 "antenna: $round rounds of repair after detailed routing"
