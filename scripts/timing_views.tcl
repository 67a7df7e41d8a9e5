# write_timing_model counts the driving cell of a clock port into every arc of the
# model, so the SDC's drivers are kept off the clock ports.
rename set_driving_cell set_driving_cell_on_ports
proc set_driving_cell {args} {
    set clock_ports {}
    foreach clock [all_clocks] {
        foreach source [get_property $clock sources] {
            lappend clock_ports [get_full_name $source]
        }
    }
    set ports {}
    foreach port [get_ports [lindex $args end]] {
        if {[get_full_name $port] ni $clock_ports} {
            lappend ports $port
        }
    }
    set_driving_cell_on_ports {*}[lrange $args 0 end-1] $ports
}

source [file join [file dirname [info script]] flat_load.tcl]
if {[llength $unlinked]} {
    puts "timing_views: $run: [llength $unlinked] unlinked instances"
    exit 1
}

# the model starts at the clock port, without the source latency
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name ${level}_$corner -cell_name $level $::env(FLAT_OUT)
puts "timing_views: $run: $::env(FLAT_OUT) written"
