# Floorplan targets of the top level from the Tomar-PMR architecture, section Floorplan.
#   CHECK_ODB=build/top_floorplan/floorplan.odb openroad -exit -no_init scripts/check_top_floorplan.tcl
# One line a check, and exit status 1 on any miss.

set aspect 1.6
set channel 40.32
set input_strip 20.0
set keepout_fraction 0.2
set fence_utilization 0.58
set utilization_tolerance 0.03
set partition_count 4
set tolerance 0.01

read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set failures 0

proc to_um {value} {
    return [ord::dbu_to_microns $value]
}

proc verdict {name ok detail} {
    global failures
    if {$ok} {
        puts "PASS $name: $detail"
    } else {
        puts "FAIL $name: $detail"
        incr failures
    }
}

proc box_um {box} {
    return [list [to_um [$box xMin]] [to_um [$box yMin]] [to_um [$box xMax]] [to_um [$box yMax]]]
}

proc overlaps {a b} {
    lassign $a ax0 ay0 ax1 ay1
    lassign $b bx0 by0 bx1 by1
    set slack 0.001
    return [expr {$ax0 < $bx1 - $slack && $bx0 < $ax1 - $slack && $ay0 < $by1 - $slack && $by0 < $ay1 - $slack}]
}

proc covers {outer inner} {
    lassign $outer ox0 oy0 ox1 oy1
    lassign $inner ix0 iy0 ix1 iy1
    set slack 0.001
    return [expr {$ox0 <= $ix0 + $slack && $oy0 <= $iy0 + $slack && $ox1 >= $ix1 - $slack && $oy1 >= $iy1 - $slack}]
}

proc area {box} {
    lassign $box x0 y0 x1 y1
    return [expr {max(0.0, $x1 - $x0) * max(0.0, $y1 - $y0)}]
}

proc intersection {a b} {
    lassign $a ax0 ay0 ax1 ay1
    lassign $b bx0 by0 bx1 by1
    return [list [expr {max($ax0, $bx0)}] [expr {max($ay0, $by0)}] [expr {min($ax1, $bx1)}] [expr {min($ay1, $by1)}]]
}

proc near {a b} {
    return [expr {abs($a - $b) <= $::tolerance}]
}

# die
lassign [box_um [$block getDieArea]] die_x0 die_y0 width height
verdict die_aspect [expr {abs($width / $height - $aspect) <= 0.005 * $aspect}] \
    [format "%.2f x %.2f um, ratio %.4f" $width $height [expr {$width / $height}]]

# partitions
set taps {}
set cells {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend taps $inst
    } elseif {[[$inst getMaster] isCore]} {
        lappend cells $inst
    }
}
set taps [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $taps]
verdict partition_count [expr {[llength $taps] == $partition_count}] "[llength $taps] partitions"
set tap_boxes [lmap tap $taps {box_um [$tap getBBox]}]

set stacked 1
set west_edges {}
foreach box $tap_boxes {
    lappend west_edges [lindex $box 0]
}
foreach box [lrange $tap_boxes 1 end] previous [lrange $tap_boxes 0 end-1] {
    if {[lindex $box 3] > [lindex $previous 1]} {
        set stacked 0
    }
}
verdict partition_stack $stacked "tap 0 at the north, each below the last"
set strip_ok 1
foreach x $west_edges {
    if {![near $x $input_strip]} {
        set strip_ok 0
    }
}
verdict input_strip $strip_ok "partition west edges at [lsort -unique $west_edges] um"

# channels: exact width, and no row, cell or blockage gap in them
set channel_boxes {}
set widths {}
foreach box [lrange $tap_boxes 1 end] previous [lrange $tap_boxes 0 end-1] {
    lappend widths [format %.3f [expr {[lindex $previous 1] - [lindex $box 3]}]]
    lappend channel_boxes [list [lindex $box 0] [lindex $box 3] [lindex $box 2] [lindex $previous 1]]
}
set widths_ok [expr {[llength $widths] == $partition_count - 1}]
foreach value $widths {
    if {![near $value $channel]} {
        set widths_ok 0
    }
}
verdict channel_width $widths_ok "$widths um"

