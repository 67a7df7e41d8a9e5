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

  localparam bit COEFFICIENT_SHAPE = WORDS == 256 && BITS == 64 && !TWO_PORT;
  localparam bit LINE_SHAPE = WORDS == 512 && BITS == 16 && TWO_PORT;
  localparam bit PROFILE_SHAPE = WORDS == 512 && BITS == 32 && TWO_PORT;

  // The macro model drives its output unknown one time unit after every clock edge
  // and gives the read word only after the falling edge. The last read word is held
  // here so that the output matches the IHP macro, which keeps it until the next read.
  logic            read_enable;
  logic            read_last;
  logic [BITS-1:0] macro_rdata;
  logic [BITS-1:0] held_rdata;
  logic [BITS-1:0] port_rdata;

  always_ff @(posedge clk) begin
    read_last <= read_enable;
    if (read_last) begin
      held_rdata <= macro_rdata;
    end
  end

  assign port_rdata = read_last ? macro_rdata : held_rdata;

  if (COEFFICIENT_SHAPE) begin : g_coefficient
    assign read_enable = a_enable && !a_write;

    // two 32-bit halves side by side, read-write port only
    for (genvar half = 0; half < 2; half++) begin : g_half
      logic [31:0] unused_rdata;

      sky130_sram_1kbyte_1rw1r_32x256_8 u_macro (
        .clk0   (clk),
        .csb0   (!a_enable),
        .web0   (!a_write),
        .wmask0 (4'b1111),
        .addr0  (a_addr),
        .din0   (a_wdata[32*half+:32]),
        .dout0  (macro_rdata[32*half+:32]),
        .clk1   (1'b0),
        .csb1   (1'b1),
        .addr1  (8'd0),
        .dout1  (unused_rdata)
      );
    end

    assign a_rdata = port_rdata;
    assign b_rdata = '0;
  end else if (LINE_SHAPE || PROFILE_SHAPE) begin : g_two_port
    logic [31:0] write_data;
    logic [31:0] read_data;
    logic [31:0] unused_rdata;

    assign read_enable = b_enable;
    assign write_data = 32'(a_wdata);

    // write on the read-write port, read on the read port
    sky130_sram_2kbyte_1rw1r_32x512_8 u_macro (
      .clk0   (clk),
      .csb0   (!(a_enable && a_write)),
      .web0   (1'b0),
      .wmask0 (4'b1111),
      .addr0  (a_addr),
      .din0   (write_data),
      .dout0  (unused_rdata),
      .clk1   (clk),
      .csb1   (!b_enable),
      .addr1  (b_addr),
      .dout1  (read_data)
    );

    if (BITS < 32) begin : g_narrow
      logic [31-BITS:0] unused_upper;

      assign {unused_upper, macro_rdata} = read_data;
    end else begin : g_full
      assign macro_rdata = read_data;
    end

    assign a_rdata = '0;
    assign b_rdata = port_rdata;
  end else begin : g_unsupported
    assign read_enable = 1'b0;
    assign macro_rdata = '0;
    assign a_rdata = '0;
    assign b_rdata = '0;
  end

  // Port collisions are checked where the banks are used, after the first reset, since
  // gate simulation starts the enables and addresses at random values.
  always @(posedge clk) begin
    shape_supported: assert (COEFFICIENT_SHAPE || LINE_SHAPE || PROFILE_SHAPE);
  end

endmodule
