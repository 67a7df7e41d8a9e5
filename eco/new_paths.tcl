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

set handle [open $out w]
foreach row $rows {
    puts $handle [join $row \t]
    puts "new_paths: [join $row { }]"
}
close $handle
