set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/setup.tcl
set out_dir $::env(TOP_PLACE_DIR)

read_db $::env(TOP_FLOORPLAN_DIR)/floorplan.odb
source $platform/setRC.tcl
set block [ord::get_db_block]

set ::env(SIGNOFF_MODE) func
set ::env(PMR_SCAN_EN_FREE) 1
read_sdc $::env(TOP_SDC)

# With ideal clocks the top's registers would be clocked ahead of the partitions' by
# the partitions' own tree, which the views carry. The tree stage aligns them, so they
# are given that latency here.
source $flow_dir/clock_latency.tcl
set own_clock_pins {}
foreach pin [all_registers -clock_pins] {
    if {[[[[sta::sta_to_db_pin $pin] getInst] getMaster] isCore]} {
        lappend own_clock_pins $pin
    }
}
foreach pattern $::env(TOP_CLOCK_GATES) {
    foreach cell [get_cells -quiet -hierarchical -filter "ref_name =~ $pattern"] {
        lappend own_clock_pins [get_pins -of_objects $cell -filter "name == CLK"]
    }
}
set_clock_latency [dict get [partition_latency] slow] $own_clock_pins

# The trunk is placed and sized by hand, so repair leaves it alone.
foreach net [$block getNets] {
    if {[string match clk_trunk_* [$net getName]]} {
        set_dont_touch [get_nets [$net getName]]
    }
}
set_dont_touch [get_nets -of_objects [get_pins clk_trunk_root/A]]

# port buffers
buffer_ports -inputs -outputs -buffer_cell $::env(TOP_PORT_BUFFER)

# The global placer counts every blockage outside a region as fixed area inside it
# (GPL-0301 at 270%), and the detailed placer cannot legalize a cell inside one
# (DPL-0017). The fence is therefore lifted while cells move. The blockages leave only
# the fence and the input strip to place in, and the fence is set again afterwards
# with every cell that stands in it.
set region [lindex [$block getRegions] 0]
set fence_boxes [lmap box [$region getBoundaries] {list [$box xMin] [$box yMin] [$box xMax] [$box yMax]}]
set region_type [$region getRegionType]
set group [lindex [$region getGroups] 0]
foreach inst [$group getInsts] {
    set member([$inst getName]) 1
}
odb::dbGroup_destroy $group
odb::dbRegion_destroy $region

global_placement -density $::env(TOP_PLACE_DENSITY)

# the top's own chains, stitched by place
source [file join $flow_dir .. common scan.tcl]
set scan_ins {}
set scan_outs {}
foreach bit $::env(TOP_SCAN_BITS) {
    lappend scan_ins "scan_in\[$bit\]"
    lappend scan_outs "scan_out\[$bit\]"
}
scan_stitch $scan_ins $scan_outs

# buffer_ports leaves out the ports wired straight to a partition, such as the pixel
# inputs, and the chains' ends did not exist then. Their buffers start level with the
# pin, the inputs' in the west strip, and legalization moves them onto the rows.
proc buffer_port {bterm x y} {
    set block [ord::get_db_block]
    set name [regsub -all {[][]} [$bterm getName] _]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::env(TOP_PORT_BUFFER)] port_buffer_$name]
    set outer [$bterm getNet]
    set inner [odb::dbNet_create $block port_net_$name]
    if {[$bterm getIoType] eq "INPUT"} {
        foreach iterm [$outer getITerms] {
            $iterm disconnect
            $iterm connect $inner
        }
        [$buffer findITerm A] connect $outer
        [$buffer findITerm X] connect $inner
    } else {
        $bterm disconnect
        $bterm connect $inner
        [$buffer findITerm A] connect $outer
        [$buffer findITerm X] connect $inner
    }
    $buffer setLocation [um $x] [um $y]
    $buffer setPlacementStatus PLACED
}

set port_buffer [[ord::get_db] findMaster $::env(TOP_PORT_BUFFER)]
set strip_x [expr {$::env(TOP_INPUT_STRIP) / 2.0 - [to_um [$port_buffer getWidth]] / 2}]
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$bterm getSigType] in {POWER GROUND} || [$bterm getName] in $::env(TOP_CLOCK_PORTS)} {
        continue
    }
    set iterms [$net getITerms]
    if {[llength $iterms] == 0 || ([llength $iterms] == 1 && [[[lindex $iterms 0] getInst] getMaster] eq $port_buffer)} {
        continue
    }
    set pin [[lindex [$bterm getBPins] 0] getBBox]
    set x [expr {max($strip_x, [to_um [expr {([$pin xMin] + [$pin xMax]) / 2}]])}]
    set y [expr {max(30.0, [to_um [expr {([$pin yMin] + [$pin yMax]) / 2}]])}]
    buffer_port $bterm $x $y
}
global_connect

proc inside_fence {inst} {
    lassign [$inst getLocation] x y
    set master [$inst getMaster]
    set x [expr {$x + [$master getWidth] / 2}]
    set y [expr {$y + [$master getHeight] / 2}]
    foreach box $::fence_boxes {
        lassign $box x0 y0 x1 y1
        if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
            return 1
        }
    }
    return 0
}

proc restore_fence {} {
    set block [ord::get_db_block]
    set region [odb::dbRegion_create $block own_logic]
    $region setRegionType $::region_type
    foreach box $::fence_boxes {
        odb::dbBox_create $region {*}$box
    }
    set group [odb::dbGroup_create $region own_logic]
    foreach inst [own_cells] {
        if {[$inst getGroup] eq "NULL" && ![$inst isFixed] && ([info exists ::member([$inst getName])] || [inside_fence $inst])} {
            $group addInst $inst
        }
    }
}

# electrical repair at the slow corner, then legal placement
# test_mode is held constant in both modes, and repair passes over a constant net,
# however wide.
estimate_parasitics -placement
unset_case_analysis [get_ports test_mode]
repair_design -match_cell_footprint
set_case_analysis 0 [get_ports test_mode]
foreach tie [list $::env(TOP_TIELO) $::env(TOP_TIEHI)] {
    lassign $tie cell port
    set library [get_name [get_property [lindex [get_lib_cells */$cell] 0] library]]
    repair_tie_fanout -separation 5 $library/$cell/$port
}

# setup repair at the slow corner, while the fence is lifted
repair_timing -setup -repair_tns 100 -verbose
detailed_placement
check_placement -verbose
restore_fence

write_db $out_dir/placed.odb
write_def $out_dir/placed.def
write_verilog $out_dir/placed.v
