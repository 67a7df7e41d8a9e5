set layout_dir $::env(V02_LAYOUT_DIR)
set flow_dir [file normalize [file join [file dirname [info script]] .. flow pmr_top]]
set platform $::env(TOP_PLATFORM)

proc changed_names {} {
    set in [open $::layout_dir/changed_nets.txt]
    set names {}
    foreach line [split [read $in] "\n"] {
        set name [string trim $line]
        if {$name ne ""} {
            lappend names $name
        }
    }
    close $in
    if {![llength $names]} {
        utl::error FLW 1010 "route changed: no net in $::layout_dir/changed_nets.txt"
    }
    return [lsort -unique $names]
}

# a name as the database has it or as the netlist writes it
proc find_net {block name} {
    foreach candidate [list $name [string map {[ \\[ ] \\]} $name]] {
        set net [$block findNet $candidate]
        if {$net ne "NULL"} {
            return $net
        }
    }
    return NULL
}

# changed nets by name, less those that the patch removed
proc changed_nets {} {
    set block [ord::get_db_block]
    set changed {}
    foreach name [changed_names] {
        set net [find_net $block $name]
        if {$net eq "NULL"} {
            utl::warn FLW 1011 "route changed: $name is not in the patched design"
            continue
        }
        if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} {
            utl::error FLW 1012 "route changed: $name is a special or supply net"
        }
        dict set changed [$net getName] $net
    }
    return $changed
}

proc read_patched_def {} {
    read_lef $::platform/lef/sg13g2_tech.lef
    read_lef $::platform/lef/sg13g2_stdcell.lef
    read_lef $::env(TAP_LEF)
    read_def $::layout_dir/patched.def
}

proc drop_wire {net} {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}

set path_itr [odb::dbWirePathItr]
set wire_path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
set decoder [odb::dbWireDecoder]

# Each held box is cut back along its length by half its width, with its direction
# given, because the detailed router reads a special wire's box as a path and extends
# it by that much at both ends. Drawn as they stand, the held Metal2 wires grew 0.1 um
# at each end and closed the access to a pin beside one.
proc held_box {swire layer x0 y0 x1 y1} {
    if {[info exists ::env(V02_HELD_AS_DRAWN)]} {
        odb::dbSBox_create $swire $layer $x0 $y0 $x1 $y1 NONE
        return
    }
    set dx [expr {$x1 - $x0}]
    set dy [expr {$y1 - $y0}]
    if {$dx >= $dy} {
        set half [expr {$dy / 2}]
        odb::dbSBox_create $swire $layer [expr {$x0 + $half}] $y0 [expr {$x1 - $half}] $y1 NONE \
            $odb::dbSBox_HORIZONTAL
    } else {
        set half [expr {$dx / 2}]
        odb::dbSBox_create $swire $layer $x0 [expr {$y0 + $half}] $x1 [expr {$y1 - $half}] NONE \
            $odb::dbSBox_VERTICAL
    }
}

# The path iterator skips the router's patches (RECT). The decoder finds them, and
# their four offsets from the last point follow the opcode in the wire's data.
proc hold_net {net} {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        set swire [odb::dbSWire_create $net ROUTED]
        $::path_itr begin $wire
        while {[$::path_itr getNextPath $::wire_path]} {
            while {[$::path_itr getNextShape $::path_shape]} {
                set shape [$::path_shape cget -shape]
                if {[$shape isVia]} {
                    set via [$shape getTechVia]
                    if {$via eq "NULL"} {
                        set via [$shape getVia]
                    }
                    odb::dbSBox_create $swire $via {*}[$shape getViaXY] NONE
                } else {
                    held_box $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]
                }
            }
        }
        $::decoder begin $wire
        while {[set opcode [$::decoder next]] != $odb::dbWireDecoder_END_DECODE} {
            if {$opcode == $odb::dbWireDecoder_POINT || $opcode == $odb::dbWireDecoder_POINT_EXT} {
                lassign [$::decoder getPoint] x y
            } elseif {$opcode == $odb::dbWireDecoder_RECT} {
                set id [$::decoder getJunctionId]
                lassign [lmap offset {0 1 2 3} {$wire getData [expr {$id + $offset}]}] x0 y0 x1 y1
                held_box $swire [$::decoder getLayer] [expr {$x + $x0}] [expr {$y + $y0}] \
                    [expr {$x + $x1}] [expr {$y + $y1}]
                incr ::patches
            }
        }
        odb::dbWire_destroy $wire
    }
    $net setSpecial
}

