module pmr_cfg_bus (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 rst_early_n,
  input  logic                 test_mode,

  // commands from the AXI domain
  input  logic                 axi_phase,
  input  logic                 events_clear_valid,
  input  logic                 step_write_valid,
  input  logic [10:0]          events_clear_mask,
  input  logic                 coef_request_valid,
  input  logic                 coef_write,
  input  logic                 coef_broadcast,
  input  logic [1:0]           coef_tap,
  input  logic                 coef_lane,
  input  logic [7:0]           coef_addr,
  input  logic                 coef_half,
  input  logic [63:0]          coef_wdata,

  // state read by the AXI domain
  output logic                 core_ready,
  output logic                 step_written,
  output logic                 coef_done,
  output logic [31:0]          coef_rdata,
  output logic [10:0]          events,
  output logic [3:0]           tap_idle,

  // event strobes
  input  logic [10:0]          event_set,

  // partitions
  output logic [3:0]           cfg_coef_req,
  output logic                 cfg_coef_write,
  output logic                 cfg_coef_lane,
  output logic [7:0]           cfg_coef_addr,
  output logic [63:0]          cfg_coef_wdata,
  output logic                 cfg_coef_half,
  input  logic [3:0]           cfg_coef_rvalid,
  input  logic [3:0][31:0]     cfg_coef_rdata,
  input  logic [3:0]           cfg_idle
);

  // The AXI clock runs at half the rate, so every AXI command is seen for two core
  // cycles. It acts only in the first one, found from the AXI phase toggle.
  logic phase_last;
  logic phase_known;
  logic axi_first_half;
  logic clear_strobe;
  logic request_strobe;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase_last <= 1'b0;
      phase_known <= 1'b0;
    end else begin
      phase_last <= axi_phase;
      phase_known <= 1'b1;
    end
  end

  assign axi_first_half = phase_known && axi_phase != phase_last;
  assign clear_strobe = events_clear_valid && axi_first_half;
  assign step_written = step_write_valid && axi_first_half;
  assign request_strobe = coef_request_valid && axi_first_half;

  // The AXI side waits until the partitions have left reset too, and stops accepting
  // as soon as the early reset shows that the core is about to enter reset.
  logic [3:0] ready_delay;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ready_delay <= '0;
    end else begin
      ready_delay <= {ready_delay[2:0], 1'b1};
    end
  end

  assign core_ready = ready_delay[3] & rst_early_n;

  // sticky events, a set wins over a clear in the same cycle
  logic [10:0] events_clear;

  assign events_clear = clear_strobe ? events_clear_mask : '0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      events <= '0;
    end else begin
      events <= (events & ~events_clear) | event_set;
    end
  end

  // idle status
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tap_idle <= '0;
    end else begin
      tap_idle <= cfg_idle;
    end
  end

  // request payload
  logic       payload_clk;
  logic [3:0] request_taps;

  pmr_clock_gate u_payload_gate (
    .clk         (clk),
    .enable      (request_strobe),
    .test_enable (test_mode),
    .clk_gated   (payload_clk)
  );

  always_ff @(posedge payload_clk or negedge rst_n) begin
    if (!rst_n) begin
      request_taps <= '0;
      cfg_coef_write <= 1'b0;
      cfg_coef_lane <= 1'b0;
      cfg_coef_addr <= '0;
      cfg_coef_wdata <= '0;
      cfg_coef_half <= 1'b0;
    end else begin
      // a broadcast read answers with tap 0's word
      if (coef_broadcast) begin
        request_taps <= coef_write ? 4'b1111 : 4'b0001;
      end else begin
        request_taps <= 4'b0001 << coef_tap;
      end
      cfg_coef_write <= coef_write;
      cfg_coef_lane <= coef_lane;
      cfg_coef_addr <= coef_addr;
      cfg_coef_wdata <= coef_wdata;
      cfg_coef_half <= coef_half;
    end
  end

  // Requests go out one at a time. A read still in flight from a request that the
  // AXI side abandoned in its own reset delays the next request, and its answer is
  // dropped, so coef_done only ever reports the latest request.
  logic request_pending;
  logic read_outstanding;
  logic read_current;
  logic request_issue;
  logic read_return;

  assign request_issue = request_pending && !read_outstanding;
  assign read_return = read_outstanding && cfg_coef_rvalid != 4'b0000;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request_pending <= 1'b0;
      read_outstanding <= 1'b0;
      read_current <= 1'b0;
      coef_done <= 1'b0;
      cfg_coef_req <= '0;
    end else begin
      cfg_coef_req <= request_issue ? request_taps : 4'b0000;

      if (request_strobe) begin
        request_pending <= 1'b1;
      end else if (request_issue) begin
        request_pending <= 1'b0;
      end

      if (request_issue && !cfg_coef_write) begin
        read_outstanding <= 1'b1;
      end else if (read_return) begin
        read_outstanding <= 1'b0;
      end

      if (request_strobe) begin
        read_current <= 1'b0;
      end else if (request_issue) begin
        read_current <= !cfg_coef_write;
      end

      if (request_strobe) begin
        coef_done <= 1'b0;
      end else if (request_issue && cfg_coef_write) begin
        coef_done <= 1'b1;
      end else if (read_return && read_current) begin
        coef_done <= 1'b1;
      end
    end
  end

  // read data from the answering partition
  logic        read_data_load;
  logic        read_data_clk;
  logic [31:0] read_data;

  assign read_data_load = read_return && read_current && !request_strobe;

  always_comb begin
    read_data = '0;
    for (int tap = 0; tap < 4; tap++) begin
      if (cfg_coef_rvalid[tap]) begin
        read_data = read_data | cfg_coef_rdata[tap];
      end
    end
  end

  pmr_clock_gate u_read_data_gate (
    .clk         (clk),
    .enable      (read_data_load),
    .test_enable (test_mode),
    .clk_gated   (read_data_clk)
  );

  always_ff @(posedge read_data_clk or negedge rst_n) begin
    if (!rst_n) begin
      coef_rdata <= '0;
    end else begin
      coef_rdata <= read_data;
    end
  end

endmodule
