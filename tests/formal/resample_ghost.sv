// Ghost state for the proof of partition mutant 100, in the original alone: it assumes
// nothing. prev_line is the line state of the cycle before. A taint bit per lane stage
// marks a stage that may hold a value loaded while the pixel window or the lane position
// could differ between the two designs, which happens only outside a line. The registers
// drive nothing, so they are kept for the register correspondence to read them.
module resample_ghost (
  input logic clk,
  input logic rst_n,
  input logic line_active,
  input logic lane_enable
);

  (* keep *) logic prev_line;
  (* keep *) logic taint_select;
  (* keep *) logic taint_operand;
  (* keep *) logic taint_product;
  (* keep *) logic taint_partial;
  (* keep *) logic taint_sum;
  (* keep *) logic taint_pixel;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      prev_line <= 1'b0;
      taint_select <= 1'b0;
      taint_operand <= 1'b0;
      taint_product <= 1'b0;
      taint_partial <= 1'b0;
      taint_sum <= 1'b0;
      taint_pixel <= 1'b0;
    end else begin
      prev_line <= line_active;
      if (lane_enable) begin
        taint_select <= !(line_active && prev_line);
        taint_operand <= taint_select;
        taint_product <= taint_operand;
        taint_partial <= taint_product;
        taint_sum <= taint_partial;
        taint_pixel <= taint_sum;
      end
    end
  end

endmodule

bind tap_resample resample_ghost u_ghost (.*);
