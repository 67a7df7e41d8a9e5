read_db $::env(V02_START)
set block [ord::get_db_block]
set out_dir $::env(V02_LAYOUT_DIR)

# patch list
set lines {}
set handle [open $::env(V02_PATCH)]
while {[gets $handle line] >= 0} {
    set line [string trim $line]
    if {$line eq "" || [string index $line 0] eq "#"} {
        continue
    }
    if {[llength $line] != 3} {
        error "apply_patch: cannot read the line '$line'"
    }
    lappend lines $line
}
close $handle

# The database keeps bus bits with escaped brackets (events\[3\]). The list writes them
# plainly.
proc find_net {name} {
    set block [ord::get_db_block]
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        set net [$block findNet [string map {[ \\[ ] \\]} $name]]
    }
    return $net
}

proc find_inst {name} {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} {
        error "apply_patch: no instance $name"
    }
    return $inst
}

set changed [dict create]
set held_insts [dict create]
set held_nets [dict create]
set created 0
set untied 0
foreach line $lines {
    lassign $line inst_name pin_name net_name
    set inst [find_inst $inst_name]
    set iterm [$inst findITerm $pin_name]
    if {$iterm eq "NULL"} {
        error "apply_patch: $inst_name has no pin $pin_name"
    }

    # Spares and their tie nets are dont_touch, which bars any change of connection.
    # The flags are set again once the patch is in.
    if {[$inst isDoNotTouch]} {
        $inst setDoNotTouch 0
        dict set held_insts $inst_name 1
    }
    set old [$iterm getNet]
    if {$old ne "NULL" && [$old isDoNotTouch]} {
        $old setDoNotTouch 0
        dict set held_nets [$old getName] 1
    }
    if {$old ne "NULL"} {
        if {[$old getSigType] ne "SIGNAL"} {
            error "apply_patch: $inst_name/$pin_name is on the supply net [$old getName]"
        }
        if {[string match spare_* $inst_name] && [$iterm isInputSignal]} {
            if {![regexp {^spare_\d+_(lo|hi)\d+$} [$old getName]]} {
                error "apply_patch: spare input $inst_name/$pin_name is on [$old getName], not on a tie"
            }
            incr untied
        }
        $iterm disconnect
        dict set changed [$old getName] 1
    }

    if {$net_name ne "-"} {
        set net [find_net $net_name]
        if {$net eq "NULL"} {
            set net [odb::dbNet_create $block $net_name]
            $net setSigType SIGNAL
            incr created
        }
        $iterm connect $net
        dict set changed [$net getName] 1
    }
}

foreach name [dict keys $held_insts] {
    [$block findInst $name] setDoNotTouch 1
}
foreach name [dict keys $held_nets] {
    [$block findNet $name] setDoNotTouch 1
}

# every changed net: one driver, at least one load, no old wire
set nets {}
foreach name [lsort [dict keys $changed]] {
    set net [$block findNet $name]
    set drivers 0
    set loads 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            incr drivers
        } elseif {[$iterm isInputSignal]} {
            incr loads
        }
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
            incr drivers
        }
    }
    if {$drivers != 1} {
        error "apply_patch: net $name has $drivers drivers"
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
    if {$loads == 0} {
        if {![regexp {^spare_\d+_(lo|hi)\d+$} $name]} {
            error "apply_patch: net $name has no load"
        }
        utl::info FLW 980 "apply_patch: tie net $name keeps its driver alone"
    }
    lappend nets $name
}

set handle [open $out_dir/changed_nets.txt w]
puts $handle [join $nets \n]
close $handle
utl::info FLW 981 [format "apply_patch: %d connections, %d new nets, %d spare inputs off their ties, %d nets changed" \
    [llength $lines] $created $untied [llength $nets]]

write_db $out_dir/patched.odb
write_def $out_dir/patched.def
