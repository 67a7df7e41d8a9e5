module axi_regs (
  input  logic                 s_axi_aclk,
  input  logic                 axi_rst_n,
  input  logic                 test_mode,

  // register port
  input  logic [15:0]          s_axi_awaddr,
  input  logic                 s_axi_awvalid,
  output logic                 s_axi_awready,
  input  logic [31:0]          s_axi_wdata,
  input  logic [3:0]           s_axi_wstrb,
  input  logic                 s_axi_wvalid,
  output logic                 s_axi_wready,
  output logic [1:0]           s_axi_bresp,
  output logic                 s_axi_bvalid,
  input  logic                 s_axi_bready,
  input  logic [15:0]          s_axi_araddr,
  input  logic                 s_axi_arvalid,
  output logic                 s_axi_arready,
  output logic [31:0]          s_axi_rdata,
  output logic [1:0]           s_axi_rresp,
  output logic                 s_axi_rvalid,
  input  logic                 s_axi_rready,

  // configuration, read directly by the core
  output logic                 cfg_run,
  output logic                 cfg_track_en,
  output logic                 cfg_pitch_en,
  output logic [23:0]          cfg_step,
  output logic [11:0]          cfg_line_length,
  output logic [7:0]           cfg_kp,
  output logic [7:0]           cfg_ki,
  output logic [4:0]           cfg_pitch_target,
  output logic [9:0]           cfg_bin_base,

  // commands, each valid for one AXI cycle
  output logic                 axi_phase,
  output logic                 events_clear_valid,
  output logic                 step_write_valid,
  output logic [10:0]          events_clear_mask,
  output logic                 coef_request_valid,
  output logic                 coef_write,
  output logic                 coef_broadcast,
  output logic [1:0]           coef_tap,
  output logic                 coef_lane,
  output logic [7:0]           coef_addr,
  output logic                 coef_half,
  output logic [63:0]          coef_wdata,

  // core domain state
  input  logic                 core_ready,
  input  logic                 coef_done,
  input  logic [31:0]          coef_rdata,
  input  logic [10:0]          events,
  input  logic [3:0]           tap_idle,
  input  logic [23:0]          status_step,
  input  logic [23:0]          status_phase,
  input  logic [7:0]           status_index,
  input  logic [4:0]           status_position,
  input  logic [25:0]          status_sad_minus,
  input  logic [25:0]          status_sad_zero,
  input  logic [25:0]          status_sad_plus,
  input  logic [8:0]           status_offset,
  input  logic [17:0]          status_pitch,
  input  logic                 status_pitch_hold,
  input  logic [3:0][11:0]     status_pixels,
  input  logic [3:0][11:0]     status_columns
);

  localparam logic [31:0] BLOCK_ID = 32'h504D_5203;
  localparam logic [1:0] RESPONSE_OKAY = 2'b00;
  localparam logic [1:0] RESPONSE_SLVERR = 2'b10;

  // register word indices
  localparam logic [4:0] INDEX_ID = 5'h00;
  localparam logic [4:0] INDEX_CTRL = 5'h01;
  localparam logic [4:0] INDEX_STATUS = 5'h02;
  localparam logic [4:0] INDEX_EVENTS = 5'h03;
  localparam logic [4:0] INDEX_STEP = 5'h04;
  localparam logic [4:0] INDEX_LINE_LENGTH = 5'h05;
  localparam logic [4:0] INDEX_LOOP_GAIN = 5'h06;
  localparam logic [4:0] INDEX_PITCH_TARGET = 5'h07;
  localparam logic [4:0] INDEX_BIN_BASE = 5'h08;
  localparam logic [4:0] INDEX_STEP_ACTIVE = 5'h09;
  localparam logic [4:0] INDEX_PHASE = 5'h0A;
  localparam logic [4:0] INDEX_LINE = 5'h0B;
  localparam logic [4:0] INDEX_SAD_MINUS = 5'h0C;
  localparam logic [4:0] INDEX_SAD_ZERO = 5'h0D;
  localparam logic [4:0] INDEX_SAD_PLUS = 5'h0E;
  localparam logic [4:0] INDEX_OFFSET = 5'h0F;
  localparam logic [4:0] INDEX_PITCH = 5'h10;
  localparam logic [4:0] INDEX_TAP_LINE = 5'h14;

  typedef enum logic [2:0] {
    STATE_IDLE,
    STATE_READ_ACCEPT,
    STATE_WRITE_ACCEPT,
    STATE_EXECUTE,
    STATE_COEF_WAIT,
    STATE_READ_RESPONSE,
    STATE_WRITE_RESPONSE
  } state_t;

  state_t state;

  // accepted transfer
  logic        read_accept;
  logic        write_accept;
  logic        transfer_accept;
  logic        transfer_clk;
  logic [15:0] transfer_addr;
  logic [31:0] transfer_data;
  logic        transfer_write;
  logic        transfer_full_strobe;

  assign read_accept = state == STATE_READ_ACCEPT && s_axi_arvalid;
  assign write_accept = state == STATE_WRITE_ACCEPT && s_axi_awvalid && s_axi_wvalid;
  assign transfer_accept = read_accept || write_accept;

  pmr_clock_gate u_transfer_gate (
    .clk         (s_axi_aclk),
    .enable      (transfer_accept),
    .test_enable (test_mode),
    .clk_gated   (transfer_clk)
  );

  always_ff @(posedge transfer_clk or negedge axi_rst_n) begin
    if (!axi_rst_n) begin
      transfer_addr <= '0;
      transfer_data <= '0;
      transfer_write <= 1'b0;
      transfer_full_strobe <= 1'b0;
    end else begin
      transfer_addr <= write_accept ? s_axi_awaddr : s_axi_araddr;
      transfer_data <= s_axi_wdata;
      transfer_write <= write_accept;
      transfer_full_strobe <= s_axi_wstrb == 4'b1111;
    end
  end

  // address decode
  logic       aligned;
  logic [4:0] register_index;
  logic       register_space;
  logic       register_mapped;
  logic       coef_space;
  logic       mapped;
  logic       coef_allowed;
  logic       transfer_error;

  assign aligned = transfer_addr[1:0] == 2'b00;
  assign register_index = transfer_addr[6:2];
  assign register_space = transfer_addr[15:7] == '0;
  assign register_mapped = register_index <= INDEX_PITCH || register_index[4:2] == INDEX_TAP_LINE[4:2];
  assign coef_space = transfer_addr[15] && !(transfer_addr[14] && transfer_addr[13:12] != 2'b00);
  assign mapped = aligned && ((register_space && register_mapped) || coef_space);

  // coefficient banks are touched only while every filter is stopped
  assign coef_allowed = !cfg_run && tap_idle == 4'b1111;

  assign transfer_error = !mapped
                       || (transfer_write && !transfer_full_strobe)
                       || (coef_space && !coef_allowed)
                       || !core_ready;

  // operation of the accepted transfer
  logic execute;
  logic execute_register_write;
  logic execute_coef;
  logic staging_write;
  logic coef_issue;

  assign execute = state == STATE_EXECUTE && !transfer_error;
  assign execute_register_write = execute && transfer_write && register_space;
  assign execute_coef = execute && coef_space;
  assign staging_write = execute_coef && transfer_write && !transfer_addr[2];
  assign coef_issue = execute_coef && !staging_write;

  // a coefficient access ends when the core answers or enters reset
  logic coef_finish;

  assign coef_finish = state == STATE_COEF_WAIT && (!core_ready || coef_done);

  // slave state
  always_ff @(posedge s_axi_aclk or negedge axi_rst_n) begin
    if (!axi_rst_n) begin
      state <= STATE_IDLE;
    end else begin
      case (state)
        STATE_IDLE: begin
          if (core_ready && s_axi_arvalid) begin
            state <= STATE_READ_ACCEPT;
          end else if (core_ready && s_axi_awvalid && s_axi_wvalid) begin
            state <= STATE_WRITE_ACCEPT;
          end
        end
        STATE_READ_ACCEPT: begin
          if (read_accept) begin
            state <= STATE_EXECUTE;
          end else begin
            state <= STATE_IDLE;
          end
        end
        STATE_WRITE_ACCEPT: begin
          if (write_accept) begin
            state <= STATE_EXECUTE;
          end else begin
            state <= STATE_IDLE;
          end
        end
        STATE_EXECUTE: begin
          if (coef_issue) begin
            state <= STATE_COEF_WAIT;
          end else if (transfer_write) begin
            state <= STATE_WRITE_RESPONSE;
          end else begin
            state <= STATE_READ_RESPONSE;
          end
        end
        STATE_COEF_WAIT: begin
          if (coef_finish && transfer_write) begin
            state <= STATE_WRITE_RESPONSE;
          end else if (coef_finish) begin
            state <= STATE_READ_RESPONSE;
          end
        end
        STATE_READ_RESPONSE: begin
          if (s_axi_rready) begin
            state <= STATE_IDLE;
          end
        end
        STATE_WRITE_RESPONSE: begin
          if (s_axi_bready) begin
            state <= STATE_IDLE;
          end
        end
        default: begin
          state <= STATE_IDLE;
        end
      endcase
    end
  end

  // ready, one cycle after the request is seen
  always_ff @(posedge s_axi_aclk or negedge axi_rst_n) begin
    if (!axi_rst_n) begin
      s_axi_arready <= 1'b0;
      s_axi_awready <= 1'b0;
      s_axi_wready <= 1'b0;
    end else begin
      s_axi_arready <= state == STATE_IDLE && core_ready && s_axi_arvalid;
      s_axi_awready <= state == STATE_IDLE && core_ready && !s_axi_arvalid && s_axi_awvalid && s_axi_wvalid;
      s_axi_wready <= state == STATE_IDLE && core_ready && !s_axi_arvalid && s_axi_awvalid && s_axi_wvalid;
    end
  end

  // responses
  logic response_error;
  logic read_response_start;
  logic write_response_start;

  assign response_error = state == STATE_EXECUTE ? transfer_error : !core_ready;
  assign read_response_start = !transfer_write && ((state == STATE_EXECUTE && !coef_issue) || coef_finish);
  assign write_response_start = transfer_write && ((state == STATE_EXECUTE && !coef_issue) || coef_finish);

  always_ff @(posedge s_axi_aclk or negedge axi_rst_n) begin
    if (!axi_rst_n) begin
      s_axi_rvalid <= 1'b0;
      s_axi_rresp <= RESPONSE_OKAY;
      s_axi_bvalid <= 1'b0;
      s_axi_bresp <= RESPONSE_OKAY;
    end else begin
      if (read_response_start) begin
        s_axi_rvalid <= 1'b1;
        s_axi_rresp <= response_error ? RESPONSE_SLVERR : RESPONSE_OKAY;
      end else if (s_axi_rready) begin
        s_axi_rvalid <= 1'b0;
      end

      if (write_response_start) begin
        s_axi_bvalid <= 1'b1;
        s_axi_bresp <= response_error ? RESPONSE_SLVERR : RESPONSE_OKAY;
      end else if (s_axi_bready) begin
        s_axi_bvalid <= 1'b0;
      end
    end
  end

  // register read
  logic [7:0]  version;
  logic [1:0]  tap_select;
  logic [31:0] tap_line_value;
  logic [31:0] register_value;

  pmr_revision #(
    .VERSION (BLOCK_ID[7:0])
  ) u_revision (
    .version (version)
  );

  assign tap_select = register_index[1:0];
  assign tap_line_value = {4'd0, status_columns[tap_select], 4'd0, status_pixels[tap_select]};

  always_comb begin
    case (register_index)
      INDEX_ID: register_value = {BLOCK_ID[31:8], version};
      INDEX_CTRL: register_value = {29'd0, cfg_pitch_en, cfg_track_en, cfg_run};
      INDEX_STATUS: register_value = {26'd0, |events, &tap_idle, tap_idle};
      INDEX_EVENTS: register_value = {21'd0, events};
      INDEX_STEP: register_value = {8'd0, cfg_step};
      INDEX_LINE_LENGTH: register_value = {20'd0, cfg_line_length};
      INDEX_LOOP_GAIN: register_value = {16'd0, cfg_ki, cfg_kp};
      INDEX_PITCH_TARGET: register_value = {27'd0, cfg_pitch_target};
      INDEX_BIN_BASE: register_value = {22'd0, cfg_bin_base};
      INDEX_STEP_ACTIVE: register_value = {8'd0, status_step};
      INDEX_PHASE: register_value = {8'd0, status_phase};
      INDEX_LINE: register_value = {11'd0, status_position, 8'd0, status_index};
      INDEX_SAD_MINUS: register_value = {6'd0, status_sad_minus};
      INDEX_SAD_ZERO: register_value = {6'd0, status_sad_zero};
      INDEX_SAD_PLUS: register_value = {6'd0, status_sad_plus};
      INDEX_OFFSET: register_value = {23'd0, status_offset};
      INDEX_PITCH: register_value = {status_pitch_hold, 13'd0, status_pitch};
      INDEX_TAP_LINE,
      INDEX_TAP_LINE + 5'd1,
      INDEX_TAP_LINE + 5'd2,
      INDEX_TAP_LINE + 5'd3: register_value = tap_line_value;
      default: register_value = '0;
    endcase
  end

  // read data, loaded only with a read response
  logic read_data_clk;

  pmr_clock_gate u_read_data_gate (
    .clk         (s_axi_aclk),
    .enable      (read_response_start),
    .test_enable (test_mode),
    .clk_gated   (read_data_clk)
  );

  always_ff @(posedge read_data_clk or negedge axi_rst_n) begin
    if (!axi_rst_n) begin
      s_axi_rdata <= '0;
    end else if (response_error) begin
      s_axi_rdata <= '0;
    end else if (state == STATE_COEF_WAIT) begin
      s_axi_rdata <= coef_rdata;
    end else begin
      s_axi_rdata <= register_value;
    end
  end

  // control and gain registers
  logic control_write;
  logic pitch_target_write;

  assign control_write = execute_register_write && register_index == INDEX_CTRL;
  assign pitch_target_write = execute_register_write && register_index == INDEX_PITCH_TARGET;

  always_ff @(posedge s_axi_aclk or negedge axi_rst_n) begin
    if (!axi_rst_n) begin
      cfg_run <= 1'b0;
      cfg_track_en <= 1'b0;
      cfg_pitch_en <= 1'b0;
      cfg_pitch_target <= 5'h08;
    end else begin
      if (control_write) begin
        cfg_run <= transfer_data[0];
        cfg_track_en <= transfer_data[1];
        cfg_pitch_en <= transfer_data[2];
      end
      if (pitch_target_write) begin
        cfg_pitch_target <= transfer_data[4:0];
      end
    end
  end

  // wider registers on their own clock gates
  logic step_write;
  logic line_length_write;
  logic loop_gain_write;
  logic bin_base_write;
  logic step_clk;
  logic line_length_clk;
  logic loop_gain_clk;
  logic bin_base_clk;

  assign step_write = execute_register_write && register_index == INDEX_STEP;
  assign line_length_write = execute_register_write && register_index == INDEX_LINE_LENGTH;
  assign loop_gain_write = execute_register_write && register_index == INDEX_LOOP_GAIN;
  assign bin_base_write = execute_register_write && register_index == INDEX_BIN_BASE;

  pmr_clock_gate u_step_gate (
    .clk         (s_axi_aclk),
    .enable      (step_write),
    .test_enable (test_mode),
    .clk_gated   (step_clk)
  );

  pmr_clock_gate u_line_length_gate (
    .clk         (s_axi_aclk),
    .enable      (line_length_write),
    .test_enable (test_mode),
    .clk_gated   (line_length_clk)
  );

  pmr_clock_gate u_loop_gain_gate (
    .clk         (s_axi_aclk),
    .enable      (loop_gain_write),
    .test_enable (test_mode),
    .clk_gated   (loop_gain_clk)
  );

  pmr_clock_gate u_bin_base_gate (
    .clk         (s_axi_aclk),
    .enable      (bin_base_write),
    .test_enable (test_mode),
    .clk_gated   (bin_base_clk)
  );

  always_ff @(posedge step_clk or negedge axi_rst_n) begin
    if (!axi_rst_n) begin
      cfg_step <= 24'h60_0000;
    end else begin
      cfg_step <= transfer_data[23:0];
    end
  end

  always_ff @(posedge line_length_clk or negedge axi_rst_n) begin
    if (!axi_rst_n) begin
      cfg_line_length <= 12'h800;
    end else begin
      cfg_line_length <= transfer_data[11:0];
    end
  end

  always_ff @(posedge loop_gain_clk or negedge axi_rst_n) begin
    if (!axi_rst_n) begin
      cfg_kp <= 8'h40;
      cfg_ki <= 8'h10;
    end else begin
      cfg_kp <= transfer_data[7:0];
      cfg_ki <= transfer_data[15:8];
    end
  end

  always_ff @(posedge bin_base_clk or negedge axi_rst_n) begin
    if (!axi_rst_n) begin
      cfg_bin_base <= 10'h1FC;
    end else begin
      cfg_bin_base <= transfer_data[9:0];
    end
  end

  // coefficient staging register for the low half
  logic        staging_clk;
  logic [31:0] staging;

  pmr_clock_gate u_staging_gate (
    .clk         (s_axi_aclk),
    .enable      (staging_write),
    .test_enable (test_mode),
    .clk_gated   (staging_clk)
  );

  always_ff @(posedge staging_clk or negedge axi_rst_n) begin
    if (!axi_rst_n) begin
      staging <= '0;
    end else begin
      staging <= transfer_data;
    end
  end

  // commands to the core
  logic events_clear;

  assign events_clear = execute_register_write && register_index == INDEX_EVENTS;

  always_ff @(posedge s_axi_aclk or negedge axi_rst_n) begin
    if (!axi_rst_n) begin
      axi_phase <= 1'b0;
      events_clear_valid <= 1'b0;
      step_write_valid <= 1'b0;
      coef_request_valid <= 1'b0;
    end else begin
      axi_phase <= !axi_phase;
      events_clear_valid <= events_clear;
      step_write_valid <= step_write;
      coef_request_valid <= coef_issue;
    end
  end

  // payload held in the transfer registers until the next transfer is accepted
  assign events_clear_mask = transfer_data[10:0];
  assign coef_write = transfer_write;
  assign coef_broadcast = transfer_addr[14];
  assign coef_tap = transfer_addr[13:12];
  assign coef_lane = transfer_addr[11];
  assign coef_addr = transfer_addr[10:3];
  assign coef_half = transfer_addr[2];
  assign coef_wdata = {transfer_data, staging};

endmodule
