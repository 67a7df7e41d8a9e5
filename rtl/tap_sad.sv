module tap_sad (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            test_mode,

  // resampled stream, integer parts
  input  logic [1:0]      res_valid,
  input  logic [11:0]     res_value0,
  input  logic [11:0]     res_value1,
  input  logic [10:0]     res_column,
  input  logic            res_first,
  input  logic            res_last,

  // line context, taken with the first output
  input  logic [1:0]      stream_shift,
  input  logic [10:0]     previous_columns,

  // previous-line window, its control a cycle ahead of the select stage
  output logic            ahead_first,
  output logic [1:0]      ahead_advance,
  output logic [1:0]      window_shift,
  output logic            window_last,
  output logic [1:0]      window_need,
  input  logic [3:0][11:0] window_value,

  // the line's last terms in the difference and accumulation stages, and its sums a cycle
  // later
  output logic            sad_closing,
  output logic            sad_last,
  output logic            sad_done,
  output logic [23:0]     sad_minus,
  output logic [23:0]     sad_zero,
  output logic [23:0]     sad_plus
);

  logic        clk_sad;
  logic        stream_valid;

  logic [1:0]  line_low;
  logic [11:0] line_high;
  logic [1:0]  line_shift;

  logic        align_valid;
  logic [1:0]  align_slot;
  logic [11:0] align_value0;
  logic [11:0] align_value1;
  logic [10:0] align_column;
  logic        align_first;
  logic        align_last;
  logic [11:0] align_next;
  logic [1:0]  align_need;
  logic [1:0]  align_advance;

  logic        select_valid;
  logic [1:0]  select_need;
  logic [11:0] select_value0;
  logic [11:0] select_value1;
  logic        select_last;

  logic        difference_valid;
  logic [1:0]  difference_need;
  logic [11:0] difference_value0;
  logic [11:0] difference_value1;
  logic        difference_last;
  logic [2:0][11:0] term0;
  logic [2:0][11:0] term1;

  logic        sum_valid;
  logic        sum_last;
  logic [2:0][11:0] sum_term0;
  logic [2:0][11:0] sum_term1;
  logic [2:0][23:0] total;
  logic [2:0]       total_carry;
  logic [2:0][23:0] sum;
  logic [2:0]       sum_overflow;
  logic [2:0][23:0] sum_saturated;

  function automatic logic [11:0] distance(input logic [11:0] a, input logic [11:0] b);
    logic [12:0] forward;
    logic [11:0] backward;
    forward = {1'b0, a} - {1'b0, b};
    backward = b - a;
    return forward[12] ? backward : forward[11:0];
  endfunction

  assign stream_valid = |res_valid;

  pmr_clock_gate u_gate (
    .clk         (clk),
    .enable      (stream_valid | align_valid | select_valid | difference_valid | sum_valid | sad_done),
    .test_enable (test_mode),
    .clk_gated   (clk_sad)
  );

  // stage valid bits
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      align_valid <= 1'b0;
      align_first <= 1'b0;
      align_last <= 1'b0;
      select_valid <= 1'b0;
      select_last <= 1'b0;
      difference_valid <= 1'b0;
      difference_last <= 1'b0;
      sum_valid <= 1'b0;
      sum_last <= 1'b0;
      sad_done <= 1'b0;
    end else begin
      align_valid <= stream_valid;
      align_first <= res_first;
      align_last <= res_last;
      select_valid <= align_valid;
      select_last <= align_last;
      difference_valid <= select_valid;
      difference_last <= select_last;
      sum_valid <= difference_valid;
      sum_last <= difference_last;
      sad_done <= sum_last;
    end
  end

  // line bounds
  // column n has all three lags when 1 - d <= n <= C' - 2 - d. Both bounds are taken
  // with the line's first output, after the previous line has set C'.
  always_ff @(posedge clk_sad or negedge rst_n) begin
    if (!rst_n) begin
      line_low <= '0;
      line_high <= '0;
      line_shift <= '0;
    end else if (res_first) begin
      line_low <= 2'd1 - stream_shift;
      line_high <= 12'(previous_columns) - 12'd2 - {{10{stream_shift[1]}}, stream_shift};
      line_shift <= stream_shift;
    end
  end

  // alignment stage
  always_ff @(posedge clk_sad or negedge rst_n) begin
    if (!rst_n) begin
      align_slot <= '0;
      align_value0 <= '0;
      align_value1 <= '0;
      align_column <= '0;
    end else begin
      align_slot <= res_valid;
      align_value0 <= res_value0;
      align_value1 <= res_value1;
      align_column <= res_column;
    end
  end

  assign align_next = 12'(align_column) + 12'd1;
  assign align_need[0] = align_slot[0]
                       & (align_column >= 11'(line_low))
                       & ($signed({1'b0, align_column}) <= $signed(line_high));
  assign align_need[1] = align_slot[1]
                       & (align_next >= 12'(line_low))
                       & ($signed(align_next) <= $signed(line_high));
  assign align_advance = 2'(align_slot[0] & (align_column < 11'd1024))
                       + 2'(align_slot[1] & (align_next < 12'd1024));

  assign ahead_first = align_first;
  assign ahead_advance = align_valid ? align_advance : 2'd0;

  // window select stage
  always_ff @(posedge clk_sad or negedge rst_n) begin
    if (!rst_n) begin
      select_need <= '0;
      select_value0 <= '0;
      select_value1 <= '0;
    end else begin
      select_need <= align_need;
      select_value0 <= align_value0;
      select_value1 <= align_value1;
    end
  end

  assign window_shift = line_shift;
  assign window_last = select_last;
  assign window_need = select_valid ? select_need : 2'd0;

  // difference stage, against the window registered in the line banks' logic
  always_ff @(posedge clk_sad or negedge rst_n) begin
    if (!rst_n) begin
      difference_need <= '0;
      difference_value0 <= '0;
      difference_value1 <= '0;
    end else begin
      difference_need <= window_need;
      difference_value0 <= select_value0;
      difference_value1 <= select_value1;
    end
  end

  // slot 0 meets Y'[n+d-1..n+d+1], slot 1 the same window one column later
  for (genvar lag = 0; lag < 3; lag++) begin : g_term
    assign term0[lag] = difference_need[0] ? distance(difference_value0, window_value[lag]) : 12'd0;
    assign term1[lag] = difference_need[1] ? distance(difference_value1, window_value[lag + 1]) : 12'd0;
  end

  // accumulation stage
  always_ff @(posedge clk_sad or negedge rst_n) begin
    if (!rst_n) begin
      sum_term0 <= '0;
      sum_term1 <= '0;
    end else begin
      sum_term0 <= term0;
      sum_term1 <= term1;
    end
  end

  // The sums wrap and a sticky flag saturates them on the way out, which keeps the
  // saturation out of the accumulation loop. The terms are zero outside valid cycles, so
  // the sums need no load enable. They are cleared once reported, before the next line's
  // first term, which comes two cycles or more after the last one.
  for (genvar lag = 0; lag < 3; lag++) begin : g_sum
    assign {total_carry[lag], total[lag]} = 25'(sum[lag]) + 25'(sum_term0[lag]) + 25'(sum_term1[lag]);
    assign sum_saturated[lag] = sum_overflow[lag] ? 24'hFFFFFF : sum[lag];
  end

  always_ff @(posedge clk_sad or negedge rst_n) begin
    if (!rst_n) begin
      sum <= '0;
      sum_overflow <= '0;
    end else if (sad_done) begin
      sum <= '0;
      sum_overflow <= '0;
    end else begin
      for (int lag = 0; lag < 3; lag++) begin
        sum[lag] <= total[lag];
        sum_overflow[lag] <= sum_overflow[lag] | total_carry[lag];
      end
    end
  end

  assign sad_closing = difference_last;
  assign sad_last = sum_last;
  assign sad_minus = sum_saturated[0];
  assign sad_zero = sum_saturated[1];
  assign sad_plus = sum_saturated[2];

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
      sum_overlap: assert ((sad_done & sum_valid) !== 1'b1);
      idle_terms: assert ((!sum_valid & ((|sum_term0) | (|sum_term1))) !== 1'b1);
    end
  end

endmodule
