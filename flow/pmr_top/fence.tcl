# The top's own cells are fenced in the column, flush with the trunk lane, over the
# whole height below the keep-out, so that the region meets every partition's pins.
# The fence is as wide as its area at the target utilization needs.
set fence_y0 [expr {ceil($margin / 3.78) * 3.78}]
set fence_y1 [expr {floor(($height - $keepout - $margin) / 3.78) * 3.78}]
set fence_x0 [expr {ceil(($column_x + $lane) / 0.48) * 0.48}]
set fence_width [expr {$fence_area / ($fence_y1 - $fence_y0)}]
set fence_x1 [expr {min($width, ceil(($fence_x0 + $fence_width) / 0.48) * 0.48)}]
set fence_box [list $fence_x0 $fence_y0 $fence_x1 $fence_y1]

set region [odb::dbRegion_create $block own_logic]
$region setRegionType INCLUSIVE
odb::dbBox_create $region {*}[lmap value $fence_box {um $value}]
set group [odb::dbGroup_create $region own_logic]
foreach inst [own_cells] {
    $group addInst $inst
}

# Cells stand only in the fence and in the input strip. The trunk lane and the column
# east of the fence carry the clock trunk and the output gather, and the margins north
# and south of the partitions stay empty, so that placement keeps the top's logic
# together.
set keepout_x [expr {$width - $keepout}]
block_placement $column_x $fence_y0 $fence_x0 $fence_y1
if {$fence_x1 < $width} {
    block_placement $fence_x1 $fence_y0 $width $fence_y1
}
block_placement $strip 0 $column_x $stack_y
block_placement $column_x 0 $width $fence_y0
block_placement $strip [expr {$stack_y + $stack}] $column_x $height
block_placement $column_x $fence_y1 $keepout_x $height
block_placement $keepout_x $fence_y1 $width [expr {$height - $keepout}]
