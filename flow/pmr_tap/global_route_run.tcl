# Global route in place of the flow's own step, which stops on any overflow in its
# incremental passes (GRT-0116, GRT-0232). Each repair here is followed by detailed
# placement and an incremental route of the nets that it moved.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 4_cts.odb 4_cts.sdc
source [file dirname [info script]]/global_route.tcl

# A diode inside the partition at each input port. The top's nets reach a port on
# Metal3 and run on to the other partitions on Metal2 to Metal4, and the diodes and
# drivers on the top's side joined them only on Metal5, so at the lower layers the
# gates behind the port saw up to 1.25 mm of the top's wire with no diffusion. Joined
# beside the pin, the diode is there at every layer that reaches the port.
#
# The east pins' keep-clear band (flow/pmr_tap/pins.tcl) holds no cell, and diodes
# placed at the pins and legalized landed 60 to 120 um away in the crowded logic west
# of it, where the top's wires reached three hold buffers behind the pins on Metal4
# before the diode joined (ratios up to 425 against 200 in the kit's strict deck). The
# east ports' diodes now take fixed sites in eight columns along the band's west edge,
# each at the free site nearest its pin, and the cells there are legalized around them.
set block [ord::get_db_block]
set diode_master [[ord::get_db] findMaster $::env(PMR_PORT_DIODE)]
set diode_width [$diode_master getWidth]
set core [$block getCoreArea]
set band {}
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {![$blockage isSoft] && [$box xMax] >= [$core xMax]} {
        set band $box
    }
}
if {$band eq {}} {
    error "antenna: no keep-clear band beside the east pins"
}
set diode_columns 8
set slots {}
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box xMax] < [$band xMin] || [$box yMin] < [$band yMin] ||
        [$box yMax] > [$band yMax] + [ord::microns_to_dbu 40.0]} {
        continue
    }
    lassign [$row getOrigin] origin_x origin_y
    set site_width [[$row getSite] getWidth]
    set x [expr {$origin_x + (([$band xMin] - $origin_x - $diode_width) / $site_width) * $site_width}]
    for {set column 0} {$column < $diode_columns && $x >= [$box xMin]} {incr column} {
        lappend slots [list $x $origin_y [expr {$origin_y + [$box dy] / 2}] [$row getOrient]]
        incr x -$diode_width
    }
}
set east_ports {}
set port_diodes 0
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
        continue
    }
    set pin [$bterm getBBox]
    set pin_x [expr {([$pin xMin] + [$pin xMax]) / 2}]
    set pin_y [expr {([$pin yMin] + [$pin yMax]) / 2}]
    if {$pin_x >= [$band xMin]} {
        lappend east_ports [list $pin_y $pin_x $bterm]
        continue
    }
    # the west pins: at the pin, legalized with the rest
    set x [expr {min(max($pin_x, [$core xMin]), [$core xMax] - $diode_width)}]
    set y [expr {min(max($pin_y, [$core yMin]), [$core yMax] - [$diode_master getHeight])}]
    set diode [odb::dbInst_create $block $diode_master port_diode_$port_diodes]
    [$diode findITerm A] connect $net
    $diode setLocation $x $y
    $diode setPlacementStatus PLACED
    incr port_diodes
}
set farthest 0
foreach port [lsort -integer -index 0 $east_ports] {
    lassign $port pin_y pin_x bterm
    set best -1
    set index 0
    foreach slot $slots {
        lassign $slot x y centre_y
        set distance [expr {abs($centre_y - $pin_y) + abs($pin_x - $x)}]
        if {$best < 0 || $distance < $best_distance} {
            set best $index
            set best_distance $distance
        }
        incr index
    }
    if {$best < 0} {
        error "antenna: no free site for the diode of [$bterm getName]"
    }
    lassign [lindex $slots $best] x y centre_y orient
    set slots [lreplace $slots $best $best]
    set diode [odb::dbInst_create $block $diode_master port_diode_$port_diodes]
    [$diode findITerm A] connect [$bterm getNet]
    $diode setOrient $orient
    $diode setLocation $x $y
    $diode setPlacementStatus FIRM
    set farthest [expr {max($farthest, $best_distance)}]
    incr port_diodes
}
utl::info FLW 986 [format "antenna: %d east port diodes in the band's columns, the farthest %.1f um from its pin" \
    [llength $east_ports] [ord::dbu_to_microns $farthest]]
