set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/setup.tcl
set out_dir $::env(TOP_PLACE_DIR)

read_db $::env(TOP_FLOORPLAN_DIR)/floorplan.odb
estimate_wires
set block [ord::get_db_block]

set ::env(SIGNOFF_MODE) func
set ::env(PMR_SCAN_EN_FREE) 1
set ::env(PMR_OUTPUT_HOLD_MARGIN) $::env(TOP_OUTPUT_HOLD_MARGIN)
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
set_dont_touch [get_nets -of_objects [get_pins clk_trunk_port/A]]

# port buffers
buffer_ports -inputs -outputs -buffer_cell $::env(TOP_PORT_BUFFER)

# partition output buffers
# The partition's views set no slew or capacitance limit on its outputs, so repair
# leaves the nets behind them alone. One output drove 35 gates over 0.46 pF with 2.9 ns
# of slew at their pins. Each output that reaches the top's cells drives a buffer, and
# repair then sees the net behind it.
set partition_buffers 0
foreach tap [partitions] {
    foreach iterm [$tap getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || ![$iterm isOutputSignal] || [$net getSigType] ne "SIGNAL"} {
            continue
        }
        set loads {}
        foreach load [$net getITerms] {
            if {[$load isInputSignal] && [[[$load getInst] getMaster] isCore]} {
                lappend loads [sta::find_pin [$load getName]]
            }
        }
        if {![llength $loads]} {
            continue
        }
        lassign [$iterm getAvgXY] found x y
        # without -buffer_name and -net_name insert_buffer crashes
        insert_buffer -buffer_cell $::env(TOP_PORT_BUFFER) -load_pins $loads \
            -location [list [to_um $x] [to_um $y]] \
            -buffer_name partition_buffer_$partition_buffers -net_name partition_net_$partition_buffers
        incr partition_buffers
    }
}
utl::info FLW 920 "place: $partition_buffers partition outputs buffered"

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

set placer_options [list -density $::env(TOP_PLACE_DENSITY)]
if {[info exists ::env(TOP_PLACE_ROUTABILITY)] && $::env(TOP_PLACE_ROUTABILITY)} {
    source $flow_dir/route_layers.tcl
    lappend placer_options -routability_driven
}
if {[info exists ::env(TOP_PLACE_TIMING)] && $::env(TOP_PLACE_TIMING)} {
    lappend placer_options -timing_driven
}
global_placement {*}$placer_options

# the top's own chains, stitched by place
source [file join $flow_dir .. common scan.tcl]
set scan_ins {}
set scan_outs {}
foreach bit $::env(TOP_SCAN_BITS) {
    lappend scan_ins "scan_in\[$bit\]"
    lappend scan_outs "scan_out\[$bit\]"
}
scan_stitch $scan_ins $scan_outs
source $flow_dir/revision.tcl

# Spare-cell groups in the fence, after the chains so that their flops stay out of
# them, and before the repairs, which leave them alone. Their flops join the own
# registers' free-running branch of the trunk, below which the tree stage builds the
# tree. The count is the specification's (Tomar-PMR specification, Spare cells).
source [file join $flow_dir .. common spares.tcl]
spares::place 40 [$block findNet clk_trunk_own_out] $fence_boxes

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
estimate_parasitics -placement
repair_electrical
foreach tie [list $::env(TOP_TIELO) $::env(TOP_TIEHI)] {
    lassign $tie cell port
    set library [get_name [get_property [lindex [get_lib_cells */$cell] 0] library]]
    repair_tie_fanout -separation 5 $library/$cell/$port
}

# setup repair at the slow corner, while the fence is lifted
# Its unbuffering undoes the fanout repair (a read-back net at 21 loads), so the
# electrical repair runs again after it.
repair_timing -setup -repair_tns 100 -verbose
repair_electrical
pull_strays
detailed_placement
check_placement -verbose
restore_fence

write_db $out_dir/placed.odb
write_def $out_dir/placed.def
write_verilog $out_dir/placed.v
