// functional mode at the tracking loop: the top passes its test_mode port, held low
// outside the scan tests, to the loop's clock gates
module loop_functional (
  input logic test_mode
);

  always_comb begin
    assume (!test_mode);
  end

endmodule

bind track_loop loop_functional u_functional_mode (.*);
