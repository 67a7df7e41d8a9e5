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
    error "open_spare_input: no spare group in $::env(SPARE_FROM)"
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

# a spare of the group whose output is still open
proc open_spare {group master} {
    foreach inst [dict get $::groups $group] {
        if {[[$inst getMaster] getName] ne $master} {
            continue
        }
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal]} {
                set net [$iterm getNet]
                if {$net eq "NULL" || [llength [$net getITerms]] == 1} {
                    return $inst
                }
            }
        }
    }
    error "open_spare_input: group $group has no free $master"
}

# The inverter drives the nand's A, and the nand's B is taken off its tie and left open,
# as a change by hand that missed one connection would leave it.
# The cells and their tie nets are dont_touch, which bars the change, and keep the flag.
set inverter [open_spare $chosen sg13g2_inv_1]
set nand [open_spare $chosen sg13g2_nand2_1]
set held [dict create]
foreach inst [list $inverter $nand] {
    dict set held $inst [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![dict exists $held $net]} {
            dict set held $net [$net isDoNotTouch]
            $net setDoNotTouch 0
        }
    }
}
set net [odb::dbNet_create $block spare_${chosen}_trial]
$net setSigType SIGNAL
set output [$inverter findITerm Y]
if {[$output getNet] ne "NULL"} {
    $output disconnect
}
$output connect $net
[$nand findITerm A] disconnect
[$nand findITerm A] connect $net
[$nand findITerm B] disconnect
dict for {object flag} $held {
    $object setDoNotTouch $flag
}

lassign [$nand getLocation] x y
puts [format "open_spare_input: group %s near (%.1f, %.1f), %s/A on %s/Y, %s/B open" \
    $chosen [ord::dbu_to_microns $x] [ord::dbu_to_microns $y] [$nand getName] [$inverter getName] [$nand getName]]
write_db $::env(SPARE_TO)
