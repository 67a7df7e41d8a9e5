source [file join [file dirname [file normalize [info script]]] stage.tcl]
set out_dir $::env(TOP_ECO_DIR)
set from $::env(TOP_ECO_FROM)
set fill_cells $::env(TOP_FILL_CELLS)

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
    foreach inst [own_cells] {
        if {[[$inst getMaster] getName] ni $::fill_cells} {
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
    set in [open $::env(TOP_SDC)]
    set text [read $in]
    close $in
    if {![regexp -line {^set_max_transition ([\d.]+) \[current_design\]} $text -> data]
            || ![regexp -line {^set_max_transition -clock_path ([\d.]+) \[all_clocks\]} $text -> clock]} {
        error "eco: no transition limits in $::env(TOP_SDC)"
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

# Extraction drops the router's patches from the database, so the parasitics are
# written in a session of their own, and the repair reads them back.
if {$::env(TOP_ECO_STEP) eq "extract"} {
    open_stage $from
    read_extracted $out_dir/before.spef
    write_figures $out_dir/before.txt
    stage_summary eco_before $out_dir/before_timing.rpt
    exit
}

open_stage $from
foreach corner {slow fast} {
    read_spef -corner $corner $out_dir/before_$corner.spef
}
transition_limits $::env(ECO_SLEW_TARGET)
stage_summary eco_start $out_dir/start_timing.rpt
if {![violated]} {
    utl::info FLW 980 "eco: setup, hold, slew and capacitance within their targets, the database stands"
    exit
}

# cells and connections as routed
set block [ord::get_db_block]
lift_fence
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
# the extraction stop it (EST-0104). It then sees no wire on the nets that it makes: a
# buffer that it put on a fanout counted with antenna diodes (sg13g2_buf_1) drove 354 fF
# of routed wire. A driver over its slew or capacitance limit therefore takes a stronger
# cell of its footprint first, which keeps its wires, and buffering is left for what
# that cannot mend.
proc electrical_violators {} {
    set report $::out_dir/violators.rpt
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
        if {$stronger > $size && $candidate ne "NULL" && [$candidate getName] ni $::env(TOP_DONT_USE)} {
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
    return [llength $left]
}

# The free site nearest (x, y) for inst, on a row and clear of fixed cells, hard
# blockages and cells on a partition's nets, where inst is placed FIRM. Other cells
# there are moved by legalization, up to 100 um in this full stretch of the fence. A
# register so moved behind a partition output gave 1.02 ns of slew, so cells on the
# partitions' nets stay.
proc hold_on_site {inst x y} {
    set block [ord::get_db_block]
    set width [[$inst getMaster] getWidth]
    set reach [um 20]
    set fixed {}
    foreach other [$block getInsts] {
        if {$other eq $inst} {
            continue
        }
        set box [$other getBBox]
        if {[$box xMax] <= $x - $reach || [$box xMin] >= $x + $reach
                || [$box yMax] <= $y - $reach || [$box yMin] >= $y + $reach} {
            continue
        }
        set stays [$other isFixed]
        foreach iterm [$other getITerms] {
            set net [$iterm getNet]
            if {$stays || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
                continue
            }
            foreach pin [$net getITerms] {
                if {[[[$pin getInst] getMaster] isBlock]} {
                    set stays 1
                    break
                }
            }
        }
        if {$stays} {
            lappend fixed [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    foreach blockage [$block getBlockages] {
        set box [$blockage getBBox]
        if {![$blockage isSoft]} {
            lappend fixed [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    set best {}
    foreach row [$block getRows] {
        set box [$row getBBox]
        set row_y [$box yMin]
        if {abs($row_y - $y) > $reach || [$box xMax] < $x - $reach || [$box xMin] > $x + $reach} {
            continue
        }
        set origin_x [lindex [$row getOrigin] 0]
        set site [[$row getSite] getWidth]
        set first [expr {$origin_x + (($x - $reach - $origin_x) / $site) * $site}]
        for {set site_x [expr {max($first, [$box xMin])}]} {$site_x + $width <= min($x + $reach, [$box xMax])} {incr site_x $site} {
            set distance [expr {abs($site_x - $x) + abs($row_y - $y)}]
            if {$best ne {} && $distance >= [lindex $best 0]} {
                continue
            }
            set clear 1
            foreach shape $fixed {
                lassign $shape x0 y0 x1 y1
                if {$site_x < $x1 && $site_x + $width > $x0 && $row_y < $y1 && [$box yMax] > $y0} {
                    set clear 0
                    break
                }
            }
            if {$clear} {
                set best [list $distance $site_x $row_y [$row getOrient]]
            }
        }
    }
    if {$best eq {}} {
        utl::warn FLW 988 "eco: no free site within 20 um for [$inst getName], left to legalization"
        return
    }
    lassign $best distance site_x row_y orient
    $inst setOrient $orient
    $inst setLocation $site_x $row_y
    $inst setPlacementStatus FIRM
    lappend ::held_buffers $inst
}

# A pin over its limit on a net that a partition drives cannot be mended at the driver.
# The net gets a buffer at the fence's edge nearest the partition's pin, which takes
# every load of the top, its antenna diode included (placed 214 um from the pin in one
# run), so that the partition drives only the short stretch to the fence. The buffer
# is of the size that placement gives the partitions' outputs. The fence is full
# beside the partitions' pins, where the legalizer moved such buffers 75 to 160 um
# away and left the partition a longer wire than before (0.880 ns against 0.87 in one
# run). Each buffer is therefore held on the free site nearest its spot, and the cells
# under it make way.
proc buffer_partition_outputs {} {
    set fence [lindex [lindex $::fence_regions 0] 2 0]
    lassign $fence fx0 fy0 fx1 fy1
    set nets {}
    foreach name [electrical_violators] {
        set iterm [find_iterm $name]
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL" || [[$iterm getNet] isDoNotTouch]} {
            continue
        }
        set net [$iterm getNet]
        foreach other [$net getITerms] {
            if {[$other isOutputSignal] && [[[$other getInst] getMaster] isBlock]} {
                dict set nets [$net getName] [list $net $other]
            }
        }
    }

    # A net already buffered here keeps its routed parasitics until the route, so it
    # still reads as a violator, and a second buffer would only lengthen it.
    foreach name [dict keys $nets] {
        lassign [dict get $nets $name] net driver
        foreach load [$net getITerms] {
            if {[string match eco_partition_buffer_* [[$load getInst] getName]]} {
                dict unset nets $name
                break
            }
        }
    }
    set count 0
    dict for {name entry} $nets {
        lassign $entry net driver
        set loads {}
        set load_iterm {}
        foreach load [$net getITerms] {
            set master [[$load getInst] getMaster]
            if {[$load isInputSignal] && [$master isCore]} {
                lappend loads [sta::find_pin [$load getName]]
                set load_iterm $load
            }
        }
        if {![llength $loads]} {
            continue
        }
        lassign [$driver getAvgXY] found x y
        set x [to_um [expr {min(max($x, $fx0 + 2000), $fx1 - 2000)}]]
        set y [to_um [expr {min(max($y, $fy0 + 4000), $fy1 - 8000)}]]
        insert_buffer -buffer_cell $::env(TOP_PORT_BUFFER) -load_pins $loads -location [list $x $y] \
            -buffer_name eco_partition_buffer_$count -net_name eco_partition_net_$count
        foreach iterm [[$load_iterm getNet] getITerms] {
            if {[$iterm isOutputSignal]} {
                hold_on_site [$iterm getInst] [um $x] [um $y]
            }
        }
        incr count
    }
    utl::info FLW 985 "eco: $count partition outputs buffered at the fence"
}

# Buffering runs only for drivers that sizing left over. A violator whose driver is
# fixed, such as a partition's output, gives buffering nothing to mend, and the
# buffering pass then split the nets that the router's antenna diodes take over the
# fanout limit (sign-off counts a diode as capacitance, not fanout) with sg13g2_buf_1
# cells that see none of the routed wire: in one run three pins at 0.89 ns behind a
# partition output became twenty, up to 1.15 ns, after the ECO's route.
proc repair_extracted {{buffering 1}} {
    buffer_partition_outputs
    if {[size_drivers] > 0 && $buffering} {
        unset_case_analysis [get_ports test_mode]
        repair_design -match_cell_footprint -cap_margin 10 -max_wire_length $::env(TOP_MAX_WIRE_LENGTH)
        set_case_analysis 0 [get_ports test_mode]
    }
}

source $flow_dir/route_layers.tcl
global_route -start_incremental
set held_buffers {}
repair_extracted
repair_timing -setup -setup_margin $::env(TOP_SETUP_MARGIN) -repair_tns 100 -sequence $::env(TOP_SETUP_MOVES)
repair_timing -hold -hold_margin $::env(ECO_HOLD_TARGET)
# The hold buffers' nets have no global route yet, and electrical repair stopped on one
# of them in the partition's ECO (RSZ-0074), so what is left after hold repair is only
# sized, or buffered at the fence where a partition drives it.
repair_extracted 0

# only new and resized cells move, and the cells under a held buffer
set held_boxes [lmap inst $held_buffers {$inst getBBox}]
set locked {}
foreach inst [own_cells] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $cells_before $name]
            || [lindex [dict get $cells_before $name] 0] ne [[$inst getMaster] getName]} {
        continue
    }
    set box [$inst getBBox]
    set under 0
    foreach held $held_boxes {
        if {[$box xMin] < [$held xMax] && [$box xMax] > [$held xMin] && [$box yMin] < [$held yMax] && [$box yMax] > [$held yMin]} {
            set under 1
            break
        }
    }
    if {!$under} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
legalize
foreach inst [concat $locked $held_buffers] {
    $inst setPlacementStatus PLACED
}
utl::info FLW 989 "eco: [llength $held_buffers] partition output buffers held beside their pins"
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
global_route -end_incremental -allow_congestion -congestion_report_file $out_dir/congestion.rpt

# plain fill ahead of the router, as in the routing stage
filler_placement $fill_cells
check_placement -verbose

proc route {} {
    detailed_route -output_drc $::out_dir/drc.rpt -output_maze $::out_dir/maze.log -drc_report_iter_step 5 -verbose 1
}
route

# diodes as in the routing stage, with the fill out of the way and the trunk released
set round 0
while {[check_antennas] && $round < $::env(TOP_ANTENNA_ROUNDS)} {
    incr round
    remove_fillers
    set held {}
    foreach net [$block getNets] {
        if {[$net isDoNotTouch]} {
            $net setDoNotTouch 0
            lappend held $net
        }
    }
    # The cells that made way for a held buffer can leave a tile over capacity, and
    # a congested route of the diodes' nets stops the router (DRT-0352).
    repair_antennas $::env(TOP_DIODE) -allow_congestion
    foreach net $held {
        $net setDoNotTouch 1
    }
    filler_placement $fill_cells
    global_connect
    check_placement -verbose
    route
}
utl::info FLW 983 "eco: $round rounds of antenna repair"
check_antennas -report_file $out_dir/antennas.rpt
global_connect
restore_fence
write_db $out_dir/final.odb

set drc 0
set report [open $out_dir/drc.rpt]
foreach line [split [read $report] "\n"] {
    if {[string match "violation type:*" $line]} {
        incr drc
    }
}
close $report
read_extracted $out_dir/after.spef
write_figures $out_dir/after.txt $drc
stage_summary eco_after $out_dir/after_timing.rpt
