module track_loop (
  input  logic                  clk,
  input  logic                  rst_n,

  // configuration
  input  logic                  cfg_run,
  input  logic                  cfg_track_en,
  input  logic [23:0]           cfg_step,
  input  logic [11:0]           cfg_line_length,
  input  logic [7:0]            cfg_kp,
  input  logic [7:0]            cfg_ki,

  // line reports, from the partition output registers
  input  logic [3:0]            trk_rpt_valid,
  input  logic [3:0][7:0]       trk_rpt_index,
  input  logic [3:0]            trk_rpt_usable,
  input  logic [3:0]            trk_rpt_error,
  input  logic [3:0]            trk_rpt_late,
  input  logic [3:0]            trk_rpt_overlength,
  input  logic [3:0][23:0]      trk_rpt_sad_minus,
  input  logic [3:0][23:0]      trk_rpt_sad_zero,
  input  logic [3:0][23:0]      trk_rpt_sad_plus,
  input  logic [3:0][11:0]      trk_rpt_pixels,
  input  logic [3:0][11:0]      trk_rpt_columns,

  // line message, one valid cycle, fields held until the next message
  output logic                  trk_msg_valid,
  output logic [3:0][23:0]      trk_msg_phase,
  output logic [23:0]           trk_msg_step,
  output logic [3:0][1:0]       trk_msg_shift,
  output logic [3:0][5:0]       trk_msg_frame,
  output logic [7:0]            trk_msg_index,
  output logic [4:0]            trk_msg_position,
  output logic                  trk_msg_compare,
  output logic                  trk_msg_run,
  output logic [3:0][13:0]      msg_column,

  // pitch estimator
  input  logic                  est_step_valid,
  input  logic [23:0]           est_step,
  input  logic                  est_ready,

  // status
  output logic [23:0]           status_step,
  output logic [23:0]           status_phase,
  output logic [7:0]            status_index,
  output logic [4:0]            status_position,
  output logic [25:0]           status_sad_minus,
  output logic [25:0]           status_sad_zero,
  output logic [25:0]           status_sad_plus,
  output logic [8:0]            status_offset,
  output logic [3:0][11:0]      status_pixels,
  output logic [3:0][11:0]      status_columns,

  // event strobes, bit numbers of the EVENTS register
  output logic [10:0]           loop_events
);

endmodule
