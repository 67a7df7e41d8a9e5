module out_merge (
  input  logic                 clk,
  input  logic                 rst_n,

  // partition output slots, lower index in bits 15 to 0
  input  logic [3:0][31:0]     tap_data,
  input  logic [3:0][1:0]      tap_valid,
  input  logic [3:0]           tap_sol,
  input  logic [3:0]           tap_eol,

  output logic [127:0]         pix_out_data,
  output logic [7:0]           pix_out_valid,
  output logic [3:0]           pix_out_sol,
  output logic [3:0]           pix_out_eol
);

  // tap t fills slots 2t and 2t+1, and a slot without valid carries zero
  logic [127:0] merged_data;
  logic [7:0]   merged_valid;

  for (genvar slot = 0; slot < 8; slot++) begin : g_slot
    assign merged_valid[slot] = tap_valid[slot / 2][slot % 2];
    assign merged_data[16*slot+:16] = merged_valid[slot] ? tap_data[slot / 2][16*(slot % 2)+:16] : 16'd0;
  end

  // merge register
  logic [127:0] merge_data;
  logic [7:0]   merge_valid;
  logic [3:0]   merge_sol;
  logic [3:0]   merge_eol;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      merge_data <= '0;
      merge_valid <= '0;
      merge_sol <= '0;
      merge_eol <= '0;
    end else begin
      merge_data <= merged_data;
      merge_valid <= merged_valid;
      merge_sol <= tap_sol;
      merge_eol <= tap_eol;
    end
  end

  // output register at the east pins
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pix_out_data <= '0;
      pix_out_valid <= '0;
      pix_out_sol <= '0;
      pix_out_eol <= '0;
    end else begin
      pix_out_data <= merge_data;
      pix_out_valid <= merge_valid;
      pix_out_sol <= merge_sol;
      pix_out_eol <= merge_eol;
    end
  end

endmodule
