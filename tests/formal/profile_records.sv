// An accumulating line's record, and with it accumulate_pending, outlives the line's outputs
// in the pairing stage, which tap_records proves on the partition.
module profile_records (
  input logic pair_valid,
  input logic line_accumulate,
  input logic accumulate_pending
);

  always_comb begin
    assume (!(pair_valid && line_accumulate) || accumulate_pending);
  end

endmodule

bind tap_profile profile_records u_records (.*);
