source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
set failures {}

# constraints as sign-off reads them, with the scan enable held by its mode
unset -nocomplain ::env(PMR_SCAN_EN_FREE)
utl::redirectStringBegin
read_sdc $::env(PMR_SDC)
set sdc_log [utl::redirectStringEnd]
puts $sdc_log
foreach line [split $sdc_log "\n"] {
    if {[string match {*WARNING STA*} $line] || [string match {*ERROR*} $line]} {
        lappend failures "sdc: $line"
    }
}

# unconstrained endpoints, unclocked registers, ports without delays. check_setup
# prints its findings and returns 1 when there are none.
if {![check_setup -verbose]} {
    lappend failures "constraints: check_setup is not clean"
}

# macros
set die [$block getDieArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "BLOCK"} {
        continue
    }
    set name [$inst getName]
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        lappend failures "macro $name: not fixed ([$inst getPlacementStatus])"
    }
    if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
        lappend failures "macro $name: outside the die"
    }
    lassign [$inst getOrigin] x y
    if {$x % $grid || $y % $grid} {
        lappend failures "macro $name: off the manufacturing grid"
    }
    foreach other $macros {
        set other_box [$other getBBox]
        if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
            lappend failures "macro $name: overlaps [$other getName]"
        }
    }
    lappend macros $inst
}

# supplies: every supply pin on its net, the nets on the partition's pins
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [$iterm getSigType]
        if {$type ni {POWER GROUND}} {
            continue
        }
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne $type} {
            lappend failures "supply: [$inst getName]/[[$iterm getMTerm] getName] unconnected"
        }
    }
}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} && ![llength [$net getBTerms]]} {
        lappend failures "supply: [$net getName] has no pin"
    }
}

# legal cells and the grid reaching them, once cells stand on rows
if {[info exists ::env(CHECK_LEGAL)] && $::env(CHECK_LEGAL)} {
    if {[catch {check_placement -verbose} message]} {
        lappend failures "placement: $message"
    }
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND} && [catch {check_power_grid -net [$net getName]} message]} {
            lappend failures "supply: [$net getName] grid $message"
        }
    }
}

set mode [expr {[info exists ::env(SIGNOFF_MODE)] ? $::env(SIGNOFF_MODE) : "func"}]
if {[llength $failures]} {
    foreach failure [lrange $failures 0 49] {
        puts "FAIL $failure"
    }
    puts "check_flow: [llength $failures] failures in mode $mode on $::env(CHECK_ODB)"
    exit 1
}
puts "check_flow: clean in mode $mode on $::env(CHECK_ODB)"
