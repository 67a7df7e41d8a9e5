# Transition at every pin of the clock network against the SDC's clock-path limit
# (set_max_transition -clock_path), in one mode at one corner. The partition is timed
# alone, with the SDC's driving cell on its clock port; the top is linked flat with its
# four partition copies, so that each partition's clock entry sees the top's tree.
# Writes one summary line to FLAT_OUT and fails when a clock pin is over the limit, when
# the SDC sets no clock-path limit, or when the timer's own slew check lists a clock pin
# over its limit that is not counted here.

# the clock-path limits that the SDC sets, recorded as it is read
set ::clock_path_limits {}
rename ::set_max_transition ::set_max_transition_sdc
proc ::set_max_transition {args} {
    if {"-clock_path" in $args} {
        set value [lsearch -inline -regexp [lrange $args 0 end-1] {^[0-9.]+$}]
        lappend ::clock_path_limits $value
    }
    ::set_max_transition_sdc {*}$args
}
source [file join [file dirname [info script]] flat_load.tcl]
rename ::set_max_transition ""
rename ::set_max_transition_sdc ::set_max_transition

if {[llength $unlinked]} {
    puts "$run: unlinked instances [join [lrange $unlinked 0 4] {, }]"
    exit 1
}
set limits [lsort -unique -real $::clock_path_limits]
if {[llength $limits] != 1} {
    puts "$run: the SDC sets [llength $limits] clock-path transition limits ([join $limits {, }]), not one"
    exit 1
}
set limit [lindex $limits 0]

# leaf pins and ports of the clock network
set clock_pins {}
foreach pin [get_pins -hierarchical *] {
    if {![sta::is_clock $pin]} {
        continue
    }
    if {[get_property [get_cells -of_objects $pin] is_hierarchical]} {
        continue
    }
    lappend clock_pins $pin
}
foreach port [get_ports *] {
    set pin [sta::get_port_pin $port]
    if {[sta::is_clock $pin]} {
        lappend clock_pins $pin
    }
}
if {![llength $clock_pins]} {
    puts "$run: no clock pin found"
    exit 1
}

set rows {}
foreach pin $clock_pins {
    lappend rows [list [get_property $pin slew_max] [get_full_name $pin]]
}
set rows [lsort -real -decreasing -index 0 $rows]
set over {}
set names {}
foreach row $rows {
    lassign $row slew name
    dict set names $name 1
    if {$slew > $limit} {
        lappend over $name
    }
}

# The timer's own check lists pins over their limit; a clock pin among them must be
# counted here too. It does not apply the clock-path limit (on a layout with a clock pin
# at 0.636 ns it listed none), so it may list fewer.
set report [file join [file dirname $::env(FLAT_OUT)] [file rootname [file tail $::env(FLAT_OUT)]].violators]
report_check_types -max_slew -violators > $report
set channel [open $report]
set listed {}
foreach line [split [read $channel] "\n"] {
    if {[string first VIOLATED $line] < 0} {
        continue
    }
    if {![regexp {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)$} $line -> name]} {
        puts "$run: unread line in $report: $line"
        exit 1
    }
    if {[dict exists $names $name]} {
        lappend listed $name
    }
}
close $channel
set missed {}
foreach name $listed {
    if {$name ni $over} {
        lappend missed $name
    }
}
if {[llength $missed]} {
    puts "$run: the timer lists clock pins over their limit that this count misses: [join [lrange $missed 0 4] {, }]"
    exit 1
}

# each clock's entry, from its port through single buffers to the first net with several
# loads, the tree's root among them; antenna diodes are not counted as loads
proc leaf_loads {net} {
    set loads {}
    set pins [$net connected_pin_iterator]
    while {[$pins has_next]} {
        set pin [$pins next]
        if {[$pin is_leaf] && [get_property $pin direction] eq "input"
                && ![string match -nocase *antenna* [get_property [get_cells -of_objects $pin] ref_name]]} {
            lappend loads $pin
        }
    }
    $pins finish
    return $loads
}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        set net [get_nets [get_full_name $source]]
        set steps [list [get_full_name $source]]
        while {1} {
            set loads [leaf_loads $net]
            if {[llength $loads] != 1} {
                set slews [lmap load $loads {get_property $load slew_max}]
                lappend steps "[llength $loads] loads, worst [format %.4f [tcl::mathfunc::max 0 {*}$slews]] ns"
                break
            }
            set load [lindex $loads 0]
            lappend steps "[get_full_name $load] [format %.4f [get_property $load slew_max]] ns"
            set cell [get_cells -of_objects $load]
            set outputs [get_pins -of_objects $cell -filter "direction==output"]
            if {[llength $outputs] != 1 || ![regexp {_(buf|inv)_} [get_property $cell ref_name]]} {
                break
            }
            set net [get_nets -of_objects $outputs]
        }
        puts "clock_entry $run [get_name $clock]: [join $steps { -> }]"
    }
}

lassign [lindex $rows 0] worst worst_pin
set verdict [expr {[llength $over] ? "FAIL" : "PASS"}]
puts "clock_transition $run: [llength $clock_pins] clock pins, worst [format %.4f $worst] ns at $worst_pin, limit $limit ns, [llength $over] over ([llength $listed] in the timer's own check): $verdict"
foreach row [lrange $rows 0 4] {
    puts "  [format %.4f [lindex $row 0]] [lindex $row 1]"
}
set channel [open $::env(FLAT_OUT) w]
puts $channel [join [list $level $mode $corner [llength $clock_pins] [format %.4f $worst] $worst_pin $limit [llength $over] $verdict] "\t"]
close $channel
exit [expr {$verdict ne "PASS"}]
