module bin_accumulator (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [15:0] column,
  input  logic [17:0] column_triple,
  input  logic [9:0]  weight,
  input  logic        shift,
  input  logic [37:0] shift_in_front,
  input  logic [37:0] shift_in_back,
  output logic [37:0] front,
  output logic [37:0] back
);

  // radix-4 digits of the weight pick 0, P, 2 P or 3 P
  logic [4:0][25:0] row;

  always_comb begin
    for (int i = 0; i < 5; i++) begin
      row[i] = ((weight[2*i] && !weight[2*i+1]) ? 26'(column) << (2 * i) : 26'd0)
             | ((!weight[2*i] && weight[2*i+1]) ? 26'(column) << (2 * i + 1) : 26'd0)
             | ((weight[2*i] && weight[2*i+1]) ? 26'(column_triple) << (2 * i) : 26'd0);
    end
  end

  // two sums share the adder and take turns at its input, so two clock edges bring
  // them back to their places. In a shift both move one place down the chain.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      front <= '0;
      back <= '0;
    end else if (shift) begin
      front <= shift_in_front;
      back <= shift_in_back;
    end else begin
      front <= back;
      back <= front + 38'(row[0]) + 38'(row[1]) + 38'(row[2]) + 38'(row[3]) + 38'(row[4]);
    end
  end

endmodule
