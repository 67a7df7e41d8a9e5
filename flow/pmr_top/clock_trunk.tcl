# Balanced trunk from the clock port: a root buffer level with the middle of the four
# partition clock pins, one branch buffer between each pair, and one branch for the
# top's own registers, whose tree is built later. All stand in the trunk lane.
set trunk_master [[ord::get_db] findMaster $::env(TOP_TRUNK_BUFFER)]
set clock_port [$block findBTerm $::env(TOP_CLOCK_PORT)]
set clock_net [$clock_port getNet]

set clock_pins {}
foreach tap $taps {
    set found {}
    foreach iterm [$tap getITerms] {
        if {[$iterm getNet] eq $clock_net} {
            lappend found $iterm
        }
    }
    if {[llength $found] != 1} {
        error "clock trunk: [$tap getName] has [llength $found] pins on the clock net"
    }
    lappend clock_pins [lindex $found 0]
}

proc pin_y {iterm} {
    return [to_um [lindex [$iterm getAvgXY] 2]]
}

proc row_at {y} {
    foreach row [[ord::get_db_block] getRows] {
        set box [$row getBBox]
        if {[$box yMin] == [um $y] && [$box xMin] <= [um $::fence_x0] && [$box xMax] >= [um $::fence_x0]} {
            return $row
        }
    }
    error "clock trunk: no row at $y"
}

proc trunk_buffer {name x y input_net} {
    set block [ord::get_db_block]
    set y [expr {round($y / 3.78) * 3.78}]
    set inst [odb::dbInst_create $block $::trunk_master $name]
    $inst setOrient [[row_at $y] getOrient]
    $inst setLocation [um $x] [um $y]
    $inst setPlacementStatus FIRM
    uncover $inst
    [$inst findITerm A] connect $input_net
    set output_net [odb::dbNet_create $block ${name}_out]
    $output_net setSigType CLOCK
    [$inst findITerm X] connect $output_net
    return $output_net
}

# A cell over a placement blockage fails the legality check, so each trunk buffer
# cuts its own box out of the lane's blockage.
proc uncover {inst} {
    set block [ord::get_db_block]
    set box [$inst getBBox]
    lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
    foreach blockage [$block getBlockages] {
        set area [$blockage getBBox]
        lassign [list [$area xMin] [$area yMin] [$area xMax] [$area yMax]] bx0 by0 bx1 by1
        if {$bx1 <= $x0 || $bx0 >= $x1 || $by1 <= $y0 || $by0 >= $y1} {
            continue
        }
        odb::dbBlockage_destroy $blockage
        foreach piece [list \
                [list $bx0 $by0 $bx1 $y0] [list $bx0 $y1 $bx1 $by1] \
                [list $bx0 $y0 $x0 $y1] [list $x1 $y0 $bx1 $y1]] {
            lassign $piece px0 py0 px1 py1
            if {$px1 > $px0 && $py1 > $py0} {
                odb::dbBlockage_create $block {*}$piece
            }
        }
    }
}

set pin_ys [lmap iterm $clock_pins {pin_y $iterm}]
set trunk_x [expr {floor(($column_x + ($lane - [to_um [$trunk_master getWidth]]) / 2) / 0.48) * 0.48}]
set root_y [expr {([tcl::mathop::+ {*}$pin_ys]) / [llength $pin_ys]}]
set half [expr {[llength $clock_pins] / 2}]

# The port lies on the south edge, a millimetre below the root. A buffer at the foot of
# the lane drives that wire, so the port's own net stays short whatever drives it from
# outside: from the port straight to the root it carried 0.31 pF and 0.50 ns of slew.
set port_y [expr {ceil($::env(TOP_EDGE_MARGIN) / 3.78) * 3.78}]
set port_net [trunk_buffer clk_trunk_port $trunk_x $port_y $clock_net]
set root_net [trunk_buffer clk_trunk_root $trunk_x $root_y $port_net]
foreach side {north south} first [list 0 $half] {
    set pair [lrange $clock_pins $first [expr {$first + $half - 1}]]
    set pair_ys [lrange $pin_ys $first [expr {$first + $half - 1}]]
    set branch_y [expr {([tcl::mathop::+ {*}$pair_ys]) / [llength $pair_ys]}]
    set net [trunk_buffer clk_trunk_$side $trunk_x $branch_y $root_net]
    foreach iterm $pair {
        $iterm disconnect
        $iterm connect $net
    }
}

# the top's own registers move to their branch
set own_net [trunk_buffer clk_trunk_own $trunk_x [expr {$root_y + 3.78}] $root_net]
foreach iterm [$clock_net getITerms] {
    if {[[$iterm getInst] getName] ne "clk_trunk_port"} {
        $iterm disconnect
        $iterm connect $own_net
    }
}
