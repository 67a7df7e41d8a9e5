# Branches ahead of the tree builder. It builds one tree for each net behind a cell on
# the clock and balances those trees against each other, as it does for clock gates.
# The srams and the ungated registers are split off that way, so that every tree it
# builds covers a compact region.

# a buffer at (x, y) between the clock net and the given pins, legalized later
proc clock_branch {name pins x y} {
    set block [ord::get_db_block]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_8] "clkbuf_$name"]
    set net [odb::dbNet_create $block "clknet_$name"]
    $net setSigType CLOCK
    [$buffer findITerm A] connect [[lindex $pins 0] getNet]
    [$buffer findITerm X] connect $net
    foreach iterm $pins {
        $iterm disconnect
        $iterm connect $net
    }
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    utl::info FLW 910 "clock: [llength $pins] pins behind [$buffer getName] at [format {%.1f %.1f} [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]"
}

set block [ord::get_db_block]

# The builder puts sram clock pins on a macro tree of its own, which clocked them up to
# 150 ps ahead of the registers. Each sram gets its own branch, in the first row past
# the halo on its pin side.
set halo [ord::microns_to_dbu 40.0]
set row_height [ord::microns_to_dbu 3.78]
set count 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "BLOCK"} {
        continue
    }
    set pins {}
    set x 0
    set y 0
    foreach name {A_CLK B_CLK} {
        set iterm [$inst findITerm $name]
        if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
            lappend pins $iterm
            set box [$iterm getBBox]
            incr x [expr {([$box xMin] + [$box xMax]) / 2}]
            incr y [expr {([$box yMin] + [$box yMax]) / 2}]
        }
    }
    if {![llength $pins]} {
        continue
    }
    set x [expr {$x / [llength $pins]}]
    set y [expr {$y / [llength $pins]}]
    set box [$inst getBBox]
    if {$y < ([$box yMin] + [$box yMax]) / 2} {
        set y [expr {[$box yMin] - $halo - $row_height}]
    } else {
        set y [expr {[$box yMax] + $halo}]
    }
    clock_branch sram_$count $pins $x $y
    incr count
}

# The ungated registers spread over the whole 2.7 mm strip. In one tree, the western
# ones came 0.6 ns after the mean. Cut into bands of 400 um, each gets a branch at its
# registers' centroid.
set band_width [ord::microns_to_dbu 400.0]
set bands {}
foreach iterm [[$block findNet clk] getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal] || ![string match sg13g2_*df* [[$inst getMaster] getName]]} {
        continue
    }
    lassign [$inst getLocation] x y
    dict lappend bands [expr {$x / $band_width}] $iterm
}
foreach band [lsort -integer [dict keys $bands]] {
    set pins [dict get $bands $band]
    set x 0
    set y 0
    foreach iterm $pins {
        lassign [[$iterm getInst] getLocation] inst_x inst_y
        incr x $inst_x
        incr y $inst_y
    }
    clock_branch band_$band $pins [expr {$x / [llength $pins]}] [expr {$y / [llength $pins]}]
}

global_connect
detailed_placement
