// both copies start from their reset, as after power-up
module reset_start (
  input logic clk,
  input logic rst_n
);

  logic started = 1'b0;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  always_comb begin
    if (!started) begin
      assume (!rst_n);
    end
  end

endmodule
