module pitch_est (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  test_mode,

  // configuration
  input  logic                  cfg_pitch_en,
  input  logic [4:0]            cfg_pitch_target,
  input  logic [9:0]            cfg_bin_base,

  // line message from the tracking loop
  input  logic                  trk_msg_valid,
  input  logic [23:0]           trk_msg_step,
  input  logic [4:0]            trk_msg_position,
  input  logic [3:0][13:0]      msg_column,

  // profile readout, from and to the partition registers
  output logic [3:0]            prof_rd_req,
  output logic [8:0]            prof_rd_addr,
  input  logic [3:0]            prof_rd_valid,
  input  logic [3:0]            prof_rd_ok,
  input  logic [3:0][31:0]      prof_rd_data,

  // step update to the tracking loop
  output logic                  est_step_valid,
  output logic [23:0]           est_step,
  output logic                  est_ready,

  // status
  output logic [17:0]           status_pitch,
  output logic                  status_pitch_hold,

  // event strobes, bit numbers of the EVENTS register
  output logic [10:0]           pitch_events
);

  localparam logic [23:0] STEP_MIN = 24'h400000;
  localparam logic [23:0] STEP_MAX = 24'h800000;

  typedef enum logic [4:0] {
    IDLE,
    READ,
    DRAIN,
    MAGNITUDE_SELECT,
    MAGNITUDE_OFFSET,
    MAGNITUDE_ABS,
    MAGNITUDE_ORDER,
    MAGNITUDE_SCALE,
    MAGNITUDE_SUM,
    MAGNITUDE_PEAK,
    SIDE_LEFT,
    SIDE_RIGHT,
    OFFSET_START,
    OFFSET_WAIT,
    PEAK_POSITION,
    PEAK_PRODUCT,
    RATIO_CHECK,
    RATIO_WAIT,
    RESULT,
    FINISH
  } state_t;

  state_t state;

  // period bookkeeping from the line messages
  logic             period_valid;
  logic             period_clean;
  logic [23:0]      period_step;
  logic [3:0][11:0] period_column;
  logic [4:0]       last_position;
  logic             readout_started;
  logic             readout_begin;
  logic             estimate_wanted;
  logic [9:0]       bin_base_q;
  logic [4:0]       target_q;

  assign readout_begin = trk_msg_valid && trk_msg_position[4] && !readout_started;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      period_valid <= 1'b0;
      period_clean <= 1'b0;
      period_step <= '0;
      period_column <= '0;
      last_position <= 5'd16;
      readout_started <= 1'b0;
      estimate_wanted <= 1'b0;
      bin_base_q <= '0;
      target_q <= '0;
    end else if (trk_msg_valid) begin
      last_position <= trk_msg_position;
      if (trk_msg_position == 5'd0 && last_position != 5'd0) begin
        period_valid <= 1'b1;
        period_clean <= 1'b1;
        period_step <= trk_msg_step;
        for (int t = 0; t < 4; t++) begin
          period_column[t] <= 12'(msg_column[t]);
        end
      end else if (trk_msg_step != period_step) begin
        period_clean <= 1'b0;
      end
      if (!trk_msg_position[4]) begin
        readout_started <= 1'b0;
      end else if (!readout_started) begin
        readout_started <= 1'b1;
        estimate_wanted <= period_valid;
        bin_base_q <= cfg_bin_base;
        target_q <= (cfg_pitch_target < 5'd2) ? 5'd2 : cfg_pitch_target;
      end
    end
  end

  // answers from the four banks, only one tap answers in a cycle
  logic        answer_valid;
  logic        answer_ok;
  logic [31:0] answer_data;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      answer_valid <= 1'b0;
      answer_ok <= 1'b0;
      answer_data <= '0;
    end else begin
      answer_valid <= |prof_rd_valid;
      answer_ok <= |(prof_rd_valid & prof_rd_ok);
      answer_data <= ({32{prof_rd_valid[0]}} & prof_rd_data[0]) | ({32{prof_rd_valid[1]}} & prof_rd_data[1])
                   | ({32{prof_rd_valid[2]}} & prof_rd_data[2]) | ({32{prof_rd_valid[3]}} & prof_rd_data[3]);
    end
  end

  // read requests: the first word of each tap is probed alone, the rest stream every second cycle
  logic [1:0] request_tap;
  logic [8:0] request_word;
  logic       all_requested;
  logic       probe;
  logic       probe_sent;
  logic       request_gap;
  logic [4:0] outstanding;
  logic       dropping;
  logic       damaged;
  logic [1:0] expect_tap;
  logic [8:0] expect_word;
  logic       read_complete;
  logic       accept;
  logic       refuse;
  logic       issue;
  logic       init_ready;
  logic [1:0] init_tap;

  assign accept = answer_valid && answer_ok && !dropping;
  assign refuse = answer_valid && !answer_ok && !dropping;
  assign issue = (state == READ) && !all_requested && !request_gap && !refuse
              && (!probe || (outstanding == '0 && !dropping && !probe_sent))
              && (request_word != '0 || (init_ready && init_tap == request_tap));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      prof_rd_req <= '0;
      prof_rd_addr <= '0;
      request_tap <= '0;
      request_word <= '0;
      all_requested <= 1'b0;
      probe <= 1'b1;
      probe_sent <= 1'b0;
      request_gap <= 1'b0;
      outstanding <= '0;
      dropping <= 1'b0;
      damaged <= 1'b0;
      expect_tap <= '0;
      expect_word <= '0;
      read_complete <= 1'b0;
    end else begin
      prof_rd_req <= '0;
      request_gap <= issue;
      outstanding <= outstanding + 5'(issue) - 5'(answer_valid);
      if (readout_begin) begin
        request_tap <= '0;
        request_word <= '0;
        all_requested <= 1'b0;
        probe <= 1'b1;
        probe_sent <= 1'b0;
        dropping <= 1'b0;
        damaged <= 1'b0;
        expect_tap <= '0;
        expect_word <= '0;
        read_complete <= 1'b0;
      end else begin
        if (issue) begin
          prof_rd_req[request_tap] <= 1'b1;
          prof_rd_addr <= request_word;
          request_word <= request_word + 9'd1;
          probe_sent <= probe;
          if (request_word == 9'd511) begin
            request_tap <= request_tap + 2'd1;
            probe <= 1'b1;
            all_requested <= (request_tap == 2'd3);
          end
        end
        if (accept) begin
          probe_sent <= 1'b0;
          if (probe_sent) begin
            probe <= 1'b0;
          end
          expect_word <= expect_word + 9'd1;
          if (expect_word == 9'd511) begin
            expect_tap <= expect_tap + 2'd1;
            read_complete <= (expect_tap == 2'd3);
          end
        end
        // a refused read and everything behind it is asked for again
        if (refuse) begin
          request_tap <= expect_tap;
          request_word <= expect_word;
          all_requested <= 1'b0;
          probe <= 1'b1;
          probe_sent <= 1'b0;
          dropping <= (outstanding != 5'd1);
        end
        // a read taken behind a refused one has cleared its word, so the period is lost
        if (dropping && answer_valid) begin
          if (answer_ok) begin
            damaged <= 1'b1;
          end
          if (outstanding == 5'd1) begin
            dropping <= 1'b0;
          end
        end
      end
    end
  end

  // column stream, the low column of a word first
  logic        clk_datapath;
  logic        datapath_enable;
  logic        clear_sums;
  logic        high_pending;
  logic        column_valid;
  logic        column_last;
  logic        word_last;
  logic        valid_weight;
  logic        valid_carry;
  logic        first_column;
  logic        init_busy;
  logic [15:0] high_column;
  logic [15:0] column_value;

  assign first_column = accept && (expect_word == '0);
  assign datapath_enable = clear_sums || accept || high_pending || column_valid || valid_weight || valid_carry || init_busy;

  pmr_clock_gate u_datapath_gate (
    .clk         (clk),
    .enable      (datapath_enable),
    .test_enable (test_mode),
    .clk_gated   (clk_datapath)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      clear_sums <= 1'b0;
      high_pending <= 1'b0;
      column_valid <= 1'b0;
      column_last <= 1'b0;
      word_last <= 1'b0;
      valid_weight <= 1'b0;
      valid_carry <= 1'b0;
    end else begin
      clear_sums <= readout_begin;
      high_pending <= accept;
      word_last <= accept && (expect_word == 9'd511);
      column_valid <= accept || high_pending;
      column_last <= high_pending && word_last;
      valid_weight <= column_valid;
      valid_carry <= valid_weight;
    end
  end

  // start angles ((b + k) M_t) mod 4096, written into the bin angles before the tap streams
  logic [4:0]       init_count;
  logic [11:0]      init_sum;
  logic [11:0]      init_column;
  logic [7:0][11:0] angle;

  assign init_column = period_column[init_tap];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      init_busy <= 1'b0;
      init_count <= '0;
      init_sum <= '0;
      init_ready <= 1'b0;
      init_tap <= '0;
    end else if (readout_begin || (column_last && init_tap != 2'd3)) begin
      init_busy <= 1'b1;
      init_count <= '0;
      init_sum <= '0;
      init_ready <= 1'b0;
      init_tap <= readout_begin ? 2'd0 : init_tap + 2'd1;
    end else if (init_busy) begin
      init_count <= init_count + 5'd1;
      if (init_count < 5'd12) begin
        // M b by shift and add, most significant bit first
        init_sum <= {init_sum[10:0], 1'b0} + (init_column[4'd11 - init_count[3:0]] ? {2'd0, bin_base_q} : 12'd0);
      end else begin
        // then (b + k) M = M b + k M
        init_sum <= init_sum + init_column;
        if (init_count == 5'd19) begin
          init_busy <= 1'b0;
          init_ready <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk_datapath or negedge rst_n) begin
    if (!rst_n) begin
      high_column <= '0;
      column_value <= '0;
      angle <= '0;
    end else begin
      if (accept) begin
        column_value <= answer_data[15:0];
        high_column <= answer_data[31:16];
      end else if (high_pending) begin
        column_value <= high_column;
      end
      for (int k = 0; k < 8; k++) begin
        if (init_busy && init_count >= 5'd12 && init_count[2:0] == 3'(k + 4)) begin
          angle[k] <= init_sum;
        end else if ((accept && !first_column) || high_pending) begin
          angle[k] <= angle[k] + 12'({2'd0, bin_base_q} + 12'(k));
        end
      end
    end
  end

  // every weight is T + 511, so every product is positive and 511 times the column total
  // is taken off at the end. The sign of Im X does not reach the magnitude.
  logic [15:0][8:0]  lookup_magnitude;
  logic [15:0]       lookup_negative;
  logic [15:0][9:0]  weight;
  logic [15:0][9:0]  weight_next;
  logic [15:0]          weight_column;
  logic [17:0]          weight_triple;
  logic [27:0]          column_total;
  logic [15:0][37:0] sum;

  // component 2 k is the real part of bin k, 2 k + 1 the imaginary part
  for (genvar k = 0; k < 8; k++) begin : g_bin
    pitch_sine_table u_cosine (
      .index     (angle[k][11:4] + 8'd64),
      .magnitude (lookup_magnitude[2*k]),
      .negative  (lookup_negative[2*k])
    );
    pitch_sine_table u_sine (
      .index     (angle[k][11:4]),
      .magnitude (lookup_magnitude[2*k+1]),
      .negative  (lookup_negative[2*k+1])
    );
  end

  for (genvar i = 0; i < 16; i++) begin : g_part
    assign weight_next[i] = lookup_negative[i] ? {1'b0, ~lookup_magnitude[i]} : {1'b0, lookup_magnitude[i]} + 10'd511;

    bin_accumulator u_accumulator (
      .clk           (clk_datapath),
      .rst_n         (rst_n),
      .column        (weight_column),
      .column_triple (weight_triple),
      .weight        (weight[i]),
      .clear         (clear_sums),
      .add           (valid_weight),
      .sum           (sum[i])
    );
  end

  always_ff @(posedge clk_datapath or negedge rst_n) begin
    if (!rst_n) begin
      weight <= '0;
      weight_column <= '0;
      weight_triple <= '0;
      column_total <= '0;
    end else begin
      weight <= weight_next;
      weight_column <= column_value;
      weight_triple <= {2'd0, column_value} + {1'b0, column_value, 1'b0};
      if (clear_sums) begin
        column_total <= '0;
      end else if (valid_weight) begin
        column_total <= column_total + 28'(weight_column);
      end
    end
  end

  // magnitudes, a first pass finds the peak and two more give its neighbours
  logic [2:0]  bin;
  logic [1:0]  pass;
  logic [38:0] offset_real;
  logic [38:0] offset_imag;
  logic [38:0] work_a;
  logic [38:0] work_b;
  logic [37:0] peak_magnitude;
  logic [37:0] side_left;
  logic [2:0]  peak_bin;
  logic        hold;
  logic [37:0] real_sum;
  logic [37:0] imag_sum;

  // X = sum - 511 S, with 511 S = 512 S - S through one carry-save row
  bin_offset u_offset_real (.sum(work_a[37:0]), .total(column_total), .value(offset_real));
  bin_offset u_offset_imag (.sum(work_b[37:0]), .total(column_total), .value(offset_imag));

  assign real_sum = sum[{bin, 1'b0}];
  assign imag_sum = sum[{bin, 1'b1}];
  assign hold = (peak_bin == 3'd0) || (peak_bin == 3'd7) || (peak_magnitude == '0);

  // one divider for delta and for the ratio
  logic        divide_start;
  logic [61:0] divide_dividend;
  logic [39:0] divide_divisor;
  logic        divide_done;
  logic [23:0] divide_quotient;
  logic [37:0] side_difference;
  logic [38:0] side_total;
  logic        offset_negative;
  logic [18:0] peak_position;
  logic [23:0] peak_product;
  logic        ratio_over;

  assign side_difference = (work_a[37:0] >= work_b[37:0]) ? work_a[37:0] - work_b[37:0] : work_b[37:0] - work_a[37:0];
  assign side_total = 39'(work_a[37:0]) + 39'(work_b[37:0]);
  assign divide_start = (state == OFFSET_START) || (state == RATIO_CHECK && !(24'(period_step[23:4]) >= peak_product));
  assign divide_dividend = (state == OFFSET_START) ? {side_difference, 24'd0} : {18'd0, period_step, 20'd0};
  assign divide_divisor = (state == OFFSET_START) ? {side_total, 1'b0} : {16'd0, peak_product};

  // delta = floor(2^24 |m+ - m-| / (2 (2 m0 - m- - m+))) >> 16, the same as the floor with 256
  serial_divider #(
    .DIVIDEND_BITS (62),
    .DIVISOR_BITS  (40),
    .QUOTIENT_BITS (24)
  ) u_divider (
    .clk       (clk),
    .rst_n     (rst_n),
    .start     (divide_start),
    .dividend  (divide_dividend),
    .divisor   (divide_divisor),
    .done      (divide_done),
    .quotient  (divide_quotient),
    .remainder ()
  );

  // sequence
  logic step_clamped;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      bin <= '0;
      pass <= '0;
      work_a <= '0;
      work_b <= '0;
      peak_magnitude <= '0;
      side_left <= '0;
      peak_bin <= '0;
      offset_negative <= 1'b0;
      peak_position <= '0;
      peak_product <= '0;
      ratio_over <= 1'b0;
      step_clamped <= 1'b0;
      est_ready <= 1'b0;
      est_step_valid <= 1'b0;
      est_step <= '0;
      status_pitch <= '0;
      status_pitch_hold <= 1'b0;
      pitch_events <= '0;
    end else begin
      est_step_valid <= 1'b0;
      pitch_events <= '0;
      case (state)
        IDLE: begin
          if (readout_begin) begin
            est_ready <= 1'b0;
            state <= READ;
          end
        end
        READ: begin
          if (read_complete) begin
            state <= DRAIN;
          end
        end
        DRAIN: begin
          bin <= '0;
          pass <= '0;
          if (!(high_pending || column_valid || valid_weight || valid_carry)) begin
            if (estimate_wanted && period_clean && !damaged) begin
              state <= MAGNITUDE_SELECT;
            end else begin
              state <= FINISH;
            end
          end
        end
        MAGNITUDE_SELECT: begin
          work_a <= {1'b0, real_sum};
          work_b <= {1'b0, imag_sum};
          state <= MAGNITUDE_OFFSET;
        end
        MAGNITUDE_OFFSET: begin
          work_a <= offset_real;
          work_b <= offset_imag;
          state <= MAGNITUDE_ABS;
        end
        MAGNITUDE_ABS: begin
          work_a <= work_a[38] ? -work_a : work_a;
          work_b <= work_b[38] ? -work_b : work_b;
          state <= MAGNITUDE_ORDER;
        end
        MAGNITUDE_ORDER: begin
          work_a <= (work_a >= work_b) ? work_a : work_b;
          work_b <= (work_a >= work_b) ? work_b : work_a;
          state <= MAGNITUDE_SCALE;
        end
        MAGNITUDE_SCALE: begin
          work_b <= ({1'b0, work_b[37:0]} + {work_b[37:0], 1'b0}) >> 3;
          state <= MAGNITUDE_SUM;
        end
        MAGNITUDE_SUM: begin
          work_a <= work_a + work_b;
          if (pass == 2'd1) begin
            state <= SIDE_LEFT;
          end else if (pass == 2'd2) begin
            state <= SIDE_RIGHT;
          end else begin
            state <= MAGNITUDE_PEAK;
          end
        end
        MAGNITUDE_PEAK: begin
          if (bin == 3'd0 || work_a[37:0] > peak_magnitude) begin
            peak_magnitude <= work_a[37:0];
            peak_bin <= bin;
          end
          bin <= bin + 3'd1;
          if (bin != 3'd7) begin
            state <= MAGNITUDE_SELECT;
          end else begin
            state <= SIDE_LEFT;
            pass <= 2'd3;
          end
        end
        SIDE_LEFT: begin
          // first the hold decision, then a = m0 - m- from the pass over k* - 1
          peak_position <= 19'({bin_base_q, 8'd0}) + 19'({peak_bin, 8'd0});
          if (pass == 2'd3) begin
            bin <= peak_bin - 3'd1;
            pass <= 2'd1;
            if (hold) begin
              state <= RESULT;
            end else begin
              state <= MAGNITUDE_SELECT;
            end
          end else begin
            side_left <= peak_magnitude - work_a[37:0];
            bin <= peak_bin + 3'd1;
            pass <= 2'd2;
            state <= MAGNITUDE_SELECT;
          end
        end
        SIDE_RIGHT: begin
          work_a <= {1'b0, side_left};
          work_b <= {1'b0, peak_magnitude - work_a[37:0]};
          state <= OFFSET_START;
        end
        OFFSET_START: begin
          offset_negative <= work_a < work_b;
          state <= OFFSET_WAIT;
        end
        OFFSET_WAIT: begin
          if (divide_done) begin
            state <= PEAK_POSITION;
          end
        end
        PEAK_POSITION: begin
          if (offset_negative) begin
            peak_position <= peak_position - 19'(divide_quotient[23:16]);
          end else begin
            peak_position <= peak_position + 19'(divide_quotient[23:16]);
          end
          state <= PEAK_PRODUCT;
        end
        PEAK_PRODUCT: begin
          peak_product <= 24'(peak_position * target_q);
          state <= RATIO_CHECK;
        end
        RATIO_CHECK: begin
          ratio_over <= 24'(period_step[23:4]) >= peak_product;
          state <= RATIO_WAIT;
        end
        RATIO_WAIT: begin
          if (ratio_over || divide_done) begin
            if (ratio_over || divide_quotient > STEP_MAX) begin
              est_step <= STEP_MAX;
              step_clamped <= 1'b1;
            end else if (divide_quotient < STEP_MIN) begin
              est_step <= STEP_MIN;
              step_clamped <= 1'b1;
            end else begin
              est_step <= divide_quotient;
              step_clamped <= 1'b0;
            end
            state <= RESULT;
          end
        end
        RESULT: begin
          // a step change seen during the estimate discards it as well
          if (period_clean) begin
            status_pitch <= peak_position[17:0];
            status_pitch_hold <= hold;
            pitch_events[7] <= hold;
            pitch_events[8] <= !hold && step_clamped;
            pitch_events[9] <= 1'b1;
            est_step_valid <= !hold && cfg_pitch_en;
          end
          state <= FINISH;
        end
        FINISH: begin
          est_ready <= 1'b1;
          state <= IDLE;
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

endmodule
