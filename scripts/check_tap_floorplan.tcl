read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
set failures {}

proc fail {message} {
    lappend ::failures $message
}

proc microns {value} {
    return [ord::dbu_to_microns $value]
}

proc area {master} {
    return [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
}

set die [$block getDieArea]
set core [$block getCoreArea]
set halo [lindex $::env(MACRO_PLACE_HALO) 0]
set row_height 3.78

# utilization over the free rows, which are cut around macros and halos
set row_area 0.0
foreach row [$block getRows] {
    set row_box [$row getBBox]
    set row_area [expr {$row_area + [microns [$row_box dx]] * [microns [$row_box dy]]}]
    foreach blockage [$block getBlockages] {
        if {[$blockage isSoft]} {
            continue
        }
        set box [$blockage getBBox]
        set dx [expr {min([$box xMax], [$row_box xMax]) - max([$box xMin], [$row_box xMin])}]
        set dy [expr {min([$box yMax], [$row_box yMax]) - max([$box yMin], [$row_box yMin])}]
        if {$dx > 0 && $dy > 0} {
            set row_area [expr {$row_area - [microns $dx] * [microns $dy]}]
        }
    }
}
# The spare-cell groups (Tomar-PMR specification, Spare cells) count apart: the target is the
# function's, and the spares are reported beside it.
set cell_area 0.0
set spare_area 0.0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isCore]} {
        continue
    }
    if {[string match spare_* [$inst getName]]} {
        set spare_area [expr {$spare_area + [area [$inst getMaster]]}]
    } else {
        set cell_area [expr {$cell_area + [area [$inst getMaster]]}]
    }
}
set target $::env(PMR_UTILIZATION)
set utilization [expr {100.0 * $cell_area / $row_area}]
# The floorplan is sized for the synthesized cells with scan flops. The free rows come
# out about 1.4% below the sizing's estimate, since rows that a halo covers in part are
# cut, and port, fanout and repair buffers then add about five points (58.1% placed at
# TAPS 4), so the window reaches further above the target than below.
puts [format "utilization: %.0f um2 of function cells in %.0f um2 of free rows, %.1f%% (target %s%%, -2 to +8); spares %.0f um2 apart, %.1f%% with them" \
    $cell_area $row_area $utilization $target $spare_area [expr {100.0 * ($cell_area + $spare_area) / $row_area}]]
# The target is the starting utilization. On a routed database the tree, hold buffers
# and diodes have joined the cells, and the figure is reported only.
if {[info exists ::env(CHECK_ROUTED)]} {
    puts "utilization: routed, reported only"
} elseif {$utilization < $target - 2.0 || $utilization > $target + 8.0} {
    fail [format "utilization %.1f%% is not near %s%%" $utilization $target]
}

# row points beside a macro edge, for the logic its pins face
proc on_row {x y} {
    foreach row [[ord::get_db_block] getRows] {
        set box [$row getBBox]
        if {$x >= [$box xMin] && $x <= [$box xMax] && $y >= [$box yMin] && $y <= [$box yMax]} {
            return 1
        }
    }
    return 0
}

