module tap_resample #(parameter int TAPS = 6) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic [23:0] pix_in_data,
  input  logic        pix_in_valid,
  input  logic        pix_in_sol,
  input  logic        pix_in_eol,
  input  logic        next_run,
  input  logic [23:0] next_phase,
  input  logic [23:0] next_step,
  output logic        line_start,
  output logic        line_end,
  output logic [11:0] line_pixels,
  output logic        line_error,
  output logic        stray_error,
  output logic [1:0]  res_valid,
  output logic [15:0] res_data0,
  output logic [15:0] res_data1,
  output logic [10:0] res_column,
  output logic        res_first,
  output logic        res_last,
  output logic        busy,
  input  logic        coef_req,
  input  logic        coef_write,
  input  logic        coef_lane,
  input  logic [7:0]  coef_addr,
  input  logic [63:0] coef_wdata,
  output logic        coef_rvalid,
  output logic [63:0] coef_rdata
);

  logic                line_load;
  logic                pair_accept;
  logic                flush_first;
  logic                flush_second;
  logic                line_active;
  logic [TAPS:0][11:0] window;

  logic [1:0]          lane_read;
  logic [1:0][7:0]     lane_phase;
  logic [1:0]          lane_position;
  logic [1:0]          slot_valid;
  logic                slot_lane;
  logic                slot_first;
  logic                slot_last;

  logic [1:0][15:0]    lane_pixel;
  logic [1:0][63:0]    coef_word;
  logic                lane_active;
  logic                pending;
  logic                lane_enable;

  logic                read_issued;
  logic                read_lane;
  logic                rdata_lane;

  tap_input #(.TAPS(TAPS)) u_input (
    .clk          (clk),
    .rst_n        (rst_n),
    .pix_in_data  (pix_in_data),
    .pix_in_valid (pix_in_valid),
    .pix_in_sol   (pix_in_sol),
    .pix_in_eol   (pix_in_eol),
    .next_run     (next_run),
    .line_start   (line_start),
    .line_end     (line_end),
    .line_pixels  (line_pixels),
    .line_error   (line_error),
    .stray_error  (stray_error),
    .line_load    (line_load),
    .pair_accept  (pair_accept),
    .flush_first  (flush_first),
    .flush_second (flush_second),
    .line_active  (line_active),
    .window       (window)
  );

  tap_phase #(.TAPS(TAPS)) u_phase (
    .clk           (clk),
    .rst_n         (rst_n),
    .line_load    (line_load),
    .pair_accept   (pair_accept),
    .flush_first   (flush_first),
    .flush_second  (flush_second),
    .next_phase    (next_phase),
    .next_step     (next_step),
    .lane_read     (lane_read),
    .lane_phase    (lane_phase),
    .lane_position (lane_position),
    .slot_valid    (slot_valid),
    .slot_lane     (slot_lane),
    .slot_first    (slot_first),
    .slot_last     (slot_last)
  );

  // coefficient read return
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_issued <= 1'b0;
      read_lane <= 1'b0;
      coef_rvalid <= 1'b0;
      rdata_lane <= 1'b0;
    end else begin
      read_issued <= coef_req & !coef_write;
      read_lane <= coef_lane;
      coef_rvalid <= read_issued;
      rdata_lane <= read_lane;
    end
  end

  assign coef_rdata = rdata_lane ? coef_word[1] : coef_word[0];

  assign lane_enable = line_active | lane_active | read_issued;

  for (genvar lane = 0; lane < 2; lane++) begin : g_lane
    tap_lane #(.TAPS(TAPS)) u_lane (
      .clk         (clk),
      .rst_n       (rst_n),
      .test_mode   (test_mode),
      .enable      (lane_enable),
      .read        (lane_read[lane]),
      .read_phase  (lane_phase[lane]),
      .coef_select (coef_req & (coef_lane == 1'(lane))),
      .coef_write  (coef_write),
      .coef_addr   (coef_addr),
      .coef_wdata  (coef_wdata),
      .coef_word   (coef_word[lane]),
      .window      (window),
      .position    (lane_position[lane]),
      .pixel       (lane_pixel[lane])
    );
  end

  tap_order u_order (
    .clk         (clk),
    .rst_n       (rst_n),
    .slot_valid  (slot_valid),
    .slot_lane   (slot_lane),
    .slot_first  (slot_first),
    .slot_last   (slot_last),
    .lane_pixel  (lane_pixel),
    .res_valid   (res_valid),
    .res_data0   (res_data0),
    .res_data1   (res_data1),
    .res_column  (res_column),
    .res_first   (res_first),
    .res_last    (res_last),
    .lane_active (lane_active),
    .pending     (pending)
  );

  // a start with run clear stops the tap and leaves it idle
  assign busy = (line_start & next_run) | line_active | pending;

endmodule
