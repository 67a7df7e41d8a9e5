source [file join [file dirname [info script]] flat_load.tcl]
set out_dir $::env(FLAT_OUT)
file mkdir $out_dir
puts "flat_sta: $run: partitions $partitions"

proc write_summary {figures failures} {
    set verdict [expr {[llength $failures] ? "FAIL" : "PASS"}]
    set summary [open $::out_dir/summary.txt w]
    puts $summary [join [concat $::mode $::corner $figures $verdict] "\t"]
    close $summary
}

# Paths through a black box go untimed and its pins break the boundary reports, so the
# run stops here.
if {[llength $unlinked]} {
    write_summary [concat [lrepeat 8 -] - [llength $unlinked] -] unlinked
    puts "flat_sta: $run: FAIL, [llength $unlinked] unlinked instances: [lrange $unlinked 0 9]"
    exit 1
}

# drivers whose net reaches a load and has no parasitics, or reaches some loads only
set unannotated 0
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set listing [sta::redirect_string_end]
foreach line [split $listing "\n"] {
    set name [string trim $line]
    if {$name eq "" || [string match "Found *" $name]} {
        continue
    }
    set pin [sta::find_pin $name]
    set loaded 1
    if {$pin ne "NULL"} {
        set loaded 0
        set pins [$pin connected_pin_iterator]
        while {[$pins has_next]} {
            set other [$pins next]
            if {[$other is_load] && ![$other is_hierarchical]} {
                set loaded 1
            }
        }
        $pins finish
    }
    if {$loaded && [incr unannotated] <= 20} {
        puts "flat_sta: $run: no parasitics for $name"
    }
}

# unconstrained endpoints
sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints
set listing [sta::redirect_string_end]
set check [open $out_dir/check_setup.rpt w]
puts $check $listing
close $check
set unconstrained 0
regexp {There (?:is|are) (\d+) unconstrained endpoint} $listing -> unconstrained

foreach key [lsort [array names ::clock_arrival::chosen]] {
    lassign [split $key ,] clock pin
    puts "flat_sta: $run: port budgets of $clock count from $pin"
}

# worst paths
proc slack {min_max} {
    return [sta::time_sta_ui [sta::worst_slack_cmd $min_max]]
}

proc tns {min_max} {
    return [sta::time_sta_ui [sta::total_negative_slack_cmd $min_max]]
}

set sides {min}
if {$corner eq "slow"} {
    set sides {max min}
}
foreach side $sides {
    report_checks -path_delay $side -group_path_count 5 -format full_clock_expanded \
        -fields {slew cap fanout} -digits 3 > $out_dir/[dict get {max setup min hold} $side].rpt
}

# paths across a partition boundary, into the partitions and out of them
proc boundary_pins {partitions direction} {
    set pins {}
    foreach partition $partitions {
        lappend pins {*}[get_pins $partition/* -filter "direction == $direction"]
    }
    return $pins
}

proc worst_through {pins side} {
    set worst ""
    foreach end [find_timing_paths -through $pins -path_delay $side -group_path_count 1] {
        set value [sta::time_sta_ui [$end slack]]
        if {$worst eq "" || $value < $worst} {
            set worst $value
        }
    }
    return $worst
}

set crossing {}
foreach side [expr {[llength $partitions] ? $sides : {}}] {
    set check [dict get {max setup min hold} $side]
    set report $out_dir/boundary_$check.rpt
    file delete $report
    foreach direction {input output} label {into out} {
        set pins [boundary_pins $partitions $direction]
        set file [open $report a]
        puts $file "paths $label of the partitions"
        close $file
        report_checks -through $pins -path_delay $side -group_path_count 5 -format full_clock_expanded \
            -fields {slew cap fanout} -digits 3 >> $report
        foreach partition $partitions {
            dict set crossing $check $label $partition [worst_through [boundary_pins $partition $direction] $side]
        }
    }
}

# scan enable in shift: every scan flop's enable is timed from the port
set scan_enable {}
if {$mode eq "shift"} {
    foreach side $sides {
        set check [dict get {max setup min hold} $side]
        set ends [find_timing_paths -from [get_ports scan_en] -path_delay $side -group_path_count 100000 \
            -endpoint_path_count 1 -unique_paths_to_endpoint]
        set worst ""
        foreach end $ends {
            set value [sta::time_sta_ui [$end slack]]
            if {$worst eq "" || $value < $worst} {
                set worst $value
            }
        }
        dict set scan_enable $check [list [llength $ends] $worst]
        report_checks -from [get_ports scan_en] -path_delay $side -group_path_count 3 \
            -format full_clock_expanded -fields {slew cap fanout} -digits 3 > $out_dir/scan_enable_$check.rpt
    }
}

# summary line and verdict
proc figure {value} {
    if {$value eq ""} {
        return "-"
    }
    return [format %.3f $value]
}

proc worst_of {values} {
    set values [lsearch -all -inline -not -exact $values ""]
    if {![llength $values]} {
        return ""
    }
    return [tcl::mathfunc::min {*}$values]
}

set setup_wns ""
set setup_tns ""
if {$corner eq "slow"} {
    set setup_wns [slack max]
    set setup_tns [tns max]
}
set hold_wns [slack min]
set hold_tns [tns min]
set figures [list [figure $setup_wns] [figure $setup_tns] [figure $hold_wns] [figure $hold_tns]]
foreach check {setup hold} {
    foreach label {into out} {
        if {[dict exists $crossing $check $label]} {
            lappend figures [figure [worst_of [dict values [dict get $crossing $check $label]]]]
        } else {
            lappend figures -
        }
    }
}
lappend figures $unconstrained 0 $unannotated

set failures {}
foreach {name value} [list "setup slack" $setup_wns "hold slack" $hold_wns] {
    if {$value ne "" && $value < 0} {
        lappend failures "$name [figure $value] ns"
    }
}
if {$unconstrained} {
    lappend failures "$unconstrained unconstrained endpoints"
}
dict for {check found} $scan_enable {
    lassign $found count worst
    if {!$count} {
        lappend failures "no timed $check path from scan_en"
    } elseif {$worst < 0} {
        lappend failures "scan_en $check slack [figure $worst] ns"
    }
}
if {$unannotated} {
    lappend failures "$unannotated nets without parasitics"
}
write_summary $figures $failures
dict for {check labels} $crossing {
    dict for {label worst} $labels {
        dict for {partition value} $worst {
            puts [format "flat_sta: %s: %s %s %s %s ns" $run $check $label $partition [figure $value]]
        }
    }
}
dict for {check found} $scan_enable {
    lassign $found count worst
    puts [format "flat_sta: %s: scan_en %s %s ns over %d endpoints" $run $check [figure $worst] $count]
}
if {[llength $failures]} {
    puts "flat_sta: $run: FAIL, [join $failures {, }]"
    exit 1
}
puts "flat_sta: $run: PASS"
