# West edge: pixel inputs in tap order, tap 0 at the north, each level with the
# partition pin that it feeds. East edge: the output bus below the keep-out, slot 0 at
# the north. South edge, under the column: test, clock and reset, then AXI.
set west_layer Metal3
set east_layer Metal3
set south_layer Metal2
set track_y 0.42
set track_x 0.48
set pin_gap 0.84

proc bus_bits {pattern} {
    set names {}
    foreach port [get_ports $pattern] {
        lappend names [get_full_name $port]
    }
    return [lsort -dictionary $names]
}

# partition pin on the same net as a port, if the port feeds one directly
proc partition_pin_y {port_name} {
    set net [[[ord::get_db_block] findBTerm $port_name] getNet]
    foreach iterm [$net getITerms] {
        if {[[[$iterm getInst] getMaster] isBlock]} {
            return [to_um [lindex [$iterm getAvgXY] 2]]
        }
    }
    return ""
}

# Places pins on one edge in the given order, at their wished positions where they
# are free and at least pin_gap apart otherwise, without changing the order.
proc place_edge {names positions edge layer} {
    global pin_gap
    set previous -1e9
    set placed {}
    foreach position $positions {
        set position [expr {max($position, $previous + $pin_gap)}]
        lappend placed $position
        set previous $position
    }
    # pins 1 um deep, located by their centres
    set east [expr {[to_um [[[ord::get_db_block] getDieArea] xMax]] - 0.5}]
    foreach name $names position $placed {
        switch $edge {
            west  {place_pin -pin_name $name -layer $layer -location [list 0.5 $position] -pin_size {1.0 0.3}}
            east  {place_pin -pin_name $name -layer $layer -location [list $east $position] -pin_size {1.0 0.3}}
            south {place_pin -pin_name $name -layer $layer -location [list $position 0.5] -pin_size {0.3 1.0}}
        }
    }
}

proc spread {count low high step} {
    set positions {}
    set pitch [expr {($high - $low) / max(1, $count)}]
    for {set index 0} {$index < $count} {incr index} {
        lappend positions [expr {round(($low + ($index + 0.5) * $pitch) / $step) * $step}]
    }
    return $positions
}

# west
set west_names {}
set west_positions {}
for {set tap 0} {$tap < $tap_count} {incr tap} {
    set box [[lindex $taps $tap] getBBox]
    set names {}
    for {set bit [expr {24 * $tap + 23}]} {$bit >= 24 * $tap} {incr bit -1} {
        lappend names "pix_in_data\[$bit\]"
    }
    lappend names "pix_in_eol\[$tap\]" "pix_in_sol\[$tap\]" "pix_in_valid\[$tap\]"
    set fallback [spread [llength $names] [to_um [$box yMin]] [to_um [$box yMax]] $track_y]
    set wished {}
    foreach name $names default [lreverse $fallback] {
        set y [partition_pin_y $name]
        lappend wished [expr {$y eq "" ? $default : round($y / $track_y) * $track_y}]
    }
    # north to south within the tap, then the next tap below
    set order [lsort -real -decreasing -indices $wished]
    foreach index $order {
        lappend west_names [lindex $names $index]
        lappend west_positions [lindex $wished $index]
    }
}
place_edge [lreverse $west_names] [lreverse $west_positions] west $west_layer

# east
set east_names {}
for {set tap 0} {$tap < $tap_count} {incr tap} {
    for {set bit [expr {32 * $tap}]} {$bit < 32 * $tap + 32} {incr bit} {
        lappend east_names "pix_out_data\[$bit\]"
    }
    lappend east_names "pix_out_valid\[[expr {2 * $tap}]\]" "pix_out_valid\[[expr {2 * $tap + 1}]\]" \
        "pix_out_sol\[$tap\]" "pix_out_eol\[$tap\]"
}
set east_positions [spread [llength $east_names] $fence_y0 $fence_y1 $track_y]
place_edge [lreverse $east_names] $east_positions east $east_layer

# south
set south_names [concat \
    [bus_bits scan_in*] [bus_bits scan_out*] scan_en test_mode \
    rst_n clk s_axi_aclk s_axi_aresetn \
    [bus_bits s_axi_aw*] [bus_bits s_axi_w*] [bus_bits s_axi_b*] \
    [bus_bits s_axi_araddr*] s_axi_arvalid s_axi_arready [bus_bits s_axi_r*]]
set south_positions [spread [llength $south_names] $column_x $width $track_x]
place_edge $south_names $south_positions south $south_layer

# every signal port has its place
set placed [concat $west_names $east_names $south_names]
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND} && [lsearch -exact $placed [$bterm getName]] < 0} {
        error "pins: no place for [$bterm getName]"
    }
}