global_connect
detailed_placement
check_placement -verbose
utl::info FLW 935 "antenna: $port_diodes diodes at the input ports"

pin_access
global_route -congestion_report_file $::env(REPORTS_DIR)/congestion.rpt -congestion_iterations 30 -verbose -allow_congestion

set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3

# slew, capacitance and fanout on the routed wires. Sign-off read 307 fF on a coefficient
# register that these estimates kept within a fifth of the 300 fF limit, so the margin on
# capacitance is widened here to three tenths.
set_dont_use $::env(DONT_USE_CELLS)
set ::env(CAP_MARGIN) 30

# test_mode is held constant in both modes, and repair passes over a constant net,
# however wide, so the case is lifted while it runs. Left constant, the net to the
# clock gates' test enables reached 1.6 ns of slew at sign-off.
unset_case_analysis [get_ports test_mode]
repair_design_helper

# The output ports' buffers stand beside their drivers, up to 2 mm from the pins, and
# repair leaves a net to a port alone unless it is too long: the coefficient read-back
# outputs reached 1.07 ns of slew at sign-off. Wires over 1 mm get repeaters.
repair_design -verbose -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN) -match_cell_footprint \
    -max_wire_length 1000
set_case_analysis 0 [get_ports test_mode]
global_route -start_incremental
detailed_placement
global_route -end_incremental -allow_congestion -congestion_report_file $::env(REPORTS_DIR)/congestion_repair_design.rpt

# setup and hold on the routed wires
estimate_parasitics -global_routing
repair_timing_helper
global_route -start_incremental
detailed_placement
global_route -end_incremental -allow_congestion -congestion_report_file $::env(REPORTS_DIR)/congestion_repair_timing.rpt

# Sign-off read the coefficient banks' A_DIN up to 96 ps short of hold at the slow corner
# (the SRAM's hold time there is 0.94 ns), on a pin where these estimates saw more than
# 0.25 ns of slack. Each SRAM input pin within 0.5 ns of a hold miss, and far from a
# setup miss, gets a delay cell of its own at the pin.
global_route -start_incremental
set delayed 0
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getType] ne "BLOCK"} {
        continue
    }
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] eq "CLOCK"} {
            continue
        }
        set pin [get_pins [$iterm getName]]
        set hold [get_property $pin slack_min]
        set setup [get_property $pin slack_max]
        if {$hold ne "INF" && $hold < 0.5 && $setup > 2.0} {
            lassign [$iterm getAvgXY] found x y
            # without -buffer_name and -net_name insert_buffer crashes
            insert_buffer -buffer_cell sg13g2_dlygate4sd3_1 -load_pins $pin \
                -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
                -buffer_name sram_hold_dly_$delayed -net_name sram_hold_dly_net_$delayed
            incr delayed
        }
    }
}
utl::info FLW 916 "global route: $delayed SRAM inputs behind a delay cell for hold"
detailed_placement
global_route -end_incremental -allow_congestion -congestion_report_file $::env(REPORTS_DIR)/congestion_sram_hold.rpt

# diodes at the gates, after the last repair that adds a gate to a port's net
source [file dirname [info script]]/gate_diodes.tcl
global_route -start_incremental
gate_diodes gate_diode
# the places that the first pass moved gates from are free in the second
gate_diodes gate_diode_second
global_connect
check_placement -verbose
global_route -end_incremental -allow_congestion -congestion_report_file $::env(REPORTS_DIR)/congestion_gate_diodes.rpt
estimate_parasitics -global_routing

# antennas while the wires are still guides, so that the detailed router routes the
# diodes in its first pass
repair_antennas -iterations 5 -ratio_margin 20 -allow_congestion
check_placement -verbose
check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas.log

estimate_parasitics -global_routing
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators

write_guides $::env(RESULTS_DIR)/route.guide
orfs_write_db $::env(RESULTS_DIR)/5_1_grt.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_1_grt.sdc
