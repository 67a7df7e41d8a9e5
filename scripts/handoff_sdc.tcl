set task $::env(HANDOFF_TASK)
set level $::env(HANDOFF_LEVEL)
set mode $::env(HANDOFF_MODE)
set corner $::env(HANDOFF_CORNER)
set run "$level $mode $corner"
set tolerance 0.002

set missing {}
foreach file [concat $::env(HANDOFF_LIBERTY) $::env(HANDOFF_NETLIST) $::env(HANDOFF_SPEF) $::env(HANDOFF_SDC)] {
    if {![file readable $file]} {
        lappend missing $file
    }
}
if {$task eq "check" && ![file readable $::env(HANDOFF_SLACKS)]} {
    lappend missing $::env(HANDOFF_SLACKS)
}
if {[llength $missing]} {
    puts "handoff_sdc: $run: missing [join $missing {, }]"
    exit 1
}

# the level alone, partitions by their Liberty view
foreach lib $::env(HANDOFF_LIBERTY) {
    read_liberty $lib
}
read_verilog $::env(HANDOFF_NETLIST)
link_design $level
set unlinked {}
foreach inst [get_cells *] {
    if {[get_property $inst liberty_cell] eq "NULL"} {
        lappend unlinked [get_full_name $inst]
    }
}
if {[llength $unlinked]} {
    puts "handoff_sdc: $run: [llength $unlinked] unlinked instances, such as [lindex $unlinked 0]"
    exit 1
}
read_spef $::env(HANDOFF_SPEF)

# constraints as the sign-off run reads them
set ::env(SIGNOFF_MODE) $mode
unset -nocomplain ::env(PMR_SCAN_EN_FREE) ::env(PMR_VIEW) ::env(PMR_OUTPUT_HOLD_MARGIN)
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_SDC)
set_propagated_clock [all_clocks]
set_operating_conditions -analysis_type on_chip_variation
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1

# The clock arrivals asked for by the SDC leave the timer with reduced net models that
# miss the port loads set later, so the parasitics are read again.
read_spef $::env(HANDOFF_SPEF)

# worst slack of the paths from or to each port, clock ports aside
set clock_ports {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        lappend clock_ports [get_full_name $source]
    }
}
# Tcl takes INF for a number
proc finite {value} {
    expr {[string is double -strict $value] && ![string match -nocase *inf* $value]}
}

set checks {slack_max_rise slack_max_fall slack_min_rise slack_min_fall}
set slacks {}
foreach port [get_ports *] {
    set name [get_full_name $port]
    if {$name in $clock_ports} {
        continue
    }
    set row {}
    foreach check $checks {
        set slack [get_property $port $check]
        lappend row [expr {[finite $slack] ? [format %.4f $slack] : $slack}]
    }
    dict set slacks $name $row
}

