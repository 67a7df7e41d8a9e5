# port budgets count from the mean clock arrival, which exists once the tree does
set ::clock_tree_built 1
read_sdc $::env(PMR_SDC)
estimate_parasitics -placement
repair_timing_helper
global_connect
detailed_placement