proc drc_count {report} {
    set count 0
    set in [open $report]
    foreach line [split [read $in] "\n"] {
        if {[string match "violation type:*" $line]} {
            incr count
        }
    }
    close $in
    return $count
}

# changed nets' cells and a margin
proc changed_area {changed margin} {
    set x0 1e12
    set y0 1e12
    set x1 -1e12
    set y1 -1e12
    dict for {name net} $changed {
        foreach iterm [$net getITerms] {
            set box [[$iterm getInst] getBBox]
            set x0 [expr {min($x0, [$box xMin])}]
            set y0 [expr {min($y0, [$box yMin])}]
            set x1 [expr {max($x1, [$box xMax])}]
            set y1 [expr {max($y1, [$box yMax])}]
        }
    }
    set margin [ord::microns_to_dbu $margin]
    return [list [expr {int($x0) - $margin}] [expr {int($y0) - $margin}] [expr {int($x1) + $margin}] \
        [expr {int($y1) + $margin}]]
}

set patches 0
set step $::env(V02_ROUTE_STEP)

# Every net but the changed ones is held as special wiring, since a plain detailed
# route on the routed top moves neighbours and the clock trunks whatever their wire
# type or dont_touch. The session starts from the DEF, because from the database the
# router crashed as it wrote its access points back.
if {$step eq "route"} {
    set start [clock milliseconds]
    read_patched_def
    set block [ord::get_db_block]
    set changed [changed_nets]
    set cells [llength [$block getInsts]]

    set held 0
    foreach net [$block getNets] {
        if {[$net isSpecial]} {
            continue
        }
        if {[dict exists $changed [$net getName]]} {
            drop_wire $net
            continue
        }
        hold_net $net
        incr held
    }
    utl::info FLW 1013 "route changed: $held nets held as special wiring ($patches patches), [dict size $changed] to route"

    # Antenna repair may only add jumpers, since a diode would be a new cell. Repair
    # after detailed routing found a violation on a 600 um branch and put no jumper in
    # three rounds of two minutes each, so it runs on the global route alone.
    source $flow_dir/route_layers.tcl
    global_route -allow_congestion -congestion_report_file $layout_dir/congestion.rpt
    repair_antennas -jumper_only -iterations 3
    detailed_route -output_drc $layout_dir/drc.rpt -verbose 1
    if {[llength [$block getInsts]] != $cells} {
        utl::error FLW 1015 "route changed: the cell count went from $cells to [llength [$block getInsts]]"
    }

    set out [open $layout_dir/route_summary.txt w]
    puts $out "held_nets $held"
    puts $out "routed_nets [dict size $changed]"
    puts $out "drc [drc_count $layout_dir/drc.rpt]"
    puts $out "route_seconds [expr {([clock milliseconds] - $start) / 1000.0}]"
    close $out
    write_def $layout_dir/scratch.def
}

