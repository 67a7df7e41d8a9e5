set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/setup.tcl
set out_dir $::env(TOP_FLOORPLAN_DIR)

# design
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $::env(TAP_LEF)
read_verilog $::env(TOP_NETLIST)
link_design $::env(TOP_NAME)
estimate_wires

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]

# The mapper's buffers are dropped, repair after placement buffers what needs it.
remove_buffers

# Flops become scan flops before the fence is sized. The reset synchronizers stay out
# of the chains.
source [file join $flow_dir .. common scan.tcl]
scan_swap $::env(TOP_SCAN_ENABLE) $::env(TOP_SCAN_KEEP_OUT)

# sizes
set taps [partitions]
set tap_count [llength $taps]
set tap_master [[lindex $taps 0] getMaster]
set tap_width [to_um [$tap_master getWidth]]
set tap_height [to_um [$tap_master getHeight]]

set aspect $::env(TOP_ASPECT)
set channel $::env(TOP_CHANNEL)
set strip $::env(TOP_INPUT_STRIP)
set margin $::env(TOP_EDGE_MARGIN)
set lane $::env(TOP_TRUNK_LANE)
set keepout_fraction $::env(TOP_KEEPOUT_FRACTION)
set own_area [cell_area [own_cells]]
set fence_area [expr {$own_area / $::env(TOP_FENCE_UTILIZATION)}]
set stack [expr {$tap_count * $tap_height + ($tap_count - 1) * $channel}]

# The die grows until the column east of the partitions is at least as wide as the
# keep-out and holds the fence below it. The height is a multiple of 18.9 um, so that
# height and width both fall on the rows and sites.
set height [expr {$stack + 2 * $margin}]
for {set step 0} {$step < 50} {incr step} {
    set keepout [expr {$height * $keepout_fraction}]
    set fence_height [expr {$height - $keepout - 2 * $margin}]
    set column [expr {max($keepout, $lane + $fence_area / $fence_height)}]
    set width [expr {max($aspect * $height, $strip + $tap_width + $channel + $column)}]
    set height [expr {$width / $aspect}]
}
set height [expr {ceil($height / 18.9) * 18.9}]
set width [expr {$aspect * $height}]
set keepout [expr {$height * $keepout_fraction}]
set column_x [expr {$strip + $tap_width + $channel}]
set column [expr {$width - $column_x}]
set stack_y [expr {round(($height - $stack) / 2 / 3.78) * 3.78}]

initialize_floorplan -die_area [list 0 0 $width $height] -core_area [list 0 0 $width $height] -site CoreSite
source [file join $flow_dir .. common tracks.tcl]

# partitions, tap 0 at the north
set index 0
foreach tap $taps {
    set y [expr {$stack_y + $stack - ($index + 1) * $tap_height - $index * $channel}]
    $tap setOrient R0
    $tap setOrigin [um $strip] [um $y]
    $tap setPlacementStatus FIRM
    incr index
}

# Rows are cut wherever no cell may stand, so that no rail is drawn there either.
proc cut_rows_in {x0 y0 x1 y1} {
    set block [ord::get_db_block]
    lassign [list [um $x0] [um $y0] [um $x1] [um $y1]] bx0 by0 bx1 by1
    foreach row [$block getRows] {
        set box [$row getBBox]
        if {[$box yMax] <= $by0 || [$box yMin] >= $by1 || [$box xMax] <= $bx0 || [$box xMin] >= $bx1} {
            continue
        }
        set site [$row getSite]
        set site_width [$site getWidth]
        set name [$row getName]
        set orient [$row getOrient]
        set row_x [$box xMin]
        set row_y [$box yMin]
        set row_end [$box xMax]
        odb::dbRow_destroy $row
        set left [expr {($bx0 - $row_x) / $site_width}]
        if {$left > 0} {
            odb::dbRow_create $block ${name}_w $site $row_x $row_y $orient HORIZONTAL $left $site_width
        }
        set start [expr {$row_x + (($bx1 - $row_x + $site_width - 1) / $site_width) * $site_width}]
        set right [expr {($row_end - $start) / $site_width}]
        if {$right > 0} {
            odb::dbRow_create $block ${name}_e $site $start $row_y $orient HORIZONTAL $right $site_width
        }
    }
}

proc block_placement {x0 y0 x1 y1} {
    odb::dbBlockage_create [ord::get_db_block] [um $x0] [um $y0] [um $x1] [um $y1]
}

foreach tap $taps {
    set box [$tap getBBox]
    cut_rows_in [to_um [$box xMin]] [to_um [$box yMin]] [to_um [$box xMax]] [to_um [$box yMax]]
}

# plain channels between the partitions and along their east side
for {set index 1} {$index < $tap_count} {incr index} {
    set upper [[lindex $taps [expr {$index - 1}]] getBBox]
    set lower [[lindex $taps $index] getBBox]
    set channel_box [list $strip [to_um [$lower yMax]] [expr {$strip + $tap_width}] [to_um [$upper yMin]]]
    cut_rows_in {*}$channel_box
    block_placement {*}$channel_box
}
set east_channel [list [expr {$strip + $tap_width}] $stack_y $column_x [expr {$stack_y + $stack}]]
cut_rows_in {*}$east_channel
block_placement {*}$east_channel

# process monitor keep-out: no cell, and no shape below TopMetal1
set keepout_box [list [expr {$width - $keepout}] [expr {$height - $keepout}] $width $height]
cut_rows_in {*}$keepout_box
block_placement {*}$keepout_box
set top_metal [$tech findLayer TopMetal1]
foreach layer [$tech getLayers] {
    if {[$layer getNumber] < [$top_metal getNumber] && [$layer getType] in {ROUTING CUT}} {
        odb::dbObstruction_create $block $layer {*}[lmap value $keepout_box {um $value}]
    }
}

source $flow_dir/fence.tcl
source $flow_dir/pins.tcl
source $flow_dir/clock_trunk.tcl
source $flow_dir/pdn.tcl

# results
write_db $out_dir/floorplan.odb
write_def $out_dir/floorplan.def
set summary [open $out_dir/floorplan.rpt w]
foreach {name value} [list \
        die_um "[format %.2f $width] x [format %.2f $height]" \
        partition_um "[format %.2f $tap_width] x [format %.2f $tap_height]" \
        stack_y_um [format %.2f $stack_y] \
        column_um [format %.2f $column] \
        keepout_um [format %.2f $keepout] \
        own_cell_area_um2 [format %.0f $own_area] \
        fence_area_um2 [format %.0f $fence_area] \
        fence_um [lmap value $fence_box {format %.2f $value}]] {
    puts $summary "$name $value"
    puts "floorplan: $name $value"
}
close $summary
