# Spare groups for metal-only changes, placed after global placement. Gates, ties and
# tie nets are dont_touch so that no repair alters them. The flop is left free, since
# the tree builder cannot take a dont_touch sink, and its clock pin joins the level's
# free-running clock net so that the tree takes it as a sink.
#
# Positions solve a k-centre problem on the free rows: the groups stand where the
# farthest point of the rows is nearest to a group. The detailed placer then legalizes
# the other cells around them.

namespace eval ::spares {
    variable prefix spare_
    # role, master, count in a group
    variable mix {
        inv  sg13g2_inv_1     2
        inv2 sg13g2_inv_2     1
        nand sg13g2_nand2_1   2
        nor  sg13g2_nor2_1    2
        mux  sg13g2_mux2_1    1
        aoi  sg13g2_a21oi_1   1
        buf  sg13g2_buf_2     1
        buf8 sg13g2_buf_8     1
        flop sg13g2_sdfrbpq_1 1
    }
    variable flop_master sg13g2_sdfrbpq_1
    variable clock_pin CLK
    # The flop's pins at a fixed level: data, scan data and scan enable low, reset
    # inactive. Every other input takes whichever tie of its group has room.
    variable flop_levels {D 0 SCD 0 SCE 0 RESET_B 1}
    variable tie_cells {0 {sg13g2_tielo L_LO} 1 {sg13g2_tiehi L_HI}}
    # Liberty's default fanout limit of 8 holds on a tie's net as on any other
    variable tie_fanout 8
    # rows of a group's footprint, and space kept between two groups
    variable group_rows 3
    variable group_space_um 2.0
}

proc ::spares::input_pins {master} {
    set pins {}
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] in {POWER GROUND} || [$mterm getIoType] ne "INPUT"} {
            continue
        }
        lappend pins [$mterm getName]
    }
    return $pins
}

# The layout of one group, the same for every group: cells as {name master row
# site_offset}, ties and their loads, and the footprint in sites and rows.
proc ::spares::template {} {
    variable mix
    variable flop_master
    variable clock_pin
    variable flop_levels
    variable tie_cells
    variable tie_fanout
    variable group_rows
    set db [ord::get_db]

    set cells {}
    foreach {role master_name count} $mix {
        set master [$db findMaster $master_name]
        if {$master eq "NULL"} {
            error "spares: no master $master_name"
        }
        for {set index 0} {$index < $count} {incr index} {
            lappend cells [list $role$index $master]
        }
    }

    # ties: the fixed levels first, then the free inputs in the room left, then new low ties
    set fixed {0 {} 1 {}}
    set free {}
    foreach cell $cells {
        lassign $cell name master
        foreach pin [input_pins $master] {
            if {[$master getName] eq $flop_master} {
                if {$pin eq $clock_pin} {
                    continue
                }
                if {![dict exists $flop_levels $pin]} {
                    error "spares: no level for the flop's pin $pin"
                }
                dict lappend fixed [dict get $flop_levels $pin] [list $name $pin]
            } else {
                lappend free [list $name $pin]
            }
        }
    }
    set ties {}
    foreach level {1 0} {
        set loads [dict get $fixed $level]
        for {set index 0} {$index * $tie_fanout < [llength $loads]} {incr index} {
            lappend ties [list $level [lrange $loads [expr {$index * $tie_fanout}] [expr {($index + 1) * $tie_fanout - 1}]]]
        }
    }
    foreach load $free {
        set placed 0
        for {set index 0} {$index < [llength $ties]} {incr index} {
            lassign [lindex $ties $index] level loads
            if {[llength $loads] < $tie_fanout} {
                lappend loads $load
                lset ties $index [list $level $loads]
                set placed 1
                break
            }
        }
        if {!$placed} {
            lappend ties [list 0 [list $load]]
        }
    }
    set tie_list {}
    set counts {0 0 1 0}
    foreach tie $ties {
        lassign $tie level loads
        lassign [dict get $tie_cells $level] master_name port
        set index [dict get $counts $level]
        dict incr counts $level
        set name [expr {$level ? "tiehi" : "tielo"}]$index
        set net [expr {$level ? "hi" : "lo"}]$index
        lappend cells [list $name [$db findMaster $master_name]]
        lappend tie_list [list $name $port $net $loads]
    }

    # rows filled widest first, each no wider than it must be
    set widths {}
    set site [[lindex [[ord::get_db_block] getRows] 0] getSite]
    set site_width [$site getWidth]
    set total 0
    set widest 0
    foreach cell $cells {
        set sites [expr {[[lindex $cell 1] getWidth] / $site_width}]
        lappend widths $sites
        incr total $sites
        set widest [expr {max($widest, $sites)}]
    }
    set order [lsort -integer -decreasing -indices $widths]
    set width [expr {max($widest, ($total + $group_rows - 1) / $group_rows)}]
    while {1} {
        set fill [lrepeat $group_rows 0]
        set laid {}
        set fits 1
        foreach index $order {
            set sites [lindex $widths $index]
            set row -1
            for {set candidate 0} {$candidate < $group_rows} {incr candidate} {
                if {[lindex $fill $candidate] + $sites <= $width} {
                    set row $candidate
                    break
                }
            }
            if {$row < 0} {
                set fits 0
                break
            }
            lassign [lindex $cells $index] name master
            lappend laid [list $name $master $row [lindex $fill $row]]
            lset fill $row [expr {[lindex $fill $row] + $sites}]
        }
        if {$fits} {
            break
        }
        incr width
    }
    return [dict create cells $laid ties $tie_list sites $width rows $group_rows site_width $site_width \
        row_height [$site getHeight]]
}