set intruders {}
foreach inst $cells {
    set box [box_um [$inst getBBox]]
    foreach channel_box $channel_boxes {
        if {[$inst isPlaced] && [overlaps $box $channel_box]} {
            lappend intruders [$inst getName]
        }
    }
}
set rows_in {}
foreach row [$block getRows] {
    foreach channel_box $channel_boxes {
        if {[overlaps [box_um [$row getBBox]] $channel_box]} {
            lappend rows_in [$row getName]
        }
    }
}
set blocked 0
foreach channel_box $channel_boxes {
    foreach blockage [$block getBlockages] {
        if {![$blockage isSoft] && [covers [box_um [$blockage getBBox]] $channel_box]} {
            incr blocked
            break
        }
    }
}
verdict channel_plain [expr {[llength $intruders] == 0 && [llength $rows_in] == 0 && $blocked == [llength $channel_boxes]}] \
    "[llength $intruders] cells, [llength $rows_in] rows, $blocked of [llength $channel_boxes] blocked"

# keep-out
set side [expr {$height * $keepout_fraction}]
set keepout [list [expr {$width - $side}] [expr {$height - $side}] $width $height]
set placement_blocked 0
foreach blockage [$block getBlockages] {
    if {![$blockage isSoft] && [covers [box_um [$blockage getBBox]] $keepout]} {
        set placement_blocked 1
    }
}
verdict keepout_placement $placement_blocked [format "%.2f um square, placement blockage" $side]

set top_metal [$tech findLayer TopMetal1]
set lower_layers {}
foreach layer [$tech getLayers] {
    if {[$layer getNumber] < [$top_metal getNumber] && [$layer getType] in {ROUTING CUT}} {
        lappend lower_layers $layer
    }
}
set unblocked {}
foreach layer $lower_layers {
    set found 0
    foreach obstruction [$block getObstructions] {
        set box [$obstruction getBBox]
        if {[$box getTechLayer] eq $layer && [covers [box_um $box] $keepout]} {
            set found 1
        }
    }
    if {!$found} {
        lappend unblocked [$layer getName]
    }
}
verdict keepout_layers [expr {[llength $unblocked] == 0}] \
    "[llength $lower_layers] layers below TopMetal1 obstructed[expr {[llength $unblocked] ? ", not: $unblocked" : ""}]"

# nothing inside the keep-out below TopMetal1: cells, rows, partitions, pins, supply
set inside {}
foreach inst [$block getInsts] {
    if {[$inst isPlaced] && [overlaps [box_um [$inst getBBox]] $keepout]} {
        lappend inside "inst [$inst getName]"
    }
}
foreach row [$block getRows] {
    if {[overlaps [box_um [$row getBBox]] $keepout]} {
        lappend inside "row [$row getName]"
    }
}
foreach bterm [$block getBTerms] {
    foreach pin [$bterm getBPins] {
        foreach box [$pin getBoxes] {
            if {[[$box getTechLayer] getNumber] < [$top_metal getNumber] && [overlaps [box_um $box] $keepout]} {
                lappend inside "pin [$bterm getName]"
            }
        }
    }
}
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            set layer [expr {[$box isVia] ? "" : [$box getTechLayer]}]
            if {[$box isVia]} {
                set via [$box getTechVia]
                if {$via eq "NULL"} {
                    set via [$box getBlockVia]
                }
                set layer [$via getBottomLayer]
            }
            if {[$layer getNumber] < [$top_metal getNumber] && [overlaps [box_um $box] $keepout]} {
                lappend inside "supply [$net getName] [$layer getName]"
            }
        }
    }
}
verdict keepout_clear [expr {[llength $inside] == 0}] \
    "[llength $inside] objects below TopMetal1[expr {[llength $inside] ? ", first: [lindex $inside 0]" : ""}]"

