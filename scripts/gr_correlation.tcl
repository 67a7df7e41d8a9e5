source [file join [file dirname [file normalize [info script]]] .. flow pmr_top stage.tcl]

# Setup slack at global route against sign-off's, on sign-off's worst setup endpoints of
# the functional mode at the slow corner.
set count 20
set facts $::env(CORRELATION_FACTS)
set report $::env(CORRELATION_OUT)

open_stage $::env(CORRELATION_ODB)
if {![grt::have_routes]} {
    error "correlation: $::env(CORRELATION_ODB) has no global route"
}
estimate_parasitics -global_routing

# sign-off's endpoints
set in [open $facts]
set rows {}
foreach line [split [read $in] "\n"] {
    set fields [split $line "\t"]
    if {[lrange $fields 0 1] eq {slack max} && [lindex $fields 2] in {setup {output setup}}} {
        lappend rows [list [lindex $fields 4] [lindex $fields 5] [lindex $fields 6]]
    }
}
close $in
if {[llength $rows] < $count} {
    error "correlation: $count setup endpoints wanted, [llength $rows] found in $facts"
}
set rows [lrange [lsort -real -index 0 $rows] 0 [expr {$count - 1}]]

set out [open $report w]
puts $out "endpoint\tstartpoint\tsignoff_ns\tglobal_route_ns\tdifference_ns"
set differences {}
foreach row $rows {
    lassign $row signoff endpoint startpoint
    set pin [get_pins -quiet [string map {[ \\[ ] \\]} $endpoint]]
    if {[llength $pin] == 0} {
        set pin [get_ports -quiet [string map {[ \\[ ] \\]} $endpoint]]
    }
    if {[llength $pin] != 1} {
        error "correlation: sign-off's endpoint $endpoint is not in the database"
    }
    set estimate [get_property $pin slack_max]
    set difference [expr {$estimate - $signoff}]
    lappend differences $difference
    puts $out [format "%s\t%s\t%.3f\t%.3f\t%+.3f" $endpoint $startpoint $signoff $estimate $difference]
}
set mean [expr {[tcl::mathop::+ {*}$differences] / $count}]
set spread [expr {[tcl::mathfunc::max {*}$differences] - [tcl::mathfunc::min {*}$differences]}]
puts $out [format "# global route minus sign-off over %d endpoints: mean %+.3f ns, from %+.3f to %+.3f ns" \
    $count $mean [tcl::mathfunc::min {*}$differences] [tcl::mathfunc::max {*}$differences]]
close $out
utl::info FLW 990 [format "correlation: global route minus sign-off, mean %+.3f ns, spread %.3f ns, in %s" \
    $mean $spread $report]