# area of one group in um2
proc ::spares::group_area {template} {
    set area 0.0
    foreach cell [dict get $template cells] {
        set master [lindex $cell 1]
        set area [expr {$area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    }
    return $area
}

proc ::spares::is_spare {inst} {
    return [string match ${::spares::prefix}* [$inst getName]]
}

# a core cell that carries a signal: fill and taps are none
proc ::spares::function_cell {inst} {
    set master [$inst getMaster]
    if {![$master isCore] || [is_spare $inst]} {
        return 0
    }
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] ni {POWER GROUND}} {
            return 1
        }
    }
    return 0
}

proc ::spares::centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc ::spares::in_boxes {x y boxes} {
    foreach box $boxes {
        lassign $box x0 y0 x1 y1
        if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
            return 1
        }
    }
    return 0
}

# The free area: rows by height, and the boxes that no group may overlap.
proc ::spares::survey {fence clearance halo} {
    variable rows
    variable obstacles
    variable closed
    variable fence_boxes
    set block [ord::get_db_block]
    set fence_boxes $fence
    set rows [dict create]
    foreach row [$block getRows] {
        set box [$row getBBox]
        lassign [$row getOrigin] origin_x origin_y
        dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient] $origin_x \
            [[$row getSite] getWidth]]
    }
    set obstacles {}
    set closed {}
    set clear [ord::microns_to_dbu $clearance]
    foreach blockage [$block getBlockages] {
        if {[$blockage isSoft]} {
            continue
        }
        set box [$blockage getBBox]
        lappend closed [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        lappend obstacles [list [expr {[$box xMin] - $clear}] [expr {[$box yMin] - $clear}] \
            [expr {[$box xMax] + $clear}] [expr {[$box yMax] + $clear}]]
    }
    set default_halo [ord::microns_to_dbu $halo]
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set box [$inst getBBox]
        if {[$master isBlock]} {
            lappend closed [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            set halo_box [$inst getHalo]
            if {$halo_box ne "NULL"} {
                lappend obstacles [list [expr {[$box xMin] - [$halo_box xMin]}] [expr {[$box yMin] - [$halo_box yMin]}] \
                    [expr {[$box xMax] + [$halo_box xMax]}] [expr {[$box yMax] + [$halo_box yMax]}]]
            } else {
                lappend obstacles [list [expr {[$box xMin] - $default_halo}] [expr {[$box yMin] - $default_halo}] \
                    [expr {[$box xMax] + $default_halo}] [expr {[$box yMax] + $default_halo}]]
            }
        } elseif {[$inst isFixed] && [$inst isPlaced]} {
            lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
}

# Does a footprint with its lower-left corner at (x, y) fit? Returns the orientation of
# each of its rows, or an empty list.
proc ::spares::fits {x y width height row_height rows_needed} {
    variable rows
    variable obstacles
    variable fence_boxes
    set x1 [expr {$x + $width}]
    set y1 [expr {$y + $height}]
    if {[llength $fence_boxes]} {
        set inside 0
        foreach box $fence_boxes {
            lassign $box fx0 fy0 fx1 fy1
            if {$x >= $fx0 && $y >= $fy0 && $x1 <= $fx1 && $y1 <= $fy1} {
                set inside 1
                break
            }
        }
        if {!$inside} {
            return {}
        }
    }
    set orients {}
    for {set row 0} {$row < $rows_needed} {incr row} {
        set row_y [expr {$y + $row * $row_height}]
        if {![dict exists $rows $row_y]} {
            return {}
        }
        set found ""
        foreach interval [dict get $rows $row_y] {
            lassign $interval rx0 rx1 orient origin site_width
            if {$rx0 <= $x && $rx1 >= $x1 && ($x - $origin) % $site_width == 0} {
                set found $orient
                break
            }
        }
        if {$found eq ""} {
            return {}
        }
        lappend orients $found
    }
    foreach box $obstacles {
        lassign $box ox0 oy0 ox1 oy1
        if {$x < $ox1 && $ox0 < $x1 && $y < $oy1 && $oy0 < $y1} {
            return {}
        }
    }
    return $orients
}

# The free footprint whose centre is nearest (tx, ty): {x y orients}, or an empty list.
proc ::spares::nearest_free {tx ty template} {
    variable rows
    set site_width [dict get $template site_width]
    set row_height [dict get $template row_height]
    set rows_needed [dict get $template rows]
    set width [expr {[dict get $template sites] * $site_width}]
    set height [expr {$rows_needed * $row_height}]
    set heights [lsort -integer [dict keys $rows]]
    set step [expr {4 * $site_width}]
    set first_x [lindex [dict get $rows [lindex $heights 0]] 0 3]
    set x0 [expr {$tx - $width / 2}]
    set x0 [expr {$first_x + round(double($x0 - $first_x) / $site_width) * $site_width}]
    for {set reach [ord::microns_to_dbu 60]} {$reach < [ord::microns_to_dbu 4000]} {set reach [expr {2 * $reach}]} {
        set candidates {}
        foreach y $heights {
            set dy [expr {abs($y + $height / 2 - $ty)}]
            if {$dy > $reach} {
                continue
            }
            for {set offset 0} {$dy + $offset <= $reach} {incr offset $step} {
                lappend candidates [list [expr {$dy + $offset}] [expr {$x0 + $offset}] $y]
                if {$offset} {
                    lappend candidates [list [expr {$dy + $offset}] [expr {$x0 - $offset}] $y]
                }
            }
        }
        foreach candidate [lsort -integer -index 0 $candidates] {
            lassign $candidate cost x y
            set orients [fits $x $y $width $height $row_height $rows_needed]
            if {[llength $orients]} {
                return [list $x $y $orients]
            }
        }
    }
    return {}
}

# The free rows, where any cell may stand once placement and the later stages are
# done, as the centres of the bins of a grid that they reach: {x y} each. These are the
# points that the groups cover, rather than the cells' places after global placement,
# which legalization and repair spread into every corner of the rows.
proc ::spares::points {bin_um} {
    variable rows
    variable closed
    variable fence_boxes
    set bin [ord::microns_to_dbu $bin_um]
    set step [expr {$bin / 2}]
    set seen [dict create]
    set points {}
    dict for {y intervals} $rows {
        foreach interval $intervals {
            lassign $interval x0 x1
            set row_y [expr {$y + 1}]
            for {set x $x0} {$x <= $x1} {incr x $step} {
                set key [expr {$x / $bin}],[expr {$row_y / $bin}]
                if {[dict exists $seen $key]} {
                    continue
                }
                if {[llength $fence_boxes] && ![in_boxes $x $row_y $fence_boxes]} {
                    continue
                }
                set open 1
                foreach box $closed {
                    lassign $box bx0 by0 bx1 by1
                    if {$x >= $bx0 && $x < $bx1 && $row_y >= $by0 && $row_y < $by1} {
                        set open 0
                        break
                    }
                }
                if {$open} {
                    dict set seen $key 1
                    lappend points [list [expr {($x / $bin) * $bin + $bin / 2}] [expr {($row_y / $bin) * $bin + $bin / 2}]]
                }
            }
        }
    }
    return $points
}

# Centres of every free footprint on a lattice of STEP sites along each row, with a
# bucket index by 40 um squares, for the k-centre search.
proc ::spares::free_sites {template step} {
    variable rows
    variable fence_boxes
    variable sites
    variable buckets
    variable bucket
    set site_width [dict get $template site_width]
    set row_height [dict get $template row_height]
    set rows_needed [dict get $template rows]
    set width [expr {[dict get $template sites] * $site_width}]
    set height [expr {$rows_needed * $row_height}]
    set bucket [ord::microns_to_dbu 40]
    set sites {}
    set buckets [dict create]
    set x_low 0
    set x_high 1e12
    set y_low 0
    set y_high 1e12
    if {[llength $fence_boxes]} {
        set x_low 1e12
        set x_high 0
        set y_low 1e12
        set y_high 0
        foreach box $fence_boxes {
            lassign $box x0 y0 x1 y1
            set x_low [expr {min($x_low, $x0)}]
            set y_low [expr {min($y_low, $y0)}]
            set x_high [expr {max($x_high, $x1)}]
            set y_high [expr {max($y_high, $y1)}]
        }
    }
    foreach y [lsort -integer [dict keys $rows]] {
        if {$y < $y_low || $y + $height > $y_high} {
            continue
        }
        foreach interval [dict get $rows $y] {
            lassign $interval rx0 rx1 orient origin row_site
            set x [expr {$origin + (max(0, max($rx0, $x_low) - $origin) + $row_site - 1) / $row_site * $row_site}]
            for {} {$x + $width <= min($rx1, $x_high)} {incr x [expr {$step * $row_site}]} {
                if {[llength [fits $x $y $width $height $row_height $rows_needed]]} {
                    set cx [expr {$x + $width / 2}]
                    set cy [expr {$y + $height / 2}]
                    dict lappend buckets [expr {$cx / $bucket}],[expr {$cy / $bucket}] [llength $sites]
                    lappend sites [list $cx $cy]
                }
            }
        }
    }
    return [llength $sites]
}

# the free footprint centre nearest a point
proc ::spares::snap {point} {
    variable sites
    variable buckets
    variable bucket
    lassign $point x y
    set bx [expr {$x / $bucket}]
    set by [expr {$y / $bucket}]
    set best ""
    set best_distance 0
    for {set ring 0} {$ring < 1000} {incr ring} {
        if {$best ne "" && ($ring - 1) * $bucket > $best_distance} {
            break
        }
        for {set i [expr {-$ring}]} {$i <= $ring} {incr i} {
            for {set j [expr {-$ring}]} {$j <= $ring} {incr j} {
                if {max(abs($i), abs($j)) != $ring} {
                    continue
                }
                set key [expr {$bx + $i}],[expr {$by + $j}]
                if {![dict exists $buckets $key]} {
                    continue
                }
                foreach index [dict get $buckets $key] {
                    lassign [lindex $sites $index] sx sy
                    set distance [expr {abs($sx - $x) + abs($sy - $y)}]
                    if {$best eq "" || $distance < $best_distance} {
                        set best [list $sx $sy]
                        set best_distance $distance
                    }
                }
            }
        }
    }
    return $best
}

# index of the nearest centre of each point, the largest of those distances, and the
# largest for each centre
proc ::spares::assign {points centres} {
    set owners {}
    set radius 0
    set radii [lrepeat [llength $centres] 0]
    foreach point $points {
        lassign $point x y
        set best 0
        set best_distance -1
        set index 0
        foreach centre $centres {
            lassign $centre cx cy
            set distance [expr {abs($x - $cx) + abs($y - $cy)}]
            if {$best_distance < 0 || $distance < $best_distance} {
                set best $index
                set best_distance $distance
            }
            incr index
        }
        lappend owners $best
        if {$best_distance > [lindex $radii $best]} {
            lset radii $best $best_distance
        }
        set radius [expr {max($radius, $best_distance)}]
    }
    return [list $owners $radius $radii]
}

# The centre of least greatest distance (Manhattan) of each centre's points: the middle
# of their bounding box in the rotated coordinates x + y and x - y.
proc ::spares::minimax {points owners centres} {
    set count [llength $centres]
    set bounds [lrepeat $count {}]
    foreach point $points owner $owners {
        lassign $point x y
        set u [expr {$x + $y}]
        set v [expr {$x - $y}]
        set bound [lindex $bounds $owner]
        if {![llength $bound]} {
            lset bounds $owner [list $u $u $v $v]
        } else {
            lassign $bound u0 u1 v0 v1
            lset bounds $owner [list [expr {min($u0, $u)}] [expr {max($u1, $u)}] [expr {min($v0, $v)}] [expr {max($v1, $v)}]]
        }
    }
    set moved {}
    foreach bound $bounds centre $centres {
        if {![llength $bound]} {
            lappend moved $centre
            continue
        }
        lassign $bound u0 u1 v0 v1
        set u [expr {($u0 + $u1) / 2}]
        set v [expr {($v0 + $v1) / 2}]
        lappend moved [list [expr {($u + $v) / 2}] [expr {($u - $v) / 2}]]
    }
    return $moved
}

# Minimax steps on free centres until the radius stops falling: {radius centres}.
proc ::spares::descend {points centres {patience 3}} {
    lassign [assign $points $centres] owners radius
    set best [list $radius $centres]
    set idle 0
    for {set step 0} {$step < 40 && $idle < $patience} {incr step} {
        set centres [lmap centre [minimax $points $owners $centres] {snap $centre}]
        lassign [assign $points $centres] owners radius
        if {$radius < [lindex $best 0]} {
            set best [list $radius $centres]
            set idle 0
        } else {
            incr idle
        }
    }
    return $best
}

# Farthest-point start from a given point, minimax steps, then swaps: the centre that
# serves the nearest points moves to the farthest point, and the steps run again. Every
# centre is a free footprint's. Returns {radius centres}.
proc ::spares::k_centre {points count first} {
    set centres [list [snap [lindex $points $first]]]
    set nearest {}
    lassign [lindex $centres 0] cx cy
    foreach point $points {
        lappend nearest [expr {abs([lindex $point 0] - $cx) + abs([lindex $point 1] - $cy)}]
    }
    while {[llength $centres] < $count} {
        set far 0
        set far_distance -1
        set index 0
        foreach distance $nearest {
            if {$distance > $far_distance} {
                set far $index
                set far_distance $distance
            }
            incr index
        }
        set centre [snap [lindex $points $far]]
        lappend centres $centre
        lassign $centre cx cy
        set index 0
        foreach point $points distance $nearest {
            set new [expr {abs([lindex $point 0] - $cx) + abs([lindex $point 1] - $cy)}]
            if {$new < $distance} {
                lset nearest $index $new
            }
            incr index
        }
    }
    set best [descend $points $centres]
    for {set swap 0} {$swap < 8} {incr swap} {
        lassign $best radius centres
        lassign [assign $points $centres] owners radius radii
        set far 0
        set index 0
        foreach point $points owner $owners {
            set centre [lindex $centres $owner]
            if {abs([lindex $point 0] - [lindex $centre 0]) + abs([lindex $point 1] - [lindex $centre 1]) == $radius} {
                set far $index
                break
            }
            incr index
        }
        set least [lsearch -exact $radii [tcl::mathfunc::min {*}$radii]]
        set trial [descend $points [lreplace $centres $least $least [snap [lindex $points $far]]]]
        if {[lindex $trial 0] < [lindex $best 0]} {
            set best $trial
        }
    }
    return $best
}

# Each centre to its free footprint, or to the nearest free one where a group taken
# before stands: a list of {x y orients}.
proc ::spares::settle {centres template} {
    variable obstacles
    variable group_space_um
    set kept $obstacles
    set space [ord::microns_to_dbu $group_space_um]
    set width [expr {[dict get $template sites] * [dict get $template site_width]}]
    set height [expr {[dict get $template rows] * [dict get $template row_height]}]
    set spots {}
    foreach centre $centres {
        set spot [nearest_free {*}$centre $template]
        if {![llength $spot]} {
            set obstacles $kept
            error "spares: no free place for a group near [lmap value $centre {ord::dbu_to_microns $value}]"
        }
        lappend spots $spot
        lassign $spot x y
        lappend obstacles [list [expr {$x - $space}] [expr {$y - $space}] [expr {$x + $width + $space}] [expr {$y + $height + $space}]]
    }
    set obstacles $kept
    return $spots
}

proc ::spares::spot_centres {spots template} {
    set width [expr {[dict get $template sites] * [dict get $template site_width]}]
    set height [expr {[dict get $template rows] * [dict get $template row_height]}]
    return [lmap spot $spots {list [expr {[lindex $spot 0] + $width / 2}] [expr {[lindex $spot 1] + $height / 2}]}]
}

proc ::spares::place {groups clock_net {fence {}} {clearance 0.0} {halo 0.0}} {
    variable prefix
    variable flop_master
    variable clock_pin
    set block [ord::get_db_block]
    set template [template]
    survey $fence $clearance $halo
    set free [free_sites $template 16]
    set points [points 10.0]
    if {[llength $points] < $groups || $free < $groups} {
        error "spares: [llength $points] bins of free rows and $free free places for $groups groups"
    }

    # k-centre on free places from a few starts, then each group at its place
    set best {}
    foreach part {0 1 2 3 4 5} {
        set found [k_centre $points $groups [expr {$part * ([llength $points] - 1) / 5}]]
        if {![llength $best] || [lindex $found 0] < [lindex $best 0]} {
            set best $found
        }
    }
    lassign $best ideal centres
    set spots [settle $centres $template]
    lassign [assign $points [spot_centres $spots $template]] owners radius
    utl::info FLW 962 [format "spares: %d groups on %d free places, the free rows (%d bins of 10 um) within %.1f um of a group in the search, %.1f um placed" \
        $groups $free [llength $points] [ord::dbu_to_microns $ideal] [ord::dbu_to_microns $radius]]

    # cells, ties and the flop's clock
    set site_width [dict get $template site_width]
    set row_height [dict get $template row_height]
    set held [$clock_net isDoNotTouch]
    $clock_net setDoNotTouch 0
    set group 0
    foreach spot [lsort -integer -index 1 [lsort -integer -index 0 $spots]] {
        lassign $spot x y orients
        set made {}
        foreach cell [dict get $template cells] {
            lassign $cell name master row offset
            set inst [odb::dbInst_create $block $master $prefix${group}_$name]
            $inst setOrient [lindex $orients $row]
            $inst setLocation [expr {$x + $offset * $site_width}] [expr {$y + $row * $row_height}]
            $inst setPlacementStatus FIRM
            dict set made $name $inst
        }
        foreach tie [dict get $template ties] {
            lassign $tie name port net_name loads
            set net [odb::dbNet_create $block $prefix${group}_$net_name]
            [[dict get $made $name] findITerm $port] connect $net
            foreach load $loads {
                lassign $load cell pin
                [[dict get $made $cell] findITerm $pin] connect $net
            }
        }
        dict for {name inst} $made {
            if {[[$inst getMaster] getName] eq $flop_master} {
                [$inst findITerm $clock_pin] connect $clock_net
            }
        }
        incr group
    }
    $clock_net setDoNotTouch $held

    # Global connection skips a dont_touch cell (ODB-0383), so the supplies come first.
    global_connect
    foreach inst [$block getInsts] {
        if {[is_spare $inst] && [[$inst getMaster] getName] ne $flop_master} {
            $inst setDoNotTouch 1
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
                    $net setDoNotTouch 1
                }
            }
        }
    }

    lassign [measure $fence] count area function_area distance farthest
    utl::info FLW 963 [format "spares: %d groups of %d cells, %.0f um2, %.2f%% of the function's %.0f um2; the farthest function cell %s %.1f um from a group" \
        $count [llength [dict get $template cells]] $area [expr {100.0 * $area / $function_area}] $function_area \
        $farthest [ord::dbu_to_microns $distance]]
}