# The router's own check must find nothing around the changed nets with every other
# net held and the rest as routed, since release 1.2 is clean there. The changed nets'
# old wires go first, as their pins moved.
if {$step eq "held-check"} {
    read_patched_def
    set block [ord::get_db_block]
    set changed [changed_nets]
    set held 0
    set index 0
    foreach net [$block getNets] {
        if {[$net isSpecial]} {
            continue
        }
        if {[dict exists $changed [$net getName]]} {
            drop_wire $net
        } elseif {[incr index] % 2} {
            hold_net $net
            incr held
        }
    }
    set area [changed_area $changed 20.0]
    set report $::env(V02_HELD_REPORT)
    drt::check_drc -box $area -output_file $report -marker_name held
    set count [drc_count $report]
    set out [open $::env(V02_HELD_SUMMARY) w]
    puts $out [format "held_check %d violations with %d of the nets held, over %s um" $count $held \
        [lmap value $area {ord::dbu_to_microns $value}]]
    close $out
    if {$count} {
        utl::error FLW 1016 "route changed: $count violations against held wiring in $report"
    }
}

# changed nets' wires from the routed DEF into the patched database
proc layer_named {layer} {
    return [[ord::get_db_tech] findLayer [$layer getName]]
}

proc block_via {via} {
    set block [ord::get_db_block]
    set found [$block findVia [$via getName]]
    if {$found ne "NULL"} {
        return $found
    }
    set found [odb::dbVia_create $block [$via getName]]
    foreach box [$via getBoxes] {
        odb::dbBox_create $found [layer_named [$box getTechLayer]] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    }
    utl::info FLW 1017 "route changed: via [$via getName] added from the routed DEF"
    return $found
}

proc copy_wire {from to} {
    set tech [ord::get_db_tech]
    set block [ord::get_db_block]
    set source [$from getWire]
    if {$source eq "NULL"} {
        return
    }
    set wire [odb::dbWire_create $to]
    set encoder [odb::dbWireEncoder]
    $encoder begin $wire
    set junctions {}
    $::decoder begin $source
    while {[set opcode [$::decoder next]] != $odb::dbWireDecoder_END_DECODE} {
        set id [$::decoder getJunctionId]
        if {$opcode == $odb::dbWireDecoder_PATH} {
            $encoder newPath [layer_named [$::decoder getLayer]] [$::decoder getWireType]
        } elseif {$opcode == $odb::dbWireDecoder_JUNCTION} {
            $encoder newPath [dict get $junctions [$::decoder getJunctionValue]] [$::decoder getWireType]
        } elseif {$opcode == $odb::dbWireDecoder_SHORT} {
            $encoder newPathShort [dict get $junctions [$::decoder getJunctionValue]] \
                [layer_named [$::decoder getLayer]] [$::decoder getWireType]
        } elseif {$opcode == $odb::dbWireDecoder_VWIRE} {
            $encoder newPathVirtualWire [dict get $junctions [$::decoder getJunctionValue]] \
                [layer_named [$::decoder getLayer]] [$::decoder getWireType]
        } elseif {$opcode == $odb::dbWireDecoder_POINT} {
            dict set junctions $id [$encoder addPoint {*}[$::decoder getPoint]]
        } elseif {$opcode == $odb::dbWireDecoder_POINT_EXT} {
            dict set junctions $id [$encoder addPoint {*}[$::decoder getPoint_ext] 0]
        } elseif {$opcode == $odb::dbWireDecoder_VIA} {
            dict set junctions $id [$encoder addVia [block_via [$::decoder getVia]]]
        } elseif {$opcode == $odb::dbWireDecoder_TECH_VIA} {
            dict set junctions $id [$encoder addTechVia [$tech findVia [[$::decoder getTechVia] getName]]]
        } elseif {$opcode == $odb::dbWireDecoder_RECT} {
            $encoder addRect {*}[lmap offset {0 1 2 3} {$source getData [expr {$id + $offset}]}]
        } elseif {$opcode == $odb::dbWireDecoder_ITERM} {
            set iterm [$::decoder getITerm]
            $encoder addITerm [[$block findInst [[$iterm getInst] getName]] findITerm [[$iterm getMTerm] getName]]
        } elseif {$opcode == $odb::dbWireDecoder_BTERM} {
            $encoder addBTerm [$block findBTerm [[$::decoder getBTerm] getName]]
        } elseif {$opcode == $odb::dbWireDecoder_RULE} {
            if {[$::decoder getRule] ne "NULL"} {
                utl::error FLW 1018 "route changed: [$from getName] has a non-default rule in the routed DEF"
            }
        }
    }
    $encoder end
    set same [expr {[$wire length] == [$source length]}]
    for {set index 0} {$same && $index < [$source length]} {incr index} {
        set same [expr {[$wire getOpcode $index] == [$source getOpcode $index]}]
    }
    if {!$same} {
        utl::error FLW 1019 "route changed: [$to getName] copied otherwise than routed"
    }
}

