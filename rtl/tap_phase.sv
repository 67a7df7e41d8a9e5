module tap_phase #(parameter int TAPS = 6) (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            line_load,
  input  logic            pair_accept,
  input  logic            flush_first,
  input  logic            flush_second,
  input  logic [23:0]     next_phase,
  input  logic [23:0]     next_step,
  output logic [1:0]      lane_read,
  output logic [1:0][7:0] lane_phase,
  output logic [1:0]      lane_position,
  output logic [1:0]      slot_valid,
  output logic            slot_lane,
  output logic            slot_first,
  output logic            slot_last
);

  // Each output is issued in the cycle in which its last tap, pixel i + LOOKAHEAD, enters the
  // window. Positions are therefore counted from pixel 2q - LOOKAHEAD for the pair q at the
  // input register, which puts the first candidate in [0, 2) and the second in [1, 4).
  localparam int LOOKAHEAD = TAPS - TAPS / 2;
  localparam logic [23:0] START_OFFSET = (LOOKAHEAD % 2 == 1) ? 24'h400000 : 24'h000000;

  logic [23:0] step;
  logic [23:0] step_twice_less_two;
  logic [23:0] position_second;
  logic [8:0]  position_first;
  logic        parity;
  logic        skip_pair;
  logic        line_fresh;

  logic [23:0] start_first;
  logic [23:0] start_second;
  logic [23:0] wrapped;
  logic [23:0] sum_single;
  logic [23:0] sum_double;
  logic        second_wraps;
  logic [8:0]  position_first_next;
  logic [23:0] position_second_next;

  logic        advance;
  logic        producing;
  logic        produce_first;
  logic        produce_second;
  logic        final_pending;
  logic        last;

  // line start: the first pair only fills the lookahead. With an odd lookahead, flipping bit 22
  // adds 1.0 to a phase below 1.0 and takes 1.0 from a larger one, which then skips one more
  // pair, so the loaded position stays below 2.0.
  assign start_first = next_phase ^ START_OFFSET;
  assign start_second = start_first + next_step;

  // phase loop
  assign second_wraps = position_second[23];
  assign wrapped = {1'b0, position_second[22:0]};
  assign sum_single = wrapped + step;
  assign sum_double = wrapped + step_twice_less_two;
  assign position_first_next = second_wraps ? wrapped[22:14] : sum_single[22:14];
  assign position_second_next = second_wraps ? sum_single : sum_double;

  assign advance = pair_accept | flush_first | flush_second;
  assign producing = advance & !skip_pair;

  // flush limits: the second flush cycle may only carry pixel N - 1
  assign produce_first = flush_second ? (producing & (LOOKAHEAD == 3) & !position_first[8]) : producing;
  assign produce_second = producing & !second_wraps & !flush_second;
  assign final_pending = (LOOKAHEAD == 3) & !position_first_next[8];
  assign last = flush_second ? produce_first : (flush_first & produce_first & !final_pending);

  // coefficient address, lane 0 takes the even outputs
  assign lane_read[0] = parity ? produce_second : produce_first;
  assign lane_read[1] = parity ? produce_first : produce_second;
  assign lane_phase[0] = parity ? position_second[21:14] : position_first[7:0];
  assign lane_phase[1] = parity ? position_first[7:0] : position_second[21:14];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      step <= '0;
      step_twice_less_two <= '0;
      position_first <= '0;
      position_second <= '0;
      parity <= 1'b0;
      skip_pair <= 1'b0;
      line_fresh <= 1'b0;
    end else if (line_load) begin
      step <= next_step;
      step_twice_less_two <= {next_step[23], next_step[21:0], 1'b0};
      position_first <= start_first[22:14];
      position_second <= start_second;
      parity <= 1'b0;
      skip_pair <= (LOOKAHEAD % 2 == 1) & next_phase[22];
      line_fresh <= 1'b1;
    end else if (producing) begin
      position_first <= position_first_next;
      position_second <= position_second_next;
      parity <= parity ^ second_wraps;
      line_fresh <= line_fresh & !produce_first;
    end else if (advance) begin
      skip_pair <= 1'b0;
    end
  end

  // output record, aligned with the window
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lane_position <= '0;
      slot_valid <= '0;
      slot_lane <= 1'b0;
      slot_first <= 1'b0;
      slot_last <= 1'b0;
    end else begin
      lane_position[0] <= parity ? 1'b1 : position_first[8];
      lane_position[1] <= parity ? position_first[8] : 1'b1;
      slot_valid <= {produce_second, produce_first};
      slot_lane <= parity;
      slot_first <= line_fresh & produce_first;
      slot_last <= last;
    end
  end

endmodule
