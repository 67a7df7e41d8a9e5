module pmr_tap #(parameter int TAPS = 4) (
  input  logic        clk,
  input  logic        rst_n,

  // test
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out,

  // pixel input
  input  logic [23:0] pix_in_data,
  input  logic        pix_in_valid,
  input  logic        pix_in_sol,
  input  logic        pix_in_eol,

  // pixel output
  output logic [31:0] pix_out_data,
  output logic [1:0]  pix_out_valid,
  output logic        pix_out_sol,
  output logic        pix_out_eol,

  // coefficient access and status
  input  logic        cfg_coef_req,
  input  logic        cfg_coef_write,
  input  logic        cfg_coef_lane,
  input  logic [7:0]  cfg_coef_addr,
  input  logic [63:0] cfg_coef_wdata,
  input  logic        cfg_coef_half,
  output logic        cfg_coef_rvalid,
  output logic [31:0] cfg_coef_rdata,
  output logic        cfg_idle,

  // line message
  input  logic        trk_msg_valid,
  input  logic [23:0] trk_msg_phase,
  input  logic [23:0] trk_msg_step,
  input  logic [1:0]  trk_msg_shift,
  input  logic [5:0]  trk_msg_frame,
  input  logic [7:0]  trk_msg_index,
  input  logic [4:0]  trk_msg_position,
  input  logic        trk_msg_compare,
  input  logic        trk_msg_run,

  // line report
  output logic        trk_rpt_valid,
  output logic [7:0]  trk_rpt_index,
  output logic        trk_rpt_usable,
  output logic        trk_rpt_error,
  output logic        trk_rpt_late,
  output logic        trk_rpt_overlength,
  output logic [23:0] trk_rpt_sad_minus,
  output logic [23:0] trk_rpt_sad_zero,
  output logic [23:0] trk_rpt_sad_plus,
  output logic [11:0] trk_rpt_pixels,
  output logic [11:0] trk_rpt_columns,

  // profile readout
  input  logic        prof_rd_req,
  input  logic [8:0]  prof_rd_addr,
  output logic        prof_rd_valid,
  output logic        prof_rd_ok,
  output logic [31:0] prof_rd_data
);

  logic        core_rst_n;
  logic        clk_message;
  logic        clk_coefficient;
  logic        unused_inputs;

  logic        message_valid;
  logic [23:0] message_phase;
  logic [23:0] message_step;
  logic [1:0]  message_shift;
  logic [5:0]  message_frame;
  logic [7:0]  message_index;
  logic        message_readout;
  logic        message_compare;
  logic        message_run;

  logic        coef_req;
  logic        coef_write;
  logic        coef_lane;
  logic [7:0]  coef_addr;
  logic [63:0] coef_wdata;
  logic        coef_half;
  logic        read_half;
  logic        return_half;
  logic        coef_rvalid;
  logic [63:0] coef_rdata;

  logic        profile_request;
  logic [8:0]  profile_request_addr;

  logic        next_run;
  logic [23:0] next_phase;
  logic [23:0] next_step;
  logic        line_start;
  logic        line_end;
  logic [11:0] line_pixels;
  logic        line_error;
  logic        stray_error;
  logic [1:0]  res_valid;
  logic [15:0] res_data0;
  logic [15:0] res_data1;
  logic [10:0] res_column;
  logic        res_first;
  logic        res_last;
  logic        resample_busy;

  logic [1:0]  stream_shift;
  logic [5:0]  stream_frame;
  logic        stream_accumulate;
  logic [10:0] previous_columns;
  logic        readout_line;
  logic        accumulate_pending;
  logic        profile_busy;

  logic        ahead_first;
  logic [1:0]  ahead_advance;
  logic [1:0]  window_shift;
  logic        window_last;
  logic [1:0]  window_need;
  logic [3:0][11:0] window_value;

  logic        sad_closing;
  logic        sad_last;
  logic        sad_done;
  logic [23:0] sad_minus;
  logic [23:0] sad_zero;
  logic [23:0] sad_plus;

  // scan chains are stitched by the flow, and only the half of the 32-line period is
  // needed from the position
  assign scan_out = '0;
  assign unused_inputs = ^{scan_en, scan_in, trk_msg_position[3:0]};

  pmr_reset_sync u_reset (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .test_mode (test_mode),
    .rst_n_out (core_rst_n)
  );

  // input registers
  pmr_clock_gate u_gate_message (
    .clk         (clk),
    .enable      (trk_msg_valid),
    .test_enable (test_mode),
    .clk_gated   (clk_message)
  );

  always_ff @(posedge clk_message or negedge core_rst_n) begin
    if (!core_rst_n) begin
      message_phase <= '0;
      message_step <= '0;
      message_shift <= '0;
      message_frame <= '0;
      message_index <= '0;
      message_readout <= 1'b0;
      message_compare <= 1'b0;
      message_run <= 1'b0;
    end else begin
      message_phase <= trk_msg_phase;
      message_step <= trk_msg_step;
      message_shift <= trk_msg_shift;
      message_frame <= trk_msg_frame;
      message_index <= trk_msg_index;
      message_readout <= trk_msg_position[4];
      message_compare <= trk_msg_compare;
      message_run <= trk_msg_run;
    end
  end

  pmr_clock_gate u_gate_coefficient (
    .clk         (clk),
    .enable      (cfg_coef_req),
    .test_enable (test_mode),
    .clk_gated   (clk_coefficient)
  );

  always_ff @(posedge clk_coefficient or negedge core_rst_n) begin
    if (!core_rst_n) begin
      coef_write <= 1'b0;
      coef_lane <= 1'b0;
      coef_addr <= '0;
      coef_wdata <= '0;
      coef_half <= 1'b0;
    end else begin
      coef_write <= cfg_coef_write;
      coef_lane <= cfg_coef_lane;
      coef_addr <= cfg_coef_addr;
      coef_wdata <= cfg_coef_wdata;
      coef_half <= cfg_coef_half;
    end
  end

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      message_valid <= 1'b0;
      coef_req <= 1'b0;
      profile_request <= 1'b0;
      profile_request_addr <= '0;
    end else begin
      message_valid <= trk_msg_valid;
      coef_req <= cfg_coef_req;
      profile_request <= prof_rd_req;
      profile_request_addr <= prof_rd_addr;
    end
  end

  // resampling datapath
  tap_resample #(.TAPS(TAPS)) u_resample (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .test_mode    (test_mode),
    .pix_in_data  (pix_in_data),
    .pix_in_valid (pix_in_valid),
    .pix_in_sol   (pix_in_sol),
    .pix_in_eol   (pix_in_eol),
    .next_run     (next_run),
    .next_phase   (next_phase),
    .next_step    (next_step),
    .line_start   (line_start),
    .line_end     (line_end),
    .line_pixels  (line_pixels),
    .line_error   (line_error),
    .stray_error  (stray_error),
    .res_valid    (res_valid),
    .res_data0    (res_data0),
    .res_data1    (res_data1),
    .res_column   (res_column),
    .res_first    (res_first),
    .res_last     (res_last),
    .busy         (resample_busy),
    .coef_req     (coef_req),
    .coef_write   (coef_write),
    .coef_lane    (coef_lane),
    .coef_addr    (coef_addr),
    .coef_wdata   (coef_wdata),
    .coef_rvalid  (coef_rvalid),
    .coef_rdata   (coef_rdata)
  );

  // line control and report
  tap_ctrl u_ctrl (
    .clk                (clk),
    .rst_n              (core_rst_n),
    .test_mode          (test_mode),
    .message_valid      (message_valid),
    .message_phase      (message_phase),
    .message_step       (message_step),
    .message_shift      (message_shift),
    .message_frame      (message_frame),
    .message_index      (message_index),
    .message_readout    (message_readout),
    .message_compare    (message_compare),
    .message_run        (message_run),
    .next_run           (next_run),
    .next_phase         (next_phase),
    .next_step          (next_step),
    .line_start         (line_start),
    .line_end           (line_end),
    .line_pixels        (line_pixels),
    .line_error         (line_error),
    .stray_error        (stray_error),
    .res_valid          (res_valid),
    .res_column         (res_column),
    .res_last           (res_last),
    .resample_busy      (resample_busy),
    .stream_shift       (stream_shift),
    .stream_frame       (stream_frame),
    .stream_accumulate  (stream_accumulate),
    .previous_columns   (previous_columns),
    .readout_line       (readout_line),
    .accumulate_pending (accumulate_pending),
    .profile_busy       (profile_busy),
    .sad_closing        (sad_closing),
    .sad_last           (sad_last),
    .sad_done           (sad_done),
    .sad_minus          (sad_minus),
    .sad_zero           (sad_zero),
    .sad_plus           (sad_plus),
    .trk_rpt_valid      (trk_rpt_valid),
    .trk_rpt_index      (trk_rpt_index),
    .trk_rpt_usable     (trk_rpt_usable),
    .trk_rpt_error      (trk_rpt_error),
    .trk_rpt_late       (trk_rpt_late),
    .trk_rpt_overlength (trk_rpt_overlength),
    .trk_rpt_sad_minus  (trk_rpt_sad_minus),
    .trk_rpt_sad_zero   (trk_rpt_sad_zero),
    .trk_rpt_sad_plus   (trk_rpt_sad_plus),
    .trk_rpt_pixels     (trk_rpt_pixels),
    .trk_rpt_columns    (trk_rpt_columns),
    .cfg_idle           (cfg_idle)
  );

  // previous line
  tap_line u_line (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .test_mode      (test_mode),
    .res_valid      (res_valid),
    .res_data0      (res_data0),
    .res_data1      (res_data1),
    .res_column     (res_column),
    .res_last       (res_last),
    .ahead_first    (ahead_first),
    .ahead_advance  (ahead_advance),
    .window_shift   (window_shift),
    .window_last    (window_last),
    .window_need    (window_need),
    .window_value   (window_value)
  );

  // correlation against the previous line
  tap_sad u_sad (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .test_mode        (test_mode),
    .res_valid        (res_valid),
    .res_value0       (res_data0[15:4]),
    .res_value1       (res_data1[15:4]),
    .res_column       (res_column),
    .res_first        (res_first),
    .res_last         (res_last),
    .stream_shift     (stream_shift),
    .previous_columns (previous_columns),
    .ahead_first      (ahead_first),
    .ahead_advance    (ahead_advance),
    .window_shift     (window_shift),
    .window_last      (window_last),
    .window_need      (window_need),
    .window_value     (window_value),
    .sad_closing      (sad_closing),
    .sad_last         (sad_last),
    .sad_done         (sad_done),
    .sad_minus        (sad_minus),
    .sad_zero         (sad_zero),
    .sad_plus         (sad_plus)
  );

  // column profile
  tap_profile u_profile (
    .clk                (clk),
    .rst_n              (core_rst_n),
    .test_mode          (test_mode),
    .res_valid          (res_valid),
    .res_value0         (res_data0[15:4]),
    .res_value1         (res_data1[15:4]),
    .res_column         (res_column),
    .res_first          (res_first),
    .res_last           (res_last),
    .stream_frame       (stream_frame),
    .stream_accumulate  (stream_accumulate),
    .readout_line       (readout_line),
    .accumulate_pending (accumulate_pending),
    .read_request       (profile_request),
    .read_request_addr  (profile_request_addr),
    .prof_rd_valid      (prof_rd_valid),
    .prof_rd_ok         (prof_rd_ok),
    .prof_rd_data       (prof_rd_data),
    .profile_busy       (profile_busy)
  );

  // output registers
  tap_output u_output (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .res_valid     (res_valid),
    .res_data0     (res_data0),
    .res_data1     (res_data1),
    .res_first     (res_first),
    .res_last      (res_last),
    .pix_out_data  (pix_out_data),
    .pix_out_valid (pix_out_valid),
    .pix_out_sol   (pix_out_sol),
    .pix_out_eol   (pix_out_eol)
  );

  // the half select travels with its read, since a later request reloads coef_half
  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      read_half <= 1'b0;
      return_half <= 1'b0;
    end else begin
      read_half <= coef_half;
      return_half <= read_half;
    end
  end

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      cfg_coef_rvalid <= 1'b0;
      cfg_coef_rdata <= '0;
    end else begin
      cfg_coef_rvalid <= coef_rvalid;
      if (!coef_rvalid) begin
        cfg_coef_rdata <= 32'd0;
      end else if (return_half) begin
        cfg_coef_rdata <= coef_rdata[63:32];
      end else begin
        cfg_coef_rdata <= coef_rdata[31:0];
      end
    end
  end

endmodule