# fence
set regions [$block getRegions]
verdict fence_region [expr {[llength $regions] == 1}] "[llength $regions] regions"
if {[llength $regions] == 1} {
    set region [lindex $regions 0]
    set fence_boxes [lmap box [$region getBoundaries] {box_um $box}]
    set members {}
    foreach group [$region getGroups] {
        set members [concat $members [$group getInsts]]
    }
    set outside 0
    foreach inst $members {
        if {![$inst isPlaced]} {
            continue
        }
        set box [box_um [$inst getBBox]]
        set in 0
        foreach fence_box $fence_boxes {
            if {[covers $fence_box $box]} {
                set in 1
            }
        }
        if {!$in} {
            incr outside
        }
    }
    verdict fence_members [expr {[llength $members] > 0 && $outside == 0}] "[llength $members] cells, $outside placed outside"

    # over free rows: row area in the fence less hard blockages, against every cell in it
    set free 0.0
    foreach fence_box $fence_boxes {
        foreach row [$block getRows] {
            set part [intersection [box_um [$row getBBox]] $fence_box]
            set row_area [area $part]
            foreach blockage [$block getBlockages] {
                if {![$blockage isSoft]} {
                    set row_area [expr {$row_area - [area [intersection [box_um [$blockage getBBox]] $part]]}]
                }
            }
            set free [expr {$free + max(0.0, $row_area)}]
        }
    }
    # The spare-cell groups (Tomar-PMR specification, Spare cells) count apart: the target is the
    # function's, and the spares are reported beside it.
    set used 0.0
    set spare_used 0.0
    foreach inst $cells {
        set box [box_um [$inst getBBox]]
        set inst_area 0.0
        if {[$inst isPlaced]} {
            foreach fence_box $fence_boxes {
                set inst_area [expr {$inst_area + [area [intersection $box $fence_box]]}]
            }
        } elseif {[lsearch -exact $members $inst] >= 0} {
            set inst_area [area $box]
        }
        if {[string match spare_* [$inst getName]]} {
            set spare_used [expr {$spare_used + $inst_area}]
        } else {
            set used [expr {$used + $inst_area}]
        }
    }
    set utilization [expr {$free > 0 ? $used / $free : 0}]
    # The target is the starting utilization, which the floorplan's database holds. Placed
    # and routed databases add port buffers, repair and the tree, so there the figure is
    # reported only.
    set utilization_text [format "%.1f%% of %.0f um2 of free rows by the function's cells, target %.0f%%; spares %.0f um2 apart, %.1f%% with them" \
        [expr {100 * $utilization}] $free [expr {100 * $fence_utilization}] $spare_used \
        [expr {$free > 0 ? 100 * ($used + $spare_used) / $free : 0}]]
    if {[info exists ::env(CHECK_ROUTED)]} {
        puts "INFO fence_utilization: routed, $utilization_text"
    } elseif {[info exists ::env(CHECK_PLACED)]} {
        puts "INFO fence_utilization: placed, $utilization_text"
    } else {
        verdict fence_utilization [expr {abs($utilization - $fence_utilization) <= $utilization_tolerance}] $utilization_text
    }

    # The fence reaches every partition's east pins that lie below the keep-out.
    set east_of_taps [lindex [lindex $tap_boxes 0] 2]
    set reach_ok 1
    foreach tap $taps box $tap_boxes {
        set low 1e9
        set high -1e9
        foreach iterm [$tap getITerms] {
            if {[[$iterm getMTerm] getSigType] in {POWER GROUND} || [$iterm getNet] eq "NULL"} {
                continue
            }
            lassign [$iterm getAvgXY] found x y
            if {!$found || abs([to_um $x] - [lindex $box 2]) > 2.0} {
                continue
            }
            set low [expr {min($low, [to_um $y])}]
            set high [expr {max($high, [to_um $y])}]
        }
        set high [expr {min($high, $height - $side)}]
        set met 0
        foreach fence_box $fence_boxes {
            if {[lindex $fence_box 1] <= $high && [lindex $fence_box 3] >= $low && [lindex $fence_box 0] - $east_of_taps <= 2 * $channel} {
                set met 1
            }
        }
        if {!$met} {
            set reach_ok 0
        }
    }
    verdict fence_meets_partitions $reach_ok "fence within [expr {2 * $channel}] um of each partition's east pins"
}

# pins: sides, order, layers
proc pin_box {name} {
    set bterm [[ord::get_db_block] findBTerm $name]
    if {$bterm eq "NULL"} {
        return ""
    }
    foreach pin [$bterm getBPins] {
        foreach box [$pin getBoxes] {
            return [list [box_um $box] [[$box getTechLayer] getNumber]]
        }
    }
    return ""
}

