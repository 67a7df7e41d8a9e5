set tag $::env(OFFSETS_TAG)
set stage_ns $::env(OFFSETS_STAGE_NS)
if {[ord::get_db_block] eq "NULL"} {
    read_db $::env(OFFSETS_ODB)
}

# The list that skew_gates writes, rebuilt for a layout made before it wrote one. Its
# stages are named GATE_TAGn and form the chain right ahead of the gate's CLK pin.
set output [open $::env(OFFSETS_OUT) w]
puts $output "gate\tstages\tdelay_ns"
set trees 0
foreach inst [[ord::get_db_block] getInsts] {
    set clock_pin [$inst findITerm CLK]
    if {$clock_pin eq "NULL" || [$inst findITerm GCLK] eq "NULL"} {
        continue
    }
    set prefix [$inst getName]_$tag
    set stage_names {}
    set net [$clock_pin getNet]
    while {$net ne "NULL"} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            break
        }
        set stage [$driver getInst]
        set index [string range [$stage getName] [string length $prefix] end]
        if {[string first $prefix [$stage getName]] != 0 || ![string is digit -strict $index]} {
            break
        }
        set stage_names [linsert $stage_names 0 [string map {\\ ""} [$stage getName]]]
        set net [[$stage findITerm A] getNet]
    }
    if {[llength $stage_names]} {
        set gate_name [string map {\\ ""} [$inst getName]]
        puts $output [join [list $gate_name [join $stage_names " "] \
            [format %.3f [expr {[llength $stage_names] * $stage_ns}]]] "\t"]
        incr trees
    }
}
close $output
puts "tree_offsets: $trees gated trees with stages ${tag}n, written to $::env(OFFSETS_OUT)"
