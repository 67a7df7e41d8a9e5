module tap_line (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             test_mode,

  // resampled stream
  input  logic [1:0]       res_valid,
  input  logic [15:0]      res_data0,
  input  logic [15:0]      res_data1,
  input  logic [10:0]      res_column,
  input  logic             res_last,

  // window control of the SAD's alignment stage, a cycle ahead of its select stage
  input  logic             ahead_first,
  input  logic [1:0]       ahead_advance,
  input  logic [1:0]       window_shift,

  // window select stage of the SAD, and the window registered for its difference stage
  input  logic             window_last,
  input  logic [1:0]       window_need,
  output logic [3:0][11:0] window_value
);

  localparam int ENTRIES = 5;

  logic [8:0]       word_next;
  logic             first_kept;
  logic             second_kept;
  logic             column_odd;
  logic             even_write;
  logic [8:0]       even_write_addr;
  logic [15:0]      even_write_data;
  logic             odd_write;
  logic [8:0]       odd_write_addr;
  logic [15:0]      odd_write_data;

  logic             read_enable;
  logic [8:0]       read_addr;
  logic [9:0]       read_next;
  logic             read_pending;
  logic [11:0]      even_read_value;
  logic [11:0]      odd_read_value;
  logic [3:0]       even_read_fraction_unused;
  logic [3:0]       odd_read_fraction_unused;
  logic [15:0]      even_port_a_unused;
  logic [15:0]      odd_port_a_unused;

  logic             restart;
  logic             flush;
  logic [2:0]       credit;
  logic [2:0]       credit_kept;
  logic             pop;
  logic             pop_counted;
  logic             pop_entry;
  logic             pop_capture;
  logic             push;
  logic [2:0]       entry_count;
  logic [2:0]       entry_kept;
  logic [2:0]       count_next;
  logic             pop_next;
  logic             shift_next;
  logic [2:0]       kept_next;
  logic             push_next;
  logic [ENTRIES-1:0] fill_next;
  logic             shift;
  logic [ENTRIES-1:0] fill;
  logic [1:0]       offset;
  logic [1:0]       base_next;
  logic [2:0]       sum_next;
  logic [1:0]       select_base;
  logic [2:0]       select_sum;

  logic             clk_window;
  logic             capture_valid;
  logic [23:0]      capture;
  logic [ENTRIES-1:0][23:0] entry;
  logic [2:0][23:0] word;
  logic [7:0][11:0] column_value;
  logic [3:0][11:0] window_select;
  logic [2:0]       window_top;
  logic [2:0]       window_words;

  // line bank writes
  // bank 0 holds the even columns and bank 1 the odd ones, so the two outputs of a
  // cycle always go to different banks.
  assign column_odd = res_column[0];
  assign word_next = res_column[9:1] + 9'd1;
  assign first_kept = res_column < 11'd1024;
  assign second_kept = res_column < 11'd1023;
  assign even_write = column_odd ? (res_valid[1] & second_kept) : (res_valid[0] & first_kept);
  assign even_write_addr = column_odd ? word_next : res_column[9:1];
  assign even_write_data = column_odd ? res_data1 : res_data0;
  assign odd_write = column_odd ? (res_valid[0] & first_kept) : (res_valid[1] & second_kept);
  assign odd_write_addr = res_column[9:1];
  assign odd_write_data = column_odd ? res_data0 : res_data1;

  pmr_mem #(.WORDS(512), .BITS(16), .TWO_PORT(1'b1)) u_bank_even (
    .clk      (clk),
    .a_enable (even_write),
    .a_write  (1'b1),
    .a_addr   (even_write_addr),
    .a_wdata  (even_write_data),
    .a_rdata  (even_port_a_unused),
    .b_enable (read_enable),
    .b_addr   (read_addr),
    .b_rdata  ({even_read_value, even_read_fraction_unused})
  );

  pmr_mem #(.WORDS(512), .BITS(16), .TWO_PORT(1'b1)) u_bank_odd (
    .clk      (clk),
    .a_enable (odd_write),
    .a_write  (1'b1),
    .a_addr   (odd_write_addr),
    .a_wdata  (odd_write_data),
    .a_rdata  (odd_port_a_unused),
    .b_enable (read_enable),
    .b_addr   (read_addr),
    .b_rdata  ({odd_read_value, odd_read_fraction_unused})
  );

  // read-ahead
  // both banks read word w together. The previous line is read from word 0 again in the
  // cycle after the last output of a line has been written, and the read pointer stays
  // at least one word ahead of the writes, so a word is read before it is overwritten
  // and never in the cycle of its write. Five words are kept or in flight.
  // The window offset of the select stage and its sum with the columns that the stage
  // adds are registered a cycle ahead, from the alignment stage, to keep the queue
  // control short.
  assign pop = select_sum[2];
  assign offset = pop ? 2'(select_sum - 3'd2) : select_sum[1:0];
  assign base_next = ahead_first ? window_shift + 2'd1 : offset;
  assign sum_next = 3'(base_next) + 3'(ahead_advance);

  // the last window select of a line comes after the restart, so its drop is not counted
  assign pop_counted = pop & !window_last;
  assign credit_kept = credit - 3'(pop_counted);

  assign read_enable = restart | (!read_next[9] & (credit_kept < 3'(ENTRIES)));
  assign read_addr = restart ? 9'd0 : read_next[8:0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      restart <= 1'b0;
      flush <= 1'b0;
      read_next <= '0;
      read_pending <= 1'b0;
      credit <= '0;
      select_base <= '0;
      select_sum <= '0;
    end else begin
      restart <= res_last;
      flush <= restart;
      read_pending <= read_enable;
      if (restart) begin
        read_next <= 10'd1;
        credit <= 3'd1;
      end else begin
        read_next <= read_next + 10'(read_enable);
        credit <= credit_kept + 3'(read_enable);
      end
      select_base <= base_next;
      select_sum <= sum_next;
    end
  end

  // the window registers share one gated clock; the banks hold their read data, so an
  // extra load of the capture register keeps its value
  pmr_clock_gate u_gate_window (
    .clk         (clk),
    .enable      (read_pending | capture_valid | pop | (|window_need)),
    .test_enable (test_mode),
    .clk_gated   (clk_window)
  );

  // read data captured at the bank pins
  always_ff @(posedge clk_window or negedge rst_n) begin
    if (!rst_n) begin
      capture <= '0;
    end else begin
      capture <= {odd_read_value, even_read_value};
    end
  end

  // window queue
  // the queue is the kept entries followed by the capture register. With head word h and
  // m = n + d - 1 for slot 0 of the select stage, Y'[m] sits at position 2 + m - 2h
  // of the three head words. The offset m - 2h starts at d - 1 with word 0 at the head,
  // and the head is dropped when the offset reaches 2.
  assign pop_entry = pop & (entry_count != 3'd0);
  assign pop_capture = pop & (entry_count == 3'd0);
  assign push = capture_valid & !pop_capture;
  assign entry_kept = entry_count - 3'(pop_entry);
  assign count_next = flush ? 3'd0 : entry_kept + 3'(push);

  // the entry selects of the next cycle are registered, so the wide entry muxes start
  // from flip-flops
  assign pop_next = sum_next[2];
  assign shift_next = pop_next & (count_next != 3'd0);
  assign kept_next = count_next - 3'(shift_next);
  assign push_next = read_pending & !(pop_next & (count_next == 3'd0));

  for (genvar i = 0; i < ENTRIES; i++) begin : g_fill
    assign fill_next[i] = push_next & (kept_next == 3'(i));
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      capture_valid <= 1'b0;
      entry_count <= '0;
      shift <= 1'b0;
      fill <= '0;
    end else begin
      capture_valid <= read_pending;
      entry_count <= count_next;
      shift <= shift_next;
      fill <= fill_next;
    end
  end

  always_ff @(posedge clk_window or negedge rst_n) begin
    if (!rst_n) begin
      entry <= '0;
    end else begin
      for (int i = 0; i < ENTRIES; i++) begin
        if (fill[i]) begin
          entry[i] <= capture;
        end else if (shift && i < ENTRIES - 1) begin
          entry[i] <= entry[i + 1];
        end
      end
    end
  end

  // aligned previous-line columns
  for (genvar i = 0; i < 3; i++) begin : g_word
    assign word[i] = (entry_count > 3'(i)) ? entry[i] : capture;
  end

  // the first two positions stand for columns before the head word and are never used
  assign column_value[0] = word[0][11:0];
  assign column_value[1] = word[0][23:12];
  assign column_value[2] = word[0][11:0];
  assign column_value[3] = word[0][23:12];
  assign column_value[4] = word[1][11:0];
  assign column_value[5] = word[1][23:12];
  assign column_value[6] = word[2][11:0];
  assign column_value[7] = word[2][23:12];

  for (genvar i = 0; i < 4; i++) begin : g_value
    assign window_select[i] = column_value[3'(select_base) + 3'(i)];
  end

  always_ff @(posedge clk_window or negedge rst_n) begin
    if (!rst_n) begin
      window_value <= '0;
    end else begin
      window_value <= window_select;
    end
  end

  // checks
  assign window_top = 3'(select_base) + (window_need[1] ? 3'd3 : 3'd2);
  assign window_words = entry_count + 3'(capture_valid);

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
      window_ready: assert (((|window_need) & (4'(window_top) > {window_words, 1'b1})) !== 1'b1);
      even_collision: assert ((even_write & read_enable & (even_write_addr == read_addr)) !== 1'b1);
      odd_collision: assert ((odd_write & read_enable & (odd_write_addr == read_addr)) !== 1'b1);
      queue_select: assert (((shift != pop_entry) | (fill != (ENTRIES'(push) << entry_kept))) !== 1'b1);
      queue_bound: assert (((credit > 3'(ENTRIES)) | (entry_count > 3'(ENTRIES))) !== 1'b1);
    end
  end

endmodule
