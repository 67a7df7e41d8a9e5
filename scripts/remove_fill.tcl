read_db $::env(FILL_FROM)
set block [ord::get_db_block]

# The floorplan checks count every core cell into the utilization, and after routing the
# rows are full of fill. A copy without the cells that carry no signal is checked instead.
set removed {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set signals 0
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] ni {POWER GROUND}} {
            incr signals
        }
    }
    if {!$signals} {
        dict incr removed [$master getName]
        odb::dbInst_destroy $inst
    }
}
dict for {master count} $removed {
    puts "remove_fill: $count $master"
}
puts "remove_fill: copy of $::env(FILL_FROM) written"
write_db $::env(FILL_TO)
