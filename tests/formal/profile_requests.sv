// The estimator issues a profile read at most every fourth cycle, and the partition
// registers it once, so a tap never sees requests in two consecutive cycles.
module profile_requests (
  input logic clk,
  input logic read_request
);

  logic request_before;

  always_ff @(posedge clk) begin
    request_before <= read_request;
  end

  always_comb begin
    assume (!(read_request && request_before));
  end

endmodule

bind tap_profile profile_requests u_requests (.*);
