set block [ord::get_db_block]
set die [$block getDieArea]
set die_width [ord::dbu_to_microns [$die xMax]]
set die_height [ord::dbu_to_microns [$die yMax]]
set track 0.42
set pin_depth 0.8
set pin_width 0.21

# port names of each bus, lowest bit first
proc ports {names} {
    set found {}
    foreach name $names {
        set bits {}
        foreach bterm [[ord::get_db_block] getBTerms] {
            set port [$bterm getName]
            if {$port eq $name} {
                lappend bits [list -1 $port]
            } elseif {[regexp [format {^%s\[([0-9]+)\]$} $name] $port -> bit]} {
                lappend bits [list $bit $port]
            }
        }
        if {![llength $bits]} {
            error "pins: no port $name"
        }
        foreach entry [lsort -integer -index 0 $bits] {
            lappend found [lindex $entry 1]
        }
    }
    return $found
}

# pixel inputs on the west edge, centred on the band between the coefficient banks
set west [ports {pix_in_eol pix_in_sol pix_in_valid pix_in_data}]
set y [expr {round(($die_height / 2 - [llength $west] * $track) / $track) * $track}]
foreach port $west {
    place_pin -pin_name $port -layer Metal3 -location [list 0.0 $y] -pin_size [list $pin_depth $pin_width] -force_to_die_boundary
    set y [expr {$y + 2 * $track}]
}

# Every other pin goes to the lower part of the east edge, bottom up: profile port, pixel
# output, test and reset, clock, line reports, line messages, coefficient access. Pins
# alternate between Metal3 and Metal5 on successive tracks, so that each layer has a pin
# on every other track. With two pins to a track the router had no room to step down
# beside them.
set east_groups [list \
    [ports {prof_rd_req prof_rd_addr prof_rd_valid prof_rd_ok prof_rd_data}] \
    [ports {pix_out_valid pix_out_sol pix_out_eol pix_out_data}] \
    [ports {rst_n test_mode scan_en scan_in scan_out}] \
    clk \
    [ports {trk_rpt_valid trk_rpt_index trk_rpt_usable trk_rpt_error trk_rpt_late trk_rpt_overlength
            trk_rpt_pixels trk_rpt_columns trk_rpt_sad_minus trk_rpt_sad_zero trk_rpt_sad_plus}] \
    [ports {trk_msg_valid trk_msg_index trk_msg_position trk_msg_compare trk_msg_run trk_msg_shift
            trk_msg_frame trk_msg_phase trk_msg_step}] \
    [ports {cfg_coef_req cfg_coef_write cfg_coef_lane cfg_coef_half cfg_coef_addr cfg_coef_wdata
            cfg_coef_rvalid cfg_coef_rdata cfg_idle}]]

set y [expr {10 * $track}]
set layer Metal3
foreach group $east_groups {
    # the clock pin keeps two free tracks on both layers to each side
    if {$group eq "clk"} {
        set y [expr {$y + 2 * $track}]
        place_pin -pin_name clk -layer Metal5 -location [list $die_width $y] -pin_size [list $pin_depth $pin_width] -force_to_die_boundary
        set y [expr {$y + 3 * $track}]
        continue
    }
    foreach port $group {
        place_pin -pin_name $port -layer $layer -location [list $die_width $y] -pin_size [list $pin_depth $pin_width] -force_to_die_boundary
        set layer [expr {$layer eq "Metal3" ? "Metal5" : "Metal3"}]
        set y [expr {$y + $track}]
    }
}
utl::info FLW 904 [format "pins: %d on the west edge, east pins up to %.2f um" [llength $west] $y]

# Cells keep 15 um clear of the east pins, so that every pin's wire can leave the edge
# before it meets cell pins.
set keep_clear [ord::microns_to_dbu 15.0]
odb::dbBlockage_create $block [expr {[$die xMax] - $keep_clear}] [$die yMin] [$die xMax] [ord::microns_to_dbu [expr {$y + 2.0}]]
