# Global route in place of the flow's own step. That step's incremental passes after
# its repairs stop on any overflow (GRT-0116, GRT-0232), -allow_congestion or not, and
# about ten edges at the east pins stay over the adjusted capacity, which lies below
# the real track count there. Timing is met after the tree, so this step routes once
# and leaves those edges to the detailed router. Antennas are repaired after it.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 4_cts.odb 4_cts.sdc
source [file dirname [info script]]/global_route.tcl

pin_access
global_route -congestion_report_file $::env(REPORTS_DIR)/congestion.rpt -congestion_iterations 30 -verbose -allow_congestion

set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3

write_guides $::env(RESULTS_DIR)/route.guide
orfs_write_db $::env(RESULTS_DIR)/5_1_grt.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_1_grt.sdc
