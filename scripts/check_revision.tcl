#   REVISION_ODB=build/pmr_top/final.odb openroad -exit -no_init scripts/check_revision.tcl

set bits 8
set masters {high sg13g2_tiehi low sg13g2_tielo}
set rtl [expr {[info exists ::env(REVISION_RTL)] ? $::env(REVISION_RTL) : "rtl/axi_regs.sv"}]

# expected version, the low byte of the RTL's identifier
set in [open $rtl]
set text [read $in]
close $in
if {![regexp {localparam\s+logic\s+\[31:0\]\s+BLOCK_ID\s*=\s*32'h([0-9A-Fa-f_]+)\s*;} $text -> digits]} {
    error "revision: no BLOCK_ID in $rtl"
}
if {![regexp {pmr_revision\s*#\(\s*\.VERSION\s*\(\s*BLOCK_ID\[7:0\]\s*\)\s*\)} $text]} {
    error "revision: the version in $rtl is not BLOCK_ID\[7:0\]"
}
set expected [expr {"0x[string map {_ {}} $digits]" & 0xFF}]

read_db $::env(REVISION_ODB)
set block [ord::get_db_block]
set failures 0

proc fail {message} {
    puts "FAIL $message"
    incr ::failures
}

proc to_um {value} {
    return [ord::dbu_to_microns $value]
}

set found {}
foreach inst [$block getInsts] {
    if {[regexp {revision_bit(\d+)_(high|low)$} [$inst getName] -> bit level]} {
        dict lappend found $bit,$level $inst
    }
}
foreach key [dict keys $found] {
    lassign [split $key ,] bit level
    if {$bit >= $bits} {
        fail "[[lindex [dict get $found $key] 0] getName] is beyond bit [expr {$bits - 1}]"
    }
}

set version 0
for {set bit 0} {$bit < $bits} {incr bit} {
    set connected {}
    foreach level {high low} {
        if {![dict exists $found $bit,$level] || [llength [dict get $found $bit,$level]] != 1} {
            fail "bit $bit: [expr {[dict exists $found $bit,$level] ? [llength [dict get $found $bit,$level]] : 0}] $level cells, not one"
            continue
        }
        set inst [dict get $found $bit,$level]
        set name [$inst getName]
        if {[[$inst getMaster] getName] ne [dict get $masters $level]} {
            fail "bit $bit: $name is a [[$inst getMaster] getName], not a [dict get $masters $level]"
        }
        if {![$inst isFixed]} {
            fail "bit $bit: $name is [$inst getPlacementStatus], not fixed"
        }

        set net NULL
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal]} {
                set net [$iterm getNet]
            } elseif {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
                fail "bit $bit: $name has no supply on [[$iterm getMTerm] getName]"
            }
        }
        set place [format "%s at (%.2f, %.2f) um" $name {*}[lmap value [$inst getLocation] {to_um $value}]]
        if {$net eq "NULL"} {
            puts "bit $bit $level: $place, open"
            continue
        }

        # the loads, antenna diodes aside, and the distance to the nearest
        set loads {}
        set drivers 0
        set distance inf
        lassign [$inst getLocation] x y
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                incr drivers
            } elseif {[$iterm isInputSignal] && ![string match *antenna* [[[$iterm getInst] getMaster] getName]]} {
                lappend loads [$iterm getName]
                lassign [[$iterm getInst] getLocation] load_x load_y
                set distance [expr {min($distance, abs($load_x - $x) + abs($load_y - $y))}]
            }
        }
        if {$drivers != 1 || [llength [$net getBTerms]]} {
            fail "bit $bit: net [$net getName] of $name has $drivers drivers and [llength [$net getBTerms]] ports"
        }
        if {![llength $loads]} {
            puts "bit $bit $level: $place, on [$net getName] without a load"
            continue
        }
        lappend connected $level
        puts [format "bit %d %s: %s, drives %s, %.1f um away" $bit $level $place [join $loads " "] [to_um $distance]]
    }
    if {[llength $connected] != 1} {
        fail "bit $bit: [llength $connected] cells of the pair connected, not one"
    } elseif {$connected eq "high"} {
        set version [expr {$version | (1 << $bit)}]
    }
}

set line [format "version 0x%02X, %s gives 0x%02X" $version $rtl $expected]
if {$version != $expected} {
    fail $line
} elseif {$failures} {
    puts "$line, but $failures faults above"
} else {
    puts "PASS $line"
}
exit [expr {$failures > 0}]
