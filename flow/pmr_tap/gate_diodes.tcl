# A diode beside each gate that an input port drives, and beside each SRAM input. The
# top's check cannot see the gates behind the abstract, and the top's wires can join
# them below the layer at which the diode at the port joins, so a gate gets its own
# diode, joined through the lowest metal whatever either level routes above. An SRAM's
# own wire behind an input takes up to 41% of the limit, which repair_antennas does not
# count in full. Inputs tied off by a tie cell are left out.
#
# Most of the ports' gates are hold delay cells in crowded logic, where the legalizer
# moved diodes up to 120 um from their gates and global route overflowed on the wires to
# them. Each diode therefore takes the free gap nearest its gate, fixed there, within
# 20 um of a gate or 100 um of an SRAM pin, whose halo keeps cells 40 um away. The hold
# delay cells packed behind the east pins have no such gap, so a gate there moves up to
# 120 um into a gap that holds it and its diode side by side. A gate with neither is
# reported and left without.

# The free gap of a row nearest (x, y) that holds a width of needed, within reach,
# as {distance row x y}, or empty.
proc diode_gap {x y reach needed} {
    lassign $::gate_diode_grid base height
    set best {}
    set candidates {}
    set low [expr {max(0, ($y - $reach - $base) / $height)}]
    set high [expr {($y + $reach - $base) / $height}]
    for {set level $low} {$level <= $high} {incr level} {
        set row_y [expr {$base + $level * $height}]
        if {[dict exists $::gate_diode_rows $row_y]} {
            lappend candidates {*}[dict get $::gate_diode_rows $row_y]
        }
    }
    foreach entry $candidates {
        lassign $entry row x0 y0 x1 y1
        set row_distance [expr {abs(($y0 + $y1) / 2 - $y)}]
        if {$row_distance > $reach} {
            continue
        }
        set origin_x [lindex [$row getOrigin] 0]
        set site [[$row getSite] getWidth]
        set start $x0
        set stretches [expr {[dict exists $::gate_diode_taken $row] ? [dict get $::gate_diode_taken $row] : {}}]
        foreach stretch [concat $stretches [list [list $x1 $x1]]] {
            lassign $stretch stretch_x0 stretch_x1
            set end [expr {min($stretch_x0, $x1)}]
            set first [expr {$origin_x + (($start - $origin_x + $site - 1) / $site) * $site}]
            set last [expr {$origin_x + (($end - $needed - $origin_x) / $site) * $site}]
            if {$first <= $last} {
                set wanted [expr {$origin_x + (($x - $needed / 2 - $origin_x) / $site) * $site}]
                set gap_x [expr {min(max($wanted, $first), $last)}]
                set distance [expr {$row_distance + abs($gap_x + $needed / 2 - $x)}]
                if {$distance <= $reach && ($best eq {} || $distance < [lindex $best 0])} {
                    set best [list $distance $row $gap_x $y0]
                }
            }
            set start [expr {max($start, $stretch_x1)}]
        }
    }
    return $best
}

