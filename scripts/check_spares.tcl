# every miss is one FAIL line, and any miss exits with status 1

# Spare cells, as the specification gives them
set prefix spare_
set mix {
    sg13g2_inv_1     2
    sg13g2_inv_2     1
    sg13g2_nand2_1   2
    sg13g2_nor2_1    2
    sg13g2_mux2_1    1
    sg13g2_a21oi_1   1
    sg13g2_buf_2     1
    sg13g2_buf_8     1
    sg13g2_sdfrbpq_1 1
}
set flop_master sg13g2_sdfrbpq_1
set tie_levels {sg13g2_tielo 0 sg13g2_tiehi 1}
set flop_levels {SCE 0 RESET_B 1}
set tie_fanout 8
set area_window {1.0 2.0}
# groups and the greatest distance (um, Manhattan, from a cell's centre to the centre
# of the nearest group), by level
set groups_by_level {pmr_tap 24 pmr_top 40}
set distance_by_level {pmr_tap 200.0 pmr_top 200.0}
set clock_port clk
# the partition's macro halo
set halo 40.0

read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
set level [$block getName]
set failures {}

proc fail {message} {
    lappend ::failures $message
}

proc um {value} {
    return [ord::dbu_to_microns $value]
}

proc area {master} {
    return [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
}

if {![dict exists $groups_by_level $level]} {
    puts "check_spares: no specification for the level $level"
    exit 1
}

# a core cell that carries a signal: fill and taps are none
proc function_cell {inst} {
    set master [$inst getMaster]
    if {![$master isCore] || [string match ${::prefix}* [$inst getName]]} {
        return 0
    }
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] ni {POWER GROUND}} {
            return 1
        }
    }
    return 0
}

# the driver of a net, as {inst pin} or an empty list
proc driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

# a net that a cell output or an input port drives
proc driven {net} {
    if {$net eq "NULL"} {
        return 0
    }
    if {[driver $net] ne ""} {
        return 1
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
            return 1
        }
    }
    return 0
}

# on a tie cell of the group
proc on_tie {net insts} {
    set tie [expr {$net eq "NULL" ? "" : [driver $net]}]
    return [expr {$tie ne "" && [lsearch -exact $insts [$tie getInst]] >= 0 &&
        [dict exists $::tie_levels [[[$tie getInst] getMaster] getName]]}]
}

# A change puts a spare to use when its output drives a load or an input leaves the
# group's ties. The flop's clock joins the tree either way.
proc in_use {inst insts} {
    set master [[$inst getMaster] getName]
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
            continue
        }
        set net [$iterm getNet]
        if {[$iterm isOutputSignal]} {
            if {$net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]])} {
                return 1
            }
        } elseif {!($master eq $::flop_master && [[$iterm getMTerm] getName] eq "CLK") &&
                $net ne "NULL" && ![on_tie $net $insts]} {
            return 1
        }
    }
    return 0
}

# The port that clocks a pin, through buffers and inverters only: {port gates}, where
# gates counts the cells with a clock input on the way, clock gates among them.
proc clock_source {iterm} {
    set net [$iterm getNet]
    set gates 0
    for {set depth 0} {$net ne "NULL" && $depth < 100} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [list [$bterm getName] $gates]
            }
        }
        set output [driver $net]
        if {$output eq ""} {
            return [list "" $gates]
        }
        set inst [$output getInst]
        set input [$inst findITerm A]
        if {$input eq "NULL"} {
            set input [$inst findITerm CLK]
            incr gates
        }
        if {$input eq "NULL"} {
            return [list "" $gates]
        }
        set net [$input getNet]
    }
    return [list "" $gates]
}

