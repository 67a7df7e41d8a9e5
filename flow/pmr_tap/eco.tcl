source $::env(SCRIPTS_DIR)/load.tcl
load_design eco_from.odb eco_from.sdc

# port budgets count from the mean clock arrival, as after the tree
set ::env(SIGNOFF_MODE) func
set ::clock_tree_built 1
read_sdc $::env(PMR_SDC)
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)
set block [ord::get_db_block]
set results $::env(RESULTS_DIR)

proc write_figures {file {drc ""}} {
    set out [open $file w]
    foreach corner {slow fast} {
        set scene [sta::find_scene $corner]
        foreach {side label} {max setup min hold} {
            puts $out [format "%s_%s_wns %.3f" $label $corner [sta::time_sta_ui [sta::worst_slack_scene $scene $side]]]
            puts $out [format "%s_%s_tns %.3f" $label $corner [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene $side]]]
        }
    }
    transition_limits 1.0
    puts $out "slew [sta::max_slew_violation_count]"
    transition_limits $::env(ECO_SLEW_TARGET)
    puts $out "slew_target [sta::max_slew_violation_count]"
    puts $out "capacitance [sta::max_capacitance_violation_count]"
    puts $out "hold_target [hold_misses]"
    set cells 0
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master isCore] && [$master getName] ni $::env(FILL_CELLS)} {
            incr cells
        }
    }
    puts $out "cells $cells"
    if {$drc ne ""} {
        puts $out "drc $drc"
    }
    close $out
}

# The ECO repairs to targets inside the sign-off limits: hold slack of at least
# ECO_HOLD_TARGET at both corners, and transitions within ECO_SLEW_TARGET of each limit
# of the constraints, so that a slightly different route does not fail sign-off.
proc transition_limits {fraction} {
    set in [open $::env(PMR_SDC)]
    set text [read $in]
    close $in
    if {![regexp -line {^set_max_transition ([\d.]+) \[current_design\]} $text -> data]
            || ![regexp -line {^set_max_transition -clock_path ([\d.]+) \[all_clocks\]} $text -> clock]} {
        error "eco: no transition limits in $::env(PMR_SDC)"
    }
    set_max_transition [expr {$fraction * $data}] [current_design]
    set_max_transition -clock_path [expr {$fraction * $clock}] [all_clocks]
}

proc hold_misses {} {
    set endpoints {}
    foreach corner {slow fast} {
        foreach path [find_timing_paths -path_delay min -corner $corner -group_path_count 100000 \
                -endpoint_path_count 1 -slack_max [expr {$::env(ECO_HOLD_TARGET) - 1e-6}]] {
            dict set endpoints [get_full_name [get_property $path endpoint]] 1
        }
    }
    return [dict size $endpoints]
}

proc violated {} {
    foreach corner {slow fast} {
        set scene [sta::find_scene $corner]
        if {[sta::worst_slack_scene $scene max] < 0
                || [sta::time_sta_ui [sta::worst_slack_scene $scene min]] < $::env(ECO_HOLD_TARGET)} {
            return 1
        }
    }
    return [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] > 0}]
}

