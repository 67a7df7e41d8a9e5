# Cell area in the top's fence: its utilization over the fence's rows, and a map of the
# cell area in square bins, with the count of bins over 80% and 90% of their area.
# Fill cells are left out. Usage:
#   FENCE_ODB=build/top_route/repaired.odb openroad -exit -no_init scripts/fence_density.tcl
# FENCE_BIN (um, default 40) sets the bin's side.
read_db $::env(FENCE_ODB)
set block [ord::get_db_block]
set region [lindex [$block getRegions] 0]
if {$region eq "" || $region eq "NULL"} {
    error "fence_density: $::env(FENCE_ODB) has no fence region"
}
set box [lindex [$region getBoundaries] 0]
lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
set bin [expr {int(1000 * ([info exists ::env(FENCE_BIN)] ? $::env(FENCE_BIN) : 40))}]
set columns [expr {($x1 - $x0) / $bin}]
set rows_of_bins [expr {($y1 - $y0) / $bin}]

array set area {}
set total 0.0
set cells 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isCore] || [string match -nocase *fill* [$master getName]]} {
        continue
    }
    lassign [$inst getLocation] x y
    if {$x < $x0 || $x >= $x1 || $y < $y0 || $y >= $y1} {
        continue
    }
    set cell_area [expr {[$master getWidth] / 1000.0 * [$master getHeight] / 1000.0}]
    set total [expr {$total + $cell_area}]
    incr cells
    set key "[expr {($y - $y0) / $bin}],[expr {($x - $x0) / $bin}]"
    set area($key) [expr {([info exists area($key)] ? $area($key) : 0.0) + $cell_area}]
}

set row_area 0.0
foreach row [$block getRows] {
    set b [$row getBBox]
    set rx0 [expr {max([$b xMin], $x0)}]
    set rx1 [expr {min([$b xMax], $x1)}]
    if {[$b yMin] >= $y0 && [$b yMax] <= $y1 && $rx1 > $rx0} {
        set row_area [expr {$row_area + ($rx1 - $rx0) / 1000.0 * ([$b yMax] - [$b yMin]) / 1000.0}]
    }
}
if {$row_area <= 0} {
    error "fence_density: no rows in the fence"
}

# one line per row of bins, north first: a digit per bin in tenths of its area, X when full
set bin_area [expr {($bin / 1000.0) ** 2}]
set over80 0
set over90 0
for {set r [expr {$rows_of_bins - 1}]} {$r >= 0} {incr r -1} {
    set line [format "%7.1f " [expr {($y0 + $r * $bin) / 1000.0}]]
    for {set c 0} {$c < $columns} {incr c} {
        set used [expr {([info exists area($r,$c)] ? $area($r,$c) : 0.0) / $bin_area}]
        if {$used > 0.8} {incr over80}
        if {$used > 0.9} {incr over90}
        append line [expr {$used >= 0.995 ? "X" : int($used * 10)}]
    }
    puts $line
}
puts [format "fence_density: %d cells, %.0f um2 over %.0f um2 of rows, %.1f%%; %d of %d bins over 80%%, %d over 90%%" \
    $cells $total $row_area [expr {100.0 * $total / $row_area}] $over80 [expr {$columns * $rows_of_bins}] $over90]