if {$task eq "resolve"} {
    set table [open $::env(HANDOFF_SLACKS) w]
    puts $table "port\t[join $checks \t]"
    foreach name [lsort -dictionary [dict keys $slacks]] {
        puts $table "$name\t[join [dict get $slacks $name] \t]"
    }
    close $table

    # Each reference pin is replaced by its clock arrival, which the timer takes late for
    # -max and early for -min delays, on inputs and outputs alike. A source latency is
    # counted by the timer with or without the reference pin, so it comes off again.
    set source_latency {}
    foreach clock [all_clocks] {
        set name [get_full_name $clock]
        dict set source_latency $name max 0.0
        dict set source_latency $name min 0.0
    }
    set raw $::env(HANDOFF_OUT).raw
    write_sdc -no_timestamp -digits 6 $raw
    set input [open $raw]
    set lines [split [read $input] "\n"]
    close $input
    foreach line $lines {
        if {[regexp {^set_clock_latency -source(.*) ([-0-9.]+) \[get_clocks \{(\S+)\}\]$} $line -> options value clock]} {
            foreach side {max min} {
                if {![regexp -- {-(min|max|early|late)\M} $options -> only] || \
                        ($only in {max late} && $side eq "max") || ($only in {min early} && $side eq "min")} {
                    dict set source_latency $clock $side $value
                }
            }
        }
    }

    set references {}
    set output [open $::env(HANDOFF_OUT) w]
    set body {}
    foreach line $lines {
        if {[regexp {^#+$|^# Created by write_sdc} $line]} {
            continue
        }
        if {![regexp {^(set_(input|output)_delay) (\S+) (-clock \[get_clocks \{(\S+)\}\].*) -reference_pin \[get_pins \{([^\}]+)\}\] (\[get_ports .*\])$} \
                $line -> command direction value options clock reference ports]} {
            lappend body $line
            continue
        }
        set pin [get_pins $reference]
        dict set references $clock $reference 1
        set sides [regexp -all -inline -- {-(?:min|max)\M} $options]
        if {![llength $sides]} {
            set sides {-max -min}
        }
        foreach side $sides {
            set edge [string range $side 1 end]
            set arrival [get_property $pin arrival_${edge}_rise]
            if {![finite $arrival]} {
                puts "handoff_sdc: $run: no clock arrival at $reference"
                exit 1
            }
            set arrival [expr {$arrival - [dict get $source_latency $clock $edge]}]
            set resolved [expr {$direction eq "input" ? $value + $arrival : $value - $arrival}]
            set words [regsub -- {-(min|max)\M} $options $side]
            if {![regexp -- {-(min|max)\M} $words]} {
                set words "$words $side"
            }
            lappend body "$command [format %.4f $resolved] $words $ports"
        }
    }

    # the delivered SDC must stand alone
    set left [lsearch -all -inline -regexp $body {-reference_pin|at_mean_arrival|mean_clock_arrival}]
    if {[llength $left] || ![dict size $references]} {
        puts "handoff_sdc: $run: [llength $left] lines still refer to a register, [dict size $references] clocks resolved"
        exit 1
    }

    puts $output "# $level, $mode mode, $corner corner"
    puts $output "# Port delays count from the clock's edge at its port. An input delay is the budget plus,"
    puts $output "# and an output delay the budget less, the clock arrival at the register nearest the mean"
    puts $output "# of the level's own registers at this corner, late for -max and early for -min, in ns"
    puts $output "# from the clock port:"
    dict for {clock pins} $references {
        set late [dict get $source_latency $clock max]
        set early [dict get $source_latency $clock min]
        foreach reference [dict keys $pins] {
            set pin [get_pins $reference]
            puts $output [format "#   %s at %s: late %.4f, early %.4f, mean of the level's registers %.4f" $clock $reference \
                [expr {[get_property $pin arrival_max_rise] - $late}] [expr {[get_property $pin arrival_min_rise] - $early}] \
                [expr {[mean_clock_arrival $clock] - ($late + $early) / 2}]]
        }
    }
    puts $output [join $body "\n"]
    close $output
    file delete $raw
    puts "handoff_sdc: $run: [dict size $slacks] ports, reference pins of [join [dict keys $references] { and }] resolved"
    exit 0
}

# check: the delivered SDC against the slacks of the original one
set table [open $::env(HANDOFF_SLACKS)]
gets $table
set expected {}
while {[gets $table line] >= 0} {
    set fields [split $line \t]
    dict set expected [lindex $fields 0] [lrange $fields 1 end]
}
close $table

set failures 0
set largest 0.0
foreach name [lsort -dictionary [lsort -unique [concat [dict keys $expected] [dict keys $slacks]]]] {
    if {![dict exists $expected $name] || ![dict exists $slacks $name]} {
        puts "handoff_sdc: $run: $name is in one table only"
        incr failures
        continue
    }
    foreach check $checks want [dict get $expected $name] got [dict get $slacks $name] {
        if {[finite $want] && [finite $got]} {
            set difference [expr {abs($got - $want)}]
            set largest [expr {max($largest, $difference)}]
            if {$difference <= $tolerance} {
                continue
            }
        } elseif {$want eq $got} {
            continue
        }
        puts "handoff_sdc: $run: $name $check $got, original SDC $want"
        incr failures
    }
}
set summary [format "%d ports, largest difference %.4f ns" [dict size $slacks] $largest]
if {$failures} {
    puts "handoff_sdc: $run: FAIL, $failures slacks differ by more than $tolerance ns, $summary"
    exit 1
}
puts "handoff_sdc: $run: PASS, $summary"
