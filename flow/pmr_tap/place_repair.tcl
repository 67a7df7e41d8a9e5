# setup repair on the placed design, ahead of the clock tree; hold waits for the tree
set_dont_use $::env(DONT_USE_CELLS)
estimate_parasitics -placement
repair_timing_helper -setup
global_connect
detailed_placement
optimize_mirroring
utl::info FLW 905 "placement violations after repair: [check_placement -verbose]"
estimate_parasitics -placement