if {$step eq "install"} {
    read_db $layout_dir/patched.odb
    set block [ord::get_db_block]
    set changed [changed_nets]

    set routed_db [odb::dbDatabase_create]
    odb::read_lef $routed_db $platform/lef/sg13g2_tech.lef
    odb::read_lef $routed_db $platform/lef/sg13g2_stdcell.lef
    odb::read_lef $routed_db $::env(TAP_LEF)
    set routed_block [[odb::read_def [$routed_db getTech] $layout_dir/routed.def] getBlock]

    # a changed net's guides belong to its old route
    dict for {name net} $changed {
        set from [$routed_block findNet $name]
        if {$from eq "NULL"} {
            utl::error FLW 1020 "route changed: $name is not in the routed DEF"
        }
        drop_wire $net
        $net clearGuides
        copy_wire $from $net
    }
    write_db $layout_dir/final.odb

    set out [open $layout_dir/antennas.rpt w]
    set violations 0
    dict for {name net} $changed {
        set count [check_antennas -net $name]
        puts $out "$name $count"
        incr violations $count
    }
    close $out
    utl::info FLW 1021 "route changed: [dict size $changed] nets installed, $violations with antenna violations"
}

# what the DEF leaves out, one object a line, fields apart by tabs
proc fact {out args} {
    puts $out [join $args "\t"]
}

if {$step eq "facts"} {
    read_db $::env(V02_FACTS_ODB)
    set block [ord::get_db_block]
    set out [open $::env(V02_FACTS_OUT) w]
    foreach inst [$block getInsts] {
        set group [$inst getGroup]
        fact $out inst [$inst getName] [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] \
            [$inst getPlacementStatus] [$inst isDoNotTouch] [expr {$group eq "NULL" ? "-" : [$group getName]}]
    }
    foreach net [$block getNets] {
        set rule [$net getNonDefaultRule]
        set pins [lsort [concat [lmap iterm [$net getITerms] {$iterm getName}] \
            [lmap bterm [$net getBTerms] {$bterm getName}]]]
        fact $out net [$net getName] [$net getSigType] [$net isSpecial] [$net isDoNotTouch] \
            [expr {$rule eq "NULL" ? "-" : [$rule getName]}] [join $pins " "]
    }
    foreach bterm [$block getBTerms] {
        set pins {}
        foreach bpin [$bterm getBPins] {
            lappend pins [$bpin getPlacementStatus]
            foreach box [$bpin getBoxes] {
                lappend pins [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
            }
        }
        fact $out bterm [$bterm getName] [$bterm getIoType] [$bterm getSigType] [join $pins " "]
    }
    foreach region [$block getRegions] {
        set boxes [lmap box [$region getBoundaries] {list [$box xMin] [$box yMin] [$box xMax] [$box yMax]}]
        fact $out region [$region getName] [$region getRegionType] [join $boxes " "] \
            [join [lmap group [$region getGroups] {$group getName}] " "]
    }
    foreach row [$block getRows] {
        fact $out row [$row getName] [[$row getSite] getName] [$row getOrigin] [$row getOrient] \
            [$row getSiteCount] [$row getSpacing]
    }
    close $out
}
