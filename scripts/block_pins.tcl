read_db $::env(PINS_ODB)
set block [ord::get_db_block]
set level [$block getName]
set micron [expr {double([$block getDbUnitsPerMicron])}]
set die [$block getDieArea]
lassign [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] die_left die_bottom die_right die_top

proc um {value} {
    format %.2f [expr {$value / $::micron}]
}

proc edge_of {box} {
    set distances [dict create \
        west [expr {[$box xMin] - $::die_left}] \
        east [expr {$::die_right - [$box xMax]}] \
        south [expr {[$box yMin] - $::die_bottom}] \
        north [expr {$::die_top - [$box yMax]}]]
    lindex [lsort -integer -stride 2 -index 1 $distances] 0
}

# one row a pin shape
set rows {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} {
        set direction [string tolower [$bterm getSigType]]
    } else {
        set direction [string tolower [$bterm getIoType]]
    }
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            set x [expr {([$box xMin] + [$box xMax]) / 2}]
            set y [expr {([$box yMin] + [$box yMax]) / 2}]
            lappend rows [list $name $direction [edge_of $box] [[$box getTechLayer] getName] [um $x] [um $y] \
                [um [expr {[$box xMax] - [$box xMin]}]] [um [expr {[$box yMax] - [$box yMin]}]]]
        }
    }
}
set table [open $::env(PINS_OUT) w]
puts $table "pin\tdirection\tedge\tlayer\tx\ty\twidth\theight"
foreach row [lsort -dictionary -index 0 $rows] {
    puts $table [join $row \t]
}
close $table

# groups: a bus or a single port by edge, and a supply by layer and shape, with the
# centres along the edge or across the straps
set groups {}
foreach row $rows {
    lassign $row name direction edge layer x y width height
    set group [regsub {\[\d+\]$} $name {}]
    if {$direction in {power ground}} {
        set edge -
        set along [expr {$width < $height ? $x : $y}]
        set group "$group $layer ${width}x$height"
    } else {
        set along [expr {$edge in {west east} ? $y : $x}]
    }
    dict lappend groups [list $group $direction $edge] [list $layer $along $name]
}
set summary [open $::env(PINS_SUMMARY) w]
puts $summary "group\tdirection\tedge\tpins\tlayers\tfrom\tto"
foreach key [lsort -dictionary -index 0 [dict keys $groups]] {
    lassign $key group direction edge
    set shapes [dict get $groups $key]
    set layers [lsort -unique [lmap shape $shapes {lindex $shape 0}]]
    set positions [lsort -real [lmap shape $shapes {lindex $shape 1}]]
    set pins [expr {$edge eq "-" ? [llength $shapes] : [llength [lsort -unique [lmap shape $shapes {lindex $shape 2}]]]}]
    puts $summary [join [list $group $direction $edge $pins [join $layers ,] [lindex $positions 0] [lindex $positions end]] \t]
}
close $summary

# routing obstructions of the block, and what of the block lies inside each
proc overlaps {box left bottom right top} {
    expr {[$box xMin] < $right && [$box xMax] > $left && [$box yMin] < $top && [$box yMax] > $bottom}
}
set obstructions {}
foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    dict lappend obstructions [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] [[$box getTechLayer] getName]
}
set report [open $::env(PINS_KEEPOUT) w]
puts $report "area\tlayer\tobstructed\tsignal_shapes\tsupply_shapes\tpins"
proc tally {layer column} {
    if {$layer eq "NULL"} return
    set name [$layer getName]
    dict set ::counts $name [lreplace [dict get $::counts $name] $column $column [expr {[lindex [dict get $::counts $name] $column] + 1}]]
}
proc via_layers {via} {
    lsort -unique [lmap box [$via getBoxes] {$box getTechLayer}]
}
set paths [odb::dbWirePathItr]
set path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
dict for {area layers} $obstructions {
    lassign $area left bottom right top
    set counts {}
    foreach layer [[ord::get_db_tech] getLayers] {
        if {[$layer getType] ni {ROUTING CUT}} continue
        dict set counts [$layer getName] {0 0 0}
    }
    foreach net [$block getNets] {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            $paths begin $wire
            while {[$paths getNextPath $path]} {
                while {[$paths getNextShape $path_shape]} {
                    set shape [$path_shape cget -shape]
                    if {![overlaps $shape $left $bottom $right $top]} continue
                    if {[$shape isVia]} {
                        set via [$shape getTechVia]
                        if {$via eq "NULL"} {
                            set via [$shape getVia]
                        }
                        foreach layer [via_layers $via] {
                            tally $layer 0
                        }
                    } else {
                        tally [$shape getTechLayer] 0
                    }
                }
            }
        }
        foreach swire [$net getSWires] {
            foreach sbox [$swire getWires] {
                if {![overlaps $sbox $left $bottom $right $top]} continue
                if {[$sbox isVia]} {
                    set via [$sbox getTechVia]
                    if {$via eq "NULL"} {
                        set via [$sbox getBlockVia]
                    }
                    foreach layer [via_layers $via] {
                        tally $layer 1
                    }
                } else {
                    tally [$sbox getTechLayer] 1
                }
            }
        }
    }
    foreach bterm [$block getBTerms] {
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                if {[overlaps $box $left $bottom $right $top]} {
                    tally [$box getTechLayer] 2
                }
            }
        }
    }
    set cells 0
    foreach inst [$block getInsts] {
        if {[overlaps [$inst getBBox] $left $bottom $right $top]} {
            incr cells
        }
    }
    set label "[um $left] [um $bottom] [um $right] [um $top]"
    dict for {name count} $counts {
        puts $report [join [list $label $name [expr {$name in $layers ? "yes" : "no"}] {*}$count] \t]
    }
    puts $report [join [list $label cells - $cells - -] \t]
}
close $report
puts "block_pins: $level: [llength $rows] pin shapes, [dict size $groups] groups, [dict size $obstructions] obstructed areas"
