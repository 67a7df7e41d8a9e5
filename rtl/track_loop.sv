module track_loop (
  input  logic                  clk,
  input  logic                  rst_n,

  // configuration
  input  logic                  cfg_run,
  input  logic                  cfg_track_en,
  input  logic [23:0]           cfg_step,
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
  logic [11:0] length_cfg_q;
  logic [7:0]  kp_q;
  logic [7:0]  ki_q;
  logic        cfg_loaded;
  logic        started;
  logic        run_used;
  logic [23:0] step_used;
  logic [11:0] length_used;

  // pipeline occupancy, one bit per stage
  logic [17:1] close_stage;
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
      rpt_minus_q <= '0;
      rpt_zero_q <= '0;
      rpt_plus_q <= '0;
    end else begin
      rpt_valid_q <= trk_rpt_valid;
      for (int t = 0; t < 4; t++) begin
        rpt_hit_q[t] <= trk_rpt_index[t] == index_expected;
      end
      rpt_usable_q <= trk_rpt_usable;
      rpt_error_q <= trk_rpt_error;
      rpt_minus_q <= trk_rpt_sad_minus;
      rpt_zero_q <= trk_rpt_sad_zero;
      rpt_plus_q <= trk_rpt_sad_plus;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      run_q <= 1'b0;
      track_en_q <= 1'b0;
      step_cfg_q <= '0;
      length_cfg_q <= '0;
      kp_q <= '0;
      ki_q <= '0;
      cfg_loaded <= 1'b0;
    end else begin
      run_q <= cfg_run;
      track_en_q <= cfg_track_en;
      step_cfg_q <= cfg_step;
      length_cfg_q <= cfg_line_length;
      kp_q <= cfg_kp;
      ki_q <= cfg_ki;
      cfg_loaded <= 1'b1;
    end
  end

  // the index is compared at the input register, against the index a close commits in the same edge
  assign index_expected = (close_stage[17] && close_b1) ? trk_msg_index + 8'd1 : trk_msg_index;

  // line close
  logic [3:0]  present_q;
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
  logic [25:0] arrive_minus;
  logic [25:0] arrive_zero;
  logic [25:0] arrive_plus;

  always_comb begin
    for (int t = 0; t < 4; t++) begin
      match[t] = rpt_valid_q[t] && rpt_hit_q[t] && line_open && !present_q[t];
      usable_now[t] = match[t] ? rpt_usable_q[t] : usable_held[t];
      error_now[t] = match[t] ? rpt_error_q[t] : error_held[t];
    end
  end

  assign present_now = present_q | match;
  assign close_now = line_open && ((&present_now) || (timer_on && timer == 4'd8));
  assign update_now = (&present_now) && (&usable_now) && !(|error_now);

  // 31 to 0 only once the estimate is complete and its offsets are ready
  assign advance_ok = est_ready && !(est_pending && !next_ready);
  assign position_next = (trk_msg_position != 5'd31) ? trk_msg_position + 5'd1 : (advance_ok ? 5'd0 : 5'd31);

  // sums of the reports that arrive in one cycle
  logic [3:0][23:0] gated_minus;
  logic [3:0][23:0] gated_zero;
  logic [3:0][23:0] gated_plus;

  always_comb begin
    for (int t = 0; t < 4; t++) begin
      gated_minus[t] = match[t] ? rpt_minus_q[t] : 24'd0;
      gated_zero[t] = match[t] ? rpt_zero_q[t] : 24'd0;
      gated_plus[t] = match[t] ? rpt_plus_q[t] : 24'd0;
    end
  end

  lag_adder u_arrive_minus (.term(gated_minus), .sum(arrive_minus));
  lag_adder u_arrive_zero (.term(gated_zero), .sum(arrive_zero));
  lag_adder u_arrive_plus (.term(gated_plus), .sum(arrive_plus));

  logic        update_q;
  logic [4:0]  close_position;
  logic        arrived;
  logic        sums_fresh;
  logic [25:0] arrived_minus;
  logic [25:0] arrived_zero;
  logic [25:0] arrived_plus;
  logic [25:0] sum_minus;
  logic [25:0] sum_zero;
  logic [25:0] sum_plus;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      present_q <= '0;
      usable_held <= '0;
      error_held <= '0;
      timer_on <= 1'b0;
      timer <= '0;
      update_q <= 1'b0;
      close_position <= '0;
      arrived <= 1'b0;
      arrived_minus <= '0;
      arrived_zero <= '0;
      arrived_plus <= '0;
    end else begin
      arrived <= |match;
      if (|match) begin
        arrived_minus <= arrive_minus;
        arrived_zero <= arrive_zero;
        arrived_plus <= arrive_plus;
      end
      for (int t = 0; t < 4; t++) begin
        if (match[t]) begin
          usable_held[t] <= rpt_usable_q[t];
          error_held[t] <= rpt_error_q[t];
        end
      end
      if (close_now) begin
        present_q <= '0;
        timer_on <= 1'b0;
        timer <= '0;
        update_q <= update_now;
        close_position <= position_next;
      end else begin
        present_q <= present_now;
        if (|match && !timer_on) begin
          timer_on <= 1'b1;
          timer <= 4'd1;
        end else if (timer_on) begin
          timer <= timer + 4'd1;
        end
      end
    end
  end

  // running lag sums, restarted by the first report after a close
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sums_fresh <= 1'b1;
      sum_minus <= '0;
      sum_zero <= '0;
      sum_plus <= '0;
    end else begin
      if (close_stage[1]) begin
        sums_fresh <= 1'b1;
      end else if (arrived) begin
        sums_fresh <= 1'b0;
      end
      if (arrived) begin
        sum_minus <= (sums_fresh ? 26'd0 : sum_minus) + arrived_minus;
        sum_zero <= (sums_fresh ? 26'd0 : sum_zero) + arrived_zero;
        sum_plus <= (sums_fresh ? 26'd0 : sum_plus) + arrived_plus;
      end
    end
  end

  // minimum and interpolation operands
  logic        zero_below_minus;
  logic        zero_below_plus;
  logic        plus_below_minus;
  logic        minus_below_plus;
  logic        strict_minimum;
  logic [25:0] numerator;
  logic [26:0] denominator;
  logic [26:0] twice_zero;
  logic [26:0] partial_sum;
  logic [26:0] partial_carry;
  logic        strict_q;
  logic        error_negative_q;
  logic [7:0]  fallback_q;

  assign zero_below_minus = sum_zero < sum_minus;
  assign zero_below_plus = sum_zero < sum_plus;
  assign plus_below_minus = sum_plus < sum_minus;
  assign minus_below_plus = sum_minus < sum_plus;
  assign strict_minimum = zero_below_minus && zero_below_plus;
  assign numerator = plus_below_minus ? sum_minus - sum_plus : sum_plus - sum_minus;

  // S(-1) + S(+1) - 2 S(0) through one carry-save row
  assign twice_zero = ~{sum_zero, 1'b0};
  assign partial_sum = {1'b0, sum_minus} ^ {1'b0, sum_plus} ^ twice_zero;
  assign partial_carry = {(sum_minus & sum_plus) | (sum_minus & twice_zero[25:0]) | (sum_plus & twice_zero[25:0]), 1'b1};
  assign denominator = partial_sum + partial_carry;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      strict_q <= 1'b0;
      error_negative_q <= 1'b0;
      fallback_q <= '0;
      status_sad_minus <= '0;
      status_sad_zero <= '0;
      status_sad_plus <= '0;
    end else if (close_stage[2]) begin
      strict_q <= strict_minimum;
      error_negative_q <= minus_below_plus;
      fallback_q <= (plus_below_minus || minus_below_plus) ? 8'd128 : 8'd0;
      if (update_q) begin
        status_sad_minus <= sum_minus;
        status_sad_zero <= sum_zero;
        status_sad_plus <= sum_plus;
      end
    end
  end

  // |e| = floor(128 |S(-1) - S(+1)| / (S(-1) + S(+1) - 2 S(0))), seven cycles
  logic [6:0] divide_quotient;

  serial_divider #(
    .DIVIDEND_BITS (33),
    .DIVISOR_BITS  (27),
    .QUOTIENT_BITS (7)
  ) u_error_divider (
    .clk       (clk),
    .rst_n     (rst_n),
    .start     (close_stage[2] && update_q && strict_minimum),
    .dividend  ({numerator, 7'd0}),
    .divisor   (denominator),
    .done      (),
    .quotient  (divide_quotient),
    .remainder ()
  );

  // gains
  logic [7:0]         error_magnitude;
  logic signed [8:0]  error_value;
  logic signed [16:0] ki_term;
  logic signed [16:0] kp_term;

  assign error_magnitude = strict_q ? {1'b0, divide_quotient} : fallback_q;
  assign error_value = error_negative_q ? -$signed({1'b0, error_magnitude}) : $signed({1'b0, error_magnitude});

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ki_term <= '0;
      kp_term <= '0;
      status_offset <= '0;
    end else if (close_stage[10]) begin
      ki_term <= $signed({1'b0, ki_q}) * error_value;
      kp_term <= $signed({1'b0, kp_q}) * error_value;
      if (update_q) begin
        status_offset <= error_value;
      end
    end
  end

  // PI filter, the clamp and the proportional sum run side by side
  logic signed [17:0] integral_sum;
  logic signed [17:0] control_mid;
  logic signed [17:0] control_top;
  logic signed [17:0] control_bottom;
  logic signed [17:0] control;
  logic signed [15:0] integral_next;
  logic               integral_over;
  logic               integral_under;
  logic signed [17:0] control_q;
  logic signed [15:0] integrator_q;
  logic [17:0]        control_sum;
  logic [17:0]        control_carry;
  logic [17:0]        integrator_wide;
  logic [17:0]        ki_wide;
  logic [17:0]        kp_wide;

  assign integrator_wide = 18'(integrator_q);
  assign ki_wide = 18'(ki_term);
  assign kp_wide = 18'(kp_term);
  assign integral_sum = 18'(integrator_q) + 18'(ki_term);
  assign control_sum = integrator_wide ^ ki_wide ^ kp_wide;
  assign control_carry = {(integrator_wide[16:0] & ki_wide[16:0]) | (integrator_wide[16:0] & kp_wide[16:0]) | (ki_wide[16:0] & kp_wide[16:0]), 1'b0};
  assign control_mid = $signed(control_sum + control_carry);
  assign control_top = 18'sd32767 + 18'(kp_term);
  assign control_bottom = -18'sd32768 + 18'(kp_term);
  assign integral_over = integral_sum > 18'sd32767;
  assign integral_under = integral_sum < -18'sd32768;
  assign integral_next = integral_over ? 16'sh7fff : (integral_under ? 16'sh8000 : integral_sum[15:0]);
  assign control = integral_over ? control_top : (integral_under ? control_bottom : control_mid);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      control_q <= '0;
      integrator_q <= '0;
    end else if (close_stage[11]) begin
      if (update_q && track_en_q) begin
        control_q <= control;
        integrator_q <= integral_next;
      end else begin
        control_q <= '0;
      end
    end
  end

  // |u| s in carry-save form, 3 s is ready long before the close needs it
  logic [25:0] step_triple;
  logic [15:0] control_magnitude;
  logic [41:0] product_sum;
  logic [41:0] product_carry;
  logic [41:0] product_sum_q;
  logic [41:0] product_carry_q;
  logic        control_negative;

  assign control_magnitude = control_q[17] ? 16'(-control_q) : 16'(control_q);

  step_multiplier u_step_multiplier (
    .factor        (control_magnitude),
    .step          (trk_msg_step),
    .step_triple   (step_triple),
    .product_sum   (product_sum),
    .product_carry (product_carry)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      step_triple <= '0;
      product_sum_q <= '0;
      product_carry_q <= '0;
      control_negative <= 1'b0;
    end else begin
      step_triple <= {2'd0, trk_msg_step} + {1'b0, trk_msg_step, 1'b0};
      if (close_stage[12]) begin
        product_sum_q <= product_sum;
        product_carry_q <= product_carry;
        control_negative <= control_q[17];
      end
    end
  end

  // P = |u| s: high part, carry out of the low 16 bits and whether they are nonzero
  logic [16:0] low_sum;
  logic [25:0] high_sum;
  logic [25:0] high_q;
  logic        carry_q;
  logic        sticky_q;
  logic        negative_q;

  assign low_sum = {1'b0, product_sum_q[15:0]} + {1'b0, product_carry_q[15:0]};
  assign high_sum = product_sum_q[41:16] + product_carry_q[41:16];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      high_q <= '0;
      carry_q <= 1'b0;
      sticky_q <= 1'b0;
      negative_q <= 1'b0;
    end else if (close_stage[13]) begin
      high_q <= high_sum;
      carry_q <= low_sum[16];
      sticky_q <= low_sum[15:0] != '0;
      negative_q <= control_negative;
    end
  end

  // dphi = -((u s) >> 16): phi_0 - (H + c) for u >= 0, phi_0 + H + c + sticky for u < 0
  logic [26:0]        moved_sum;
  logic [26:0]        moved_carry;
  logic [26:0]        phase_wide;
  logic [26:0]        high_signed;
  logic               carry_in;
  logic signed [26:0] moved_q;

  assign phase_wide = {3'd0, trk_msg_phase[0]};
  assign high_signed = negative_q ? {1'b0, high_q} : ~{1'b0, high_q};
  assign carry_in = negative_q ? carry_q : !carry_q;
  assign moved_sum = phase_wide ^ high_signed ^ {26'd0, carry_in};
  assign moved_carry = {(phase_wide[25:0] & high_signed[25:0]) | {25'd0, (phase_wide[0] | high_signed[0]) & carry_in}, negative_q && sticky_q};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      moved_q <= '0;
    end else if (close_stage[14]) begin
      moved_q <= $signed(moved_sum + moved_carry);
    end
  end

  // wrap into 0 to s
  logic [23:0]        moved_up;
  logic signed [26:0] moved_down;
  logic [23:0]        phase_moved;
  logic signed [1:0]  shift_moved;

  assign moved_up = 24'(moved_q + $signed({3'd0, trk_msg_step}));
  assign moved_down = moved_q - $signed({3'd0, trk_msg_step});

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase_moved <= '0;
      shift_moved <= '0;
    end else if (close_stage[15]) begin
      if (moved_q < 0) begin
        phase_moved <= moved_up;
        shift_moved <= 2'sd1;
      end else if (moved_down >= 0) begin
        phase_moved <= moved_down[23:0];
        shift_moved <= -2'sd1;
      end else begin
        phase_moved <= moved_q[23:0];
        shift_moved <= 2'sd0;
      end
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

  assign step_change = cfg_loaded && (!started || step_cfg_q != step_used);
  assign offsets_change = step_change || (cfg_loaded && length_cfg_q != length_used);
  assign run_change = first_sent && (run_q != run_used);
  assign step_clamped = (step_cfg_q < STEP_MIN) ? STEP_MIN : ((step_cfg_q > STEP_MAX) ? STEP_MAX : step_cfg_q);

  // an estimate is dropped while a written step is on its way
  assign est_accept = est_step_valid && !offsets_change && !engine_for_config && !apply_config && (est_step != trk_msg_step);
  assign engine_start = offsets_change || est_accept;
  assign engine_step = offsets_change ? step_clamped : est_step;
  assign engine_length = offsets_change ? length_cfg_q : length_used;

  // tap offsets: N_L = q1 s + r1 by division, then 2 N_L and 3 N_L from q1 and r1
  logic        engine_done;
  logic [11:0] engine_quotient;
  logic [23:0] engine_remainder;
  logic [2:0]  engine_stage;
  logic [24:0] double_remainder;
  logic [24:0] double_reduced;
  logic [23:0] triple_remainder;
  logic [24:0] triple_reduced;
  logic [24:0] triple_sum;
  logic [24:0] triple_carry;
  logic        triple_wrap;

  serial_divider #(
    .DIVIDEND_BITS (34),
    .DIVISOR_BITS  (24),
    .QUOTIENT_BITS (12)
  ) u_offset_divider (
    .clk       (clk),
    .rst_n     (rst_n),
    .start     (engine_start),
    .dividend  ({engine_length, 22'd0}),
    .divisor   (engine_step),
    .done      (engine_done),
    .quotient  (engine_quotient),
    .remainder (engine_remainder)
  );

  assign double_remainder = {engine_remainder, 1'b0};
  assign double_reduced = double_remainder - {1'b0, next_step};
  assign triple_remainder = engine_remainder + next_remainder[2];
  assign triple_sum = {1'b0, engine_remainder} ^ {1'b0, next_remainder[2]} ^ ~{1'b0, next_step};
  assign triple_carry = {(engine_remainder & next_remainder[2]) | (engine_remainder & ~next_step) | (next_remainder[2] & ~next_step), 1'b1};
  assign triple_reduced = triple_sum + triple_carry;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      engine_stage <= '0;
      triple_wrap <= 1'b0;
      next_step <= '0;
      next_remainder <= '0;
      next_base <= '0;
      next_ready <= 1'b0;
    end else if (engine_start) begin
      engine_stage <= '0;
      next_step <= engine_step;
      next_ready <= 1'b0;
    end else begin
      engine_stage <= {engine_stage[1:0], engine_done};
      if (engine_stage[0]) begin
        next_base[2] <= {1'b0, engine_quotient, !double_reduced[24]};
        next_remainder[2] <= double_reduced[24] ? double_remainder[23:0] : double_reduced[23:0];
      end
      if (engine_stage[1]) begin
        next_base[3] <= 14'(next_base[2]) + 14'(engine_quotient);
        next_remainder[3] <= triple_reduced[24] ? triple_remainder : triple_reduced[23:0];
        triple_wrap <= !triple_reduced[24];
      end
      if (engine_stage[2]) begin
        next_remainder[1] <= (engine_remainder == '0) ? next_step : engine_remainder;
        next_remainder[2] <= (next_remainder[2] == '0) ? next_step : next_remainder[2];
        next_remainder[3] <= (next_remainder[3] == '0) ? next_step : next_remainder[3];
        next_base[1] <= 14'(engine_quotient) + 14'(engine_remainder != '0);
        next_base[2] <= next_base[2] + 14'(next_remainder[2] != '0);
        next_base[3] <= next_base[3] + 14'(triple_wrap) + 14'(next_remainder[3] != '0);
        next_ready <= 1'b1;
      end
    end
  end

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

  assign apply_start = (apply_config || apply_run) && (close_stage == '0) && !close_now && (apply_stage == '0);
  assign use_next_close = (close_position == 5'd0) && est_pending && next_ready;
  assign build_phase = close_stage[16] ? phase_moved : trk_msg_phase[0];
  assign build_step = (close_stage[16] ? use_next_close : apply_config) ? next_step : trk_msg_step;
  assign build_reduced = {1'b0, build_phase} - {1'b0, build_step};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      close_b1 <= 1'b0;
      use_next_b1 <= 1'b0;
      clear_b1 <= 1'b0;
      phase_b1 <= '0;
      step_b1 <= '0;
      shift_b1 <= '0;
      position_b1 <= '0;
    end else if (close_stage[16] || apply_start) begin
      close_b1 <= close_stage[16];
      use_next_b1 <= close_stage[16] ? use_next_close : apply_config;
      clear_b1 <= !close_stage[16] && apply_clear;
      phase_b1 <= build_reduced[24] ? build_phase : build_reduced[23:0];
      step_b1 <= build_step;
      shift_b1 <= close_stage[16] ? shift_moved : 2'sd0;
      position_b1 <= close_stage[16] ? close_position : trk_msg_position;
    end
  end

  // message build, stage 2: phi_t = (phi_0 + o_t) mod s with o_t = s - r_t, so phi_0 >= r_t means a wrap
  logic [3:0][23:0] tap_remainder;
  logic [3:0][23:0] tap_low;
  logic [3:0]       tap_below;
  logic [2:0]       shift_word;
  logic [3:0][24:0] tap_high;
  logic [3:0][24:0] tap_carry;
  logic [3:0][24:0] tap_sum;
  logic [3:0]       tap_wrap;
  logic [3:0][1:0]  tap_shift;
  logic [3:0][5:0]  tap_frame;
  logic [3:0][5:0]  frame_base;

  always_comb begin
    tap_remainder[0] = '0;
    for (int t = 1; t < 4; t++) begin
      tap_remainder[t] = use_next_b1 ? next_remainder[t] : remainder_q[t];
    end
    for (int t = 0; t < 4; t++) begin
      {tap_below[t], tap_low[t]} = {1'b0, phase_b1} - {1'b0, tap_remainder[t]};
      tap_sum[t] = {1'b0, phase_b1} ^ {1'b0, step_b1} ^ ~{1'b0, tap_remainder[t]};
      tap_carry[t] = {(phase_b1 & step_b1) | (phase_b1 & ~tap_remainder[t]) | (step_b1 & ~tap_remainder[t]), 1'b1};
      tap_high[t] = tap_sum[t] + tap_carry[t];
      tap_wrap[t] = (t != 0) && !tap_below[t];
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
  logic [3:0][23:0] message_phase;

  always_comb begin
    message_phase[0] = phase_b1;
    for (int t = 1; t < 4; t++) begin
      message_phase[t] = tap_wrap[t] ? tap_low[t] : 24'(tap_high[t]);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      trk_msg_valid <= 1'b0;
      trk_msg_phase <= '0;
      trk_msg_step <= '0;
      trk_msg_shift <= '0;
      trk_msg_frame <= '0;
      trk_msg_index <= '0;
      trk_msg_position <= 5'd16;
      trk_msg_compare <= 1'b0;
      trk_msg_run <= 1'b0;
      wrap_q <= '0;
      remainder_q <= '0;
      base_q <= '0;
      close_b2 <= 1'b0;
      use_next_b2 <= 1'b0;
      hold_compare <= 1'b0;
      line_open <= 1'b0;
      first_sent <= 1'b0;
    end else begin
      trk_msg_valid <= 1'b0;
      close_b2 <= 1'b0;
      use_next_b2 <= 1'b0;
      if (close_now) begin
        line_open <= 1'b0;
      end
      if (close_stage[17] || apply_stage[0]) begin
        trk_msg_valid <= 1'b1;
        close_b2 <= close_b1;
        use_next_b2 <= use_next_b1;
        first_sent <= 1'b1;
        trk_msg_phase <= message_phase;
        trk_msg_step <= step_b1;
        trk_msg_shift <= tap_shift;
        trk_msg_frame <= tap_frame;
        trk_msg_position <= position_b1;
        trk_msg_run <= run_used;
        wrap_q <= tap_wrap;
        if (use_next_b1) begin
          remainder_q <= next_remainder;
          base_q <= next_base;
        end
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
      step_used <= '0;
      length_used <= '0;
      engine_for_config <= 1'b0;
      est_pending <= 1'b0;
      apply_config <= 1'b0;
      apply_run <= 1'b0;
      apply_clear <= 1'b0;
    end else begin
      started <= cfg_loaded;
      if (offsets_change) begin
        step_used <= step_cfg_q;
        length_used <= length_cfg_q;
      end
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
      end else if (apply_start || (close_stage[17] && !apply_clear)) begin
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
      close_stage <= {close_stage[16:1], close_now};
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
      status_pixels <= '0;
      status_columns <= '0;
      loop_events <= '0;
    end else begin
      for (int t = 0; t < 4; t++) begin
        if (trk_rpt_valid[t]) begin
          status_pixels[t] <= trk_rpt_pixels[t];
          status_columns[t] <= trk_rpt_columns[t];
        end
      end
      loop_events <= '0;
      if (close_now) begin
        loop_events[3:0] <= ~present_now | error_now;
        loop_events[10] <= (trk_msg_position == 5'd31) && (position_next == 5'd31);
      end
      loop_events[4] <= |(trk_rpt_valid & trk_rpt_late);
      loop_events[5] <= |(trk_rpt_valid & trk_rpt_overlength);
      loop_events[6] <= close_stage[2] && update_q && !strict_minimum;
      loop_events[8] <= step_change && (step_cfg_q != step_clamped);
    end
  end

endmodule
