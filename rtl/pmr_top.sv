module pmr_top (
  // clocks and resets
  input  logic          clk,
  input  logic          rst_n,
  input  logic          s_axi_aclk,
  input  logic          s_axi_aresetn,

  // test
  input  logic          test_mode,
  input  logic          scan_en,
  input  logic [39:0]   scan_in,
  output logic [39:0]   scan_out,

  // pixel input
  input  logic [95:0]   pix_in_data,
  input  logic [3:0]    pix_in_valid,
  input  logic [3:0]    pix_in_sol,
  input  logic [3:0]    pix_in_eol,

  // pixel output
  output logic [127:0]  pix_out_data,
  output logic [7:0]    pix_out_valid,
  output logic [3:0]    pix_out_sol,
  output logic [3:0]    pix_out_eol,

  // register port
  input  logic [15:0]   s_axi_awaddr,
  input  logic          s_axi_awvalid,
  output logic          s_axi_awready,
  input  logic [31:0]   s_axi_wdata,
  input  logic [3:0]    s_axi_wstrb,
  input  logic          s_axi_wvalid,
  output logic          s_axi_wready,
  output logic [1:0]    s_axi_bresp,
  output logic          s_axi_bvalid,
  input  logic          s_axi_bready,
  input  logic [15:0]   s_axi_araddr,
  input  logic          s_axi_arvalid,
  output logic          s_axi_arready,
  output logic [31:0]   s_axi_rdata,
  output logic [1:0]    s_axi_rresp,
  output logic          s_axi_rvalid,
  input  logic          s_axi_rready
);

  // resets
  logic core_rst_early_n;
  logic core_rst_n;
  logic axi_rst_n;

  pmr_reset_sync u_core_reset (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .test_mode (test_mode),
    .rst_n_out (core_rst_early_n)
  );

  // The core logic enters reset two edges after the register port sees it coming, so
  // that the port's readies are low at every AXI edge once the core is in reset.
  pmr_reset_sync u_core_reset_late (
    .clk       (clk),
    .rst_n_in  (core_rst_early_n),
    .test_mode (test_mode),
    .rst_n_out (core_rst_n)
  );

  pmr_reset_sync u_axi_reset (
    .clk       (s_axi_aclk),
    .rst_n_in  (s_axi_aresetn),
    .test_mode (test_mode),
    .rst_n_out (axi_rst_n)
  );

  // configuration registers
  logic        cfg_run;
  logic        cfg_track_en;
  logic        cfg_pitch_en;
  logic [23:0] cfg_step;
  logic [11:0] cfg_line_length;
  logic [7:0]  cfg_kp;
  logic [7:0]  cfg_ki;
  logic [4:0]  cfg_pitch_target;
  logic [9:0]  cfg_bin_base;

  // commands from the AXI domain
  logic        axi_phase;
  logic        events_clear_valid;
  logic        step_write_valid;
  logic        step_written;
  logic [10:0] events_clear_mask;
  logic        coef_request_valid;
  logic        coef_write;
  logic        coef_broadcast;
  logic [1:0]  coef_tap;
  logic        coef_lane;
  logic [7:0]  coef_addr;
  logic        coef_half;
  logic [63:0] coef_wdata;

  // core state for the AXI domain
  logic        core_ready;
  logic        coef_done;
  logic [31:0] coef_rdata;
  logic [10:0] events;
  logic [3:0]  tap_idle;
  logic [10:0] loop_events;
  logic [10:0] pitch_events;
  logic [10:0] event_set;

  // status from the tracking loop and the pitch estimator
  logic [23:0]       status_step;
  logic [23:0]       status_phase;
  logic [7:0]        status_index;
  logic [4:0]        status_position;
  logic [25:0]       status_sad_minus;
  logic [25:0]       status_sad_zero;
  logic [25:0]       status_sad_plus;
  logic [8:0]        status_offset;
  logic [3:0][11:0]  status_pixels;
  logic [3:0][11:0]  status_columns;
  logic [17:0]       status_pitch;
  logic              status_pitch_hold;

  // partition buses
  logic [3:0]        cfg_coef_req;
  logic              cfg_coef_write;
  logic              cfg_coef_lane;
  logic [7:0]        cfg_coef_addr;
  logic [63:0]       cfg_coef_wdata;
  logic              cfg_coef_half;
  logic [3:0]        cfg_coef_rvalid;
  logic [3:0][31:0]  cfg_coef_rdata;
  logic [3:0]        cfg_idle;

  logic              trk_msg_valid;
  logic [3:0][23:0]  trk_msg_phase;
  logic [23:0]       trk_msg_step;
  logic [3:0][1:0]   trk_msg_shift;
  logic [3:0][5:0]   trk_msg_frame;
  logic [7:0]        trk_msg_index;
  logic [4:0]        trk_msg_position;
  logic              trk_msg_compare;
  logic              trk_msg_run;
  logic [3:0][13:0]  msg_column;

  logic [3:0]        trk_rpt_valid;
  logic [3:0][7:0]   trk_rpt_index;
  logic [3:0]        trk_rpt_usable;
  logic [3:0]        trk_rpt_error;
  logic [3:0]        trk_rpt_late;
  logic [3:0]        trk_rpt_overlength;
  logic [3:0][23:0]  trk_rpt_sad_minus;
  logic [3:0][23:0]  trk_rpt_sad_zero;
  logic [3:0][23:0]  trk_rpt_sad_plus;
  logic [3:0][11:0]  trk_rpt_pixels;
  logic [3:0][11:0]  trk_rpt_columns;

  logic [3:0]        prof_rd_req;
  logic [8:0]        prof_rd_addr;
  logic [3:0]        prof_rd_valid;
  logic [3:0]        prof_rd_ok;
  logic [3:0][31:0]  prof_rd_data;

  logic [3:0][31:0]  tap_out_data;
  logic [3:0][1:0]   tap_out_valid;
  logic [3:0]        tap_out_sol;
  logic [3:0]        tap_out_eol;

  logic              est_step_valid;
  logic [23:0]       est_step;
  logic              est_ready;

  // partition 0
  pmr_tap u_tap0 (
    .clk                (clk),
    .rst_n              (core_rst_n),
    .test_mode          (test_mode),
    .scan_en            (scan_en),
    .scan_in            (scan_in[7:0]),
    .scan_out           (scan_out[7:0]),
    .pix_in_data        (pix_in_data[23:0]),
    .pix_in_valid       (pix_in_valid[0]),
    .pix_in_sol         (pix_in_sol[0]),
    .pix_in_eol         (pix_in_eol[0]),
    .pix_out_data       (tap_out_data[0]),
    .pix_out_valid      (tap_out_valid[0]),
    .pix_out_sol        (tap_out_sol[0]),
    .pix_out_eol        (tap_out_eol[0]),
    .cfg_coef_req       (cfg_coef_req[0]),
    .cfg_coef_write     (cfg_coef_write),
    .cfg_coef_lane      (cfg_coef_lane),
    .cfg_coef_addr      (cfg_coef_addr),
    .cfg_coef_wdata     (cfg_coef_wdata),
    .cfg_coef_half      (cfg_coef_half),
    .cfg_coef_rvalid    (cfg_coef_rvalid[0]),
    .cfg_coef_rdata     (cfg_coef_rdata[0]),
    .cfg_idle           (cfg_idle[0]),
    .trk_msg_valid      (trk_msg_valid),
    .trk_msg_phase      (trk_msg_phase[0]),
    .trk_msg_step       (trk_msg_step),
    .trk_msg_shift      (trk_msg_shift[0]),
    .trk_msg_frame      (trk_msg_frame[0]),
    .trk_msg_index      (trk_msg_index),
    .trk_msg_position   (trk_msg_position),
    .trk_msg_compare    (trk_msg_compare),
    .trk_msg_run        (trk_msg_run),
    .trk_rpt_valid      (trk_rpt_valid[0]),
    .trk_rpt_index      (trk_rpt_index[0]),
    .trk_rpt_usable     (trk_rpt_usable[0]),
    .trk_rpt_error      (trk_rpt_error[0]),
    .trk_rpt_late       (trk_rpt_late[0]),
    .trk_rpt_overlength (trk_rpt_overlength[0]),
    .trk_rpt_sad_minus  (trk_rpt_sad_minus[0]),
    .trk_rpt_sad_zero   (trk_rpt_sad_zero[0]),
    .trk_rpt_sad_plus   (trk_rpt_sad_plus[0]),
    .trk_rpt_pixels     (trk_rpt_pixels[0]),
    .trk_rpt_columns    (trk_rpt_columns[0]),
    .prof_rd_req        (prof_rd_req[0]),
    .prof_rd_addr       (prof_rd_addr),
    .prof_rd_valid      (prof_rd_valid[0]),
    .prof_rd_ok         (prof_rd_ok[0]),
    .prof_rd_data       (prof_rd_data[0])
  );

  // partition 1
  pmr_tap u_tap1 (
    .clk                (clk),
    .rst_n              (core_rst_n),
    .test_mode          (test_mode),
    .scan_en            (scan_en),
    .scan_in            (scan_in[15:8]),
    .scan_out           (scan_out[15:8]),
    .pix_in_data        (pix_in_data[47:24]),
    .pix_in_valid       (pix_in_valid[1]),
    .pix_in_sol         (pix_in_sol[1]),
    .pix_in_eol         (pix_in_eol[1]),
    .pix_out_data       (tap_out_data[1]),
    .pix_out_valid      (tap_out_valid[1]),
    .pix_out_sol        (tap_out_sol[1]),
    .pix_out_eol        (tap_out_eol[1]),
    .cfg_coef_req       (cfg_coef_req[1]),
    .cfg_coef_write     (cfg_coef_write),
    .cfg_coef_lane      (cfg_coef_lane),
    .cfg_coef_addr      (cfg_coef_addr),
    .cfg_coef_wdata     (cfg_coef_wdata),
    .cfg_coef_half      (cfg_coef_half),
    .cfg_coef_rvalid    (cfg_coef_rvalid[1]),
    .cfg_coef_rdata     (cfg_coef_rdata[1]),
    .cfg_idle           (cfg_idle[1]),
    .trk_msg_valid      (trk_msg_valid),
    .trk_msg_phase      (trk_msg_phase[1]),
    .trk_msg_step       (trk_msg_step),
    .trk_msg_shift      (trk_msg_shift[1]),
    .trk_msg_frame      (trk_msg_frame[1]),
    .trk_msg_index      (trk_msg_index),
    .trk_msg_position   (trk_msg_position),
    .trk_msg_compare    (trk_msg_compare),
    .trk_msg_run        (trk_msg_run),
    .trk_rpt_valid      (trk_rpt_valid[1]),
    .trk_rpt_index      (trk_rpt_index[1]),
    .trk_rpt_usable     (trk_rpt_usable[1]),
    .trk_rpt_error      (trk_rpt_error[1]),
    .trk_rpt_late       (trk_rpt_late[1]),
    .trk_rpt_overlength (trk_rpt_overlength[1]),
    .trk_rpt_sad_minus  (trk_rpt_sad_minus[1]),
    .trk_rpt_sad_zero   (trk_rpt_sad_zero[1]),
    .trk_rpt_sad_plus   (trk_rpt_sad_plus[1]),
    .trk_rpt_pixels     (trk_rpt_pixels[1]),
    .trk_rpt_columns    (trk_rpt_columns[1]),
    .prof_rd_req        (prof_rd_req[1]),
    .prof_rd_addr       (prof_rd_addr),
    .prof_rd_valid      (prof_rd_valid[1]),
    .prof_rd_ok         (prof_rd_ok[1]),
    .prof_rd_data       (prof_rd_data[1])
  );

  // partition 2
  pmr_tap u_tap2 (
    .clk                (clk),
    .rst_n              (core_rst_n),
    .test_mode          (test_mode),
    .scan_en            (scan_en),
    .scan_in            (scan_in[23:16]),
    .scan_out           (scan_out[23:16]),
    .pix_in_data        (pix_in_data[71:48]),
    .pix_in_valid       (pix_in_valid[2]),
    .pix_in_sol         (pix_in_sol[2]),
    .pix_in_eol         (pix_in_eol[2]),
    .pix_out_data       (tap_out_data[2]),
    .pix_out_valid      (tap_out_valid[2]),
    .pix_out_sol        (tap_out_sol[2]),
    .pix_out_eol        (tap_out_eol[2]),
    .cfg_coef_req       (cfg_coef_req[2]),
    .cfg_coef_write     (cfg_coef_write),
    .cfg_coef_lane      (cfg_coef_lane),
    .cfg_coef_addr      (cfg_coef_addr),
    .cfg_coef_wdata     (cfg_coef_wdata),
    .cfg_coef_half      (cfg_coef_half),
    .cfg_coef_rvalid    (cfg_coef_rvalid[2]),
    .cfg_coef_rdata     (cfg_coef_rdata[2]),
    .cfg_idle           (cfg_idle[2]),
    .trk_msg_valid      (trk_msg_valid),
    .trk_msg_phase      (trk_msg_phase[2]),
    .trk_msg_step       (trk_msg_step),
    .trk_msg_shift      (trk_msg_shift[2]),
    .trk_msg_frame      (trk_msg_frame[2]),
    .trk_msg_index      (trk_msg_index),
    .trk_msg_position   (trk_msg_position),
    .trk_msg_compare    (trk_msg_compare),
    .trk_msg_run        (trk_msg_run),
    .trk_rpt_valid      (trk_rpt_valid[2]),
    .trk_rpt_index      (trk_rpt_index[2]),
    .trk_rpt_usable     (trk_rpt_usable[2]),
    .trk_rpt_error      (trk_rpt_error[2]),
    .trk_rpt_late       (trk_rpt_late[2]),
    .trk_rpt_overlength (trk_rpt_overlength[2]),
    .trk_rpt_sad_minus  (trk_rpt_sad_minus[2]),
    .trk_rpt_sad_zero   (trk_rpt_sad_zero[2]),
    .trk_rpt_sad_plus   (trk_rpt_sad_plus[2]),
    .trk_rpt_pixels     (trk_rpt_pixels[2]),
    .trk_rpt_columns    (trk_rpt_columns[2]),
    .prof_rd_req        (prof_rd_req[2]),
    .prof_rd_addr       (prof_rd_addr),
    .prof_rd_valid      (prof_rd_valid[2]),
    .prof_rd_ok         (prof_rd_ok[2]),
    .prof_rd_data       (prof_rd_data[2])
  );

  // partition 3
  pmr_tap u_tap3 (
    .clk                (clk),
    .rst_n              (core_rst_n),
    .test_mode          (test_mode),
    .scan_en            (scan_en),
    .scan_in            (scan_in[31:24]),
    .scan_out           (scan_out[31:24]),
    .pix_in_data        (pix_in_data[95:72]),
    .pix_in_valid       (pix_in_valid[3]),
    .pix_in_sol         (pix_in_sol[3]),
    .pix_in_eol         (pix_in_eol[3]),
    .pix_out_data       (tap_out_data[3]),
    .pix_out_valid      (tap_out_valid[3]),
    .pix_out_sol        (tap_out_sol[3]),
    .pix_out_eol        (tap_out_eol[3]),
    .cfg_coef_req       (cfg_coef_req[3]),
    .cfg_coef_write     (cfg_coef_write),
    .cfg_coef_lane      (cfg_coef_lane),
    .cfg_coef_addr      (cfg_coef_addr),
    .cfg_coef_wdata     (cfg_coef_wdata),
    .cfg_coef_half      (cfg_coef_half),
    .cfg_coef_rvalid    (cfg_coef_rvalid[3]),
    .cfg_coef_rdata     (cfg_coef_rdata[3]),
    .cfg_idle           (cfg_idle[3]),
    .trk_msg_valid      (trk_msg_valid),
    .trk_msg_phase      (trk_msg_phase[3]),
    .trk_msg_step       (trk_msg_step),
    .trk_msg_shift      (trk_msg_shift[3]),
    .trk_msg_frame      (trk_msg_frame[3]),
    .trk_msg_index      (trk_msg_index),
    .trk_msg_position   (trk_msg_position),
    .trk_msg_compare    (trk_msg_compare),
    .trk_msg_run        (trk_msg_run),
    .trk_rpt_valid      (trk_rpt_valid[3]),
    .trk_rpt_index      (trk_rpt_index[3]),
    .trk_rpt_usable     (trk_rpt_usable[3]),
    .trk_rpt_error      (trk_rpt_error[3]),
    .trk_rpt_late       (trk_rpt_late[3]),
    .trk_rpt_overlength (trk_rpt_overlength[3]),
    .trk_rpt_sad_minus  (trk_rpt_sad_minus[3]),
    .trk_rpt_sad_zero   (trk_rpt_sad_zero[3]),
    .trk_rpt_sad_plus   (trk_rpt_sad_plus[3]),
    .trk_rpt_pixels     (trk_rpt_pixels[3]),
    .trk_rpt_columns    (trk_rpt_columns[3]),
    .prof_rd_req        (prof_rd_req[3]),
    .prof_rd_addr       (prof_rd_addr),
    .prof_rd_valid      (prof_rd_valid[3]),
    .prof_rd_ok         (prof_rd_ok[3]),
    .prof_rd_data       (prof_rd_data[3])
  );

  // the top's own chains are inserted by the flow
  logic [7:0] unused_scan_in;

  assign unused_scan_in = scan_in[39:32];
  assign scan_out[39:32] = 8'd0;

  // register port and configuration bus
  assign event_set = loop_events | pitch_events;

  axi_regs u_axi_regs (
    .s_axi_aclk         (s_axi_aclk),
    .axi_rst_n          (axi_rst_n),
    .test_mode          (test_mode),
    .s_axi_awaddr       (s_axi_awaddr),
    .s_axi_awvalid      (s_axi_awvalid),
    .s_axi_awready      (s_axi_awready),
    .s_axi_wdata        (s_axi_wdata),
    .s_axi_wstrb        (s_axi_wstrb),
    .s_axi_wvalid       (s_axi_wvalid),
    .s_axi_wready       (s_axi_wready),
    .s_axi_bresp        (s_axi_bresp),
    .s_axi_bvalid       (s_axi_bvalid),
    .s_axi_bready       (s_axi_bready),
    .s_axi_araddr       (s_axi_araddr),
    .s_axi_arvalid      (s_axi_arvalid),
    .s_axi_arready      (s_axi_arready),
    .s_axi_rdata        (s_axi_rdata),
    .s_axi_rresp        (s_axi_rresp),
    .s_axi_rvalid       (s_axi_rvalid),
    .s_axi_rready       (s_axi_rready),
    .cfg_run            (cfg_run),
    .cfg_track_en       (cfg_track_en),
    .cfg_pitch_en       (cfg_pitch_en),
    .cfg_step           (cfg_step),
    .cfg_line_length    (cfg_line_length),
    .cfg_kp             (cfg_kp),
    .cfg_ki             (cfg_ki),
    .cfg_pitch_target   (cfg_pitch_target),
    .cfg_bin_base       (cfg_bin_base),
    .axi_phase          (axi_phase),
    .step_write_valid   (step_write_valid),
    .events_clear_valid (events_clear_valid),
    .events_clear_mask  (events_clear_mask),
    .coef_request_valid (coef_request_valid),
    .coef_write         (coef_write),
    .coef_broadcast     (coef_broadcast),
    .coef_tap           (coef_tap),
    .coef_lane          (coef_lane),
    .coef_addr          (coef_addr),
    .coef_half          (coef_half),
    .coef_wdata         (coef_wdata),
    .core_ready         (core_ready),
    .coef_done          (coef_done),
    .coef_rdata         (coef_rdata),
    .events             (events),
    .tap_idle           (tap_idle),
    .status_step        (status_step),
    .status_phase       (status_phase),
    .status_index       (status_index),
    .status_position    (status_position),
    .status_sad_minus   (status_sad_minus),
    .status_sad_zero    (status_sad_zero),
    .status_sad_plus    (status_sad_plus),
    .status_offset      (status_offset),
    .status_pitch       (status_pitch),
    .status_pitch_hold  (status_pitch_hold),
    .status_pixels      (status_pixels),
    .status_columns     (status_columns)
  );

  pmr_cfg_bus u_cfg_bus (
    .clk                (clk),
    .rst_n              (core_rst_n),
    .rst_early_n        (core_rst_early_n),
    .test_mode          (test_mode),
    .axi_phase          (axi_phase),
    .step_write_valid   (step_write_valid),
    .events_clear_valid (events_clear_valid),
    .events_clear_mask  (events_clear_mask),
    .coef_request_valid (coef_request_valid),
    .coef_write         (coef_write),
    .coef_broadcast     (coef_broadcast),
    .coef_tap           (coef_tap),
    .coef_lane          (coef_lane),
    .coef_addr          (coef_addr),
    .coef_half          (coef_half),
    .coef_wdata         (coef_wdata),
    .step_written       (step_written),
    .core_ready         (core_ready),
    .coef_done          (coef_done),
    .coef_rdata         (coef_rdata),
    .events             (events),
    .tap_idle           (tap_idle),
    .event_set          (event_set),
    .cfg_coef_req       (cfg_coef_req),
    .cfg_coef_write     (cfg_coef_write),
    .cfg_coef_lane      (cfg_coef_lane),
    .cfg_coef_addr      (cfg_coef_addr),
    .cfg_coef_wdata     (cfg_coef_wdata),
    .cfg_coef_half      (cfg_coef_half),
    .cfg_coef_rvalid    (cfg_coef_rvalid),
    .cfg_coef_rdata     (cfg_coef_rdata),
    .cfg_idle           (cfg_idle)
  );

  // tracking loop
  track_loop u_track_loop (
    .clk                (clk),
    .rst_n              (core_rst_n),
    .test_mode          (test_mode),
    .cfg_run            (cfg_run),
    .cfg_track_en       (cfg_track_en),
    .cfg_step           (cfg_step),
    .cfg_step_written   (step_written),
    .cfg_line_length    (cfg_line_length),
    .cfg_kp             (cfg_kp),
    .cfg_ki             (cfg_ki),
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
    .trk_msg_valid      (trk_msg_valid),
    .trk_msg_phase      (trk_msg_phase),
    .trk_msg_step       (trk_msg_step),
    .trk_msg_shift      (trk_msg_shift),
    .trk_msg_frame      (trk_msg_frame),
    .trk_msg_index      (trk_msg_index),
    .trk_msg_position   (trk_msg_position),
    .trk_msg_compare    (trk_msg_compare),
    .trk_msg_run        (trk_msg_run),
    .msg_column         (msg_column),
    .est_step_valid     (est_step_valid),
    .est_step           (est_step),
    .est_ready          (est_ready),
    .status_step        (status_step),
    .status_phase       (status_phase),
    .status_index       (status_index),
    .status_position    (status_position),
    .status_sad_minus   (status_sad_minus),
    .status_sad_zero    (status_sad_zero),
    .status_sad_plus    (status_sad_plus),
    .status_offset      (status_offset),
    .status_pixels      (status_pixels),
    .status_columns     (status_columns),
    .loop_events        (loop_events)
  );

  // pitch estimator
  pitch_est u_pitch_est (
    .clk                (clk),
    .rst_n              (core_rst_n),
    .test_mode          (test_mode),
    .cfg_pitch_en       (cfg_pitch_en),
    .cfg_pitch_target   (cfg_pitch_target),
    .cfg_bin_base       (cfg_bin_base),
    .trk_msg_valid      (trk_msg_valid),
    .trk_msg_step       (trk_msg_step),
    .trk_msg_position   (trk_msg_position),
    .msg_column         (msg_column),
    .prof_rd_req        (prof_rd_req),
    .prof_rd_addr       (prof_rd_addr),
    .prof_rd_valid      (prof_rd_valid),
    .prof_rd_ok         (prof_rd_ok),
    .prof_rd_data       (prof_rd_data),
    .est_step_valid     (est_step_valid),
    .est_step           (est_step),
    .est_ready          (est_ready),
    .status_pitch       (status_pitch),
    .status_pitch_hold  (status_pitch_hold),
    .pitch_events       (pitch_events)
  );

  // output merge
  out_merge u_out_merge (
    .clk                (clk),
    .rst_n              (core_rst_n),
    .tap_data           (tap_out_data),
    .tap_valid          (tap_out_valid),
    .tap_sol            (tap_out_sol),
    .tap_eol            (tap_out_eol),
    .pix_out_data       (pix_out_data),
    .pix_out_valid      (pix_out_valid),
    .pix_out_sol        (pix_out_sol),
    .pix_out_eol        (pix_out_eol)
  );

endmodule
