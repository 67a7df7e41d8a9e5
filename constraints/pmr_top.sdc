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
    set axi_divide 2
} else {
    set period 40.0
    set axi_divide 1
}
create_clock -name clk -period $period [get_ports clk]

# axi clock
# s_axi_aclk is clk divided outside the block, with aligned rising edges, so it is a
# generated clock of clk at its own port and every crossing stays timed. In shift it
# has the waveform of clk.
create_generated_clock -name s_axi_aclk -source [get_ports clk] -divide_by $axi_divide [get_ports s_axi_aclk]

set_clock_uncertainty -setup 0.26 [get_clocks {clk s_axi_aclk}]
set_clock_uncertainty -hold 0.05 [get_clocks {clk s_axi_aclk}]

# The divider lies outside the block, so the edge of s_axi_aclk may stand up to 0.1 ns
# either side of the edge of clk at the two ports. Every path between the two clocks
# takes that window on top of the uncertainty, for setup and for hold. A source latency
# on the generated clock would replace the one that the timer measures.
set_clock_uncertainty -setup 0.36 -from [get_clocks clk] -to [get_clocks s_axi_aclk]
set_clock_uncertainty -setup 0.36 -from [get_clocks s_axi_aclk] -to [get_clocks clk]
set_clock_uncertainty -hold 0.15 -from [get_clocks clk] -to [get_clocks s_axi_aclk]
set_clock_uncertainty -hold 0.15 -from [get_clocks s_axi_aclk] -to [get_clocks clk]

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
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

# port groups
set pixel_inputs [get_ports {pix_in_data[*] pix_in_valid[*] pix_in_sol[*] pix_in_eol[*]}]
set pixel_outputs [get_ports {pix_out_data[*] pix_out_valid[*] pix_out_sol[*] pix_out_eol[*]}]
set axi_inputs [get_ports {s_axi_awaddr[*] s_axi_awvalid s_axi_wdata[*] s_axi_wstrb[*] s_axi_wvalid s_axi_bready s_axi_araddr[*] s_axi_arvalid s_axi_rready}]
set axi_outputs [get_ports {s_axi_awready s_axi_wready s_axi_bresp[*] s_axi_bvalid s_axi_arready s_axi_rdata[*] s_axi_rresp[*] s_axi_rvalid}]
set test_inputs [get_ports {test_mode scan_en scan_in[*]}]
set test_outputs [get_ports {scan_out[*]}]

# budgets from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk]
set axi_outside [at_mean_arrival s_axi_aclk]

# The flow asks for hold margin at the outputs through PMR_OUTPUT_HOLD_MARGIN, which
# sign-off never sets.
set output_min 0.0
if {[info exists ::env(PMR_OUTPUT_HOLD_MARGIN)]} {
    set output_min [expr {-$::env(PMR_OUTPUT_HOLD_MARGIN)}]
}

if {$mode eq "func"} {
    # pixel interface
    set_input_delay {*}$core_outside -max 3.5 $pixel_inputs
    set_input_delay {*}$core_outside -min 0.0 $pixel_inputs
    set_output_delay {*}$core_outside -max 3.9 $pixel_outputs
    set_output_delay {*}$core_outside -min $output_min $pixel_outputs

    # register port
    set_input_delay {*}$axi_outside -max 8.7 $axi_inputs
    set_input_delay {*}$axi_outside -min 0.0 $axi_inputs
    set_output_delay {*}$axi_outside -max 8.7 $axi_outputs
    set_output_delay {*}$axi_outside -min $output_min $axi_outputs

    # test ports: half the period
    set_input_delay {*}$core_outside -max 4.35 $test_inputs
    set_input_delay {*}$core_outside -min 0.0 $test_inputs
    set_output_delay {*}$core_outside -max 4.35 $test_outputs
    set_output_delay {*}$core_outside -min $output_min $test_outputs

    # Both resets are asynchronous and enter two-flop synchronizers. Only the wire to
    # the first stage is bounded. The input delay counts into the bound from the mean
    # register arrival, so at slow the AXI reset has 8.7 ns outside and about 5.2 ns
    # inside.
    # rst_n's delay is taken at the clock's edge. From the mean register arrival the
    # bound would also count the tree's latency, 3.4 ns and more at slow, against its
    # 4.35 ns.
    # The flow times both resets as the shift mode does instead, from the mean register
    # arrival with no input delay, so that its hold repair covers that mode, where the
    # resets are clocked inputs. Hold buffers only lengthen a wire that lies far inside
    # the bounds, which sign-off checks.
    if {![info exists ::env(PMR_SCAN_EN_FREE)]} {
        set_input_delay -clock clk 0.0 [get_ports rst_n]
        set_input_delay {*}$axi_outside 8.7 [get_ports s_axi_aresetn]
        set_max_delay 4.35 -ignore_clock_latency -from [get_ports rst_n]
        set_max_delay 17.39 -ignore_clock_latency -from [get_ports s_axi_aresetn]
        # no hold check on the asynchronous resets, for the same reason
        set_false_path -hold -from [get_ports {rst_n s_axi_aresetn}]
    } else {
        set_input_delay {*}$core_outside 0.0 [get_ports rst_n]
        set_input_delay {*}$axi_outside 0.0 [get_ports s_axi_aresetn]
    }
} else {
    # 8 ns on every port. test_mode takes the resets straight to the registers, so they
    # are timed as clocked inputs here.
    set core_inputs [concat $pixel_inputs $test_inputs [get_ports rst_n]]
    set core_outputs [concat $pixel_outputs $test_outputs]
    set axi_inputs [concat $axi_inputs [get_ports s_axi_aresetn]]
    set_input_delay {*}$core_outside -max 8.0 $core_inputs
    set_input_delay {*}$core_outside -min 0.0 $core_inputs
    set_output_delay {*}$core_outside -max 8.0 $core_outputs
    set_output_delay {*}$core_outside -min $output_min $core_outputs
    set_input_delay {*}$axi_outside -max 8.0 $axi_inputs
    set_input_delay {*}$axi_outside -min 0.0 $axi_inputs
    set_output_delay {*}$axi_outside -max 8.0 $axi_outputs
    set_output_delay {*}$axi_outside -min $output_min $axi_outputs
}
