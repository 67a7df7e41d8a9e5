# mode
set mode func
if {[info exists ::env(SIGNOFF_MODE)]} {
    set mode $::env(SIGNOFF_MODE)
}
if {[info exists ::SIGNOFF_MODE]} {
    set mode $::SIGNOFF_MODE
}
if {$mode ni {func shift}} {
    error "SIGNOFF_MODE is func or shift, not $mode"
}

# core clock
if {$mode eq "func"} {
    set period 8.695
} else {
    set period 40.0
}
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 0.26 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# transition
# Data nets are held to a tenth of the core period and clock nets to a twentieth, both
# well inside the range over which the cells are characterized.
set_max_transition 0.87 [current_design]
set_max_transition -clock_path 0.43 [all_clocks]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# test controls
if {$mode eq "func"} {
    # functional use: reset synchronizers in the path, clock gates under logic control
    set_case_analysis 0 [get_ports test_mode]

    # The flow sets PMR_SCAN_EN_FREE to leave the scan enable free, so that placement
    # and repair see the shift paths as well.
    if {![info exists ::env(PMR_SCAN_EN_FREE)]} {
        # scan muxes on their functional inputs
        set_case_analysis 0 [get_ports scan_en]
    } else {
        # the enable's own setup is timed in shift, at 40 ns, not at this period
        set_false_path -setup -from [get_ports scan_en]
    }
} else {
    # shift: reset synchronizers bypassed, clock gates held open
    set_case_analysis 1 [get_ports test_mode]
    # scan_en is left free, so that its paths to the scan flops' enables are timed here
}

# port electrical
# The block's views are written without a driving cell, which would count into every
# arc from the clock port.
if {![info exists ::env(PMR_VIEW)]} {
    set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
}
set_load 0.010 [all_outputs]

# port groups
set pixel_inputs [get_ports {pix_in_data[*] pix_in_valid pix_in_sol pix_in_eol}]
set registered_inputs [get_ports {cfg_coef_req cfg_coef_write cfg_coef_lane cfg_coef_addr[*] cfg_coef_wdata[*] cfg_coef_half trk_msg_* prof_rd_req prof_rd_addr[*] test_mode scan_en scan_in[*]}]
set registered_outputs [get_ports {pix_out_* cfg_coef_rvalid cfg_coef_rdata[*] cfg_idle trk_rpt_* prof_rd_valid prof_rd_ok prof_rd_data[*] scan_out[*]}]

# budgets from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

if {$mode eq "func"} {
    # pixels: 3.5 ns at the block's west pins and 0.5 ns through the input strip
    set_input_delay {*}$outside -max 4.0 $pixel_inputs
    set_input_delay {*}$outside -min 0.0 $pixel_inputs

    # registered on both sides of the boundary: half the period each
    set_input_delay {*}$outside -max 4.35 $registered_inputs
    set_input_delay {*}$outside -min 0.0 $registered_inputs
    set_output_delay {*}$outside -max 4.35 $registered_outputs
    set_output_delay {*}$outside -min 0.0 $registered_outputs

    # rst_n comes from the block's synchronizer and is synchronized again here, so it
    # is asynchronous to this level. Only its wire to the first stage is bounded, and
    # the input delay of zero counts into the bound.
    set_input_delay {*}$outside 0.0 [get_ports rst_n]
    set_max_delay 4.35 -ignore_clock_latency -from [get_ports rst_n]
    # No hold check on the asynchronous reset, for the same reason. The flow keeps the
    # check, so that its hold repair covers the shift mode, where rst_n is clocked.
    if {![info exists ::env(PMR_SCAN_EN_FREE)]} {
        set_false_path -hold -from [get_ports rst_n]
    }
} else {
    # half the shift period on every port. test_mode takes rst_n straight to the
    # registers, so the reset is timed as a clocked input here.
    set shift_inputs [concat $pixel_inputs $registered_inputs [get_ports rst_n]]
    set_input_delay {*}$outside -max 20.0 $shift_inputs
    set_input_delay {*}$outside -min 0.0 $shift_inputs
    set_output_delay {*}$outside -max 20.0 $registered_outputs
    set_output_delay {*}$outside -min 0.0 $registered_outputs
}
