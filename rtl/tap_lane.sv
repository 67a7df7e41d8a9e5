module tap_lane #(parameter int TAPS = 6) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                test_mode,
  input  logic                enable,
  input  logic                read,
  input  logic [7:0]          read_phase,
  input  logic                coef_select,
  input  logic                coef_write,
  input  logic [7:0]          coef_addr,
  input  logic [63:0]         coef_wdata,
  output logic [63:0]         coef_word,
  input  logic [TAPS:0][11:0] window,
  input  logic                position,
  output logic [15:0]         pixel
);

  localparam int PRODUCT_BITS = 23;
  localparam int PARTIALS = (TAPS + 1) / 2;
  localparam int PARTIAL_BITS = PRODUCT_BITS + 1;
  localparam int SUM_BITS = PARTIAL_BITS + $clog2(PARTIALS);

  logic                                  lane_clock;
  logic [63:0]                           bank_data;
  logic [63:0]                           unused_port_data;
  logic [TAPS-1:0][11:0]                 operand_select;
  logic [TAPS-1:0][11:0]                 operand;
  logic [TAPS-1:0][9:0]                  coefficient;
  logic signed [PRODUCT_BITS-1:0]        product [TAPS];
  logic signed [PARTIAL_BITS-1:0]        partial [PARTIALS];
  logic signed [SUM_BITS-1:0]            total;
  logic signed [SUM_BITS-1:0]            sum;
  logic signed [SUM_BITS-1:0]            rounded;
  logic                                  negative;
  logic                                  overflow;
  logic [15:0]                           saturated;

  pmr_clock_gate u_gate (
    .clk         (clk),
    .enable      (enable),
    .test_enable (test_mode),
    .clk_gated   (lane_clock)
  );

  // coefficient bank, the access port only runs while the tap is idle
  pmr_mem #(.WORDS(256), .BITS(64), .TWO_PORT(1'b0)) u_bank (
    .clk      (clk),
    .a_enable (read | coef_select),
    .a_write  (coef_select & coef_write),
    .a_addr   (coef_select ? coef_addr : read_phase),
    .a_wdata  (coef_wdata),
    .a_rdata  (bank_data),
    .b_enable (1'b0),
    .b_addr   (8'd0),
    .b_rdata  (unused_port_data)
  );

  // tap select and coefficient capture at the bank pins
  always_ff @(posedge lane_clock or negedge rst_n) begin
    if (!rst_n) begin
      operand_select <= '0;
      coef_word <= '0;
    end else begin
      for (int k = 0; k < TAPS; k++) begin
        operand_select[k] <= position ? window[TAPS-1-k] : window[TAPS-k];
      end
      coef_word <= bank_data;
    end
  end

  // transport to the multipliers
  always_ff @(posedge lane_clock or negedge rst_n) begin
    if (!rst_n) begin
      operand <= '0;
      coefficient <= '0;
    end else begin
      operand <= operand_select;
      for (int k = 0; k < TAPS; k++) begin
        coefficient[k] <= coef_word[10*k +: 10];
      end
    end
  end

  // multiply
  always_ff @(posedge lane_clock or negedge rst_n) begin
    if (!rst_n) begin
      for (int k = 0; k < TAPS; k++) begin
        product[k] <= '0;
      end
    end else begin
      for (int k = 0; k < TAPS; k++) begin
        product[k] <= $signed({1'b0, operand[k]}) * $signed(coefficient[k]);
      end
    end
  end

  // adder tree
  always_ff @(posedge lane_clock or negedge rst_n) begin
    if (!rst_n) begin
      for (int m = 0; m < PARTIALS; m++) begin
        partial[m] <= '0;
      end
    end else begin
      for (int m = 0; m < PARTIALS; m++) begin
        if (2 * m + 1 < TAPS) begin
          partial[m] <= PARTIAL_BITS'(product[2*m]) + PARTIAL_BITS'(product[2*m+1]);
        end else begin
          partial[m] <= PARTIAL_BITS'(product[2*m]);
        end
      end
    end
  end

  always_comb begin
    total = '0;
    for (int m = 0; m < PARTIALS; m++) begin
      total = total + SUM_BITS'(partial[m]);
    end
  end

  always_ff @(posedge lane_clock or negedge rst_n) begin
    if (!rst_n) begin
      sum <= '0;
    end else begin
      sum <= total;
    end
  end

  // round half up to 12.4 and saturate
  assign rounded = sum + SUM_BITS'(8);
  assign negative = rounded[SUM_BITS-1];
  assign overflow = |rounded[SUM_BITS-2:20];
  assign saturated = negative ? 16'd0 : (overflow ? 16'hFFFF : rounded[19:4]);

  always_ff @(posedge lane_clock or negedge rst_n) begin
    if (!rst_n) begin
      pixel <= '0;
    end else begin
      pixel <= saturated;
    end
  end

endmodule
