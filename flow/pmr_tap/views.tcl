# Timing view and abstract of the routed partition, for one corner a session. With
# several corners loaded, the fast view got the slow corner's clock-to-output, which
# hides hold misses at the top.
source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb

# The view is written without the input driving cell, which would be counted into
# every arc from the clock port. The block's own trunk drives that pin.
set ::env(PMR_VIEW) 1
set ::env(SIGNOFF_MODE) func
set ::clock_tree_built 1
read_sdc $::env(PMR_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl

set spef $::env(RESULTS_DIR)/6_final.spef
if {![file exists $spef]} {
    error "views: no $spef, run the final report first"
}
read_spef $spef
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]

set corner $::env(CORNERS)
write_timing_model -scene $corner $::env(RESULTS_DIR)/$::env(DESIGN_NAME)_$corner.lib
write_abstract_lef -bloat_occupied_layers $::env(RESULTS_DIR)/$::env(DESIGN_NAME).lef
utl::info FLW 930 "views: $corner timing view and abstract written"
