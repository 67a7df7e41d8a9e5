set platform $::env(TOP_PLATFORM)
set top_dir [file normalize [file dirname [info script]]]

# timing views
define_corners slow fast
read_liberty -corner slow $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty -corner fast $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib

# Without the partition's Liberty it is a black box, and paths into it are untimed.
foreach corner {slow fast} {
    set name TAP_LIB_[string toupper $corner]
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        read_liberty -corner $corner $::env($name)
    }
}

# Wire estimates. The platform's figures put Metal5 at less than half of its extracted
# capacitance, so Metal1 to TopMetal1 and the cuts take the values fitted to the top's
# own extraction for each corner. The partition's fit read Metal4 a fifth low and the
# technology LEF's area and edge capacitance TopMetal1 a third low on the top's long
# wires. The platform's script gives TopMetal2 nothing, which the estimate reads as a
# wire without resistance or capacitance, so it takes the technology LEF's values.
proc estimate_wires {} {
    source $::platform/setRC.tcl
    set layer [[ord::get_db_tech] findLayer TopMetal2]
    set width [to_um [$layer getWidth]]
    set_layer_rc -layer TopMetal2 -resistance [expr {[$layer getResistance] / $width / 1000.0}] \
        -capacitance [expr {[$layer getCapacitance] * $width + 2 * [$layer getEdgeCapacitance]}]
    source $::top_dir/layer_rc.tcl
}

# Slew, capacitance and fanout. test_mode is held constant in both modes, and repair
# passes over a constant net, however wide, so the case is lifted while it runs.
proc repair_electrical {} {
    unset_case_analysis [get_ports test_mode]
    repair_design -match_cell_footprint -slew_margin $::env(TOP_SLEW_MARGIN) -cap_margin $::env(TOP_CAP_MARGIN) \
        -max_wire_length $::env(TOP_MAX_WIRE_LENGTH)
    set_case_analysis 0 [get_ports test_mode]
}

proc um {value} {
    return [ord::microns_to_dbu $value]
}

proc to_um {value} {
    return [ord::dbu_to_microns $value]
}

proc by_name {a b} {
    return [string compare [$a getName] [$b getName]]
}

proc partitions {} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock]} {
            lappend found $inst
        }
    }
    return [lsort -command by_name $found]
}

proc own_cells {} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isCore]} {
            lappend found $inst
        }
    }
    return $found
}

proc cell_area {insts} {
    set area 0.0
    foreach inst $insts {
        set master [$inst getMaster]
        set area [expr {$area + [to_um [$master getWidth]] * [to_um [$master getHeight]]}]
    }
    return $area
}

# Repair places a buffer for a partition pin near the partition's origin or middle, and
# the legalizer then took it to the nearest free row, which was often the input strip
# at the west edge, 2.8 mm from the pin (a net of trk_msg_step ran there and back,
# 3.9 ns). A cell west of the column is set at the edge of the partitions on the side
# of its connections before each legalization. Port buffers stay where they were put.
proc pull_strays {} {
    set block [ord::get_db_block]
    set west 1e12
    set east 0
    foreach tap [partitions] {
        set box [$tap getBBox]
        set west [expr {min($west, [$box xMin])}]
        set east [expr {max($east, [$box xMax])}]
    }
    set middle [expr {($west + $east) / 2}]
    set moved 0
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isCore] || [$inst isFixed] || [regexp {^(input|output)\d+$|^port_buffer_} [$inst getName]]} {
            continue
        }
        lassign [$inst getLocation] x y
        if {$x >= $east} {
            continue
        }
        set sum 0.0
        set count 0
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
                continue
            }
            foreach other [$net getITerms] {
                lassign [$other getAvgXY] found other_x
                if {[$other getInst] ne $inst && $found} {
                    set sum [expr {$sum + $other_x}]
                    incr count
                }
            }
            foreach bterm [$net getBTerms] {
                set sum [expr {$sum + [[$bterm getBBox] xMin]}]
                incr count
            }
        }
        if {$count && $sum / $count > $middle} {
            $inst setLocation [expr {$east + [um 1]}] $y
            incr moved
        } elseif {$x >= $west} {
            $inst setLocation [expr {$west - [[$inst getMaster] getWidth]}] $y
            incr moved
        }
    }
    utl::info FLW 925 "placement: $moved cells west of the column set at the partitions' edge"
}
