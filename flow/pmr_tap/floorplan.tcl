set flow_dir [file dirname [file dirname [info script]]]
source $flow_dir/common/scan.tcl
source $flow_dir/pmr_tap/macro_plan.tcl

# full scan, ahead of the power grid. The reset synchronizer stays out of the chains.
scan_swap scan_en {u_reset/*}

# die 122 rows high, width from the cell area
set block [ord::get_db_block]
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "CORE" && ![string match sg13g2_buf_* [$master getName]]} {
        set cell_area [expr {$cell_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
    }
}
set utilization [expr {$::env(PMR_UTILIZATION) / 100.0}]
set row_height 3.78
set die_height 462.0

# The core keeps one row from the south and north edges and 2.4 um from the west and east edges,
# so that no grid shape reaches the die edge and becomes a supply pin there.
set margin_x 2.4
set core_y0 $row_height
set core_y1 [expr {$core_y0 + floor(($die_height - 2 * $row_height) / $row_height) * $row_height}]

# the blocked area does not depend on the width once the macros are clear of each other
set trial [list $margin_x $core_y0 10000.0 $core_y1]
set blocked [blocked_area $trial [macro_plan $trial]]
set core_width [expr {($cell_area / $utilization + $blocked) / ($core_y1 - $core_y0)}]
set width [expr {ceil(($core_width + 2 * $margin_x) / 4.8) * 4.8}]
set start [expr {$cell_area / (($width - 2 * $margin_x) * ($core_y1 - $core_y0) - $blocked)}]

set ::env(DIE_AREA) [list 0.0 0.0 $width $die_height]
set ::env(CORE_AREA) [list $margin_x $core_y0 [expr {$width - $margin_x}] $core_y1]
utl::info FLW 903 [format "floorplan: cells %.0f um2 without buffers, macros and halos %.0f um2, %.0f%% of the free rows gives %.2f by %.2f um, a start at %.2f%%" \
    $cell_area $blocked [expr {100 * $utilization}] $width $die_height [expr {100 * $start}]]
