// The resampled stream comes from the output ordering stage in index order. A line starts
// with res_first at column 0, and every valid cycle after it continues at the column
// after the last one until res_last. Slot 1 is never valid without slot 0.
module profile_stream (
  input logic        clk,
  input logic        rst_n,
  input logic [1:0]  res_valid,
  input logic [10:0] res_column,
  input logic        res_first,
  input logic        res_last
);

  logic        in_line;
  logic [10:0] column_next;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_line <= 1'b0;
      column_next <= '0;
    end else if (|res_valid) begin
      in_line <= !res_last;
      column_next <= res_column + 11'(res_valid[0]) + 11'(res_valid[1]);
    end
  end

  always_comb begin
    assume (res_valid != 2'b10);
    assume (!(res_first || res_last) || (|res_valid));
    if (|res_valid) begin
      assume (res_first ? (res_column == '0) : (in_line && res_column == column_next));
    end
  end

endmodule

bind tap_profile profile_stream u_stream (.*);
