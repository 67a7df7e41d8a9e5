source [file join [file dirname [info script]] .. scripts flat_load.tcl]
set out $::env(FLAT_OUT)

# A flop's name holds the bus bit's brackets, which a pattern would read as a set, so
# the cells are found by their full names.
set named [dict create]
foreach inst [get_cells *] {
    set name [get_full_name $inst]
    if {[string match {u_cfg_bus/events*} $name] || [string match {u_axi_regs/s_axi_rdata*} $name] ||
            [string match {u_axi_regs/u_revision/revision_bit*} $name]} {
        dict set named $name $inst
    }
}

proc cell {name} {
    if {![dict exists $::named $name]} {
        error "new_paths: no cell $name"
    }
    return [dict get $::named $name]
}

proc flop_pin {register pin} {
    return [get_pins -of_objects [cell "$register\$_DFF_PN0_"] -filter "name == $pin"]
}

# slack of the worst path from a set of pins to one, or "no path"
proc worst {side from through to} {
    set options [list -path_delay $side -from $from -to $to -group_path_count 1 -unique_paths_to_endpoint]
    if {[llength $through]} {
        lappend options -through $through
    }
    set paths [find_timing_paths {*}$options]
    if {![llength $paths]} {
        return "no path"
    }
    set path [lindex $paths 0]
    set start [get_full_name [get_property $path startpoint]]
    return [format "%.3f %s" [get_property $path slack] $start]
}

set events [lmap bit {0 1 2 3 4 5 6 7 8 9 10} {flop_pin "u_cfg_bus/events\[$bit\]" CLK}]
set ties {}
foreach bit {0 1} {
    foreach level {low high} {
        lappend ties {*}[get_pins -of_objects [cell "u_axi_regs/u_revision/revision_bit${bit}_$level"] -filter "direction == output"]
    }
}

# The EVENTS register's own read path also runs from events[5] to read data bit 5, so the
# new one is taken through the OR's output. Release 1.2 has no such net.
set pending [get_nets -quiet event_pending]

set rows {}
foreach {label from through bit} [list pending $events $pending 5 version_bit0 $ties {} 0 version_bit1 $ties {} 1] {
    set to [flop_pin "u_axi_regs/s_axi_rdata\[$bit\]" D]
    foreach side {max min} {
        if {$side eq "max" && $corner ne "slow"} {
            continue
        }
        if {$label eq "pending" && ![llength $pending]} {
            set result "no net event_pending"
        } else {
            set result [worst $side $from $through $to]
        }
        lappend rows [list $mode $corner $label [dict get {max setup min hold} $side] $result]
    }
}

# the patch's nets against the ECO's repair targets: hold slack on the new path and the
# worst transition at any pin of a changed net
set misses 0
set hold_target $::env(ECO_HOLD_TARGET)
set slew_target [expr {$::env(ECO_SLEW_TARGET) * $::env(NEW_PATHS_SLEW_LIMIT)}]
foreach row $rows {
    lassign $row - - label side result
    if {$label eq "pending" && $side eq "hold" && [string is double -strict [lindex $result 0]] &&
            [lindex $result 0] < $hold_target} {
        puts "new_paths: FAIL hold [lindex $result 0] ns under the target $hold_target ns"
        incr misses
    }
}
set handle [open $::env(NEW_PATHS_NETS)]
set names [split [string trim [read $handle]] \n]
close $handle
foreach name $names {
    set net [get_nets -quiet [string map {\\ {}} $name]]
    if {![llength $net]} {
        error "new_paths: no net $name"
    }
    set worst 0.0
    set where ""
    foreach pin [get_pins -of_objects $net] {
        foreach edge {rise fall} {
            set slew [get_property $pin slew_max_$edge]
            if {$slew > $worst} {
                set worst $slew
                set where [get_full_name $pin]
            }
        }
    }
    lappend rows [list $mode $corner slew $name [format "%.3f %s" $worst $where]]
    if {$worst > $slew_target} {
        puts "new_paths: FAIL transition [format %.3f $worst] ns at $where over the target [format %.3f $slew_target] ns"
        incr misses
    }
}

set handle [open $out w]
foreach row $rows {
    puts $handle [join $row \t]
    puts "new_paths: [join $row { }]"
}
close $handle
if {$misses} {
    puts "new_paths: $run: FAIL, $misses misses"
    exit 1
}
puts "new_paths: $run: PASS, hold and transitions within the targets"
