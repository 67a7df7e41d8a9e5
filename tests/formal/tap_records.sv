// an accumulating output in the profile's pairing stage always has its line's record valid
module tap_records (
  input logic clk,
  input logic rst_n,
  input logic pair_valid,
  input logic line_accumulate,
  input logic accumulate_pending
);

  // registers start at random values, so the check waits for the first reset
  logic checks_on = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      checks_on <= 1'b1;
    end
  end

  always_comb begin
    if (checks_on) begin
      assert (!(pair_valid && line_accumulate) || accumulate_pending);
    end
  end

endmodule

bind tap_profile tap_records u_records (.*);
