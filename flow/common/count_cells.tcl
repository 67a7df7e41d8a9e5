read_db $::env(COUNT_ODB)

# The spare-cell groups (Tomar-PMR specification, Spare cells) count apart from the function's
# cells, by their name.
set kinds {macro flop clock_gate logic buffer tie spare}
foreach kind $kinds {
    set count($kind) 0
    set area($kind) 0.0
}
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master getType] eq "BLOCK"} {
        set kind macro
    } elseif {[string match spare_* [$inst getName]]} {
        set kind spare
    } elseif {[string match sg13g2_buf_* $name]} {
        set kind buffer
    } elseif {$name in {sg13g2_tiehi sg13g2_tielo}} {
        set kind tie
    } elseif {[string match sg13g2_*lgcp_* $name]} {
        set kind clock_gate
    } elseif {[$master findMTerm CLK] ne "NULL"} {
        set kind flop
    } else {
        set kind logic
    }
    incr count($kind)
    set area($kind) [expr {$area($kind) + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
}

set out [open $::env(COUNT_REPORT) w]
puts $out [format "%-12s %8s %12s" kind cells area_um2]
set cells 0
set cell_area 0.0
foreach kind $kinds {
    puts $out [format "%-12s %8d %12.0f" $kind $count($kind) $area($kind)]
    if {$kind in {flop clock_gate logic}} {
        incr cells $count($kind)
        set cell_area [expr {$cell_area + $area($kind)}]
    }
}
puts $out [format "%-12s %8d %12.0f" "cells" $cells $cell_area]
close $out
puts [read [open $::env(COUNT_REPORT)]]
