module pitch_est (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  test_mode,

  // configuration
  input  logic                  cfg_pitch_en,
  input  logic [4:0]            cfg_pitch_target,
  input  logic [9:0]            cfg_bin_base,

  // line message from the tracking loop
  input  logic                  trk_msg_valid,
  input  logic [23:0]           trk_msg_step,
  input  logic [4:0]            trk_msg_position,
  input  logic [3:0][13:0]      msg_column,

  // profile readout, from and to the partition registers
  output logic [3:0]            prof_rd_req,
  output logic [8:0]            prof_rd_addr,
  input  logic [3:0]            prof_rd_valid,
  input  logic [3:0]            prof_rd_ok,
  input  logic [3:0][31:0]      prof_rd_data,

  // step update to the tracking loop
  output logic                  est_step_valid,
  output logic [23:0]           est_step,
  output logic                  est_ready,

  // status
  output logic [17:0]           status_pitch,
  output logic                  status_pitch_hold,

  // event strobes, bit numbers of the EVENTS register
  output logic [10:0]           pitch_events
);

endmodule
