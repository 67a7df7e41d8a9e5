module pmr_mem #(
  parameter int WORDS = 256,
  parameter int BITS = 64,
  parameter bit TWO_PORT = 1'b0
) (
  input  logic                     clk,
  input  logic                     a_enable,
  input  logic                     a_write,
  input  logic [$clog2(WORDS)-1:0] a_addr,
  input  logic [BITS-1:0]          a_wdata,
  output logic [BITS-1:0]          a_rdata,
  input  logic                     b_enable,
  input  logic [$clog2(WORDS)-1:0] b_addr,
  output logic [BITS-1:0]          b_rdata
);

  localparam int ADDR_BITS = $clog2(WORDS);
  localparam bit COEFFICIENT_SHAPE = WORDS == 256 && BITS == 64 && !TWO_PORT;
  localparam bit LINE_SHAPE = WORDS == 512 && BITS == 16 && TWO_PORT;
  localparam bit PROFILE_SHAPE = WORDS == 512 && BITS == 32 && TWO_PORT;

  // bist port held off
  logic                 bist_off;
  logic [ADDR_BITS-1:0] bist_addr;
  logic [BITS-1:0]      bist_data;
  logic [BITS-1:0]      mask_all;
  logic [BITS-1:0]      unused_rdata;

  assign bist_off = 1'b0;
  assign bist_addr = '0;
  assign bist_data = '0;
  assign mask_all = '1;

  if (COEFFICIENT_SHAPE) begin : g_coefficient
    // read enable only without write, so the output holds its last read across a write
    RM_IHPSG13_1P_256x64_c2_bm_bist u_macro (
      .A_CLK       (clk),
      .A_MEN       (a_enable),
      .A_WEN       (a_write),
      .A_REN       (!a_write),
      .A_ADDR      (a_addr),
      .A_DIN       (a_wdata),
      .A_DLY       (1'b1),
      .A_DOUT      (a_rdata),
      .A_BM        (mask_all),
      .A_BIST_CLK  (bist_off),
      .A_BIST_EN   (bist_off),
      .A_BIST_MEN  (bist_off),
      .A_BIST_WEN  (bist_off),
      .A_BIST_REN  (bist_off),
      .A_BIST_ADDR (bist_addr),
      .A_BIST_DIN  (bist_data),
      .A_BIST_BM   (bist_data)
    );

    assign b_rdata = '0;
  end else if (LINE_SHAPE) begin : g_line
    RM_IHPSG13_2P_512x16_c2_bm_bist u_macro (
      .A_CLK       (clk),
      .A_MEN       (a_enable),
      .A_WEN       (a_write),
      .A_REN       (1'b0),
      .A_ADDR      (a_addr),
      .A_DIN       (a_wdata),
      .A_DLY       (1'b1),
      .A_DOUT      (unused_rdata),
      .A_BM        (mask_all),
      .A_BIST_CLK  (bist_off),
      .A_BIST_EN   (bist_off),
      .A_BIST_MEN  (bist_off),
      .A_BIST_WEN  (bist_off),
      .A_BIST_REN  (bist_off),
      .A_BIST_ADDR (bist_addr),
      .A_BIST_DIN  (bist_data),
      .A_BIST_BM   (bist_data),
      .B_CLK       (clk),
      .B_MEN       (b_enable),
      .B_WEN       (1'b0),
      .B_REN       (1'b1),
      .B_ADDR      (b_addr),
      .B_DIN       (bist_data),
      .B_DLY       (1'b1),
      .B_DOUT      (b_rdata),
      .B_BM        (mask_all),
      .B_BIST_CLK  (bist_off),
      .B_BIST_EN   (bist_off),
      .B_BIST_MEN  (bist_off),
      .B_BIST_WEN  (bist_off),
      .B_BIST_REN  (bist_off),
      .B_BIST_ADDR (bist_addr),
      .B_BIST_DIN  (bist_data),
      .B_BIST_BM   (bist_data)
    );

    assign a_rdata = '0;
  end else if (PROFILE_SHAPE) begin : g_profile
    RM_IHPSG13_2P_512x32_c2_bm_bist u_macro (
      .A_CLK       (clk),
      .A_MEN       (a_enable),
      .A_WEN       (a_write),
      .A_REN       (1'b0),
      .A_ADDR      (a_addr),
      .A_DIN       (a_wdata),
      .A_DLY       (1'b1),
      .A_DOUT      (unused_rdata),
      .A_BM        (mask_all),
      .A_BIST_CLK  (bist_off),
      .A_BIST_EN   (bist_off),
      .A_BIST_MEN  (bist_off),
      .A_BIST_WEN  (bist_off),
      .A_BIST_REN  (bist_off),
      .A_BIST_ADDR (bist_addr),
      .A_BIST_DIN  (bist_data),
      .A_BIST_BM   (bist_data),
      .B_CLK       (clk),
      .B_MEN       (b_enable),
      .B_WEN       (1'b0),
      .B_REN       (1'b1),
      .B_ADDR      (b_addr),
      .B_DIN       (bist_data),
      .B_DLY       (1'b1),
      .B_DOUT      (b_rdata),
      .B_BM        (mask_all),
      .B_BIST_CLK  (bist_off),
      .B_BIST_EN   (bist_off),
      .B_BIST_MEN  (bist_off),
      .B_BIST_WEN  (bist_off),
      .B_BIST_REN  (bist_off),
      .B_BIST_ADDR (bist_addr),
      .B_BIST_DIN  (bist_data),
      .B_BIST_BM   (bist_data)
    );

    assign a_rdata = '0;
  end else begin : g_unsupported
    assign a_rdata = '0;
    assign b_rdata = '0;
  end

  // Port collisions are checked where the banks are used, after the first reset, since
  // gate simulation starts the enables and addresses at random values.
  always @(posedge clk) begin
    shape_supported: assert (COEFFICIENT_SHAPE || LINE_SHAPE || PROFILE_SHAPE);
  end

endmodule
