set level $::env(FLAT_LEVEL)
set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set run "$level $mode $corner"

set missing {}
foreach file [concat $::env(FLAT_LIBERTY) $::env(FLAT_NETLISTS) $::env(FLAT_SPEF) $::env(FLAT_SDC)] {
    if {![file readable $file]} {
        lappend missing $file
    }
}
if {[llength $missing]} {
    puts "$run: missing [join $missing {, }]"
    exit 1
}

# design, the top linked flat with every partition copy
foreach lib $::env(FLAT_LIBERTY) {
    read_liberty $lib
}
foreach netlist $::env(FLAT_NETLISTS) {
    read_verilog $netlist
}
link_design $level

# A module that no netlist defines is linked as a black box, with no liberty cell.
set unlinked {}
foreach inst [get_cells -hierarchical *] {
    if {![get_property $inst is_hierarchical] && [get_property $inst liberty_cell] eq "NULL"} {
        lappend unlinked [get_full_name $inst]
    }
}
set partitions [lsort [lmap inst [get_cells -quiet -filter "ref_name == pmr_tap" *] {get_full_name $inst}]]

# parasitics: the level's own nets, then each partition copy's
proc read_parasitics {} {
    lassign $::env(FLAT_SPEF) own partition
    read_spef $own
    foreach instance $::partitions {
        read_spef -path $instance $partition
    }
}
read_parasitics

# constraints as the sign-off run reads them
set ::env(SIGNOFF_MODE) $mode
unset -nocomplain ::env(PMR_SCAN_EN_FREE)
set ::clock_tree_built 1

# Port budgets count from the mean clock arrival of the level's own registers, as in
# sign-off, which times each partition by its Liberty. Linked flat, the partitions'
# registers would join that mean and move every budget, so the SDC's helper sees only
# the level's own registers while the constraints are read.
rename ::sta::all_registers ::sta::all_registers_flat
proc ::sta::all_registers {args} {
    return [lmap found [::sta::all_registers_flat {*}$args] {
        if {[lindex [split [get_full_name $found] /] 0] in $::partitions} {
            continue
        }
        set found
    }]
}
read_sdc $::env(FLAT_SDC)
rename ::sta::all_registers ""
rename ::sta::all_registers_flat ::sta::all_registers
set_propagated_clock [all_clocks]
set_operating_conditions -analysis_type on_chip_variation
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1

# The SDC asks for clock arrivals, after which the timer keeps each net's reduced
# model and misses the port loads set later, so the parasitics are read again.
read_parasitics
