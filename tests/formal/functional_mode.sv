// functional mode: test_mode and scan_en are held low outside the scan tests
module functional_mode (
  input logic test_mode,
  input logic scan_en
);

  always_comb begin
    assume (!test_mode && !scan_en);
  end

endmodule

bind pmr_tap functional_mode u_functional_mode (.*);
