read_db $::env(LEF_ODB)
set block [ord::get_db_block]
set micron [expr {double([$block getDbUnitsPerMicron])}]
write_abstract_lef -bloat_occupied_layers $::env(LEF_OUT)

# The bloated abstract blocks every occupied layer over the whole block, the keep-out
# included. Each routing obstruction of the database is opened again in the abstract on
# the layers where the block has no wire, supply shape or pin inside it, so that the chip
# can place there.
proc overlaps {box area} {
    lassign $area left bottom right top
    expr {[$box xMin] < $right && [$box xMax] > $left && [$box yMin] < $top && [$box yMax] > $bottom}
}

proc shape_layers {shape block_via} {
    if {![$shape isVia]} {
        return [list [[$shape getTechLayer] getName]]
    }
    set via [$shape getTechVia]
    if {$via eq "NULL"} {
        set via [$shape $block_via]
    }
    lsort -unique [lmap box [$via getBoxes] {[$box getTechLayer] getName}]
}

set areas {}
foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    set layer [$box getTechLayer]
    if {[$layer getType] ne "ROUTING"} continue
    dict lappend areas [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] [$layer getName]
}

set paths [odb::dbWirePathItr]
set path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
set openings {}
dict for {area layers} $areas {
    set used {}
    foreach net [$block getNets] {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            $paths begin $wire
            while {[$paths getNextPath $path]} {
                while {[$paths getNextShape $path_shape]} {
                    set shape [$path_shape cget -shape]
                    if {[overlaps $shape $area]} {
                        lappend used {*}[shape_layers $shape getVia]
                    }
                }
            }
        }
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                if {[overlaps $box $area]} {
                    lappend used {*}[shape_layers $box getBlockVia]
                }
            }
        }
    }
    foreach bterm [$block getBTerms] {
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                if {[overlaps $box $area]} {
                    lappend used [[$box getTechLayer] getName]
                }
            }
        }
    }
    foreach inst [$block getInsts] {
        if {[overlaps [$inst getBBox] $area]} {
            puts "abstract_lef: [$inst getName] lies in the obstruction [lmap value $area {expr {$value / $micron}}]"
            exit 1
        }
    }
    foreach layer $layers {
        if {$layer ni $used} {
            dict lappend openings $layer [lmap value $area {expr {$value / $micron}}]
        }
    }
}

# A rectangle less an opening, as up to four rectangles. An opening that reaches the
# die's edge reaches the rectangle's edge too, since the abstract bloats past the die.
proc cut {rect opening} {
    lassign $rect left bottom right top
    lassign $opening open_left open_bottom open_right open_top
    if {$open_left >= $right || $open_right <= $left || $open_bottom >= $top || $open_top <= $bottom} {
        return [list $rect]
    }
    lassign $::die die_left die_bottom die_right die_top
    set open_left [expr {$open_left <= $die_left ? $left : max($left, $open_left)}]
    set open_bottom [expr {$open_bottom <= $die_bottom ? $bottom : max($bottom, $open_bottom)}]
    set open_right [expr {$open_right >= $die_right ? $right : min($right, $open_right)}]
    set open_top [expr {$open_top >= $die_top ? $top : min($top, $open_top)}]
    set pieces {}
    foreach piece [list \
            [list $left $bottom $right $open_bottom] \
            [list $left $open_top $right $top] \
            [list $left $open_bottom $open_left $open_top] \
            [list $open_right $open_bottom $right $open_top]] {
        lassign $piece x0 y0 x1 y1
        if {$x1 > $x0 && $y1 > $y0} {
            lappend pieces $piece
        }
    }
    return $pieces
}
set area [$block getDieArea]
set die [lmap value [list [$area xMin] [$area yMin] [$area xMax] [$area yMax]] {expr {$value / $micron}}]

if {[dict size $openings]} {
    set input [open $::env(LEF_OUT)]
    set lines [split [read -nonewline $input] "\n"]
    close $input
    set output {}
    set obs 0
    set layer ""
    foreach line $lines {
        if {[regexp {^\s*OBS\s*$} $line]} {
            set obs 1
        } elseif {$obs && [regexp {^\s*END\s*$} $line]} {
            set obs 0
        } elseif {$obs && [regexp {^\s*LAYER\s+(\S+)} $line -> layer]} {
        } elseif {$obs && [dict exists $openings $layer] && \
                [regexp {^(\s*)RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $line -> indent x0 y0 x1 y1]} {
            set rects [list [list $x0 $y0 $x1 $y1]]
            foreach opening [dict get $openings $layer] {
                set rects [concat {*}[lmap rect $rects {cut $rect $opening}]]
            }
            foreach rect $rects {
                lappend output "${indent}RECT  [join [lmap value $rect {format %g $value}]] ;"
            }
            continue
        }
        lappend output $line
    }
    set file [open $::env(LEF_OUT) w]
    puts $file [join $output "\n"]
    close $file
}
dict for {layer areas} $openings {
    foreach area $areas {
        puts "abstract_lef: $layer open over [join [lmap value $area {format %.2f $value}]]"
    }
}
