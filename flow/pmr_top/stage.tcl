set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/setup.tcl

# Reads a stage's database with the functional constraints and the scan enable left
# free. Port budgets count from the mean register arrival once the tree exists.
proc open_stage {odb {tree_built 1}} {
    read_db $odb
    estimate_wires
    set ::env(SIGNOFF_MODE) func
    set ::env(PMR_SCAN_EN_FREE) 1
    set ::env(PMR_OUTPUT_HOLD_MARGIN) $::env(TOP_OUTPUT_HOLD_MARGIN)
    set ::clock_tree_built $tree_built
    read_sdc $::env(TOP_SDC)
    if {$tree_built} {
        set_propagated_clock [all_clocks]
    }
    set_dont_use $::env(TOP_DONT_USE)
}

# The trunk is placed and sized by hand, so repair leaves it alone.
proc hold_trunk {} {
    foreach net [[ord::get_db_block] getNets] {
        if {[string match clk_trunk_* [$net getName]]} {
            $net setDoNotTouch 1
        }
    }
    [[[ord::get_db_block] findBTerm $::env(TOP_CLOCK_PORT)] getNet] setDoNotTouch 1
}

# The detailed placer cannot legalize a cell inside a region (DPL-0017), so the fence
# is lifted for the stage and set again before the database is written, with every
# cell that stands in it. The blockages keep new cells out of the lane and channels.
proc lift_fence {} {
    set ::fence_regions {}
    foreach region [[ord::get_db_block] getRegions] {
        set boxes [lmap box [$region getBoundaries] {list [$box xMin] [$box yMin] [$box xMax] [$box yMax]}]
        set members {}
        foreach group [$region getGroups] {
            foreach inst [$group getInsts] {
                lappend members [$inst getName]
            }
            odb::dbGroup_destroy $group
        }
        lappend ::fence_regions [list [$region getName] [$region getRegionType] $boxes $members]
        odb::dbRegion_destroy $region
    }
}

proc restore_fence {} {
    set block [ord::get_db_block]
    foreach entry $::fence_regions {
        lassign $entry name type boxes members
        set region [odb::dbRegion_create $block $name]
        $region setRegionType $type
        foreach box $boxes {
            odb::dbBox_create $region {*}$box
        }
        set group [odb::dbGroup_create $region $name]
        set added 0
        foreach inst [own_cells] {
            if {[$inst getGroup] ne "NULL" || [$inst isFixed]} {
                continue
            }
            lassign [$inst getLocation] x y
            set x [expr {$x + [[$inst getMaster] getWidth] / 2}]
            set y [expr {$y + [[$inst getMaster] getHeight] / 2}]
            foreach box $boxes {
                lassign $box x0 y0 x1 y1
                if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
                    $group addInst $inst
                    incr added
                    break
                }
            }
        }
        utl::info FLW 930 "fence: $name set again with $added cells, [llength $members] before the stage"
    }
}

proc legalize {} {
    pull_strays
    detailed_placement
    check_placement -verbose
}

# Worst slack, total negative slack and violating endpoints at each corner, as one line
# each in the log and in the stage's report.
proc stage_summary {stage report} {
    set out [open $report w]
    foreach corner {slow fast} {
        foreach {side label} {max setup min hold} {
            set scene [sta::find_scene $corner]
            set line [format "%s %s %s wns %.3f tns %.3f" $stage $label $corner \
                [sta::time_sta_ui [sta::worst_slack_scene $scene $side]] \
                [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene $side]]]
            puts $out $line
            utl::info FLW 931 $line
        }
    }
    close $out
    set stem [file rootname $report]
    report_check_types -max_slew -max_capacitance -max_fanout -violators > ${stem}_electrical.rpt
    report_checks -path_delay max -corner slow -group_path_count 3 -format full_clock_expanded \
        -fields {slew cap fanout} -digits 3 > ${stem}_setup.rpt
    report_checks -path_delay max -corner slow -group_path_count 200 -endpoint_path_count 1 -format end \
        -digits 3 >> ${stem}_setup.rpt
    report_checks -path_delay min -corner fast -group_path_count 3 -format full_clock_expanded \
        -digits 3 > ${stem}_hold.rpt
}

# Parasitics of the routed wires, as sign-off extracts them: every cut layer takes its
# resistance from the technology LEF, since the flow's layer settings leave a tenth of
# it. extract_parasitics alone annotates nothing, so the SPEF is read back for each
# corner, its capacitance scaled as sign-off scales it (max RC at slow, min RC at fast).
proc read_extracted {spef} {
    set lef [open $::platform/lef/sg13g2_tech.lef]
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
    extract_parasitics -ext_model_file $::platform/IHP_rcx_patterns.rules
    write_spef $spef
    set in [open $spef]
    set text [read $in]
    close $in
    foreach {corner scale} {slow 1.12 fast 0.88} {
        set corner_spef [file rootname $spef]_$corner.spef
        set out [open $corner_spef w]
        puts -nonewline $out [regsub {\*C_UNIT 1 PF} $text "*C_UNIT $scale PF"]
        close $out
        read_spef -corner $corner $corner_spef
    }
}

# Clock arrival at the registers of each clock, ungated and by gated tree, at each
# corner, as one line each in the log: where a route moved a tree against the others.
proc clock_spread {stage} {
    foreach clock [list $::env(TOP_CLOCK_PORT) s_axi_aclk] {
        foreach corner {slow fast} {
            set latencies [register_pins $clock $corner]
            set gated {}
            set trees {}
            foreach inst [[ord::get_db_block] getInsts] {
                set output [$inst findITerm GCLK]
                if {$output eq "NULL" || [$output getNet] eq "NULL"} {
                    continue
                }
                set times {}
                foreach pin [registers_below [$output getNet]] {
                    if {[dict exists $latencies $pin]} {
                        lappend times [dict get $latencies $pin]
                        dict set gated $pin 1
                    }
                }
                if {[llength $times]} {
                    lappend trees [mean $times]
                }
            }
            set ungated {}
            dict for {pin time} $latencies {
                if {![dict exists $gated $pin]} {
                    lappend ungated $time
                }
            }
            if {![llength $ungated]} {
                continue
            }
            set line [format "%s clock %s %s: %d ungated registers %.3f to %.3f ns, mean %.3f" \
                $stage $clock $corner [llength $ungated] [tcl::mathfunc::min {*}$ungated] \
                [tcl::mathfunc::max {*}$ungated] [mean $ungated]]
            if {[llength $trees]} {
                append line [format "; %d gated trees, means %.3f to %.3f ns" [llength $trees] \
                    [tcl::mathfunc::min {*}$trees] [tcl::mathfunc::max {*}$trees]]
            }
            utl::info FLW 945 $line
        }
    }
}
