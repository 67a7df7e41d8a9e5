// the estimator never asks for profile words in two consecutive cycles
module estimator_requests (
  input logic       clk,
  input logic       rst_n,
  input logic [3:0] prof_rd_req
);

  logic request_before;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request_before <= 1'b0;
    end else begin
      request_before <= |prof_rd_req;
    end
  end

  always_comb begin
    assert (!((|prof_rd_req) && request_before));
  end

endmodule

bind pitch_est estimator_requests u_requests (.*);
