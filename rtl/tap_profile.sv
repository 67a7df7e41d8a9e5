module tap_profile (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,

  // resampled stream, integer parts
  input  logic [1:0]  res_valid,
  input  logic [11:0] res_value0,
  input  logic [11:0] res_value1,
  input  logic [10:0] res_column,
  input  logic        res_first,
  input  logic        res_last,

  // line context, taken with the first output
  input  logic [5:0]  stream_frame,
  input  logic        stream_accumulate,

  // readout window
  input  logic        readout_line,
  input  logic        accumulate_pending,

  // profile port, request from the boundary register
  input  logic        read_request,
  input  logic [8:0]  read_request_addr,
  output logic        prof_rd_valid,
  output logic        prof_rd_ok,
  output logic [31:0] prof_rd_data,
  output logic        profile_busy
);

  logic        clk_stream;
  logic        stream_valid;

  logic        line_accumulate;
  logic [5:0]  line_frame;

  logic        pair_valid;
  logic [1:0]  pair_slot;
  logic [11:0] pair_value0;
  logic [11:0] pair_value1;
  logic [10:0] pair_column;
  logic        pair_last;
  logic [12:0] target0;
  logic [12:0] target1;
  logic        take0;
  logic        take1;
  logic        target_odd;
  logic        partner_possible0;
  logic        partner_possible1;

  logic        half_valid;
  logic        half_flush;
  logic [8:0]  half_addr;
  logic [11:0] half_value;

  logic        emit;
  logic [8:0]  emit_addr;
  logic [11:0] emit_high;
  logic [11:0] emit_low;
  logic        hold;
  logic        hold_flush;
  logic [8:0]  hold_addr;
  logic [11:0] hold_value;

  logic        read_valid;
  logic [8:0]  read_addr;
  logic [11:0] read_high;
  logic [11:0] read_low;
  logic        wait_valid;
  logic [8:0]  wait_addr;
  logic [11:0] wait_high;
  logic [11:0] wait_low;
  logic        wait_forward;
  logic [31:0] wait_forward_data;
  logic        add_valid;
  logic [8:0]  add_addr;
  logic [11:0] add_high;
  logic [11:0] add_low;
  logic        add_forward;
  logic [31:0] add_forward_data;
  logic [31:0] add_base;
  logic [31:0] add_sum;

  logic        readout_enable;
  logic        answer_read;
  logic        clear_valid;
  logic        clear_ok;
  logic        clear_zero;
  logic [8:0]  clear_addr;
  logic        reply_valid;
  logic        reply_ok;
  logic        reply_zero;

  logic        bank_read;
  logic [8:0]  bank_read_addr;
  logic        bank_write;
  logic [8:0]  bank_write_addr;
  logic [31:0] bank_write_data;
  logic [31:0] bank_read_data;
  logic [31:0] bank_port_a_unused;
  logic        read_pending;
  logic [31:0] capture;

  assign stream_valid = |res_valid;

  // pairing, word pipeline and capture share one gated clock, enabled while any stage holds
  // data or a read returns; the bank holds its read data, so an extra load of the capture
  // register keeps its value
  pmr_clock_gate u_gate_stream (
    .clk         (clk),
    .enable      (stream_valid | pair_valid | half_valid | read_valid | wait_valid | add_valid
                  | read_pending),
    .test_enable (test_mode),
    .clk_gated   (clk_stream)
  );

  // line context
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      line_accumulate <= 1'b0;
      line_frame <= '0;
    end else if (res_first) begin
      line_accumulate <= stream_accumulate;
      line_frame <= stream_frame;
    end
  end

  // pairing stage
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pair_valid <= 1'b0;
    end else begin
      pair_valid <= stream_valid;
    end
  end

  always_ff @(posedge clk_stream or negedge rst_n) begin
    if (!rst_n) begin
      pair_slot <= '0;
      pair_value0 <= '0;
      pair_value1 <= '0;
      pair_column <= '0;
      pair_last <= 1'b0;
    end else begin
      pair_slot <= res_valid;
      pair_value0 <= res_value0;
      pair_value1 <= res_value1;
      pair_column <= res_column;
      pair_last <= res_last;
    end
  end

  // profile column j = n + f. A column is taken when n < 1024 and 0 <= j <= 1023.
  assign target0 = 13'(pair_column) + {{7{line_frame[5]}}, line_frame};
  assign target1 = target0 + 13'd1;
  assign target_odd = target0[0];
  assign take0 = pair_valid & line_accumulate & pair_slot[0]
               & (pair_column < 11'd1024) & (target0 < 13'd1024);
  assign take1 = pair_valid & line_accumulate & pair_slot[1]
               & (pair_column < 11'd1023) & (target1 < 13'd1024);

  // an even column held alone is flushed next cycle when its partner can never come
  assign partner_possible0 = !pair_last & !pair_slot[1] & (pair_column < 11'd1023);
  assign partner_possible1 = !pair_last & (pair_column < 11'd1022);

  always_comb begin
    emit = 1'b0;
    emit_addr = half_addr;
    emit_high = 12'd0;
    emit_low = half_value;
    hold = half_valid;
    hold_flush = half_flush;
    hold_addr = half_addr;
    hold_value = half_value;
    if (half_valid && half_flush) begin
      emit = 1'b1;
      hold = 1'b0;
    end else if (take0 && target_odd) begin
      emit = 1'b1;
      emit_addr = target0[9:1];
      emit_high = pair_value0;
      emit_low = half_valid ? half_value : 12'd0;
      hold = take1;
      hold_flush = !partner_possible1;
      hold_addr = target1[9:1];
      hold_value = pair_value1;
    end else if (take0) begin
      if (take1) begin
        emit = 1'b1;
        emit_addr = target0[9:1];
        emit_high = pair_value1;
        emit_low = pair_value0;
        hold = 1'b0;
      end else begin
        hold = 1'b1;
        hold_flush = !partner_possible0;
        hold_addr = target0[9:1];
        hold_value = pair_value0;
      end
    end else if (take1) begin
      hold = 1'b1;
      hold_flush = !partner_possible1;
      hold_addr = target1[9:1];
      hold_value = pair_value1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      half_valid <= 1'b0;
      half_flush <= 1'b0;
    end else begin
      half_valid <= hold;
      half_flush <= hold_flush;
    end
  end

  always_ff @(posedge clk_stream or negedge rst_n) begin
    if (!rst_n) begin
      half_addr <= '0;
      half_value <= '0;
    end else begin
      half_addr <= hold_addr;
      half_value <= hold_value;
    end
  end

  // read-add-write of one word per cycle
  // a word that meets the same word of the previous line still in the pipeline takes
  // the sum being written instead of the bank data, and its read is dropped when it
  // would fall in the cycle of that write.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
      wait_valid <= 1'b0;
      add_valid <= 1'b0;
      wait_forward <= 1'b0;
      add_forward <= 1'b0;
    end else begin
      read_valid <= emit;
      wait_valid <= read_valid;
      add_valid <= wait_valid;
      wait_forward <= read_valid & add_valid & (read_addr == add_addr);
      add_forward <= (wait_valid & add_valid & (wait_addr == add_addr)) | wait_forward;
    end
  end

  always_ff @(posedge clk_stream or negedge rst_n) begin
    if (!rst_n) begin
      read_addr <= '0;
      read_high <= '0;
      read_low <= '0;
      wait_addr <= '0;
      wait_high <= '0;
      wait_low <= '0;
      wait_forward_data <= '0;
      add_addr <= '0;
      add_high <= '0;
      add_low <= '0;
      add_forward_data <= '0;
    end else begin
      read_addr <= emit_addr;
      read_high <= emit_high;
      read_low <= emit_low;
      wait_addr <= read_addr;
      wait_high <= read_high;
      wait_low <= read_low;
      wait_forward_data <= add_sum;
      add_addr <= wait_addr;
      add_high <= wait_high;
      add_low <= wait_low;
      if (wait_valid && add_valid && wait_addr == add_addr) begin
        add_forward_data <= add_sum;
      end else begin
        add_forward_data <= wait_forward_data;
      end
    end
  end

  assign add_base = add_forward ? add_forward_data : capture;
  assign add_sum[15:0] = add_base[15:0] + 16'(add_low);
  assign add_sum[31:16] = add_base[31:16] + 16'(add_high);

  // readout
  // a request is served only in a readout line once no accumulating line is left in the
  // partition. A read that meets the clear of the same word answers zero, which is the
  // word's value after that clear.
  assign readout_enable = readout_line & !accumulate_pending & !(pair_valid & line_accumulate)
                        & !half_valid & !read_valid & !wait_valid & !add_valid;
  assign answer_read = read_request & readout_enable
                     & !(clear_valid & clear_ok & (clear_addr == read_request_addr));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      clear_valid <= 1'b0;
      clear_ok <= 1'b0;
      clear_zero <= 1'b0;
      clear_addr <= '0;
      reply_valid <= 1'b0;
      reply_ok <= 1'b0;
      reply_zero <= 1'b0;
    end else begin
      clear_valid <= read_request;
      clear_ok <= read_request & readout_enable;
      clear_zero <= read_request & !answer_read;
      clear_addr <= read_request_addr;
      reply_valid <= clear_valid;
      reply_ok <= clear_ok;
      reply_zero <= clear_zero;
    end
  end

  // profile bank
  assign bank_read = answer_read | (read_valid & !(add_valid & (read_addr == add_addr)));
  assign bank_read_addr = answer_read ? read_request_addr : read_addr;
  assign bank_write = (clear_valid & clear_ok) | add_valid;
  assign bank_write_addr = (clear_valid & clear_ok) ? clear_addr : add_addr;
  assign bank_write_data = (clear_valid & clear_ok) ? 32'd0 : add_sum;

  pmr_mem #(.WORDS(512), .BITS(32), .TWO_PORT(1'b1)) u_bank (
    .clk      (clk),
    .a_enable (bank_write),
    .a_write  (1'b1),
    .a_addr   (bank_write_addr),
    .a_wdata  (bank_write_data),
    .a_rdata  (bank_port_a_unused),
    .b_enable (bank_read),
    .b_addr   (bank_read_addr),
    .b_rdata  (bank_read_data)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_pending <= 1'b0;
    end else begin
      read_pending <= bank_read;
    end
  end

  always_ff @(posedge clk_stream or negedge rst_n) begin
    if (!rst_n) begin
      capture <= '0;
    end else begin
      capture <= bank_read_data;
    end
  end

  // answer register at the boundary
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      prof_rd_valid <= 1'b0;
      prof_rd_ok <= 1'b0;
      prof_rd_data <= '0;
    end else begin
      prof_rd_valid <= reply_valid;
      prof_rd_ok <= reply_ok;
      prof_rd_data <= (reply_ok & !reply_zero) ? capture : 32'd0;
    end
  end

  // readout answers do not count, since the top may ask at any time
  assign profile_busy = pair_valid | half_valid | read_valid | wait_valid | add_valid;

  // checks
  // Registers start at random values in gate simulation, so the checks wait for the
  // first reset. The flag has no load in the netlist.
  logic checks_on = 1'b0;

  always @(posedge clk) begin
    if (!rst_n) begin
      checks_on <= 1'b1;
    end
  end

  always @(posedge clk) begin
    if (checks_on) begin
      bank_collision: assert ((bank_read & bank_write & (bank_read_addr == bank_write_addr)) !== 1'b1);
      port_sharing: assert (((answer_read & read_valid) | (clear_valid & clear_ok & add_valid)) !== 1'b1);
    end
  end

endmodule