# the fence at the top, where the groups stand and whose cells they serve
set fence {}
if {$level eq "pmr_top"} {
    foreach region [$block getRegions] {
        foreach box [$region getBoundaries] {
            lappend fence [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    if {![llength $fence]} {
        fail "the top has no fence region"
    }
}

proc inside {box boxes} {
    lassign $box x0 y0 x1 y1
    foreach outer $boxes {
        lassign $outer ox0 oy0 ox1 oy1
        if {$x0 >= $ox0 && $y0 >= $oy0 && $x1 <= $ox1 && $y1 <= $oy1} {
            return 1
        }
    }
    return 0
}

proc overlaps {a b} {
    lassign $a ax0 ay0 ax1 ay1
    lassign $b bx0 by0 bx1 by1
    return [expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}]
}

# areas no spare may reach: hard blockages, and macros with their halos
set closed {}
foreach blockage [$block getBlockages] {
    if {![$blockage isSoft]} {
        set box [$blockage getBBox]
        lappend closed [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}
set halo_dbu [expr {$level eq "pmr_tap" ? [ord::microns_to_dbu $halo] : 0}]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend closed [list [expr {[$box xMin] - $halo_dbu}] [expr {[$box yMin] - $halo_dbu}] \
            [expr {[$box xMax] + $halo_dbu}] [expr {[$box yMax] + $halo_dbu}]]
    }
}
set rows {}
foreach row [$block getRows] {
    set box [$row getBBox]
    lappend rows [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# groups by number, and the function cells
set members [dict create]
set spare_area 0.0
set function_area 0.0
set cells {}
set outside 0
set outside_cells {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[string match ${prefix}* $name]} {
        if {![regexp "^${prefix}(\\d+)_" $name -> group]} {
            fail "spare cell $name has no group number"
            continue
        }
        dict lappend members $group $inst
        set spare_area [expr {$spare_area + [area [$inst getMaster]]}]
    } elseif {[function_cell $inst]} {
        set function_area [expr {$function_area + [area [$inst getMaster]]}]
        set box [$inst getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        if {[llength $fence] && ![inside [list $x $y $x $y] $fence]} {
            incr outside
            lappend outside_cells [list $inst $x $y]
        } else {
            lappend cells [list $inst $x $y]
        }
    }
}

# each group
set centres {}
set flops_off_chain 0
set used_groups {}
set used_count 0
set free_count 0
foreach group [lsort -integer [dict keys $members]] {
    set insts [dict get $members $group]
    set label "group $group"
    set counts [dict create]
    set ties {}
    set used {}
    set free {}
    set box {}
    foreach inst $insts {
        set master [[$inst getMaster] getName]
        set busy 0
        if {[dict exists $tie_levels $master]} {
            lappend ties $inst
        } else {
            dict incr counts $master
            set busy [in_use $inst $insts]
            if {$busy} {
                lappend used [$inst getName]
            } else {
                lappend free [$inst getName]
            }
        }
        set cell_box [$inst getBBox]
        set cell [list [$cell_box xMin] [$cell_box yMin] [$cell_box xMax] [$cell_box yMax]]
        if {![llength $box]} {
            set box $cell
        } else {
            lassign $box x0 y0 x1 y1
            set box [list [expr {min($x0, [lindex $cell 0])}] [expr {min($y0, [lindex $cell 1])}] \
                [expr {max($x1, [lindex $cell 2])}] [expr {max($y1, [lindex $cell 3])}]]
        }

        # placement: fixed, on a row, clear of blockages and macros, in the fence
        if {![$inst isFixed]} {
            fail "$label: [$inst getName] is [$inst getPlacementStatus], not fixed"
        }
        if {![inside $cell $rows]} {
            fail "$label: [$inst getName] stands on no row"
        }
        foreach closed_box $closed {
            if {[overlaps $cell $closed_box]} {
                fail "$label: [$inst getName] overlaps a blockage or a macro's halo"
                break
            }
        }
        if {[llength $fence] && ![inside $cell $fence]} {
            fail "$label: [$inst getName] lies outside the fence"
        }

        # a used spare needs only its inputs driven
        if {$busy} {
            foreach iterm [$inst getITerms] {
                if {[$iterm isInputSignal] && ![driven [$iterm getNet]]} {
                    set net [$iterm getNet]
                    fail "$label: used spare [$inst getName] has input [[$iterm getMTerm] getName] [expr {$net eq "NULL" ? "open" : "on [$net getName] without a driver"}]"
                }
            }
            continue
        }

        # every repair leaves the gates alone; the flop stays free for the tree builder
        if {$master ne $flop_master && ![$inst isDoNotTouch]} {
            fail "$label: [$inst getName] is not dont_touch"
        }

        foreach iterm [$inst getITerms] {
            set mterm [$iterm getMTerm]
            if {[$mterm getSigType] in {POWER GROUND}} {
                continue
            }
            set pin [$mterm getName]
            set net [$iterm getNet]
            if {[$iterm isOutputSignal]} {
                if {[dict exists $tie_levels $master]} {
                    continue
                }
                # outputs open
                if {$net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]])} {
                    fail "$label: output [$inst getName]/$pin drives [$net getName]"
                }
                continue
            }
            if {$master eq $flop_master && $pin eq "CLK"} {
                if {$net eq "NULL"} {
                    fail "$label: the flop's clock is open"
                    continue
                }
                lassign [clock_source $iterm] port gates
                if {$port ne $clock_port || $gates} {
                    fail "$label: the flop is clocked from {$port} through $gates clock gates, not from $clock_port through buffers"
                }
                continue
            }
            # inputs on a tie of the group, at the specified level where one is given
            set tie [expr {$net eq "NULL" ? "" : [driver $net]}]
            if {$tie eq "" || [lsearch -exact $insts [$tie getInst]] < 0 ||
                    ![dict exists $tie_levels [[[$tie getInst] getMaster] getName]]} {
                fail "$label: input [$inst getName]/$pin is not on a tie cell of its group"
                continue
            }
            if {![$net isDoNotTouch]} {
                fail "$label: tie net [$net getName] is not dont_touch"
            }
            set tie_level [dict get $tie_levels [[[$tie getInst] getMaster] getName]]
            if {$master eq $flop_master && [dict exists $flop_levels $pin] && [dict get $flop_levels $pin] != $tie_level} {
                fail "$label: the flop's $pin is tied to $tie_level"
            }
        }
        # off the chains: the scan input on a tie, the output open
        if {$master eq $flop_master} {
            set scan_net [[$inst findITerm SCD] getNet]
            set scan_driver [expr {$scan_net eq "NULL" ? "" : [driver $scan_net]}]
            set output_net [[$inst findITerm Q] getNet]
            if {$scan_driver ne "" && [dict exists $tie_levels [[[$scan_driver getInst] getMaster] getName]] &&
                    ($output_net eq "NULL" || [llength [$output_net getITerms]] == 1)} {
                incr flops_off_chain
            } else {
                fail "$label: the flop [$inst getName] is on a scan chain"
            }
        }
    }

    set used [lsort $used]
    set free [lsort $free]
    puts [format "group %s: %d used%s, %d free%s" $group [llength $used] \
        [expr {[llength $used] ? " ([join $used { }])" : ""}] [llength $free] \
        [expr {[llength $free] ? " ([join $free { }])" : ""}]]
    if {[llength $used]} {
        lappend used_groups $group
    }
    incr used_count [llength $used]
    incr free_count [llength $free]

    # the mix, and ties within their fanout
    dict for {master count} $mix {
        set found [expr {[dict exists $counts $master] ? [dict get $counts $master] : 0}]
        if {$found != $count} {
            fail "$label: $found $master, the mix has $count"
        }
    }
    dict for {master count} $counts {
        if {![dict exists $mix $master]} {
            fail "$label: $count $master, outside the mix"
        }
    }
    if {![llength $ties]} {
        fail "$label: no tie cell"
    }
    foreach tie $ties {
        foreach iterm [$tie getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
                set loads [expr {[llength [[$iterm getNet] getITerms]] - 1}]
                if {$loads > $tie_fanout} {
                    fail "$label: [$tie getName] drives $loads pins, over the fanout limit of $tie_fanout"
                }
            }
        }
    }
    lassign $box x0 y0 x1 y1
    lappend centres [list $group [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]]
}

