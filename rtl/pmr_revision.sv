module pmr_revision #(
  parameter logic [7:0] VERSION = 8'h00
) (
  output logic [7:0] version
);

  // The top's synthesis keeps this module apart and gives each bit a tie cell of its
  // own, which the layout pairs with the opposite tie cell, so that a new version
  // takes a change of metal and vias alone.
  assign version = VERSION;

endmodule
