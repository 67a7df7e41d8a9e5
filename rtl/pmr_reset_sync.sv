module pmr_reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  input  logic test_mode,
  output logic rst_n_out
);

  logic stage_first;
  logic stage_second;

  // plain flops, so assertion is synchronous as well as release
  always_ff @(posedge clk) begin
    stage_first <= rst_n_in;
    stage_second <= stage_first;
  end

  assign rst_n_out = test_mode ? rst_n_in : stage_second;

endmodule