# count and area
set groups [dict size $members]
set wanted [dict get $groups_by_level $level]
set share [expr {$function_area > 0 ? 100.0 * $spare_area / $function_area : 0.0}]
puts [format "spares: %s, %d groups (specified %d), %.0f um2, %.2f%% of the function cells' %.0f um2 (window %.1f%% to %.1f%%); %d spare flops off the chains" \
    $level $groups $wanted $spare_area $share $function_area {*}$area_window $flops_off_chain]
puts [format "spares: %s, %s, %d free" $level \
    [expr {$used_count ? "$used_count cells used in [expr {[llength $used_groups] > 1 ? "groups" : "group"}] [join $used_groups {, }]" : "no cell used"}] $free_count]
if {$groups != $wanted} {
    fail "$groups groups, the specification has $wanted"
}
if {$share < [lindex $area_window 0] || $share > [lindex $area_window 1]} {
    fail [format "spares are %.2f%% of the function cells' area, outside %.1f%% to %.1f%%" $share {*}$area_window]
}

# greatest distance from a function cell to its nearest group
proc nearest {x y} {
    set best -1
    set best_group ""
    foreach centre $::centres {
        lassign $centre group cx cy
        set distance [expr {abs($x - $cx) + abs($y - $cy)}]
        if {$best < 0 || $distance < $best} {
            set best $distance
            set best_group $group
        }
    }
    return [list $best $best_group]
}

set limit [dict get $distance_by_level $level]
if {[llength $centres] && [llength $cells]} {
    set greatest 0
    set farthest ""
    set total 0.0
    foreach cell $cells {
        lassign $cell inst x y
        lassign [nearest $x $y] distance group
        set total [expr {$total + $distance}]
        if {$distance > $greatest} {
            set greatest $distance
            set farthest [list [$inst getName] $x $y $group]
        }
    }
    lassign $farthest name x y group
    puts [format "spares: greatest distance %.1f um (limit %.0f), from %s at (%.1f, %.1f) to group %s; mean %.1f um over %d function cells%s" \
        [um $greatest] $limit $name [um $x] [um $y] $group [um [expr {round($total / [llength $cells])}]] [llength $cells] \
        [expr {[llength $fence] ? " in the fence" : ""}]]
    if {[um $greatest] > $limit} {
        fail [format "%s lies %.1f um from the nearest group, over %.0f um" $name [um $greatest] $limit]
    }
    if {$outside} {
        set greatest 0
        foreach cell $outside_cells {
            lassign $cell inst x y
            set greatest [expr {max($greatest, [lindex [nearest $x $y] 0])}]
        }
        puts [format "spares: %d function cells outside the fence (port buffers of the input strip and the like), up to %.0f um from a group, not held to the limit" \
            $outside [um $greatest]]
    }
} elseif {![llength $centres]} {
    fail "no spare groups"
}

if {[llength $failures]} {
    foreach failure [lrange $failures 0 39] {
        puts "FAIL $failure"
    }
    puts "check_spares: [llength $failures] misses on $::env(CHECK_ODB)"
    exit 1
}
puts "check_spares: every group and distance as specified on $::env(CHECK_ODB)"