# macros: placement edge and orientation as planned, pins toward the logic
set planned {
    {RM_IHPSG13_1P_256x64_c2_bm_bist {g_lane\\?\[0\\?\]} north R0}
    {RM_IHPSG13_1P_256x64_c2_bm_bist {g_lane\\?\[1\\?\]} south MX}
    {RM_IHPSG13_2P_512x16_c2_bm_bist {u_bank_even/} north R0}
    {RM_IHPSG13_2P_512x16_c2_bm_bist {u_bank_odd/} north R0}
    {RM_IHPSG13_2P_512x32_c2_bm_bist {u_profile/} south MX}
}
set macro_count 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "BLOCK"} {
        incr macro_count
    }
}
if {$macro_count != [llength $planned]} {
    fail "$macro_count macros, the plan has [llength $planned]"
}
foreach entry $planned {
    lassign $entry master pattern edge orient
    set found {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq $master && [regexp $pattern [$inst getName]]} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        fail "[llength $found] instances of $master match $pattern"
        continue
    }
    set inst [lindex $found 0]
    set name [$inst getName]
    set box [$inst getBBox]
    if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
        fail "$name lies outside the die"
    }
    if {[$inst getOrient] ne $orient} {
        fail "$name is in [$inst getOrient], planned $orient"
    }
    set row [expr {[ord::microns_to_dbu $row_height]}]
    if {$edge eq "north" && [$core yMax] - [$box yMax] > $row} {
        fail "$name is not on the north edge"
    }
    if {$edge eq "south" && [$box yMin] - [$core yMin] > $row} {
        fail "$name is not on the south edge"
    }

    # the side of the macro that holds its signal pins, as placed
    set pins_y0 [$box yMax]
    set pins_y1 [$box yMin]
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND}} {
            continue
        }
        set pin_box [$iterm getBBox]
        set pins_y0 [expr {min($pins_y0, [$pin_box yMin])}]
        set pins_y1 [expr {max($pins_y1, [$pin_box yMax])}]
    }
    set margin [ord::microns_to_dbu 10]
    if {$pins_y1 <= [$box yMin] + $margin} {
        set facing south
        set probe_y [expr {[$box yMin] - [ord::microns_to_dbu [expr {$halo + $row_height}]]}]
    } elseif {$pins_y0 >= [$box yMax] - $margin} {
        set facing north
        set probe_y [expr {[$box yMax] + [ord::microns_to_dbu [expr {$halo + $row_height}]]}]
    } else {
        fail "$name has its pins on no single edge"
        continue
    }
    set planned_facing [expr {$edge eq "north" ? "south" : "north"}]
    set probe_x [expr {([$box xMin] + [$box xMax]) / 2}]
    if {$facing ne $planned_facing || ![on_row $probe_x $probe_y]} {
        fail "$name has its pins facing $facing, away from the logic"
    }
    puts [format "macro %s: %s at (%.2f, %.2f), %s edge, pins facing %s" $name [$inst getOrient] \
        [microns [$box xMin]] [microns [$box yMin]] $edge $facing]
}

# pins: pixel inputs on the west edge, the rest on the lower part of the east edge,
# and no signal pin above the top routing layer
set pin_band 180.0
set max_layer [[ord::get_db_tech] findLayer $::env(MAX_ROUTING_LAYER)]
if {$::env(MAX_ROUTING_LAYER) ne "Metal5"} {
    fail "MAX_ROUTING_LAYER is $::env(MAX_ROUTING_LAYER), signals route up to Metal5"
}
set west 0
set east 0
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    set name [$bterm getName]
    set bpins [$bterm getBPins]
    if {![llength $bpins]} {
        fail "pin $name is not placed"
        continue
    }
    foreach bpin $bpins {
        foreach shape [$bpin getBoxes] {
            if {[[$shape getTechLayer] getRoutingLevel] > [$max_layer getRoutingLevel]} {
                fail "pin $name is on [[$shape getTechLayer] getName]"
            }
        }
        set box [$bpin getBBox]
        if {[string match pix_in_* $name]} {
            if {[$box xMin] != [$die xMin]} {
                fail "pin $name is not on the west edge"
            }
            incr west
        } else {
            if {[$box xMax] != [$die xMax] || [microns [$box yMax]] > $pin_band} {
                fail [format "pin %s at (%.2f, %.2f) is not in the lower %.0f um of the east edge" \
                    $name [microns [$box xMin]] [microns [$box yMin]] $pin_band]
            }
            incr east
        }
    }
}
puts "pins: $west on the west edge, $east in the lower $pin_band um of the east edge"

