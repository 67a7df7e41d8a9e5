module bin_offset (
  input  logic [37:0] sum,
  input  logic [27:0] total,
  output logic [38:0] value
);

  // sum + S - 512 S = sum + S + ~(512 S) + 1, the + 1 in the free carry bit
  logic [38:0] wide_sum;
  logic [38:0] wide_total;
  logic [38:0] scaled;
  logic [38:0] partial_sum;
  logic [38:0] partial_carry;

  assign wide_sum = {1'b0, sum};
  assign wide_total = {11'd0, total};
  assign scaled = ~{2'd0, total, 9'd0};
  assign partial_sum = wide_sum ^ wide_total ^ scaled;
  assign partial_carry = {(wide_sum[37:0] & wide_total[37:0]) | (wide_sum[37:0] & scaled[37:0]) | (wide_total[37:0] & scaled[37:0]), 1'b1};
  assign value = partial_sum + partial_carry;

endmodule
