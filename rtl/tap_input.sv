module tap_input #(parameter int TAPS = 6) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic [23:0]         pix_in_data,
  input  logic                pix_in_valid,
  input  logic                pix_in_sol,
  input  logic                pix_in_eol,
  input  logic                next_run,
  output logic                line_start,
  output logic                line_end,
  output logic [11:0]         line_pixels,
  output logic                line_error,
  output logic                stray_error,
  output logic                line_load,
  output logic                pair_accept,
  output logic                flush_first,
  output logic                flush_second,
  output logic                line_active,
  output logic [TAPS:0][11:0] window
);

  typedef enum logic [2:0] {
    STOPPED,
    BETWEEN,
    INSIDE,
    FLUSH_FIRST,
    FLUSH_SECOND
  } line_state_t;

  localparam int MIN_PAIRS = 8;
  localparam int GAP_LIMIT = 63;

  logic [23:0]  data_in;
  logic         valid_in;
  logic         sol_in;
  logic         eol_in;

  line_state_t  state;
  line_state_t  state_next;
  logic [10:0]  pair_count;
  logic [10:0]  pair_count_next;
  logic [6:0]   gap_count;

  logic         start_in;
  logic         end_in;
  logic         line_full;
  logic         line_short;
  logic         flush_shift;

  // pin registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      data_in <= '0;
      valid_in <= 1'b0;
      sol_in <= 1'b0;
      eol_in <= 1'b0;
    end else begin
      data_in <= pix_in_data;
      valid_in <= pix_in_valid;
      sol_in <= pix_in_sol;
      eol_in <= pix_in_eol;
    end
  end

  assign start_in = valid_in & sol_in;
  assign end_in = valid_in & eol_in;
  assign line_full = pair_count[10];
  // a line end inside a line comes with a pair, which is taken unless the line is full,
  // so the check needs no line start term
  assign line_short = (pair_count < 11'(MIN_PAIRS - 1));

  // line state and protocol checks
  always_comb begin
    state_next = state;
    line_start = 1'b0;
    pair_accept = 1'b0;
    line_end = 1'b0;
    line_error = 1'b0;
    stray_error = 1'b0;
    case (state)
      STOPPED: begin
        if (start_in && next_run) begin
          line_start = 1'b1;
          line_end = eol_in;
          line_error = eol_in;
          if (eol_in) begin
            state_next = FLUSH_FIRST;
          end else begin
            state_next = INSIDE;
          end
        end
      end
      BETWEEN: begin
        if (start_in) begin
          line_start = 1'b1;
          line_end = next_run & eol_in;
          line_error = next_run & eol_in;
          if (!next_run) begin
            state_next = STOPPED;
          end else if (eol_in) begin
            state_next = FLUSH_FIRST;
          end else begin
            state_next = INSIDE;
          end
        end else if (valid_in) begin
          stray_error = 1'b1;
        end
      end
      INSIDE: begin
        if (valid_in) begin
          pair_accept = !line_full;
          line_error = line_full | sol_in;
        end else if (gap_count == 7'(GAP_LIMIT)) begin
          line_error = 1'b1;
        end
        if (end_in) begin
          line_end = 1'b1;
          state_next = FLUSH_FIRST;
          if (line_short) begin
            line_error = 1'b1;
          end
        end
      end
      FLUSH_FIRST: begin
        line_error = valid_in;
        state_next = FLUSH_SECOND;
      end
      FLUSH_SECOND: begin
        line_error = valid_in;
        state_next = BETWEEN;
      end
      default: begin
        state_next = STOPPED;
      end
    endcase
  end

  assign pair_count_next = line_load ? 11'd1 : pair_count + 11'(pair_accept);

  // the pixel count of a line is read in the cycle after its line end
  assign line_pixels = {pair_count, 1'b0};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= STOPPED;
      pair_count <= '0;
      gap_count <= '0;
    end else begin
      state <= state_next;
      pair_count <= pair_count_next;
      if (line_load || valid_in) begin
        gap_count <= '0;
      end else if (state == INSIDE && !gap_count[6]) begin
        gap_count <= gap_count + 7'd1;
      end
    end
  end

  assign flush_first = (state == FLUSH_FIRST);
  assign flush_second = (state == FLUSH_SECOND);
  assign flush_shift = flush_first | flush_second;
  assign line_active = (state == INSIDE) | flush_shift;

  // The window and the phase load on every line start between lines, next_run or not, to keep
  // the message input out of their select. Nothing reads them until a line has begun.
  assign line_load = start_in & (state == STOPPED || state == BETWEEN);

  // pixel window, slot 0 newest, with the line edges replicated
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      window <= '0;
    end else if (line_load) begin
      window[0] <= data_in[23:12];
      for (int j = 1; j <= TAPS; j++) begin
        window[j] <= data_in[11:0];
      end
    end else if (pair_accept) begin
      window[0] <= data_in[23:12];
      window[1] <= data_in[11:0];
      for (int j = 2; j <= TAPS; j++) begin
        window[j] <= window[j-2];
      end
    end else if (flush_shift) begin
      window[1] <= window[0];
      for (int j = 2; j <= TAPS; j++) begin
        window[j] <= window[j-2];
      end
    end
  end

endmodule
