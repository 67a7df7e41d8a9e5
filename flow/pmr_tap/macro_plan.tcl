set ::macro_halo 40.0

proc find_macro {master pattern} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master && [regexp $pattern [$inst getName]]} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        error "floorplan: [llength $found] instances of $master match $pattern, not one"
    }
    return [lindex $found 0]
}

proc microns {value} {
    return [ord::dbu_to_microns $value]
}

# {instance orientation x y} for each macro, lower-left corners in microns, along the
# data flow: coefficient banks on the north and south edges at the west end, line banks
# on the north edge, the profile bank on the south edge, then a full-height column for
# the east pins' registers. Corners snap to the site and row grid, so that rows are cut
# cleanly.
proc macro_plan {core} {
    lassign $core core_x0 core_y0 core_x1 core_y1
    set site_width 0.48
    set row_height 3.78
    set pair_gap 4.8

    # The east pins' nets turn north past the profile bank. A column of 120 um overflowed
    # the global router there, and 200 um leaves overflow only at the pins themselves.
    set east_column 200.0

    # Full-height rows between the halos of the line banks and the profile bank. Every
    # net from the east pins to the coefficient banks passes here, and at 40 um the
    # global router overflowed by 1,700 edges around the banks' corners.
    set passage 80.0

    set coefficient_north [find_macro RM_IHPSG13_1P_256x64_c2_bm_bist {g_lane\\?\[0\\?\]}]
    set coefficient_south [find_macro RM_IHPSG13_1P_256x64_c2_bm_bist {g_lane\\?\[1\\?\]}]
    set line_even [find_macro RM_IHPSG13_2P_512x16_c2_bm_bist {u_line/u_bank_even/}]
    set line_odd [find_macro RM_IHPSG13_2P_512x16_c2_bm_bist {u_line/u_bank_odd/}]
    set profile [find_macro RM_IHPSG13_2P_512x32_c2_bm_bist {u_profile/}]

    set coefficient_height [microns [[$coefficient_north getMaster] getHeight]]
    set line_width [microns [[$line_even getMaster] getWidth]]
    set line_height [microns [[$line_even getMaster] getHeight]]
    set profile_width [microns [[$profile getMaster] getWidth]]

    set north_rows [expr {floor(($core_y1 - $core_y0 - $line_height) / $row_height)}]
    set line_y [expr {$core_y0 + $north_rows * $row_height}]
    set north_rows [expr {floor(($core_y1 - $core_y0 - $coefficient_height) / $row_height)}]
    set coefficient_y [expr {$core_y0 + $north_rows * $row_height}]

    set profile_x [expr {$core_x1 - $east_column - $profile_width}]
    set profile_x [expr {$core_x0 + floor(($profile_x - $core_x0) / $site_width) * $site_width}]
    set odd_x [expr {$profile_x - $passage - 2 * $::macro_halo - $line_width}]
    set odd_x [expr {$core_x0 + floor(($odd_x - $core_x0) / $site_width) * $site_width}]
    set even_x [expr {$odd_x - $pair_gap - $line_width}]

    # R0 has the pins on the south edge, MX on the north edge
    return [list \
        [list $coefficient_north R0 $core_x0 $coefficient_y] \
        [list $coefficient_south MX $core_x0 $core_y0] \
        [list $line_even R0 $even_x $line_y] \
        [list $line_odd R0 $odd_x $line_y] \
        [list $profile MX $profile_x $core_y0]]
}

# area of a union of rectangles {x0 y0 x1 y1}
proc union_area {rects} {
    set xs {}
    set ys {}
    foreach rect $rects {
        lassign $rect x0 y0 x1 y1
        lappend xs $x0 $x1
        lappend ys $y0 $y1
    }
    set xs [lsort -real -unique $xs]
    set ys [lsort -real -unique $ys]
    set area 0.0
    for {set i 0} {$i < [llength $xs] - 1} {incr i} {
        set xa [lindex $xs $i]
        set xb [lindex $xs [expr {$i + 1}]]
        for {set j 0} {$j < [llength $ys] - 1} {incr j} {
            set ya [lindex $ys $j]
            set yb [lindex $ys [expr {$j + 1}]]
            foreach rect $rects {
                lassign $rect x0 y0 x1 y1
                if {$xa >= $x0 && $xb <= $x1 && $ya >= $y0 && $yb <= $y1} {
                    set area [expr {$area + ($xb - $xa) * ($yb - $ya)}]
                    break
                }
            }
        }
    }
    return $area
}

# macros with their halos, clipped to the core
proc blocked_area {core plan} {
    lassign $core core_x0 core_y0 core_x1 core_y1
    set rects {}
    foreach entry $plan {
        lassign $entry inst orient x y
        set master [$inst getMaster]
        set width [microns [$master getWidth]]
        set height [microns [$master getHeight]]
        lappend rects [list \
            [expr {max($core_x0, $x - $::macro_halo)}] \
            [expr {max($core_y0, $y - $::macro_halo)}] \
            [expr {min($core_x1, $x + $width + $::macro_halo)}] \
            [expr {min($core_y1, $y + $height + $::macro_halo)}]]
    }
    return [union_area $rects]
}