# Extraction as sign-off runs it: the kit's nominal rules, cut resistance from the
# technology LEF in place of the flow's tenth, and capacitance scaled by 1.12 at slow
# and 0.88 at fast. Extraction drops the router's patches from the database, so it runs
# in a session of its own, or after the database is written.
proc extract_corners {stem} {
    set lef [open $::env(TECH_LEF)]
    set layer ""
    set cut 0
    foreach line [split [read $lef] "\n"] {
        set line [regsub {#.*} $line ""]
        if {[regexp {^\s*LAYER\s+(\w+)} $line -> layer]} {
            set cut 0
        } elseif {$layer ne "" && [regexp {^\s*END\s+(\w+)} $line -> ended] && $ended eq $layer} {
            set layer ""
        } elseif {$layer ne "" && [regexp {^\s*TYPE\s+CUT\M} $line]} {
            set cut 1
        } elseif {$layer ne "" && $cut && [regexp {^\s*RESISTANCE\s+([\d.eE+-]+)} $line -> ohms]} {
            [[ord::get_db_tech] findLayer $layer] setResistance $ohms
        }
    }
    close $lef
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/IHP_rcx_patterns.rules
    write_spef $stem.spef
    set in [open $stem.spef]
    set text [read $in]
    close $in
    foreach {corner scale} {slow 1.12 fast 0.88} {
        set out [open ${stem}_$corner.spef w]
        puts -nonewline $out [regsub {\*C_UNIT 1 PF} $text "*C_UNIT $scale PF"]
        close $out
    }
}

proc read_extracted {stem} {
    foreach corner {slow fast} {
        read_spef -corner $corner ${stem}_$corner.spef
    }
}

proc report_stage {stem} {
    report_worst_slack -max -digits 3
    report_worst_slack -min -digits 3
    report_tns -digits 3
    report_check_types -max_slew -max_capacitance -max_fanout -violators > ${stem}_electrical.rpt
    report_checks -path_delay max -corner slow -group_path_count 3 -format full_clock_expanded \
        -fields {slew cap fanout} -digits 3 > ${stem}_setup.rpt
    report_checks -path_delay min -corner fast -group_path_count 3 -format full_clock_expanded \
        -digits 3 > ${stem}_hold.rpt
}

if {$::env(TAP_ECO_STEP) eq "extract"} {
    extract_corners $results/eco_before
    read_extracted $results/eco_before
    write_figures $results/eco_before.txt
    report_stage $::env(REPORTS_DIR)/eco_before
    exit
}

read_extracted $results/eco_before
transition_limits $::env(ECO_SLEW_TARGET)
report_stage $::env(REPORTS_DIR)/eco_start
if {![violated]} {
    utl::info FLW 980 "eco: setup, hold, slew and capacitance within their targets, the database stands"
    exit
}

# cells and connections as routed
remove_fillers
set cells_before {}
foreach inst [$block getInsts] {
    dict set cells_before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}
proc connections {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        lappend pins [$iterm getName]
    }
    foreach bterm [$net getBTerms] {
        lappend pins [$bterm getName]
    }
    return [lsort $pins]
}
set nets_before {}
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
        dict set nets_before [$net getName] [connections $net]
    }
}

# Repair reads the extracted wires and estimates none of its own, since estimates over
# the extraction stop it (EST-0104). It then sees no wire on the nets that it makes: at
# the top, a buffer that it put on a fanout counted with antenna diodes (sg13g2_buf_1)
# drove 354 fF of routed wire. A driver over its slew or capacitance limit therefore
# takes a stronger cell of its footprint first, which keeps its wires, and buffering is
# left for what that cannot mend. Without estimates repair also limits wire length
# itself, which the extraction already judges, so that limit is lifted.
proc electrical_violators {} {
    set report $::env(REPORTS_DIR)/eco_violators.rpt
    report_check_types -max_slew -max_capacitance -violators > $report
    set in [open $report]
    set pins {}
    foreach line [split [read $in] "\n"] {
        if {[string match "*(VIOLATED)" $line]} {
            lappend pins [lindex $line 0]
        }
    }
    close $in
    return [lsort -unique $pins]
}

proc find_iterm {name} {
    foreach candidate [list $name [string map {[ \\[ ] \\]} $name]] {
        set iterm [[ord::get_db_block] findITerm $candidate]
        if {$iterm ne "NULL"} {
            return $iterm
        }
    }
    return NULL
}

proc stronger_cell {master} {
    if {![regexp {^(.*_)(\d+)$} [$master getName] -> base size]} {
        return NULL
    }
    foreach stronger {2 4 8 16} {
        set candidate [[ord::get_db] findMaster $base$stronger]
        if {$stronger > $size && $candidate ne "NULL" && [$candidate getName] ni $::env(DONT_USE_CELLS)} {
            return $candidate
        }
    }
    return NULL
}

# Cells that drive a pin over its slew or capacitance limit. The trunk and other fixed
# cells stay as placed.
proc violating_drivers {} {
    set drivers {}
    foreach name [electrical_violators] {
        set iterm [find_iterm $name]
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
            continue
        }
        set net [$iterm getNet]
        if {[$net isDoNotTouch]} {
            continue
        }
        foreach other [$net getITerms] {
            if {[$other isOutputSignal] && ![[$other getInst] isFixed]} {
                dict set drivers [[$other getInst] getName] [$other getInst]
            }
        }
    }
    return [dict values $drivers]
}

