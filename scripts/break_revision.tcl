#   BREAK_FROM=build/top_place/placed.odb BREAK_DIR=build/revision_check openroad -exit -no_init scripts/break_revision.tcl

read_db $::env(BREAK_FROM)
set block [ord::get_db_block]

proc output_iterm {name} {
    set inst ""
    foreach candidate [[ord::get_db_block] getInsts] {
        if {[string match *$name [$candidate getName]]} {
            set inst $candidate
        }
    }
    if {$inst eq ""} {
        error "break: no cell *$name"
    }
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    error "break: [$inst getName] has no output"
}

# bit 0 moved to the open cell of its pair
# The pairs and their nets are dont-touch, which also stops a disconnect.
foreach inst [$block getInsts] {
    if {[string match *revision_bit* [$inst getName]]} {
        $inst setDoNotTouch 0
    }
}
set high [output_iterm revision_bit0_high]
set low [output_iterm revision_bit0_low]
if {[$high getNet] ne "NULL"} {
    lassign [list $high $low] from to
} else {
    lassign [list $low $high] from to
}
set net [$from getNet]
$net setDoNotTouch 0
$from disconnect
$to connect $net
puts "swapped: [$net getName] moved from [[$from getInst] getName] to [[$to getInst] getName]"
write_db $::env(BREAK_DIR)/swapped.odb

# bit 1 without its open cell
$to disconnect
$from connect $net
foreach level {high low} {
    set iterm [output_iterm revision_bit1_$level]
    if {[$iterm getNet] eq "NULL"} {
        puts "incomplete: [[$iterm getInst] getName] removed"
        odb::dbInst_destroy [$iterm getInst]
    }
}
write_db $::env(BREAK_DIR)/incomplete.odb
