set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/setup.tcl
set out_dir $::env(TOP_REPORT_DIR)

read_db $::env(TOP_REPORT_ODB)
estimate_wires

# functional mode as sign-off reads it, scan enable held, ideal clocks
unset -nocomplain ::env(PMR_SCAN_EN_FREE)
set ::env(SIGNOFF_MODE) func
read_sdc $::env(TOP_SDC)
estimate_parasitics -placement

report_checks -path_delay max -corner slow -group_path_count 5 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 3 > $out_dir/setup_slow.rpt
report_checks -path_delay max -corner slow -group_path_count 5000 -endpoint_path_count 1 -format end \
    -digits 3 > $out_dir/setup_endpoints.rpt
report_checks -path_delay min -corner fast -group_path_count 5 -digits 3 > $out_dir/hold_fast.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out_dir/electrical.rpt

proc slack {min_max} {
    return [format %.3f [sta::time_sta_ui [sta::worst_slack_cmd $min_max]]]
}

# the spare-cell groups count apart from the function's own cells
set function_cells {}
set spare_cells {}
foreach inst [own_cells] {
    if {[string match spare_* [$inst getName]]} {
        lappend spare_cells $inst
    } else {
        lappend function_cells $inst
    }
}

set summary [open $out_dir/timing.rpt w]
foreach {name value} [list \
        setup_wns_ns [slack max] \
        setup_tns_ns [format %.1f [sta::time_sta_ui [sta::total_negative_slack_cmd max]]] \
        setup_violations [sta::endpoint_violation_count max] \
        hold_wns_ns [slack min] \
        hold_violations [sta::endpoint_violation_count min] \
        own_cells [llength $function_cells] \
        own_cell_area_um2 [format %.0f [cell_area $function_cells]] \
        spare_cells [llength $spare_cells] \
        spare_cell_area_um2 [format %.0f [cell_area $spare_cells]]] {
    puts $summary "$name $value"
    puts "report: $name $value"
}
close $summary