proc size_drivers {} {
    set original {}
    for {set pass 0} {$pass < 4} {incr pass} {
        set stepped 0
        foreach inst [violating_drivers] {
            set stronger [stronger_cell [$inst getMaster]]
            if {$stronger eq "NULL"} {
                continue
            }
            if {![dict exists $original $inst]} {
                dict set original $inst [$inst getMaster]
            }
            $inst swapMaster $stronger
            incr stepped
        }
        if {!$stepped} {
            break
        }
    }

    # a driver that no size mends goes back to its own cell, and to buffering
    set left [violating_drivers]
    set mended 0
    dict for {inst master} $original {
        if {$inst in $left} {
            $inst swapMaster $master
        } else {
            incr mended
        }
    }
    utl::info FLW 984 "eco: $mended drivers a size stronger, [llength $left] left to buffering"
}

proc repair_extracted {{buffering 1}} {
    size_drivers
    if {$buffering && [llength [electrical_violators]]} {
        # repair passes over a constant net, so the case on test_mode is lifted
        unset_case_analysis [get_ports test_mode]
        repair_design -cap_margin 10 -max_wire_length 10000
        set_case_analysis 0 [get_ports test_mode]
    }
}

source [file dirname [info script]]/global_route.tcl
global_route -start_incremental
repair_extracted
repair_timing_helper -setup
repair_timing_helper -hold
# The hold buffers' nets have no global route yet, and electrical repair stopped on one
# of them (RSZ-0074), so what is left after hold repair is only sized.
repair_extracted 0

# a hold buffer on a port's net is a new gate there
source [file dirname [info script]]/gate_diodes.tcl
gate_diodes eco_gate_diode

# only new and resized cells move
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $cells_before $name]
            && [lindex [dict get $cells_before $name] 0] eq [[$inst getMaster] getName]} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
check_placement -verbose
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
global_connect

# Every net on a new, resized or moved cell, and every net whose pins changed, is routed
# again. A removed buffer leaves its wires on the net that absorbs its loads.
set touched {}
set changed 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $cells_before $name] && [dict get $cells_before $name] eq
            [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]} {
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
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
        continue
    }
    set name [$net getName]
    if {![dict exists $nets_before $name] || [dict get $nets_before $name] ne [connections $net]} {
        dict set touched $name $net
    }
}
# The clock nets above the leaves carry a non-default rule. Left routed, the router
# rerouted some of them anyway and left 42 open (clk among them) with minimum-area
# markers, while it reported no violation, so their wires go too and they route afresh.
foreach net [$block getNets] {
    if {[$net getNonDefaultRule] ne "NULL"} {
        dict set touched [$net getName] $net
    }
}
set removed 0
dict for {name entry} $cells_before {
    if {[$block findInst $name] eq "NULL"} {
        incr removed
    }
}
utl::info FLW 981 "eco: $changed cells new, resized or moved, $removed removed, [dict size $touched] nets to route again"
if {$changed == 0 && $removed == 0 && [dict size $touched] == 0} {
    utl::info FLW 982 "eco: repair changed nothing, the database stands"
    exit
}
dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
global_route -end_incremental -allow_congestion -congestion_report_file $::env(REPORTS_DIR)/eco_congestion.rpt

# plain fill ahead of the router, then the antenna rounds of the routing stage
filler_placement $::env(FILL_CELLS)
check_placement -verbose
proc route {} {
    detailed_route -output_drc $::env(REPORTS_DIR)/eco_drc.rpt -output_maze $::env(RESULTS_DIR)/eco_maze.log -verbose 1
}
route
set round 0
while {[check_antennas] && $round < $::env(PMR_ANTENNA_ROUNDS)} {
    incr round
    remove_fillers
    repair_antennas
    filler_placement $::env(FILL_CELLS)
    check_placement -verbose
    route
}
utl::info FLW 983 "eco: $round rounds of antenna repair"
global_connect

# the flow's finishing steps take the routed database under its own name
orfs_write_db $results/5_route.odb
orfs_write_sdc $results/5_route.sdc

set drc 0
set report [open $::env(REPORTS_DIR)/eco_drc.rpt]
foreach line [split [read $report] "\n"] {
    if {[string match "violation type:*" $line]} {
        incr drc
    }
}
close $report
extract_corners $results/eco_after
read_extracted $results/eco_after
write_figures $results/eco_after.txt $drc
report_stage $::env(REPORTS_DIR)/eco_after