# {groups spare_area function_area greatest_distance farthest_cell} as placed, over the
# function cells in the fence (or all of them without one). A group's place is the
# centre of its cells' bounding box, and distances are Manhattan, from cell centres.
proc ::spares::measure {{fence {}}} {
    set block [ord::get_db_block]
    set boxes [dict create]
    set area 0.0
    set function_area 0.0
    set cells {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set inst_area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
        if {[is_spare $inst]} {
            regexp "^${::spares::prefix}(\\d+)_" [$inst getName] -> group
            set box [$inst getBBox]
            if {[dict exists $boxes $group]} {
                lassign [dict get $boxes $group] x0 y0 x1 y1
                dict set boxes $group [list [expr {min($x0, [$box xMin])}] [expr {min($y0, [$box yMin])}] \
                    [expr {max($x1, [$box xMax])}] [expr {max($y1, [$box yMax])}]]
            } else {
                dict set boxes $group [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
            set area [expr {$area + $inst_area}]
        } elseif {[function_cell $inst]} {
            set function_area [expr {$function_area + $inst_area}]
            lassign [centre $inst] x y
            if {![llength $fence] || [in_boxes $x $y $fence]} {
                lappend cells [list $inst $x $y]
            }
        }
    }
    set centres [lmap {group box} $boxes {
        lassign $box x0 y0 x1 y1
        list [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]
    }]
    set distance 0
    set farthest ""
    foreach cell $cells {
        lassign $cell inst x y
        set nearest -1
        foreach centre $centres {
            set d [expr {abs($x - [lindex $centre 0]) + abs($y - [lindex $centre 1])}]
            if {$nearest < 0 || $d < $nearest} {
                set nearest $d
            }
        }
        if {$nearest > $distance} {
            set distance $nearest
            set farthest [$inst getName]
        }
    }
    return [list [dict size $boxes] $area $function_area $distance $farthest]
}
