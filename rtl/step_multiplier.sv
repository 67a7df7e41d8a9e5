module step_multiplier (
  input  logic [15:0] factor,
  input  logic [23:0] step,
  input  logic [25:0] step_triple,
  output logic [41:0] product_sum,
  output logic [41:0] product_carry
);

  // radix-4 digits of the factor pick 0, s, 2 s or 3 s
  logic [7:0][41:0] row;

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      case (factor[2*i +: 2])
        2'd0: row[i] = '0;
        2'd1: row[i] = 42'(step) << (2 * i);
        2'd2: row[i] = 42'(step) << (2 * i + 1);
        default: row[i] = 42'(step_triple) << (2 * i);
      endcase
    end
  end

  // carry-save tree, eight rows to two
  logic [41:0] sum_a;
  logic [41:0] carry_a;
  logic [41:0] sum_b;
  logic [41:0] carry_b;
  logic [41:0] sum_c;
  logic [41:0] carry_c;
  logic [41:0] sum_d;
  logic [41:0] carry_d;
  logic [41:0] sum_e;
  logic [41:0] carry_e;

  assign sum_a = row[0] ^ row[1] ^ row[2];
  assign carry_a = {(row[0][40:0] & row[1][40:0]) | (row[0][40:0] & row[2][40:0]) | (row[1][40:0] & row[2][40:0]), 1'b0};
  assign sum_b = row[3] ^ row[4] ^ row[5];
  assign carry_b = {(row[3][40:0] & row[4][40:0]) | (row[3][40:0] & row[5][40:0]) | (row[4][40:0] & row[5][40:0]), 1'b0};
  assign sum_c = sum_a ^ carry_a ^ sum_b;
  assign carry_c = {(sum_a[40:0] & carry_a[40:0]) | (sum_a[40:0] & sum_b[40:0]) | (carry_a[40:0] & sum_b[40:0]), 1'b0};
  assign sum_d = carry_b ^ row[6] ^ row[7];
  assign carry_d = {(carry_b[40:0] & row[6][40:0]) | (carry_b[40:0] & row[7][40:0]) | (row[6][40:0] & row[7][40:0]), 1'b0};
  assign sum_e = sum_c ^ carry_c ^ sum_d;
  assign carry_e = {(sum_c[40:0] & carry_c[40:0]) | (sum_c[40:0] & sum_d[40:0]) | (carry_c[40:0] & sum_d[40:0]), 1'b0};
  assign product_sum = sum_e ^ carry_e ^ carry_d;
  assign product_carry = {(sum_e[40:0] & carry_e[40:0]) | (sum_e[40:0] & carry_d[40:0]) | (carry_e[40:0] & carry_d[40:0]), 1'b0};

endmodule
