// sky130_fd_sc_hd flip-flops for Verilator. Verilator updates the output of the kit's
// sequential primitives at once, so that a flop on the same edge took the new value and
// a two-flop shift register moved in one cycle. These update in the nonblocking region,
// as the kit's models do in Icarus. They are read ahead of the kit's models, which then
// serve as a library.

`timescale 1ns / 1ps

module sky130_fd_sc_hd__dfxtp_1 (
  output reg Q,
  input      CLK,
  input      D
);

  always @(posedge CLK)
    Q <= D;

endmodule

module sky130_fd_sc_hd__dfrtp_1 (
  output reg Q,
  input      CLK,
  input      D,
  input      RESET_B
);

  always @(posedge CLK or negedge RESET_B)
    if (!RESET_B)
      Q <= 1'b0;
    else
      Q <= D;

endmodule

module sky130_fd_sc_hd__dfstp_1 (
  output reg Q,
  input      CLK,
  input      D,
  input      SET_B
);

  always @(posedge CLK or negedge SET_B)
    if (!SET_B)
      Q <= 1'b1;
    else
      Q <= D;

endmodule