proc side_of {box} {
    lassign $box x0 y0 x1 y1
    if {$x0 <= 0.001} {
        return west
    } elseif {$x1 >= $::width - 0.001} {
        return east
    } elseif {$y0 <= 0.001} {
        return south
    } elseif {$y1 >= $::height - 0.001} {
        return north
    }
    return inside
}

set wrong_side {}
set too_high {}
set unplaced {}
set port_sides [dict create]
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    set found [pin_box $name]
    if {$found eq ""} {
        lappend unplaced $name
        continue
    }
    lassign $found box layer_number
    if {$layer_number > [$top_metal getNumber]} {
        lappend too_high $name
    }
    if {[string match pix_in_* $name]} {
        set wanted west
    } elseif {[string match pix_out_* $name]} {
        set wanted east
    } else {
        set wanted south
    }
    if {[side_of $box] ne $wanted} {
        lappend wrong_side "$name [side_of $box]"
    }
}
verdict pins_placed [expr {[llength $unplaced] == 0}] "[llength $unplaced] unplaced[expr {[llength $unplaced] ? ", first: [lindex $unplaced 0]" : ""}]"
verdict pin_sides [expr {[llength $wrong_side] == 0}] \
    "pixel inputs west, outputs east, the rest south[expr {[llength $wrong_side] ? ", wrong: [lrange $wrong_side 0 4]" : ""}]"
verdict pin_layers [expr {[llength $too_high] == 0}] "[llength $too_high] signal pins above TopMetal1"

# outputs below the keep-out
set high_outputs {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[string match pix_out_* $name]} {
        set found [pin_box $name]
        if {$found ne "" && [lindex [lindex $found 0] 3] > $height - $side} {
            lappend high_outputs $name
        }
    }
}
verdict outputs_below_keepout [expr {[llength $high_outputs] == 0}] "[llength $high_outputs] output pins level with the keep-out"

# Tap order: every pin of tap t lies north of every pin of tap t + 1, for the pixel
# inputs (bits 24t to 24t + 23 and bit t of the controls) and the output slots.
proc tap_pins {tap} {
    set names {}
    for {set bit [expr {24 * $tap}]} {$bit < 24 * $tap + 24} {incr bit} {
        lappend names "pix_in_data\[$bit\]"
    }
    lappend names "pix_in_valid\[$tap\]" "pix_in_sol\[$tap\]" "pix_in_eol\[$tap\]"
    return $names
}

proc slot_pins {tap} {
    set names {}
    for {set bit [expr {32 * $tap}]} {$bit < 32 * $tap + 32} {incr bit} {
        lappend names "pix_out_data\[$bit\]"
    }
    lappend names "pix_out_valid\[[expr {2 * $tap}]\]" "pix_out_valid\[[expr {2 * $tap + 1}]\]" \
        "pix_out_sol\[$tap\]" "pix_out_eol\[$tap\]"
    return $names
}

proc y_span {names} {
    set low 1e9
    set high -1e9
    foreach name $names {
        set found [pin_box $name]
        if {$found eq ""} {
            continue
        }
        lassign [lindex $found 0] x0 y0 x1 y1
        set low [expr {min($low, $y0)}]
        set high [expr {max($high, $y1)}]
    }
    return [list $low $high]
}

foreach kind {tap_pins slot_pins} label {input_order output_order} {
    set ordered 1
    set spans {}
    for {set tap 0} {$tap < $partition_count} {incr tap} {
        lappend spans [y_span [$kind $tap]]
    }
    foreach span [lrange $spans 1 end] previous [lrange $spans 0 end-1] {
        if {[lindex $span 1] >= [lindex $previous 0]} {
            set ordered 0
        }
    }
    verdict $label $ordered "tap 0 at the north"
}

# partitions joined to the top's grid
set joined 1
foreach tap $taps box $tap_boxes {
    foreach net_name {VDD VSS} {
        set vias 0
        set net [$block findNet $net_name]
        if {$net ne "NULL"} {
            foreach swire [$net getSWires] {
                foreach shape [$swire getWires] {
                    if {[$shape isVia] && [overlaps [box_um $shape] $box]} {
                        incr vias
                    }
                }
            }
        }
        if {$vias == 0} {
            set joined 0
        }
    }
}
verdict partition_supply $joined "every partition joined to VDD and VSS from TopMetal2"

puts "check_top_floorplan: $failures failed"
exit [expr {$failures > 0}]