# scan: every flop outside the reset synchronizer swapped, the synchronizer's kept plain.
# The spare flops stay out of the chains and are counted apart.
set sync_pattern {u_reset/*}
set scan_flops {}
set spare_flops 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![string match sg13g2_*df* $master]} {
        continue
    }
    if {[string match spare_* [$inst getName]]} {
        incr spare_flops
        continue
    }
    set sync [string match $sync_pattern [$inst getName]]
    set scan [expr {[$inst findITerm SCD] ne "NULL"}]
    if {$sync && $scan} {
        fail "synchronizer flop [$inst getName] is a scan flop"
    } elseif {!$sync && !$scan} {
        fail "flop [$inst getName] ($master) is not a scan flop"
    }
    if {$scan} {
        lappend scan_flops $inst
    }
}
puts "scan: [llength $scan_flops] scan flops, $spare_flops spare flops apart"

# the net beyond buffers and delay cells
proc through_buffers {net} {
    set found {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match sg13g2_buf_* $master] || [string match sg13g2_dlygate* $master]} {
            set output [[$inst findITerm X] getNet]
            if {$output ne "NULL"} {
                lappend found {*}[through_buffers $output]
            }
        } else {
            lappend found [list pin $iterm]
        }
    }
    foreach bterm [$net getBTerms] {
        lappend found [list port $bterm]
    }
    return $found
}

# the port that clocks a register, through buffers, inverters and clock gates
proc clock_source {iterm} {
    set net [$iterm getNet]
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver ""
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} {
                set driver $candidate
            }
        }
        if {$driver eq ""} {
            return ""
        }
        set inst [$driver getInst]
        set input [$inst findITerm CLK]
        if {$input eq "NULL"} {
            set input [$inst findITerm A]
        }
        if {$input eq "NULL"} {
            return ""
        }
        set net [$input getNet]
    }
    return ""
}

# chains from scan_in[k] to scan_out[k], once stitched
set chains 8
set stitched 0
foreach inst $scan_flops {
    if {[[$inst findITerm SCD] getNet] ne "NULL"} {
        incr stitched
    }
}
if {$stitched == 0} {
    fail "scan chains are not stitched"
} else {
    set visited [dict create]
    set lengths {}
    for {set chain 0} {$chain < $chains} {incr chain} {
        set port [$block findBTerm "scan_in\[$chain\]"]
        set net [$port getNet]
        set length 0
        set domains {}
        set last ""
        while {1} {
            set next {}
            set reached 0
            foreach load [through_buffers $net] {
                lassign $load kind object
                if {$kind eq "port"} {
                    if {[$object getName] eq "scan_out\[$chain\]"} {
                        set reached 1
                    }
                } elseif {[[$object getMTerm] getName] eq "SCD"} {
                    lappend next [$object getInst]
                }
            }
            if {[llength $next] > 1} {
                fail "chain $chain forks after [llength $next] flops"
                break
            }
            if {[llength $next] == 0} {
                if {!$reached} {
                    fail "chain $chain ends after $length flops without reaching scan_out\[$chain\]"
                }
                break
            }
            set inst [lindex $next 0]
            if {[dict exists $visited [$inst getName]]} {
                fail "chain $chain passes [$inst getName] twice"
                break
            }
            dict set visited [$inst getName] $chain
            lappend domains [clock_source [$inst findITerm CLK]]
            set last $inst
            incr length
            set net [[$inst findITerm Q] getNet]
            if {$net eq "NULL"} {
                fail "chain $chain stops at [$inst getName], whose Q is open"
                break
            }
        }
        set domains [lsort -unique $domains]
        if {[llength $domains] != 1 || [lindex $domains 0] ne "clk"} {
            fail "chain $chain is clocked from {$domains}, not clk alone"
        }
        if {$last ne "" && [string match $sync_pattern [$last getName]]} {
            fail "chain $chain ends on the synchronizer stage [$last getName]"
        }
        lappend lengths $length
    }
    set total [tcl::mathop::+ {*}$lengths]
    puts "scan: $chains chains of [join $lengths {, }] flops"
    if {$total != [llength $scan_flops]} {
        fail "chains hold $total of [llength $scan_flops] scan flops"
    }
    if {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] > 1} {
        fail "chain lengths differ by more than one flop"
    }
}

if {[llength $failures]} {
    foreach failure [lrange $failures 0 39] {
        puts "FAIL $failure"
    }
    puts "check_tap_floorplan: [llength $failures] misses on $::env(CHECK_ODB)"
    exit 1
}
puts "check_tap_floorplan: every target met on $::env(CHECK_ODB)"
