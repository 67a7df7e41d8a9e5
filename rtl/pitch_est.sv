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
    CLEAR,
    REAL,
    IMAGINARY,
    ABS_REAL,
    ABS_IMAGINARY,
    ORDER,
    TRIPLE,
    MAGNITUDE,
    PEAK,
    LEFT,
    DIFFERENCE,
    DIFFERENCE_ABS,
    DENOMINATOR,
    DOUBLE,
    OFFSET_DIVIDE,
    POSITION,
    PRODUCT,
    MOVE,
    RATIO_LOAD,
    RATIO_CHECK,
    RATIO_DIVIDE,
    CLAMP,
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
  logic [7:0][11:0] angle_step;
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
      for (int k = 0; k < 8; k++) begin
        angle_step[k] <= 12'(k);
      end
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
        // each bin's angle step b + k, taken with the base, so that the angle update
        // below is a single 12-bit add; it always equals bin_base_q + k
        for (int k = 0; k < 8; k++) begin
          angle_step[k] <= 12'({2'd0, cfg_bin_base} + 12'(k));
        end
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

  // read requests: the first word of each tap is probed alone, the rest stream every fourth cycle
  logic [1:0] request_tap;
  logic [8:0] request_word;
  logic       all_requested;
  logic       probe;
  logic       probe_sent;
  logic [2:0] request_gap;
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
  assign issue = (state == READ) && !all_requested && !(|request_gap) && !refuse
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
      request_gap <= '0;
      outstanding <= '0;
      dropping <= 1'b0;
      damaged <= 1'b0;
      expect_tap <= '0;
      expect_word <= '0;
      read_complete <= 1'b0;
    end else begin
      prof_rd_req <= '0;
      request_gap <= {request_gap[1:0], issue};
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

  // column stream, the low column of a word first. Each column takes two cycles, bins
  // 0 to 3 in the first and bins 4 to 7 in the second, and the sums follow one cycle
  // later.
  logic        clk_datapath;
  logic        datapath_enable;
  logic        second;
  logic        clear_sums;
  logic [3:0]  stream;
  logic [1:0]  word_last;
  logic        column_valid;
  logic        column_last;
  logic        upper_half;
  logic        add_valid;
  logic        add_upper;
  logic        first_column;
  logic        init_busy;
  logic        chain_shift;
  logic [15:0] high_column;
  logic [15:0] column_value;

  assign first_column = accept && (expect_word == '0);
  assign column_valid = |stream;
  assign upper_half = stream[1] || stream[3];
  assign chain_shift = (second && ((state == REAL) || (state == IMAGINARY))) || (state == CLEAR);
  assign datapath_enable = clear_sums || accept || column_valid || add_valid || init_busy;

  pmr_clock_gate u_datapath_gate (
    .clk         (clk),
    .enable      (datapath_enable),
    .test_enable (test_mode),
    .clk_gated   (clk_datapath)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      clear_sums <= 1'b0;
      stream <= '0;
      word_last <= '0;
      column_last <= 1'b0;
      add_valid <= 1'b0;
      add_upper <= 1'b0;
    end else begin
      clear_sums <= readout_begin;
      stream <= {stream[2:0], accept};
      word_last <= {word_last[0], accept && (expect_word == 9'd511)};
      column_last <= word_last[1];
      add_valid <= column_valid;
      add_upper <= upper_half;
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

  // every weight is T + 512, so every product is positive, and 512 times the column
  // total is taken off at the end. The sign of Im X does not reach the magnitude.
  logic [3:0][9:0]  cosine_weight;
  logic [3:0][9:0]  sine_weight;
  logic [7:0][9:0]  weight;
  logic [15:0]      weight_column;
  logic [17:0]      weight_triple;
  logic [27:0]      column_total;
  logic [7:0][37:0] front;
  logic [7:0][37:0] back;
  logic [7:0][37:0] chain_front;
  logic [7:0][37:0] chain_back;

  for (genvar k = 0; k < 4; k++) begin : g_bin
    pitch_sine_table u_table (
      .index         (upper_half ? angle[k+4][11:4] : angle[k][11:4]),
      .cosine_weight (cosine_weight[k]),
      .sine_weight   (sine_weight[k])
    );
  end

  always_ff @(posedge clk_datapath or negedge rst_n) begin
    if (!rst_n) begin
      high_column <= '0;
      column_value <= '0;
      angle <= '0;
      weight <= '0;
      weight_column <= '0;
      weight_triple <= '0;
      column_total <= '0;
    end else begin
      if (accept) begin
        column_value <= answer_data[15:0];
        high_column <= answer_data[31:16];
      end else if (stream[1]) begin
        column_value <= high_column;
      end
      for (int k = 0; k < 8; k++) begin
        if (init_busy && init_count >= 5'd12 && init_count[2:0] == 3'(k + 4)) begin
          angle[k] <= init_sum;
        end else if ((accept && !first_column) || stream[1]) begin
          angle[k] <= angle[k] + angle_step[k];
        end
      end
      // unit 2 k takes the real part of bin k or k + 4, unit 2 k + 1 the imaginary part
      for (int k = 0; k < 4; k++) begin
        weight[2*k] <= cosine_weight[k];
        weight[2*k+1] <= sine_weight[k];
      end
      weight_column <= column_value;
      weight_triple <= {2'd0, column_value} + {1'b0, column_value, 1'b0};
      if (clear_sums) begin
        column_total <= '0;
      end else if (add_valid && !add_upper) begin
        column_total <= column_total + 28'(weight_column);
      end
    end
  end

  // the sums of bins 0 to 3 rest in front and those of bins 4 to 7 in back. They form
  // one chain that the estimate reads at its head, real part of bin 0 first. Shifting
  // in zeros leaves every sum cleared for the next period, also when a readout is
  // discarded.
  logic        clk_sums;
  logic [37:0] head;

  pmr_clock_gate u_sums_gate (
    .clk         (clk),
    .enable      (add_valid || chain_shift),
    .test_enable (test_mode),
    .clk_gated   (clk_sums)
  );

  // chain inputs, the back of part 0 feeds the front of part 7
  assign chain_front = {back[0], front[7:1]};
  assign chain_back = {38'd0, back[7:1]};

  for (genvar i = 0; i < 8; i++) begin : g_part
    bin_accumulator u_accumulator (
      .clk            (clk_sums),
      .rst_n          (rst_n),
      .column         (weight_column),
      .column_triple  (weight_triple),
      .weight         (weight[i]),
      .shift          (chain_shift),
      .shift_in_front (chain_front[i]),
      .shift_in_back  (chain_back[i]),
      .front          (front[i]),
      .back           (back[i])
    );
  end

  assign head = front[0];

  // estimate state
  logic [2:0]  bin;
  logic [2:0]  peak_bin;
  logic [4:0]  count;
  logic [18:0] peak_position;

  // one adder serves the whole estimate, one operation in two cycles: the low 21 bits
  // in the first, the high 20 bits with the carry in the second, when the result is
  // written. The high half's operands are registered with the low half's sum, since no
  // operand changes until the result is written. In a division step operand_x is the
  // partial remainder shifted left by one with the next dividend bit.
  logic [40:0] value_a;
  logic [40:0] value_b;
  logic [37:0] peak_magnitude;
  logic [37:0] last_magnitude;
  logic [37:0] left_drop;
  logic [37:0] right_drop;
  logic [23:0] shifter;
  logic [40:0] operand_x;
  logic [40:0] operand_y;
  logic [40:0] operand_y_signed;
  logic        subtract;
  logic [21:0] low_sum;
  logic [20:0] low_q;
  logic        carry_q;
  logic [19:0] high_x_q;
  logic [19:0] high_y_q;
  logic [19:0] high_sum;
  logic [40:0] alu_result;
  logic        negative;
  logic [40:0] shifted_a;
  logic        dividing;
  logic        fits;
  logic        target_bit;

  assign dividing = (state == OFFSET_DIVIDE) || (state == RATIO_DIVIDE);
  assign shifted_a = {value_a[39:0], dividing && shifter[23]};
  assign target_bit = target_q[3'd4 - count[2:0]];

  always_comb begin
    case (state)
      REAL, IMAGINARY: operand_x = {3'd0, head};
      ORDER, MAGNITUDE, LEFT, RATIO_CHECK: operand_x = value_a;
      TRIPLE: operand_x = value_b;
      PEAK: operand_x = {3'd0, peak_magnitude};
      DIFFERENCE, DENOMINATOR: operand_x = {3'd0, left_drop};
      OFFSET_DIVIDE, RATIO_DIVIDE, PRODUCT: operand_x = shifted_a;
      RATIO_LOAD: operand_x = {21'd0, period_step[23:4]};
      default: operand_x = '0;
    endcase
    case (state)
      REAL, IMAGINARY: operand_y = {4'd0, column_total, 9'd0};
      ABS_REAL, DIFFERENCE_ABS, PEAK, MOVE: operand_y = value_a;
      ABS_IMAGINARY, ORDER, OFFSET_DIVIDE, RATIO_CHECK, RATIO_DIVIDE: operand_y = value_b;
      TRIPLE, DOUBLE: operand_y = {value_b[39:0], 1'b0};
      MAGNITUDE: operand_y = {3'd0, value_b[40:3]};
      LEFT: operand_y = {3'd0, last_magnitude};
      DIFFERENCE, DENOMINATOR: operand_y = {3'd0, right_drop};
      PRODUCT: operand_y = target_bit ? {22'd0, peak_position} : 41'd0;
      default: operand_y = '0;
    endcase
    case (state)
      TRIPLE, MAGNITUDE, DENOMINATOR, DOUBLE, POSITION, PRODUCT, MOVE, RATIO_LOAD: subtract = 1'b0;
      default: subtract = 1'b1;
    endcase
  end

  assign operand_y_signed = operand_y ^ {41{subtract}};
  assign low_sum = {1'b0, operand_x[20:0]} + {1'b0, operand_y_signed[20:0]} + 22'(subtract);
  assign high_sum = high_x_q + high_y_q + 20'(carry_q);
  assign alu_result = {high_sum, low_q};
  assign negative = alu_result[40];
  assign fits = !negative;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      second <= 1'b0;
      low_q <= '0;
      carry_q <= 1'b0;
      high_x_q <= '0;
      high_y_q <= '0;
    end else begin
      second <= (state >= REAL) && (state <= RATIO_DIVIDE) && !second;
      low_q <= low_sum[20:0];
      carry_q <= low_sum[21];
      high_x_q <= operand_x[40:21];
      high_y_q <= operand_y_signed[40:21];
    end
  end

  // register writes
  logic write_a;
  logic write_b;
  logic peak_new;
  logic swap;
  logic right_wanted;
  logic new_peak_seen;
  logic clk_value_a;
  logic clk_value_b;
  logic clk_peak;
  logic clk_last;
  logic clk_left;
  logic clk_right;
  logic clk_shifter;
  logic offset_negative;
  logic ratio_over;

  assign swap = second && (state == ORDER) && negative;
  assign peak_new = second && (state == PEAK) && ((bin == 3'd0) || negative);

  always_comb begin
    case (state)
      REAL, MAGNITUDE, DIFFERENCE, OFFSET_DIVIDE, POSITION, PRODUCT, RATIO_LOAD, RATIO_DIVIDE: write_a = second;
      ABS_REAL: write_a = second && value_a[40];
      DIFFERENCE_ABS: write_a = second && offset_negative;
      ORDER: write_a = swap;
      default: write_a = 1'b0;
    endcase
    case (state)
      IMAGINARY, TRIPLE, DENOMINATOR, DOUBLE, MOVE: write_b = second;
      ABS_IMAGINARY: write_b = second && value_b[40];
      ORDER: write_b = swap;
      default: write_b = 1'b0;
    endcase
  end

  pmr_clock_gate u_value_a_gate (
    .clk         (clk),
    .enable      (write_a),
    .test_enable (test_mode),
    .clk_gated   (clk_value_a)
  );

  pmr_clock_gate u_value_b_gate (
    .clk         (clk),
    .enable      (write_b),
    .test_enable (test_mode),
    .clk_gated   (clk_value_b)
  );

  pmr_clock_gate u_peak_gate (
    .clk         (clk),
    .enable      (peak_new),
    .test_enable (test_mode),
    .clk_gated   (clk_peak)
  );

  pmr_clock_gate u_last_gate (
    .clk         (clk),
    .enable      (second && (state == LEFT)),
    .test_enable (test_mode),
    .clk_gated   (clk_last)
  );

  pmr_clock_gate u_left_gate (
    .clk         (clk),
    .enable      (second && (state == LEFT) && new_peak_seen),
    .test_enable (test_mode),
    .clk_gated   (clk_left)
  );

  pmr_clock_gate u_right_gate (
    .clk         (clk),
    .enable      (second && (state == PEAK) && !peak_new && right_wanted),
    .test_enable (test_mode),
    .clk_gated   (clk_right)
  );

  pmr_clock_gate u_shifter_gate (
    .clk         (clk),
    .enable      (second && (dividing || (state == DOUBLE) || (state == RATIO_LOAD))),
    .test_enable (test_mode),
    .clk_gated   (clk_shifter)
  );

  always_ff @(posedge clk_value_a or negedge rst_n) begin
    if (!rst_n) begin
      value_a <= '0;
    end else if (swap) begin
      value_a <= value_b;
    end else if (dividing && !fits) begin
      value_a <= shifted_a;
    end else begin
      value_a <= alu_result;
    end
  end

  always_ff @(posedge clk_value_b or negedge rst_n) begin
    if (!rst_n) begin
      value_b <= '0;
    end else if (swap) begin
      value_b <= value_a;
    end else begin
      value_b <= alu_result;
    end
  end

  // m_k for the peak, m_k - m_(k-1) and m_k* - m_(k*+1) for the interpolation
  always_ff @(posedge clk_peak or negedge rst_n) begin
    if (!rst_n) begin
      peak_magnitude <= '0;
    end else begin
      peak_magnitude <= value_a[37:0];
    end
  end

  always_ff @(posedge clk_last or negedge rst_n) begin
    if (!rst_n) begin
      last_magnitude <= '0;
    end else begin
      last_magnitude <= value_a[37:0];
    end
  end

  always_ff @(posedge clk_left or negedge rst_n) begin
    if (!rst_n) begin
      left_drop <= '0;
    end else begin
      left_drop <= alu_result[37:0];
    end
  end

  always_ff @(posedge clk_right or negedge rst_n) begin
    if (!rst_n) begin
      right_drop <= '0;
    end else begin
      right_drop <= alu_result[37:0];
    end
  end

  // quotient bits shift in below the dividend bits
  always_ff @(posedge clk_shifter or negedge rst_n) begin
    if (!rst_n) begin
      shifter <= '0;
    end else if (state == DOUBLE) begin
      shifter <= '0;
    end else if (state == RATIO_LOAD) begin
      shifter <= {period_step[3:0], 20'd0};
    end else begin
      shifter <= {shifter[22:0], fits};
    end
  end

  // sequence
  logic        hold;
  logic        step_clamped;

  assign hold = (peak_bin == 3'd0) || (peak_bin == 3'd7) || (peak_magnitude == '0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      bin <= '0;
      count <= '0;
      peak_bin <= '0;
      new_peak_seen <= 1'b0;
      right_wanted <= 1'b0;
      offset_negative <= 1'b0;
      ratio_over <= 1'b0;
      peak_position <= '0;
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
          count <= '0;
          right_wanted <= 1'b0;
          if (!(column_valid || add_valid)) begin
            if (estimate_wanted && period_clean && !damaged) begin
              state <= REAL;
            end else begin
              state <= CLEAR;
            end
          end
        end
        CLEAR: begin
          count <= count + 5'd1;
          if (count == 5'd15) begin
            state <= FINISH;
          end
        end
        REAL: begin
          if (second) begin
            state <= IMAGINARY;
          end
        end
        IMAGINARY: begin
          if (second) begin
            state <= ABS_REAL;
          end
        end
        ABS_REAL: begin
          if (second) begin
            state <= ABS_IMAGINARY;
          end
        end
        ABS_IMAGINARY: begin
          if (second) begin
            state <= ORDER;
          end
        end
        ORDER: begin
          if (second) begin
            state <= TRIPLE;
          end
        end
        TRIPLE: begin
          if (second) begin
            state <= MAGNITUDE;
          end
        end
        MAGNITUDE: begin
          if (second) begin
            state <= PEAK;
          end
        end
        PEAK: begin
          if (second) begin
            new_peak_seen <= peak_new;
            if (peak_new) begin
              peak_bin <= bin;
              right_wanted <= 1'b1;
            end else begin
              right_wanted <= 1'b0;
            end
            state <= LEFT;
          end
        end
        LEFT: begin
          if (second) begin
            bin <= bin + 3'd1;
            if (bin != 3'd7) begin
              state <= REAL;
            end else begin
              peak_position <= {bin_base_q + 11'(peak_bin), 8'd0};
              if (hold) begin
                state <= RESULT;
              end else begin
                state <= DIFFERENCE;
              end
            end
          end
        end
        DIFFERENCE: begin
          if (second) begin
            offset_negative <= negative;
            state <= DIFFERENCE_ABS;
          end
        end
        DIFFERENCE_ABS: begin
          if (second) begin
            state <= DENOMINATOR;
          end
        end
        DENOMINATOR: begin
          if (second) begin
            state <= DOUBLE;
          end
        end
        DOUBLE: begin
          if (second) begin
            count <= '0;
            state <= OFFSET_DIVIDE;
          end
        end
        OFFSET_DIVIDE: begin
          if (second) begin
            count <= count + 5'd1;
            if (count == 5'd7) begin
              state <= POSITION;
            end
          end
        end
        POSITION: begin
          if (second) begin
            // F = 256 (b + k*) + delta
            if (offset_negative) begin
              peak_position <= peak_position - 19'(shifter[7:0]);
            end else begin
              peak_position <= peak_position + 19'(shifter[7:0]);
            end
            count <= '0;
            state <= PRODUCT;
          end
        end
        PRODUCT: begin
          if (second) begin
            count <= count + 5'd1;
            if (count == 5'd4) begin
              state <= MOVE;
            end
          end
        end
        MOVE: begin
          if (second) begin
            state <= RATIO_LOAD;
          end
        end
        RATIO_LOAD: begin
          if (second) begin
            state <= RATIO_CHECK;
          end
        end
        RATIO_CHECK: begin
          if (second) begin
            ratio_over <= fits;
            count <= '0;
            if (fits) begin
              state <= CLAMP;
            end else begin
              state <= RATIO_DIVIDE;
            end
          end
        end
        RATIO_DIVIDE: begin
          if (second) begin
            count <= count + 5'd1;
            if (count == 5'd23) begin
              state <= CLAMP;
            end
          end
        end
        CLAMP: begin
          if (ratio_over || shifter > STEP_MAX) begin
            est_step <= STEP_MAX;
            step_clamped <= 1'b1;
          end else if (shifter < STEP_MIN) begin
            est_step <= STEP_MIN;
            step_clamped <= 1'b1;
          end else begin
            est_step <= shifter;
            step_clamped <= 1'b0;
          end
          state <= RESULT;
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
