read_db $::env(PICTURE_ODB)
set block [ord::get_db_block]
set out [open $::env(PICTURE_BOXES) w]

proc box_line {kind box} {
    return [format "%s %d %d %d %d" $kind [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

puts $out [box_line die [$block getDieArea]]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "BLOCK"} {
        puts $out [box_line macro [$inst getBBox]]
    } elseif {[$master isCore]} {
        set unit [lindex [split [$inst getName] /] 0]
        if {$unit eq [$inst getName]} {
            set unit top
        }
        puts $out [box_line $unit [$inst getBBox]]
    }
}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    foreach bpin [$bterm getBPins] {
        puts $out [box_line pin [$bpin getBBox]]
    }
}
close $out
