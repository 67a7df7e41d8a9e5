source $::env(SCRIPTS_DIR)/util.tcl
set ::env(CORNERS) slow
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(REPORT_ODB)
unset -nocomplain ::env(PMR_SCAN_EN_FREE)
set ::env(SIGNOFF_MODE) func
read_sdc $::env(PMR_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

set report $::env(REPORT_DIR)
file mkdir $report

utl::redirectFileBegin $report/placed_timing.rpt
report_tns -digits 3
report_wns -digits 3
report_worst_slack -max -digits 3
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -format end -digits 3
utl::redirectFileEnd

utl::redirectFileBegin $report/placed_paths.rpt
report_checks -path_delay max -group_path_count 5 -endpoint_path_count 1 -fields {fanout cap slew} -digits 3
utl::redirectFileEnd

utl::redirectFileBegin $report/placed_area.rpt
report_design_area
utl::redirectFileEnd
