# Electrical repair on the routed partition, on its extracted wires. The estimates that the
# repairs before routing saw put Metal5 at 0.086 fF/um, and long nets to the east pins
# came out up to 40% over the capacitance limit once extracted.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc
source [file dirname [info script]]/global_route.tcl
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)
set block [ord::get_db_block]

read_spef $::env(RESULTS_DIR)/5_route.spef
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators

# cells as routed
set before {}
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

remove_fillers
global_route -start_incremental

# Scan was stitched after the port buffers went in, so each chain's last flop drives its
# scan_out port directly. Each gets a buffer beside the port.
set buffer_master [[ord::get_db] findMaster sg13g2_buf_2]
set die [$block getDieArea]
foreach bterm [$block getBTerms] {
    if {![string match {scan_out\[*\]} [$bterm getName]]} {
        continue
    }
    set net [$bterm getNet]
    set driver [lindex [$net getITerms] 0]
    if {[llength [$net getITerms]] != 1 || ![string match sg13g2_sdf* [[[$driver getInst] getMaster] getName]]} {
        continue
    }
    set index [string trim [string range [$bterm getName] 8 end] {[]}]
    set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$index"]
    set port_net [odb::dbNet_create $block "scan_out_port_$index"]
    $bterm disconnect
    $bterm connect $port_net
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $port_net
    set pin_y [[[lindex [$bterm getBPins] 0] getBBox] yMin]
    $buffer setLocation [expr {[$die xMax] - [ord::microns_to_dbu 20.0]}] $pin_y
    $buffer setPlacementStatus PLACED
}
global_connect

# Only new and resized cells move.
foreach inst [$block getInsts] {
    if {[dict exists $before [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
    }
}
repair_design -slew_margin 10 -cap_margin 10 -verbose
detailed_placement
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED"} {
        $inst setPlacementStatus PLACED
    }
}
global_connect

# wires of every net on a new, resized or moved cell
set touched {}
set changed 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
        continue
    }
    incr changed
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
            dict set touched [$net getName] $net
        }
    }
}
dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
utl::info FLW 940 "eco: $changed cells new, resized or moved, [dict size $touched] nets to route again"
global_route -end_incremental -allow_congestion

detailed_route -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt -verbose 1
set round 0
while {[check_antennas] && $round < $::env(PMR_ANTENNA_ROUNDS)} {
    incr round
    repair_antennas
    check_placement -verbose
    detailed_route -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt -verbose 1
}
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

orfs_write_db $::env(RESULTS_DIR)/5_4_eco.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_4_eco.sdc
