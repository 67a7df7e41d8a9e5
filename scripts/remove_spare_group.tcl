# SPARE_GROUP names the group, or else the one nearest the middle of the die is taken
read_db $::env(SPARE_FROM)
set block [ord::get_db_block]

set groups [dict create]
foreach inst [$block getInsts] {
    if {[regexp {^spare_(\d+)_} [$inst getName] -> group]} {
        dict lappend groups $group $inst
    }
}
if {![dict size $groups]} {
    error "remove_spare_group: no spare group in $::env(SPARE_FROM)"
}

if {[info exists ::env(SPARE_GROUP)] && $::env(SPARE_GROUP) ne ""} {
    set chosen $::env(SPARE_GROUP)
} else {
    set die [$block getDieArea]
    set mid_x [expr {([$die xMin] + [$die xMax]) / 2}]
    set mid_y [expr {([$die yMin] + [$die yMax]) / 2}]
    set best -1
    dict for {group insts} $groups {
        lassign [[lindex $insts 0] getLocation] x y
        set distance [expr {abs($x - $mid_x) + abs($y - $mid_y)}]
        if {$best < 0 || $distance < $best} {
            set best $distance
            set chosen $group
        }
    }
}

# the group's cells, its tie nets, and the other nets on its pins (the flop's clock)
set nets {}
set others {}
foreach inst [dict get $groups $chosen] {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            continue
        }
        if {[string match spare_* [$net getName]]} {
            dict set nets [$net getName] $net
        } else {
            dict set others [$net getName] [list $net [$net isDoNotTouch]]
        }
    }
}
lassign [[lindex [dict get $groups $chosen] 0] getLocation] x y
set count [llength [dict get $groups $chosen]]

# dont_touch cells and nets are released first, as a change by hand would
dict for {name net} $nets {
    $net setDoNotTouch 0
}
dict for {name entry} $others {
    [lindex $entry 0] setDoNotTouch 0
}
foreach inst [dict get $groups $chosen] {
    $inst setDoNotTouch 0
    odb::dbInst_destroy $inst
}
dict for {name net} $nets {
    odb::dbNet_destroy $net
}
dict for {name entry} $others {
    lassign $entry net held
    $net setDoNotTouch $held
}
puts [format "remove_spare_group: group %s (%d cells, %d tie nets) near (%.1f, %.1f) removed, %d groups left" \
    $chosen $count [dict size $nets] [ord::dbu_to_microns $x] [ord::dbu_to_microns $y] [expr {[dict size $groups] - 1}]]
write_db $::env(SPARE_TO)
