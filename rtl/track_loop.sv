module track_loop (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  test_mode,

  // configuration
  input  logic                  cfg_run,
  input  logic                  cfg_track_en,
  input  logic [23:0]           cfg_step,
  input  logic                  cfg_step_written,
  input  logic [11:0]           cfg_line_length,
  input  logic [7:0]            cfg_kp,
  input  logic [7:0]            cfg_ki,

  // line reports, from the partition output registers
  input  logic [3:0]            trk_rpt_valid,
  input  logic [3:0][7:0]       trk_rpt_index,
  input  logic [3:0]            trk_rpt_usable,
  input  logic [3:0]            trk_rpt_error,
  input  logic [3:0]            trk_rpt_late,
  input  logic [3:0]            trk_rpt_overlength,
  input  logic [3:0][23:0]      trk_rpt_sad_minus,
  input  logic [3:0][23:0]      trk_rpt_sad_zero,
  input  logic [3:0][23:0]      trk_rpt_sad_plus,
  input  logic [3:0][11:0]      trk_rpt_pixels,
  input  logic [3:0][11:0]      trk_rpt_columns,

  // line message, one valid cycle, fields held until the next message
  output logic                  trk_msg_valid,
  output logic [3:0][23:0]      trk_msg_phase,
  output logic [23:0]           trk_msg_step,
  output logic [3:0][1:0]       trk_msg_shift,
  output logic [3:0][5:0]       trk_msg_frame,
  output logic [7:0]            trk_msg_index,
  output logic [4:0]            trk_msg_position,
  output logic                  trk_msg_compare,
  output logic                  trk_msg_run,
  output logic [3:0][13:0]      msg_column,

  // pitch estimator
  input  logic                  est_step_valid,
  input  logic [23:0]           est_step,
  input  logic                  est_ready,

  // status
  output logic [23:0]           status_step,
  output logic [23:0]           status_phase,
  output logic [7:0]            status_index,
  output logic [4:0]            status_position,
  output logic [25:0]           status_sad_minus,
  output logic [25:0]           status_sad_zero,
  output logic [25:0]           status_sad_plus,
  output logic [8:0]            status_offset,
  output logic [3:0][11:0]      status_pixels,
  output logic [3:0][11:0]      status_columns,

  // event strobes, bit numbers of the EVENTS register
  output logic [10:0]           loop_events
);

  localparam logic [23:0] STEP_MIN = 24'h400000;
  localparam logic [23:0] STEP_MAX = 24'h800000;

  // report input registers
  logic [3:0]       rpt_valid_q;
  logic [3:0]       rpt_hit_q;
  logic [7:0]       index_expected;
  logic [3:0]       rpt_usable_q;
  logic [3:0]       rpt_error_q;
  logic [3:0][23:0] rpt_minus_q;
  logic [3:0][23:0] rpt_zero_q;
  logic [3:0][23:0] rpt_plus_q;

  // configuration registers and the copies last used
  logic        run_q;
  logic        track_en_q;
  logic [23:0] step_cfg_q;
  logic        step_written_q;
  logic [11:0] length_cfg_q;
  logic [7:0]  kp_q;
  logic [7:0]  ki_q;
  logic        cfg_loaded;
  logic        started;
  logic        run_used;
  logic [23:0] step_used;
  logic [11:0] length_used;

  // pipeline occupancy, one bit per stage
  logic [18:1] close_stage;
  logic [1:0]  apply_stage;
  logic        close_now;
  logic        apply_start;

  // message state beside the output registers
  logic             close_b1;
  logic             line_open;
  logic             first_sent;
  logic             hold_compare;
  logic [3:0]       wrap_q;
  logic [3:1][23:0] remainder_q;
  logic [3:1][13:0] base_q;

  // offsets for the next step, r_t is kept as s when it is zero
  logic             next_ready;
  logic [23:0]      next_step;
  logic [3:1][23:0] next_remainder;
  logic [3:1][13:0] next_base;
  logic             est_pending;
  logic             engine_for_config;
  logic             apply_config;
  logic             apply_run;
  logic             apply_clear;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rpt_valid_q <= '0;
      rpt_hit_q <= '0;
      rpt_usable_q <= '0;
      rpt_error_q <= '0;
    end else begin
      rpt_valid_q <= trk_rpt_valid;
      for (int t = 0; t < 4; t++) begin
        rpt_hit_q[t] <= trk_rpt_index[t] == index_expected;
      end
      rpt_usable_q <= trk_rpt_usable;
      rpt_error_q <= trk_rpt_error;
    end
  end

  // A report is held until its sums are taken, in the cycle after its pick. A report of
  // the same tap in the next cycle cannot match, so it is not taken while the held one
  // waits or is picked.
  logic [3:0] available;

  for (genvar t = 0; t < 4; t++) begin : g_report
    logic        clk_report;
    logic        clk_count;
    logic [23:0] minus;
    logic [23:0] zero;
    logic [23:0] plus;
    logic [11:0] pixels;
    logic [11:0] columns;

    pmr_clock_gate u_report_gate (
      .clk         (clk),
      .enable      (trk_rpt_valid[t] && !available[t]),
      .test_enable (test_mode),
      .clk_gated   (clk_report)
    );

    always_ff @(posedge clk_report or negedge rst_n) begin
      if (!rst_n) begin
        minus <= '0;
        zero <= '0;
        plus <= '0;
      end else begin
        minus <= trk_rpt_sad_minus[t];
        zero <= trk_rpt_sad_zero[t];
        plus <= trk_rpt_sad_plus[t];
      end
    end

    pmr_clock_gate u_count_gate (
      .clk         (clk),
      .enable      (trk_rpt_valid[t]),
      .test_enable (test_mode),
      .clk_gated   (clk_count)
    );

    always_ff @(posedge clk_count or negedge rst_n) begin
      if (!rst_n) begin
        pixels <= '0;
        columns <= '0;
      end else begin
        pixels <= trk_rpt_pixels[t];
        columns <= trk_rpt_columns[t];
      end
    end

    assign rpt_minus_q[t] = minus;
    assign rpt_zero_q[t] = zero;
    assign rpt_plus_q[t] = plus;
    assign status_pixels[t] = pixels;
    assign status_columns[t] = columns;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      run_q <= 1'b0;
      track_en_q <= 1'b0;
      step_cfg_q <= '0;
      step_written_q <= 1'b0;
      length_cfg_q <= '0;
      kp_q <= '0;
      ki_q <= '0;
      cfg_loaded <= 1'b0;
    end else begin
      run_q <= cfg_run;
      track_en_q <= cfg_track_en;
      step_cfg_q <= cfg_step;
      step_written_q <= cfg_step_written;
      length_cfg_q <= cfg_line_length;
      kp_q <= cfg_kp;
      ki_q <= cfg_ki;
      cfg_loaded <= 1'b1;
    end
  end

  // the index is compared at the input register, against the index a close commits in the same edge
  assign index_expected = (close_stage[18] && close_b1) ? trk_msg_index + 8'd1 : trk_msg_index;

  // line close
  logic        message;
  logic [3:0]  present_q;
  logic [3:0]  reported_q;
  logic [3:0]  reported_now;
  logic        line_started;
  logic [3:0]  usable_held;
  logic [3:0]  error_held;
  logic        timer_on;
  logic [3:0]  timer;
  logic [3:0]  match;
  logic [3:0]  present_now;
  logic [3:0]  usable_now;
  logic [3:0]  error_now;
  logic        update_now;
  logic        advance_ok;
  logic [4:0]  position_next;

  always_comb begin
    for (int t = 0; t < 4; t++) begin
      match[t] = rpt_valid_q[t] && rpt_hit_q[t] && line_open && !present_q[t];
      usable_now[t] = match[t] ? rpt_usable_q[t] : usable_held[t];
      error_now[t] = match[t] ? rpt_error_q[t] : error_held[t];
    end
  end

  assign present_now = present_q | match;

  // Every report that arrives while a message is out counts toward the close, whatever
  // its index, but only a matching one opens the line. A tap that took a message one line
  // early then does not hold every close to its full window, and a lagging tap's report
  // that comes after the close is not carried into the next line.
  assign reported_now = reported_q | (rpt_valid_q & {4{line_open}});
  assign line_started = timer_on || (|match);
  assign close_now = line_open && line_started && ((&reported_now) || (timer_on && timer == 4'd8));
  assign update_now = (&present_now) && (&usable_now) && !(|error_now);

  // 31 to 0 only once the estimate is complete and its offsets are ready
  assign advance_ok = est_ready && !(est_pending && !next_ready);
  assign position_next = (trk_msg_position != 5'd31) ? trk_msg_position + 5'd1 : (advance_ok ? 5'd0 : 5'd31);

  logic        update_q;
  logic [4:0]  close_position;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      present_q <= '0;
      reported_q <= '0;
      usable_held <= '0;
      error_held <= '0;
      timer_on <= 1'b0;
      timer <= '0;
      update_q <= 1'b0;
      close_position <= '0;
    end else begin
      for (int t = 0; t < 4; t++) begin
        if (match[t]) begin
          usable_held[t] <= rpt_usable_q[t];
          error_held[t] <= rpt_error_q[t];
        end
      end
      if (close_now) begin
        present_q <= '0;
        reported_q <= '0;
        timer_on <= 1'b0;
        timer <= '0;
        update_q <= update_now;
        close_position <= position_next;
      end else begin
        present_q <= present_now;
        // a message restarts the count, so reports sent before it count for no close
        reported_q <= message ? 4'd0 : reported_now;
        if (|match && !timer_on) begin
          timer_on <= 1'b1;
          timer <= 4'd1;
        end else if (timer_on) begin
          timer <= timer + 4'd1;
        end
      end
    end
  end

  // lag sums, two reports a cycle: one of taps 0 and 1, one of taps 2 and 3. A pick is
  // registered and its pair added in the next cycle, so four reports of one cycle are
  // summed two cycles after, as early as the close needs them. No report matches between
  // a close and its message, so the sums stay put.
  logic [3:0]  pending;
  logic [3:0]  pending_next;
  logic [3:0]  pick;
  logic [3:0]  pick_q;
  logic        adding;
  logic        sums_fresh;
  logic [25:0] sum_minus;
  logic [25:0] sum_zero;
  logic [25:0] sum_plus;
  logic [25:0] base_minus;
  logic [25:0] base_zero;
  logic [25:0] base_plus;
  logic [23:0] pair_low_minus;
  logic [23:0] pair_low_zero;
  logic [23:0] pair_low_plus;
  logic [23:0] pair_high_minus;
  logic [23:0] pair_high_zero;
  logic [23:0] pair_high_plus;
  logic        clk_sums;

  assign available = pending | match;
  assign pick[0] = available[0];
  assign pick[1] = available[1] && !available[0];
  assign pick[2] = available[2];
  assign pick[3] = available[3] && !available[2];
  assign adding = |pick_q;
  assign pending_next = available & ~pick;

  assign pair_low_minus = ({24{pick_q[0]}} & rpt_minus_q[0]) | ({24{pick_q[1]}} & rpt_minus_q[1]);
  assign pair_low_zero = ({24{pick_q[0]}} & rpt_zero_q[0]) | ({24{pick_q[1]}} & rpt_zero_q[1]);
  assign pair_low_plus = ({24{pick_q[0]}} & rpt_plus_q[0]) | ({24{pick_q[1]}} & rpt_plus_q[1]);
  assign pair_high_minus = ({24{pick_q[2]}} & rpt_minus_q[2]) | ({24{pick_q[3]}} & rpt_minus_q[3]);
  assign pair_high_zero = ({24{pick_q[2]}} & rpt_zero_q[2]) | ({24{pick_q[3]}} & rpt_zero_q[3]);
  assign pair_high_plus = ({24{pick_q[2]}} & rpt_plus_q[2]) | ({24{pick_q[3]}} & rpt_plus_q[3]);
  assign base_minus = sums_fresh ? 26'd0 : sum_minus;
  assign base_zero = sums_fresh ? 26'd0 : sum_zero;
  assign base_plus = sums_fresh ? 26'd0 : sum_plus;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending <= '0;
      pick_q <= '0;
      sums_fresh <= 1'b1;
    end else begin
      pending <= pending_next;
      pick_q <= pick;
      if (close_stage[2]) begin
        sums_fresh <= 1'b1;
      end else if (adding) begin
        sums_fresh <= 1'b0;
      end
    end
  end

  pmr_clock_gate u_sums_gate (
    .clk         (clk),
    .enable      (adding),
    .test_enable (test_mode),
    .clk_gated   (clk_sums)
  );

  always_ff @(posedge clk_sums or negedge rst_n) begin
    if (!rst_n) begin
      sum_minus <= '0;
      sum_zero <= '0;
      sum_plus <= '0;
    end else begin
      sum_minus <= base_minus + 26'(pair_low_minus) + 26'(pair_high_minus);
      sum_zero <= base_zero + 26'(pair_low_zero) + 26'(pair_high_zero);
      sum_plus <= base_plus + 26'(pair_low_plus) + 26'(pair_high_plus);
    end
  end

  // minimum and interpolation operands, each borrow is one comparison
  logic        zero_below_minus;
  logic        zero_below_plus;
  logic        plus_below_minus;
  logic        minus_below_plus;
  logic        strict_minimum;
  logic [26:0] minus_difference;
  logic [26:0] plus_difference;
  logic [25:0] numerator;
  logic [26:0] denominator;
  logic [26:0] twice_zero;
  logic [26:0] partial_sum;
  logic [26:0] partial_carry;

  assign zero_below_minus = sum_zero < sum_minus;
  assign zero_below_plus = sum_zero < sum_plus;
  assign minus_difference = {1'b0, sum_minus} - {1'b0, sum_plus};
  assign plus_difference = {1'b0, sum_plus} - {1'b0, sum_minus};
  assign minus_below_plus = minus_difference[26];
  assign plus_below_minus = plus_difference[26];
  assign strict_minimum = zero_below_minus && zero_below_plus;
  assign numerator = plus_below_minus ? minus_difference[25:0] : plus_difference[25:0];

  // S(-1) + S(+1) - 2 S(0) through one carry-save row
  assign twice_zero = ~{sum_zero, 1'b0};
  assign partial_sum = {1'b0, sum_minus} ^ {1'b0, sum_plus} ^ twice_zero;
  assign partial_carry = {(sum_minus & sum_plus) | (sum_minus & twice_zero[25:0]) | (sum_plus & twice_zero[25:0]), 1'b1};
  assign denominator = partial_sum + partial_carry;

  logic        strict_q;
  logic        error_negative_q;
  logic        fallback_q;
  logic [26:0] divisor_q;
  logic [7:0]  kp_used;
  logic [7:0]  ki_used;
  logic        clk_operands;
  logic        clk_status;

  pmr_clock_gate u_operands_gate (
    .clk         (clk),
    .enable      (close_stage[3]),
    .test_enable (test_mode),
    .clk_gated   (clk_operands)
  );

  always_ff @(posedge clk_operands or negedge rst_n) begin
    if (!rst_n) begin
      strict_q <= 1'b0;
      error_negative_q <= 1'b0;
      fallback_q <= 1'b0;
      divisor_q <= '0;
      kp_used <= '0;
      ki_used <= '0;
    end else begin
      strict_q <= strict_minimum;
      error_negative_q <= minus_below_plus;
      fallback_q <= plus_below_minus || minus_below_plus;
      divisor_q <= denominator;
      kp_used <= kp_q;
      ki_used <= ki_q;
    end
  end

  pmr_clock_gate u_status_gate (
    .clk         (clk),
    .enable      (close_stage[3] && update_q),
    .test_enable (test_mode),
    .clk_gated   (clk_status)
  );

  always_ff @(posedge clk_status or negedge rst_n) begin
    if (!rst_n) begin
      status_sad_minus <= '0;
      status_sad_zero <= '0;
      status_sad_plus <= '0;
    end else begin
      status_sad_minus <= sum_minus;
      status_sad_zero <= sum_zero;
      status_sad_plus <= sum_plus;
    end
  end

  // |e| = floor(128 |S(-1) - S(+1)| / (S(-1) + S(+1) - 2 S(0))), one restoring step in each
  // of stages 4 to 10. Kp e and Ki e build up from the quotient bits, most significant
  // first, so the gains of a close are taken in stage 3, when its division starts. The
  // fallback of 128 enters as the leading bit above the seven steps.
  logic [26:0]        partial;
  logic [27:0]        shifted;
  logic [27:0]        trial;
  logic               fits;
  logic [6:0]         quotient;
  logic               digit;
  logic               gain_negative;
  logic               leading;
  logic signed [16:0] kp_term;
  logic signed [16:0] ki_term;
  logic               take;
  logic [7:0]         kp_gain;
  logic [7:0]         ki_gain;
  logic [16:0]        kp_addend;
  logic [16:0]        ki_addend;
  logic [16:0]        kp_doubled;
  logic [16:0]        ki_doubled;
  logic [16:0]        kp_taken;
  logic [16:0]        ki_taken;
  logic               clk_divide;

  assign shifted = {partial, 1'b0};
  assign trial = shifted - {1'b0, divisor_q};
  assign fits = !trial[27];
  assign digit = strict_q && fits;
  assign gain_negative = close_stage[3] ? minus_below_plus : error_negative_q;
  assign leading = close_stage[3] && !strict_minimum && (plus_below_minus || minus_below_plus);
  assign take = close_stage[3] ? leading : digit;

  // both Horner candidates are summed beside the trial subtraction, the quotient bit only selects
  assign kp_gain = close_stage[3] ? kp_q : kp_used;
  assign ki_gain = close_stage[3] ? ki_q : ki_used;
  assign kp_addend = 17'({1'b0, kp_gain}) ^ {17{gain_negative}};
  assign ki_addend = 17'({1'b0, ki_gain}) ^ {17{gain_negative}};
  assign kp_doubled = close_stage[3] ? 17'd0 : {kp_term[15:0], 1'b0};
  assign ki_doubled = close_stage[3] ? 17'd0 : {ki_term[15:0], 1'b0};
  assign kp_taken = kp_doubled + kp_addend + 17'(gain_negative);
  assign ki_taken = ki_doubled + ki_addend + 17'(gain_negative);

  pmr_clock_gate u_divide_gate (
    .clk         (clk),
    .enable      (|close_stage[10:3]),
    .test_enable (test_mode),
    .clk_gated   (clk_divide)
  );

  always_ff @(posedge clk_divide or negedge rst_n) begin
    if (!rst_n) begin
      partial <= '0;
      quotient <= '0;
      kp_term <= '0;
      ki_term <= '0;
    end else begin
      if (close_stage[3]) begin
        partial <= {1'b0, numerator};
        quotient <= '0;
      end else begin
        partial <= fits ? trial[26:0] : shifted[26:0];
        quotient <= {quotient[5:0], fits};
      end
      kp_term <= $signed(take ? kp_taken : kp_doubled);
      ki_term <= $signed(take ? ki_taken : ki_doubled);
    end
  end

  // PI filter in stage 11
  logic [7:0]         error_magnitude;
  logic signed [8:0]  error_value;
  logic signed [17:0] integral_sum;
  logic signed [15:0] integral_next;
  logic               integral_over;
  logic               integral_under;
  logic signed [17:0] control;
  logic signed [17:0] control_q;
  logic signed [15:0] integrator_q;
  logic               clk_offset;
  logic               clk_integrator;
  logic               clk_pipe;

  logic signed [17:0] control_mid;
  logic signed [17:0] control_top;
  logic signed [17:0] control_bottom;
  logic [17:0]        control_sum;
  logic [17:0]        control_carry;
  logic [17:0]        integrator_wide;
  logic [17:0]        ki_wide;
  logic [17:0]        kp_wide;

  assign error_magnitude = strict_q ? {1'b0, quotient} : (fallback_q ? 8'd128 : 8'd0);
  assign error_value = error_negative_q ? -$signed({1'b0, error_magnitude}) : $signed({1'b0, error_magnitude});
  assign integral_sum = 18'(integrator_q) + 18'(ki_term);
  assign integral_over = integral_sum > 18'sd32767;
  assign integral_under = integral_sum < -18'sd32768;
  assign integral_next = integral_over ? 16'sh7fff : (integral_under ? 16'sh8000 : integral_sum[15:0]);

  // u = I' + Kp e, the clamp and the sum run side by side
  assign integrator_wide = 18'(integrator_q);
  assign ki_wide = 18'(ki_term);
  assign kp_wide = 18'(kp_term);
  assign control_sum = integrator_wide ^ ki_wide ^ kp_wide;
  assign control_carry = {(integrator_wide[16:0] & ki_wide[16:0]) | (integrator_wide[16:0] & kp_wide[16:0]) | (ki_wide[16:0] & kp_wide[16:0]), 1'b0};
  assign control_mid = $signed(control_sum + control_carry);
  assign control_top = 18'sd32767 + 18'(kp_term);
  assign control_bottom = -18'sd32768 + 18'(kp_term);
  assign control = integral_over ? control_top : (integral_under ? control_bottom : control_mid);

  pmr_clock_gate u_offset_gate (
    .clk         (clk),
    .enable      (close_stage[11] && update_q),
    .test_enable (test_mode),
    .clk_gated   (clk_offset)
  );

  always_ff @(posedge clk_offset or negedge rst_n) begin
    if (!rst_n) begin
      status_offset <= '0;
    end else begin
      status_offset <= error_value;
    end
  end

  pmr_clock_gate u_integrator_gate (
    .clk         (clk),
    .enable      (close_stage[11] && update_q && track_en_q),
    .test_enable (test_mode),
    .clk_gated   (clk_integrator)
  );

  always_ff @(posedge clk_integrator or negedge rst_n) begin
    if (!rst_n) begin
      integrator_q <= '0;
    end else begin
      integrator_q <= integral_next;
    end
  end

  // stages 11 to 16 load every cycle of a close and are read in the next stage only
  pmr_clock_gate u_pipe_gate (
    .clk         (clk),
    .enable      (|close_stage[16:11]),
    .test_enable (test_mode),
    .clk_gated   (clk_pipe)
  );

  // H = (|u| s) >> 16 in stages 12 to 15, four bits of |u| a cycle from the least
  // significant end, with the bits shifted out kept as a sticky bit
  logic [15:0] control_magnitude;
  logic [3:0]  group;
  logic [11:0] groups_q;
  logic [25:0] step_triple;
  logic [25:0] row_low;
  logic [27:0] row_high;
  logic [23:0] product_base;
  logic [27:0] product_next;
  logic [23:0] product_q;
  logic        sticky_q;
  logic        negative_q;

  assign control_magnitude = control_q[17] ? 16'(-control_q) : 16'(control_q);
  assign group = close_stage[12] ? control_magnitude[3:0] : groups_q[3:0];
  assign product_base = close_stage[12] ? 24'd0 : product_q;

  always_comb begin
    case (group[1:0])
      2'd0: row_low = '0;
      2'd1: row_low = 26'(trk_msg_step);
      2'd2: row_low = 26'({trk_msg_step, 1'b0});
      default: row_low = step_triple;
    endcase
    case (group[3:2])
      2'd0: row_high = '0;
      2'd1: row_high = 28'({trk_msg_step, 2'b0});
      2'd2: row_high = 28'({trk_msg_step, 3'b0});
      default: row_high = {step_triple, 2'b0};
    endcase
  end

  assign product_next = 28'(product_base) + 28'(row_low) + row_high;

  // 3 s is ready long before a close needs it
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      step_triple <= '0;
    end else begin
      step_triple <= {2'd0, trk_msg_step} + {1'b0, trk_msg_step, 1'b0};
    end
  end

  // dphi = -((u s) >> 16): phi_0 - H for u >= 0, phi_0 + H + sticky for u < 0, then
  // wrapped into 0 to s. phi_0 is below s, so one correction by s is enough.
  logic [24:0]       moved;
  logic [24:0]       moved_wrapped;
  logic              wrap_moved;
  logic [23:0]       phase_moved;
  logic signed [1:0] shift_moved;

  logic [24:0]       phase_wide;
  logic [24:0]       high_term;
  logic [24:0]       step_term;
  logic [24:0]       wrap_sum;
  logic [24:0]       wrap_carry;

  assign phase_wide = {1'b0, trk_msg_phase[0]};
  assign high_term = {1'b0, product_q} ^ {25{!negative_q}};
  assign step_term = {1'b0, trk_msg_step} ^ {25{negative_q}};
  assign moved = phase_wide + high_term + 25'(negative_q ? sticky_q : 1'b1);
  // phi_0 - H + s, or phi_0 + H + sticky - s, through one carry-save row
  assign wrap_sum = phase_wide ^ high_term ^ step_term;
  assign wrap_carry = {(phase_wide[23:0] & high_term[23:0]) | (phase_wide[23:0] & step_term[23:0]) | (high_term[23:0] & step_term[23:0]), 1'b1};
  assign moved_wrapped = wrap_sum + wrap_carry + 25'(negative_q && sticky_q);
  assign wrap_moved = negative_q ? !moved_wrapped[24] : moved[24];

  always_ff @(posedge clk_pipe or negedge rst_n) begin
    if (!rst_n) begin
      control_q <= '0;
      groups_q <= '0;
      product_q <= '0;
      sticky_q <= 1'b0;
      negative_q <= 1'b0;
      phase_moved <= '0;
      shift_moved <= '0;
    end else begin
      control_q <= (update_q && track_en_q) ? control : 18'sd0;
      groups_q <= close_stage[12] ? control_magnitude[15:4] : {4'd0, groups_q[11:4]};
      product_q <= product_next[27:4];
      sticky_q <= (product_next[3:0] != '0) || (!close_stage[12] && sticky_q);
      negative_q <= close_stage[12] ? control_q[17] : negative_q;
      phase_moved <= wrap_moved ? moved_wrapped[23:0] : moved[23:0];
      shift_moved <= wrap_moved ? (negative_q ? -2'sd1 : 2'sd1) : 2'sd0;
    end
  end

  // configuration changes
  logic        step_change;
  logic        offsets_change;
  logic        run_change;
  logic [23:0] step_clamped;
  logic        est_accept;
  logic        engine_start;
  logic [23:0] engine_step;
  logic [11:0] engine_length;
  logic        clk_used;

  assign step_change = cfg_loaded && (!started || step_cfg_q != step_used);
  assign offsets_change = step_change || (cfg_loaded && length_cfg_q != length_used);
  assign run_change = first_sent && (run_q != run_used);
  assign step_clamped = (step_cfg_q < STEP_MIN) ? STEP_MIN : ((step_cfg_q > STEP_MAX) ? STEP_MAX : step_cfg_q);

  // an estimate is dropped while a written step is on its way
  assign est_accept = est_step_valid && !offsets_change && !engine_for_config && !apply_config && (est_step != trk_msg_step);
  assign engine_start = offsets_change || est_accept;
  assign engine_step = offsets_change ? step_clamped : est_step;
  assign engine_length = offsets_change ? length_cfg_q : length_used;

  pmr_clock_gate u_used_gate (
    .clk         (clk),
    .enable      (offsets_change),
    .test_enable (test_mode),
    .clk_gated   (clk_used)
  );

  always_ff @(posedge clk_used or negedge rst_n) begin
    if (!rst_n) begin
      step_used <= '0;
      length_used <= '0;
    end else begin
      step_used <= step_cfg_q;
      length_used <= length_cfg_q;
    end
  end

  // tap offsets: N_L = q1 s + r1 by division, then 2 N_L and 3 N_L from q1 and r1. The
  // dividend N_L 2^22 has zeros below the quotient, and the divisor is the held next_step.
  logic        engine_done;
  logic        engine_busy;
  logic [3:0]  engine_count;
  logic [11:0] engine_quotient;
  logic [23:0] engine_remainder;
  logic [24:0] engine_shifted;
  logic [24:0] engine_trial;
  logic [2:0]  engine_stage;
  logic [24:0] double_reduced;
  logic [23:0] triple_remainder;
  logic [24:0] triple_reduced;
  logic [24:0] triple_sum;
  logic [24:0] triple_carry;
  logic        triple_wrap;
  logic        clk_next_step;
  logic        clk_divider;
  logic [2:0]  clk_engine;

  // the subtractor also gives 2 r1 - s in stage 0
  assign engine_busy = (engine_count != '0);
  assign engine_shifted = {engine_remainder, 1'b0};
  assign engine_trial = engine_shifted - {1'b0, next_step};

  pmr_clock_gate u_next_step_gate (
    .clk         (clk),
    .enable      (engine_start),
    .test_enable (test_mode),
    .clk_gated   (clk_next_step)
  );

  always_ff @(posedge clk_next_step or negedge rst_n) begin
    if (!rst_n) begin
      next_step <= '0;
    end else begin
      next_step <= engine_step;
    end
  end

  pmr_clock_gate u_divider_gate (
    .clk         (clk),
    .enable      (engine_start || engine_busy),
    .test_enable (test_mode),
    .clk_gated   (clk_divider)
  );

  always_ff @(posedge clk_divider or negedge rst_n) begin
    if (!rst_n) begin
      engine_remainder <= '0;
      engine_quotient <= '0;
      engine_count <= '0;
    end else if (engine_start) begin
      engine_remainder <= {2'd0, engine_length, 10'd0};
      engine_quotient <= '0;
      engine_count <= 4'd12;
    end else begin
      engine_remainder <= engine_trial[24] ? engine_shifted[23:0] : engine_trial[23:0];
      engine_quotient <= {engine_quotient[10:0], !engine_trial[24]};
      engine_count <= engine_count - 4'd1;
    end
  end

  logic [2:0]  engine_load;
  logic [23:0] remainder_one;
  logic [23:0] remainder_two;
  logic [23:0] remainder_three;
  logic [13:0] base_one;
  logic [13:0] base_two;
  logic [13:0] base_three;

  assign double_reduced = engine_trial;
  assign triple_remainder = engine_remainder + remainder_two;
  assign triple_sum = {1'b0, engine_remainder} ^ {1'b0, remainder_two} ^ ~{1'b0, next_step};
  assign triple_carry = {(engine_remainder & remainder_two) | (engine_remainder & ~next_step) | (remainder_two & ~next_step), 1'b1};
  assign triple_reduced = triple_sum + triple_carry;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      engine_done <= 1'b0;
      engine_stage <= '0;
      next_ready <= 1'b0;
    end else begin
      engine_done <= engine_busy && (engine_count == 4'd1) && !engine_start;
      if (engine_start) begin
        engine_stage <= '0;
        next_ready <= 1'b0;
      end else begin
        engine_stage <= {engine_stage[1:0], engine_done};
        if (engine_stage[2]) begin
          next_ready <= 1'b1;
        end
      end
    end
  end

  // offsets of tap 2 after stage 0, of tap 3 after stage 1, all final after stage 2

  assign engine_load[0] = (engine_stage[0] || engine_stage[2]) && !engine_start;
  assign engine_load[1] = (engine_stage[1] || engine_stage[2]) && !engine_start;
  assign engine_load[2] = engine_stage[2] && !engine_start;

  for (genvar i = 0; i < 3; i++) begin : g_engine_gate
    pmr_clock_gate u_engine_gate (
      .clk         (clk),
      .enable      (engine_load[i]),
      .test_enable (test_mode),
      .clk_gated   (clk_engine[i])
    );
  end

  always_ff @(posedge clk_engine[0] or negedge rst_n) begin
    if (!rst_n) begin
      remainder_two <= '0;
      base_two <= '0;
    end else if (engine_stage[0]) begin
      base_two <= {1'b0, engine_quotient, !double_reduced[24]};
      remainder_two <= double_reduced[24] ? engine_shifted[23:0] : double_reduced[23:0];
    end else begin
      remainder_two <= (remainder_two == '0) ? next_step : remainder_two;
      base_two <= base_two + 14'(remainder_two != '0);
    end
  end

  always_ff @(posedge clk_engine[1] or negedge rst_n) begin
    if (!rst_n) begin
      remainder_three <= '0;
      base_three <= '0;
      triple_wrap <= 1'b0;
    end else if (engine_stage[1]) begin
      base_three <= 14'(base_two) + 14'(engine_quotient);
      remainder_three <= triple_reduced[24] ? triple_remainder : triple_reduced[23:0];
      triple_wrap <= !triple_reduced[24];
    end else begin
      remainder_three <= (remainder_three == '0) ? next_step : remainder_three;
      base_three <= base_three + 14'(triple_wrap) + 14'(remainder_three != '0);
    end
  end

  always_ff @(posedge clk_engine[2] or negedge rst_n) begin
    if (!rst_n) begin
      remainder_one <= '0;
      base_one <= '0;
    end else begin
      remainder_one <= (engine_remainder == '0) ? next_step : engine_remainder;
      base_one <= 14'(engine_quotient) + 14'(engine_remainder != '0);
    end
  end

  assign next_remainder = {remainder_three, remainder_two, remainder_one};
  assign next_base = {base_three, base_two, base_one};

  // message build, stage 1: phi_0 reduced modulo the step of the message
  logic              use_next_b1;
  logic              clear_b1;
  logic              use_next_close;
  logic [23:0]       build_phase;
  logic [23:0]       build_step;
  logic [24:0]       build_reduced;
  logic [23:0]       phase_b1;
  logic [23:0]       step_b1;
  logic signed [1:0] shift_b1;
  logic [4:0]        position_b1;
  logic              clk_build;

  assign apply_start = (apply_config || apply_run) && (close_stage == '0) && !close_now && (apply_stage == '0);
  assign use_next_close = (close_position == 5'd0) && est_pending && next_ready;
  assign build_phase = close_stage[17] ? phase_moved : trk_msg_phase[0];
  assign build_step = (close_stage[17] ? use_next_close : apply_config) ? next_step : trk_msg_step;
  assign build_reduced = {1'b0, build_phase} - {1'b0, build_step};

  pmr_clock_gate u_build_gate (
    .clk         (clk),
    .enable      (close_stage[17] || apply_start),
    .test_enable (test_mode),
    .clk_gated   (clk_build)
  );

  always_ff @(posedge clk_build or negedge rst_n) begin
    if (!rst_n) begin
      close_b1 <= 1'b0;
      use_next_b1 <= 1'b0;
      clear_b1 <= 1'b0;
      phase_b1 <= '0;
      step_b1 <= '0;
      shift_b1 <= '0;
      position_b1 <= '0;
    end else begin
      close_b1 <= close_stage[17];
      use_next_b1 <= close_stage[17] ? use_next_close : apply_config;
      clear_b1 <= !close_stage[17] && apply_clear;
      phase_b1 <= build_reduced[24] ? build_phase : build_reduced[23:0];
      step_b1 <= build_step;
      shift_b1 <= close_stage[17] ? shift_moved : 2'sd0;
      position_b1 <= close_stage[17] ? close_position : trk_msg_position;
    end
  end

  // message build, stage 2: phi_t = (phi_0 + o_t) mod s with o_t = s - r_t, so phi_0 >= r_t means a wrap
  logic [3:0][23:0] tap_remainder;
  logic [3:0][23:0] tap_low;
  logic [3:0]       tap_below;
  logic [2:0]       shift_word;
  logic [3:0]       tap_wrap;
  logic [3:0][1:0]  tap_shift;
  logic [3:0][5:0]  tap_frame;
  logic [3:0][5:0]  frame_base;
  logic [3:0][23:0] message_phase;

  always_comb begin
    tap_remainder[0] = '0;
    for (int t = 1; t < 4; t++) begin
      tap_remainder[t] = use_next_b1 ? next_remainder[t] : remainder_q[t];
    end
    for (int t = 0; t < 4; t++) begin
      {tap_below[t], tap_low[t]} = {1'b0, phase_b1} - {1'b0, tap_remainder[t]};
      tap_wrap[t] = (t != 0) && !tap_below[t];
      message_phase[t] = (t != 0 && tap_below[t]) ? tap_low[t] + step_b1 : tap_low[t];
      // d_t = d_0 + w_t - w_t', w_t from the last message
      shift_word = 3'(shift_b1) + {2'd0, wrap_q[t]};
      frame_base[t] = trk_msg_frame[t] + {{3{shift_word[2]}}, shift_word};
      if (!close_b1) begin
        tap_shift[t] = use_next_b1 ? 2'd0 : trk_msg_shift[t];
        tap_frame[t] = trk_msg_frame[t];
      end else if (use_next_b1) begin
        tap_shift[t] = 2'd0;
        tap_frame[t] = '0;
      end else begin
        tap_shift[t] = tap_wrap[t] ? 2'(shift_word - 3'd1) : shift_word[1:0];
        if (position_b1 == 5'd0) begin
          tap_frame[t] = '0;
        end else begin
          tap_frame[t] = tap_wrap[t] ? frame_base[t] - 6'd1 : frame_base[t];
        end
      end
    end
  end

  logic close_b2;
  logic use_next_b2;
  logic clk_message;
  logic clk_offsets;

  assign message = close_stage[18] || apply_stage[0];

  pmr_clock_gate u_message_gate (
    .clk         (clk),
    .enable      (message),
    .test_enable (test_mode),
    .clk_gated   (clk_message)
  );

  always_ff @(posedge clk_message or negedge rst_n) begin
    if (!rst_n) begin
      trk_msg_phase <= '0;
      trk_msg_step <= '0;
      trk_msg_shift <= '0;
      trk_msg_frame <= '0;
      trk_msg_position <= 5'd16;
      trk_msg_run <= 1'b0;
      wrap_q <= '0;
    end else begin
      trk_msg_phase <= message_phase;
      trk_msg_step <= step_b1;
      trk_msg_shift <= tap_shift;
      trk_msg_frame <= tap_frame;
      trk_msg_position <= position_b1;
      trk_msg_run <= run_used;
      wrap_q <= tap_wrap;
    end
  end

  pmr_clock_gate u_offsets_gate (
    .clk         (clk),
    .enable      (message && use_next_b1),
    .test_enable (test_mode),
    .clk_gated   (clk_offsets)
  );

  always_ff @(posedge clk_offsets or negedge rst_n) begin
    if (!rst_n) begin
      remainder_q <= '0;
      base_q <= '0;
    end else begin
      remainder_q <= next_remainder;
      base_q <= next_base;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      trk_msg_valid <= 1'b0;
      trk_msg_index <= '0;
      trk_msg_compare <= 1'b0;
      close_b2 <= 1'b0;
      use_next_b2 <= 1'b0;
      hold_compare <= 1'b0;
      line_open <= 1'b0;
      first_sent <= 1'b0;
    end else begin
      trk_msg_valid <= message;
      close_b2 <= message && close_b1;
      use_next_b2 <= message && use_next_b1;
      if (close_now) begin
        line_open <= 1'b0;
      end
      if (message) begin
        first_sent <= 1'b1;
        if (close_b1) begin
          trk_msg_index <= trk_msg_index + 8'd1;
          trk_msg_compare <= !hold_compare && !use_next_b1;
          hold_compare <= 1'b0;
          line_open <= 1'b1;
        end else begin
          // an unsolicited message may reach a line already started, so the next close compares nothing either
          if (use_next_b1 || clear_b1) begin
            trk_msg_compare <= 1'b0;
            hold_compare <= 1'b1;
          end
          if (!first_sent) begin
            line_open <= 1'b1;
          end
        end
      end
    end
  end

  // copies last used and pending requests
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      started <= 1'b0;
      run_used <= 1'b0;
      engine_for_config <= 1'b0;
      est_pending <= 1'b0;
      apply_config <= 1'b0;
      apply_run <= 1'b0;
      apply_clear <= 1'b0;
    end else begin
      started <= cfg_loaded;
      if (offsets_change) begin
        engine_for_config <= 1'b1;
      end else if (engine_stage[2]) begin
        engine_for_config <= 1'b0;
      end
      if (offsets_change) begin
        apply_config <= 1'b0;
      end else if (engine_stage[2] && engine_for_config) begin
        apply_config <= 1'b1;
      end else if (apply_start) begin
        apply_config <= 1'b0;
      end
      if (offsets_change) begin
        est_pending <= 1'b0;
      end else if (est_accept) begin
        est_pending <= 1'b1;
      end else if (close_b2 && use_next_b2) begin
        est_pending <= 1'b0;
      end
      if (run_change || !started) begin
        run_used <= run_q;
      end
      // a close message built after the change carries it
      if (run_change) begin
        apply_run <= 1'b1;
      end else if (apply_start || (close_stage[18] && !apply_clear)) begin
        apply_run <= 1'b0;
      end
      if (run_change) begin
        apply_clear <= run_q;
      end else if (apply_start) begin
        apply_clear <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      close_stage <= '0;
      apply_stage <= '0;
    end else begin
      close_stage <= {close_stage[17:1], close_now};
      apply_stage <= {apply_stage[0], apply_start};
    end
  end

  // column of every tap on the grid of tap 0, M_t = q_t + [r_t > 0] - w_t
  assign msg_column[0] = '0;

  for (genvar t = 1; t < 4; t++) begin : g_column
    assign msg_column[t] = base_q[t] - 14'(wrap_q[t]);
  end

  // status and events
  assign status_step = trk_msg_step;
  assign status_phase = trk_msg_phase[0];
  assign status_index = trk_msg_index;
  assign status_position = trk_msg_position;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      loop_events <= '0;
    end else begin
      loop_events <= '0;
      if (close_now) begin
        loop_events[3:0] <= ~present_now | error_now;
        loop_events[10] <= (trk_msg_position == 5'd31) && (position_next == 5'd31);
      end
      loop_events[4] <= |(trk_rpt_valid & trk_rpt_late);
      loop_events[5] <= |(trk_rpt_valid & trk_rpt_overlength);
      loop_events[6] <= close_stage[3] && update_q && !strict_minimum;
      // a write of the step already in use changes nothing but still reports its clamp
      loop_events[8] <= (step_change || step_written_q) && (step_cfg_q != step_clamped);
    end
  end

endmodule
