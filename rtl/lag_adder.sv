module lag_adder (
  input  logic [3:0][23:0] term,
  output logic [25:0]      sum
);

  logic [25:0] first_sum;
  logic [25:0] first_carry;
  logic [25:0] second_sum;
  logic [25:0] second_carry;

  // two carry-save rows, then one carry-propagate adder
  assign first_sum = {2'd0, term[0] ^ term[1] ^ term[2]};
  assign first_carry = {1'b0, (term[0] & term[1]) | (term[0] & term[2]) | (term[1] & term[2]), 1'b0};
  assign second_sum = first_sum ^ first_carry ^ {2'd0, term[3]};
  assign second_carry = {(first_sum[24:0] & first_carry[24:0]) | (first_sum[24:0] & {1'b0, term[3]}) | (first_carry[24:0] & {1'b0, term[3]}), 1'b0};
  assign sum = second_sum + second_carry;

endmodule
