module bin_accumulator (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [15:0] column,
  input  logic [17:0] column_triple,
  input  logic [9:0]  weight,
  input  logic        clear,
  input  logic        add,
  output logic [37:0] sum
);

  // radix-4 digits of the weight pick 0, P, 2 P or 3 P
  logic [4:0][26:0] row;

  always_comb begin
    for (int i = 0; i < 5; i++) begin
      case (weight[2*i +: 2])
        2'd0: row[i] = '0;
        2'd1: row[i] = 27'(column) << (2 * i);
        2'd2: row[i] = 27'(column) << (2 * i + 1);
        default: row[i] = 27'(column_triple) << (2 * i);
      endcase
    end
  end

  // five rows and the low part of the sum through four carry-save rows
  logic [26:0] low;
  logic [26:0] sum_a;
  logic [26:0] carry_a;
  logic [26:0] sum_b;
  logic [26:0] carry_b;
  logic [26:0] sum_c;
  logic [26:0] carry_c;
  logic [26:0] sum_d;
  logic [26:0] carry_d;
  logic [26:0] low_next;
  logic        carry_q;

  assign low = {1'b0, sum[25:0]};
  assign sum_a = row[0] ^ row[1] ^ row[2];
  assign carry_a = {(row[0][25:0] & row[1][25:0]) | (row[0][25:0] & row[2][25:0]) | (row[1][25:0] & row[2][25:0]), 1'b0};
  assign sum_b = row[3] ^ row[4] ^ low;
  assign carry_b = {(row[3][25:0] & row[4][25:0]) | (row[3][25:0] & low[25:0]) | (row[4][25:0] & low[25:0]), 1'b0};
  assign sum_c = sum_a ^ carry_a ^ sum_b;
  assign carry_c = {(sum_a[25:0] & carry_a[25:0]) | (sum_a[25:0] & sum_b[25:0]) | (carry_a[25:0] & sum_b[25:0]), 1'b0};
  assign sum_d = sum_c ^ carry_c ^ carry_b;
  assign carry_d = {(sum_c[25:0] & carry_c[25:0]) | (sum_c[25:0] & carry_b[25:0]) | (carry_c[25:0] & carry_b[25:0]), 1'b0};
  assign low_next = sum_d + carry_d;

  // the carry out of bit 25 reaches the upper bits one cycle later
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sum <= '0;
      carry_q <= 1'b0;
    end else if (clear) begin
      sum <= '0;
      carry_q <= 1'b0;
    end else begin
      carry_q <= add && low_next[26];
      if (add) begin
        sum[25:0] <= low_next[25:0];
      end
      sum[37:26] <= sum[37:26] + 12'(carry_q);
    end
  end

endmodule
