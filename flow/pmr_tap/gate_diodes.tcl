# A diode beside each gate that an input port drives, and beside each SRAM input. The
# top's check cannot see the gates behind the abstract, and the top's wires can join
# them below the layer at which the diode at the port joins, so a gate gets its own
# diode, joined through the lowest metal whatever either level routes above. An SRAM's
# own wire behind an input takes up to 41% of the limit, which repair_antennas does not
# count in full. Inputs tied off by a tie cell are left out. A diode counts for a gate
# within 20 um of it, or 100 um of an SRAM pin, whose halo keeps cells 40 um away.
proc gate_diodes {prefix} {
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster $::env(PMR_PORT_DIODE)]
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

    # a gate keeps a diode of its net that already stands within reach
    set added 0
    set kept 0
    foreach gate $gates {
        lassign $gate iterm reach
        set net [$iterm getNet]
        lassign [$iterm getAvgXY] found x y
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
        set name ${prefix}_$added
        while {[$block findInst $name] ne "NULL"} {
            append name _
        }
        set diode [odb::dbInst_create $block $master $name]
        [$diode findITerm A] connect $net
        $diode setLocation $x $y
        $diode setPlacementStatus PLACED
        incr added
    }
    utl::info FLW 936 "antenna: $added gate diodes added, $kept gates with a diode in reach"
    return $added
}