proc gate_diodes {prefix} {
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster $::env(PMR_PORT_DIODE)]
    set width [$master getWidth]
    set cell_reach [ord::microns_to_dbu 20.0]
    set macro_reach [ord::microns_to_dbu 100.0]

    # gates on the ports' nets
    set gates {}
    foreach bterm [$block getBTerms] {
        set net [$bterm getNet]
        if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
            continue
        }
        foreach iterm [$net getITerms] {
            set cell [[$iterm getInst] getMaster]
            if {[$iterm isInputSignal] && [$cell isCore] && [$cell getType] ne "CORE_ANTENNACELL"} {
                lappend gates [list $iterm $cell_reach]
            }
        }
    }

    # SRAM inputs driven by logic
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} {
            continue
        }
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {![$iterm isInputSignal] || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
                continue
            }
            set tied 0
            foreach other [$net getITerms] {
                if {[$other isOutputSignal] && [string match "*tie*" [[[$other getInst] getMaster] getName]]} {
                    set tied 1
                }
            }
            if {!$tied} {
                lappend gates [list $iterm $macro_reach]
            }
        }
    }

    # taken stretches of each row: cells and hard blockages. The rows stand on one grid
    # of heights, so a shape finds its rows by its y range.
    set rows {}
    set base {}
    foreach row [$block getRows] {
        set box [$row getBBox]
        dict lappend rows [$box yMin] [list $row [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        set height [$box dy]
        set base [expr {$base eq {} ? [$box yMin] : min($base, [$box yMin])}]
    }
    set taken {}
    set shapes {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] ne "NONE"} {
            lappend shapes [$inst getBBox]
        }
    }
    foreach blockage [$block getBlockages] {
        if {![$blockage isSoft]} {
            lappend shapes [$blockage getBBox]
        }
    }
    foreach box $shapes {
        set low [expr {max(0, ([$box yMin] - $base) / $height)}]
        set high [expr {([$box yMax] - 1 - $base) / $height}]
        for {set level $low} {$level <= $high} {incr level} {
            set row_y [expr {$base + $level * $height}]
            if {![dict exists $rows $row_y]} {
                continue
            }
            foreach entry [dict get $rows $row_y] {
                lassign $entry row x0 y0 x1 y1
                if {[$box xMin] < $x1 && [$box xMax] > $x0} {
                    dict lappend taken $row [list [$box xMin] [$box xMax]]
                }
            }
        }
    }
    dict for {row stretches} $taken {
        dict set taken $row [lsort -integer -index 0 $stretches]
    }

    set ::gate_diode_rows $rows
    set ::gate_diode_taken $taken
    set ::gate_diode_grid [list $base $height]
    set move_reach [ord::microns_to_dbu 120.0]
    set added 0
    set kept 0
    set moves 0
    set missed {}
    foreach gate $gates {
        lassign $gate iterm reach
        set net [$iterm getNet]
        lassign [$iterm getAvgXY] found x y

        # a gate keeps a diode of its net that already stands within reach
        set covered 0
        foreach other [$net getITerms] {
            if {[[[$other getInst] getMaster] getType] ne "CORE_ANTENNACELL"} {
                continue
            }
            lassign [[$other getInst] getLocation] diode_x diode_y
            if {abs($diode_x - $x) + abs($diode_y - $y) <= $reach} {
                set covered 1
                break
            }
        }
        if {$covered} {
            incr kept
            continue
        }

        # the nearest free gap on the site grid, else a gap for the gate and its diode
        # side by side, where the gate moves
        set best [diode_gap $x $y $reach $width]
        set moved 0
        if {$best eq {} && $reach == $cell_reach && [[$iterm getInst] getPlacementStatus] eq "PLACED"} {
            set gate_width [[[$iterm getInst] getMaster] getWidth]
            set best [diode_gap $x $y $move_reach [expr {$width + $gate_width}]]
            set moved [expr {$best ne {}}]
        }
        if {$best eq {}} {
            lappend missed [$iterm getName]
            continue
        }
        lassign $best distance row diode_x diode_y
        if {$moved} {
            set inst [$iterm getInst]
            $inst setOrient [$row getOrient]
            $inst setLocation $diode_x $diode_y
            dict lappend ::gate_diode_taken $row [list $diode_x [expr {$diode_x + $gate_width}]]
            incr diode_x $gate_width
            incr moves
        }
        set name ${prefix}_$added
        while {[$block findInst $name] ne "NULL"} {
            append name _
        }
        set diode [odb::dbInst_create $block $master $name]
        [$diode findITerm A] connect $net
        $diode setOrient [$row getOrient]
        $diode setLocation $diode_x $diode_y
        $diode setPlacementStatus FIRM
        dict lappend ::gate_diode_taken $row [list $diode_x [expr {$diode_x + $width}]]
        dict set ::gate_diode_taken $row [lsort -integer -index 0 [dict get $::gate_diode_taken $row]]
        incr added
    }
    utl::info FLW 936 "antenna: $added gate diodes added, $moves of them beside a gate moved to make room, $kept gates with a diode in reach, [llength $missed] with no free site in reach"
    foreach name $missed {
        utl::warn FLW 937 "antenna: no free site in reach of $name"
    }
    return $added
}
