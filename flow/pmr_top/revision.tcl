# version bits
# Each bit comes from synthesis on a tie cell of its own (revision_bit<i>_high or _low).
# The opposite cell is added with its output open, and both are fixed side by side next
# to the bit's load, high to the west, so that a new version takes a change of metal and
# vias alone. Both cells and the bit's net are marked dont-touch for every later repair.
set revision_masters [dict create \
    high [[ord::get_db] findMaster [lindex $::env(TOP_TIEHI) 0]] \
    low [[ord::get_db] findMaster [lindex $::env(TOP_TIELO) 0]]]

set revision_bits {}
foreach inst [$block getInsts] {
    if {[regexp {^(.*)revision_bit(\d+)_(high|low)$} [$inst getName] -> prefix bit level]} {
        if {[dict exists $revision_bits $bit]} {
            error "revision: bit $bit has more than one tie cell"
        }
        dict set revision_bits $bit [list $prefix $level $inst]
    }
}
if {![dict size $revision_bits]} {
    error "revision: no version tie cells in the netlist"
}

# obstacles: blockages and fixed cells
set revision_obstacles {}
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend revision_obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
foreach inst [$block getInsts] {
    if {[$inst isFixed]} {
        set box [$inst getBBox]
        lappend revision_obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}

# the free row span of the given width nearest to x y, on the site grid
proc revision_spot {x y width} {
    set window [um 30]
    set near {}
    foreach box $::revision_obstacles {
        lassign $box x0 y0 x1 y1
        if {$x1 > $x - $window - $width && $x0 < $x + $window + $width && $y1 > $y - $window && $y0 < $y + $window} {
            lappend near $box
        }
    }
    set best {}
    set best_cost inf
    foreach row [[ord::get_db_block] getRows] {
        set row_box [$row getBBox]
        set row_y0 [$row_box yMin]
        set row_y1 [$row_box yMax]
        set dy [expr {abs(($row_y0 + $row_y1) / 2 - $y)}]
        if {$dy > $window} {
            continue
        }
        set site [[$row getSite] getWidth]
        set row_x0 [$row_box xMin]
        set first [expr {max($row_x0, $row_x0 + (($x - $window - $row_x0) / $site) * $site)}]
        set last [expr {min([$row_box xMax] - $width, $x + $window)}]
        for {set spot_x $first} {$spot_x <= $last} {incr spot_x $site} {
            set cost [expr {abs($spot_x + $width / 2 - $x) + $dy}]
            if {$cost >= $best_cost} {
                continue
            }
            set free 1
            foreach box $near {
                lassign $box x0 y0 x1 y1
                if {$x0 < $spot_x + $width && $x1 > $spot_x && $y0 < $row_y1 && $y1 > $row_y0} {
                    set free 0
                    break
                }
            }
            if {$free} {
                set best [list $spot_x $row_y0 [$row getOrient]]
                set best_cost $cost
            }
        }
    }
    return $best
}

set revision_cells {}
foreach bit [lsort -integer [dict keys $revision_bits]] {
    lassign [dict get $revision_bits $bit] prefix level tie
    set net NULL
    foreach iterm [$tie getITerms] {
        if {[$iterm isOutputSignal]} {
            set net [$iterm getNet]
        }
    }
    if {$net eq "NULL"} {
        error "revision: [$tie getName] drives no net"
    }
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads $iterm
        }
    }
    if {![llength $loads] || [llength [$net getBTerms]]} {
        error "revision: the net of [$tie getName] does not end in the read logic alone"
    }

    set other [expr {$level eq "high" ? "low" : "high"}]
    set pair [dict create $level $tie]
    dict set pair $other [odb::dbInst_create $block [dict get $revision_masters $other] ${prefix}revision_bit${bit}_$other]

    # the centre of the loads as global placement left them
    set x 0
    set y 0
    foreach iterm $loads {
        lassign [$iterm getAvgXY] found load_x load_y
        incr x $load_x
        incr y $load_y
    }
    set x [expr {$x / [llength $loads]}]
    set y [expr {$y / [llength $loads]}]

    set high_width [[dict get $revision_masters high] getWidth]
    set width [expr {$high_width + [[dict get $revision_masters low] getWidth]}]
    set spot [revision_spot $x $y $width]
    if {![llength $spot]} {
        error "revision: no free sites within 30 um of the load of bit $bit"
    }
    lassign $spot spot_x spot_y orient
    foreach side {high low} offset [list 0 $high_width] {
        set inst [dict get $pair $side]
        $inst setOrient $orient
        $inst setLocation [expr {$spot_x + $offset}] $spot_y
        $inst setPlacementStatus FIRM
        lappend revision_cells $inst
        set box [$inst getBBox]
        lappend revision_obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    $net setDoNotTouch 1
    set height [[dict get $revision_masters high] getHeight]
    utl::info FLW 948 [format "revision: bit %d %s, pair at (%.2f, %.2f) um, %.1f um from its load" \
        $bit $level [to_um $spot_x] [to_um $spot_y] \
        [to_um [expr {abs($spot_x + $width / 2 - $x) + abs($spot_y + $height / 2 - $y)}]]]
}

# Supplies go on first, since global_connect passes over a dont-touch cell.
global_connect
foreach inst $revision_cells {
    $inst setDoNotTouch 1
}
