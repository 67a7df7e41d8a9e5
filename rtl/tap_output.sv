module tap_output (
  input  logic        clk,
  input  logic        rst_n,

  input  logic [1:0]  res_valid,
  input  logic [15:0] res_data0,
  input  logic [15:0] res_data1,
  input  logic        res_first,
  input  logic        res_last,

  output logic [31:0] pix_out_data,
  output logic [1:0]  pix_out_valid,
  output logic        pix_out_sol,
  output logic        pix_out_eol
);

  logic [31:0] repeat_data;
  logic [1:0]  repeat_valid;
  logic        repeat_sol;
  logic        repeat_eol;

  // mid-strip repeater, which also clears the slots without their valid bit
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      repeat_data <= '0;
      repeat_valid <= '0;
      repeat_sol <= 1'b0;
      repeat_eol <= 1'b0;
    end else begin
      repeat_data[15:0] <= res_valid[0] ? res_data0 : 16'd0;
      repeat_data[31:16] <= res_valid[1] ? res_data1 : 16'd0;
      repeat_valid <= res_valid;
      repeat_sol <= res_first;
      repeat_eol <= res_last;
    end
  end

  // partition output register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pix_out_data <= '0;
      pix_out_valid <= '0;
      pix_out_sol <= 1'b0;
      pix_out_eol <= 1'b0;
    end else begin
      pix_out_data <= repeat_data;
      pix_out_valid <= repeat_valid;
      pix_out_sol <= repeat_sol;
      pix_out_eol <= repeat_eol;
    end
  end

endmodule
