module serial_divider #(
  parameter int DIVIDEND_BITS = 34,
  parameter int DIVISOR_BITS = 24,
  parameter int QUOTIENT_BITS = 12
) (
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     start,
  input  logic [DIVIDEND_BITS-1:0] dividend,
  input  logic [DIVISOR_BITS-1:0]  divisor,
  output logic                     done,
  output logic [QUOTIENT_BITS-1:0] quotient,
  output logic [DIVISOR_BITS-1:0]  remainder
);

  localparam int COUNT_BITS = $clog2(QUOTIENT_BITS + 1);

  logic [DIVISOR_BITS-1:0]  partial;
  logic [DIVISOR_BITS-1:0]  divisor_q;
  logic [QUOTIENT_BITS-1:0] shifter;
  logic [COUNT_BITS-1:0]    count;
  logic [DIVISOR_BITS:0]    shifted;
  logic [DIVISOR_BITS:0]    trial;
  logic                     fits;
  logic                     busy;

  // one restoring step per cycle, the dividend low bits shift out as quotient bits shift in
  assign shifted = {partial, shifter[QUOTIENT_BITS-1]};
  assign trial = shifted - {1'b0, divisor_q};
  assign fits = !trial[DIVISOR_BITS];
  assign busy = (count != '0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      partial <= '0;
      divisor_q <= '0;
      shifter <= '0;
      count <= '0;
      done <= 1'b0;
    end else begin
      done <= busy && (count == COUNT_BITS'(1)) && !start;
      if (start) begin
        // the partial remainder must start below the divisor
        assert ((dividend >> QUOTIENT_BITS) < DIVIDEND_BITS'(divisor));
        partial <= DIVISOR_BITS'(dividend[DIVIDEND_BITS-1:QUOTIENT_BITS]);
        divisor_q <= divisor;
        shifter <= dividend[QUOTIENT_BITS-1:0];
        count <= COUNT_BITS'(QUOTIENT_BITS);
      end else if (busy) begin
        partial <= fits ? trial[DIVISOR_BITS-1:0] : shifted[DIVISOR_BITS-1:0];
        shifter <= {shifter[QUOTIENT_BITS-2:0], fits};
        count <= count - COUNT_BITS'(1);
      end
    end
  end

  assign quotient = shifter;
  assign remainder = partial;

endmodule
