`timescale 1ns/1ps

module four_state_tb;

  localparam real PERIOD_NS = 8.695;
  localparam int POWER_UP_CYCLES = 6;
  localparam int RESET_HOLD_CYCLES = 2;
  localparam int CORE_RESET_EDGES = 4;
  localparam int AXI_RESET_EDGES = 2;
  localparam int SETTLE_CYCLES = 100;
  localparam int LINES = 20;
  localparam int PAIRS = 32;
  localparam int LINE_PERIOD = 600;
  localparam int DRAIN_CYCLES = 400;
  localparam int AXI_TIMEOUT = 64;
  localparam int PRINT_LIMIT = 20;

  // register map
  localparam logic [15:0] REG_CTRL = 16'h0004;
  localparam logic [15:0] REG_STATUS = 16'h0008;
  localparam logic [15:0] REG_EVENTS = 16'h000C;
  localparam logic [15:0] REG_LINE_LENGTH = 16'h0014;
  localparam logic [15:0] REG_PITCH = 16'h0040;
  localparam logic [15:0] COEF_ALL = 16'hC000;
  localparam logic [1:0] OKAY = 2'b00;

  logic clk;
  logic rst_n;
  logic s_axi_aclk;
  logic s_axi_aresetn;
  logic test_mode;
  logic scan_en;
  logic [39:0] scan_in;
  logic [39:0] scan_out;
  logic [95:0] pix_in_data;
  logic [3:0] pix_in_valid;
  logic [3:0] pix_in_sol;
  logic [3:0] pix_in_eol;
  logic [127:0] pix_out_data;
  logic [7:0] pix_out_valid;
  logic [3:0] pix_out_sol;
  logic [3:0] pix_out_eol;
  logic [15:0] s_axi_awaddr;
  logic s_axi_awvalid;
  logic s_axi_awready;
  logic [31:0] s_axi_wdata;
  logic [3:0] s_axi_wstrb;
  logic s_axi_wvalid;
  logic s_axi_wready;
  logic [1:0] s_axi_bresp;
  logic s_axi_bvalid;
  logic s_axi_bready;
  logic [15:0] s_axi_araddr;
  logic s_axi_arvalid;
  logic s_axi_arready;
  logic [31:0] s_axi_rdata;
  logic [1:0] s_axi_rresp;
  logic s_axi_rvalid;
  logic s_axi_rready;

  pmr_top dut (
    .clk(clk),
    .rst_n(rst_n),
    .s_axi_aclk(s_axi_aclk),
    .s_axi_aresetn(s_axi_aresetn),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .pix_in_data(pix_in_data),
    .pix_in_valid(pix_in_valid),
    .pix_in_sol(pix_in_sol),
    .pix_in_eol(pix_in_eol),
    .pix_out_data(pix_out_data),
    .pix_out_valid(pix_out_valid),
    .pix_out_sol(pix_out_sol),
    .pix_out_eol(pix_out_eol),
    .s_axi_awaddr(s_axi_awaddr),
    .s_axi_awvalid(s_axi_awvalid),
    .s_axi_awready(s_axi_awready),
    .s_axi_wdata(s_axi_wdata),
    .s_axi_wstrb(s_axi_wstrb),
    .s_axi_wvalid(s_axi_wvalid),
    .s_axi_wready(s_axi_wready),
    .s_axi_bresp(s_axi_bresp),
    .s_axi_bvalid(s_axi_bvalid),
    .s_axi_bready(s_axi_bready),
    .s_axi_araddr(s_axi_araddr),
    .s_axi_arvalid(s_axi_arvalid),
    .s_axi_arready(s_axi_arready),
    .s_axi_rdata(s_axi_rdata),
    .s_axi_rresp(s_axi_rresp),
    .s_axi_rvalid(s_axi_rvalid),
    .s_axi_rready(s_axi_rready)
  );

  int cycle;
  int errors;
  bit core_checking;
  bit axi_checking;
  int outputs_seen [4];
  int lines_seen [4];
  int starts_seen [4];
  int reads_checked;

  // Icarus 13 finds $isunknown of a concatenation true even when every bit is known,
  // so a reduction is used instead
  function automatic bit unknown(logic [127:0] value);
    return (^value) === 1'bx;
  endfunction

  task automatic fail(string message);
    errors++;
    if (errors <= PRINT_LIMIT)
      $display("ERROR cycle %0d: %s", cycle, message);
  endtask

  // clocks, the AXI clock rising with every other core edge

  initial begin
    clk = 1'b0;
    s_axi_aclk = 1'b0;
    forever begin
      #(PERIOD_NS / 2.0);
      clk = 1'b1;
      s_axi_aclk = ~s_axi_aclk;
      #(PERIOD_NS / 2.0);
      clk = 1'b0;
    end
  end

  // output checks of each domain, from the first cycle in which its reset has acted

  always @(negedge clk) begin
    cycle++;
    if (axi_checking) begin
      if (unknown({s_axi_awready, s_axi_wready, s_axi_arready, s_axi_bvalid, s_axi_rvalid}))
        fail($sformatf("AXI handshake unknown: awready %b wready %b arready %b bvalid %b rvalid %b",
                       s_axi_awready, s_axi_wready, s_axi_arready, s_axi_bvalid, s_axi_rvalid));
      if (unknown({s_axi_bresp, s_axi_rresp}))
        fail($sformatf("AXI response unknown: bresp %b rresp %b", s_axi_bresp, s_axi_rresp));
      if (s_axi_rvalid === 1'b1 && unknown(s_axi_rdata))
        fail($sformatf("read data unknown while valid: %h", s_axi_rdata));
    end
    if (core_checking) begin
      if (unknown(pix_out_valid) || unknown(pix_out_sol) || unknown(pix_out_eol))
        fail($sformatf("pixel output control unknown: valid %b sol %b eol %b", pix_out_valid, pix_out_sol,
                       pix_out_eol));
      if (unknown(scan_out))
        fail($sformatf("scan_out unknown: %h", scan_out));
      for (int slot = 0; slot < 8; slot++) begin
        if (pix_out_valid[slot] === 1'b1 && unknown(pix_out_data[16 * slot +: 16]))
          fail($sformatf("slot %0d unknown while valid: %h", slot, pix_out_data[16 * slot +: 16]));
        if (pix_out_valid[slot] === 1'b1)
          outputs_seen[slot / 2]++;
      end
      for (int t = 0; t < 4; t++) begin
        if (pix_out_sol[t] === 1'b1)
          starts_seen[t]++;
        if (pix_out_eol[t] === 1'b1)
          lines_seen[t]++;
      end
    end
  end

  // resets

  task automatic wait_core(int cycles);
    repeat (cycles) @(negedge clk);
  endtask

  // Both resets fall together and are held for the shortest time allowed, two cycles of
  // each clock. The core reset acts four clk edges after it falls and the AXI reset two
  // s_axi_aclk edges after, and each domain's outputs are checked from there on, also
  // while the reset is still low.
  task automatic power_up();
    rst_n = 1'b1;
    s_axi_aresetn = 1'b1;
    wait_core(POWER_UP_CYCLES);
    while (s_axi_aclk !== 1'b1)
      @(negedge clk);
    rst_n = 1'b0;
    s_axi_aresetn = 1'b0;
    fork
      begin
        repeat (RESET_HOLD_CYCLES) @(posedge clk);
        @(negedge clk);
        rst_n = 1'b1;
      end
      begin
        repeat (CORE_RESET_EDGES) @(posedge clk);
        core_checking = 1'b1;
        $display("core outputs checked from cycle %0d", cycle + 1);
      end
      begin
        repeat (RESET_HOLD_CYCLES) @(posedge s_axi_aclk);
        @(negedge clk);
        s_axi_aresetn = 1'b1;
      end
      begin
        repeat (AXI_RESET_EDGES) @(posedge s_axi_aclk);
        axi_checking = 1'b1;
        $display("AXI outputs checked from cycle %0d", cycle + 1);
      end
    join
  endtask

  // AXI master, driven just after an AXI edge and sampled just before the next one

  task automatic drive_point();
    do
      @(negedge clk);
    while (s_axi_aclk !== 1'b1);
  endtask

  task automatic sample_point();
    do
      @(negedge clk);
    while (s_axi_aclk !== 1'b0);
  endtask

  task automatic axi_write(logic [15:0] addr, logic [31:0] data, output logic [1:0] resp);
    int waited;
    drive_point();
    s_axi_awaddr = addr;
    s_axi_wdata = data;
    s_axi_wstrb = 4'hF;
    s_axi_awvalid = 1'b1;
    s_axi_wvalid = 1'b1;
    waited = 0;
    do begin
      sample_point();
      waited++;
    end while (!(s_axi_awready === 1'b1 && s_axi_wready === 1'b1) && waited < AXI_TIMEOUT);
    drive_point();
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
    resp = 2'bxx;
    if (waited >= AXI_TIMEOUT) begin
      fail($sformatf("write %04h not accepted", addr));
      return;
    end
    waited = 0;
    while (waited < AXI_TIMEOUT) begin
      sample_point();
      waited++;
      if (s_axi_bvalid === 1'b1) begin
        resp = s_axi_bresp;
        return;
      end
    end
    fail($sformatf("write %04h not answered", addr));
  endtask

  task automatic axi_read(logic [15:0] addr, output logic [31:0] data, output logic [1:0] resp);
    int waited;
    drive_point();
    s_axi_araddr = addr;
    s_axi_arvalid = 1'b1;
    waited = 0;
    do begin
      sample_point();
      waited++;
    end while (s_axi_arready !== 1'b1 && waited < AXI_TIMEOUT);
    drive_point();
    s_axi_arvalid = 1'b0;
    data = 'x;
    resp = 2'bxx;
    if (waited >= AXI_TIMEOUT) begin
      fail($sformatf("read %04h not accepted", addr));
      return;
    end
    waited = 0;
    while (waited < AXI_TIMEOUT) begin
      sample_point();
      waited++;
      if (s_axi_rvalid === 1'b1) begin
        data = s_axi_rdata;
        resp = s_axi_rresp;
        reads_checked++;
        return;
      end
    end
    fail($sformatf("read %04h not answered", addr));
  endtask

  task automatic write_okay(logic [15:0] addr, logic [31:0] data);
    logic [1:0] resp;
    axi_write(addr, data, resp);
    if (resp !== OKAY)
      fail($sformatf("write %04h data %08h answered %b", addr, data, resp));
  endtask

  task automatic read_known(logic [15:0] addr, output logic [31:0] data);
    logic [1:0] resp;
    axi_read(addr, data, resp);
    if (resp !== OKAY || unknown(data))
      fail($sformatf("read %04h: %h, response %b", addr, data, resp));
  endtask

  // every phase of both lanes gets 0.25 in each tap field, unity gain at four taps
  task automatic load_coefficients();
    logic [63:0] word;
    word = '0;
    for (int k = 0; k < 6; k++)
      word[10 * k +: 10] = 10'h040;
    for (int lane = 0; lane < 2; lane++) begin
      for (int phase = 0; phase < 256; phase++) begin
        write_okay(COEF_ALL + 16'(lane * 16'h800 + phase * 8), word[31:0]);
        write_okay(COEF_ALL + 16'(lane * 16'h800 + phase * 8 + 4), word[63:32]);
      end
    end
  endtask

  // pixel lines, one driver per tap

  logic [23:0] tap_data [4];
  logic [3:0] tap_valid;
  logic [3:0] tap_sol;
  logic [3:0] tap_eol;

  always_comb begin
    for (int t = 0; t < 4; t++)
      pix_in_data[24 * t +: 24] = tap_data[t];
    pix_in_valid = tap_valid;
    pix_in_sol = tap_sol;
    pix_in_eol = tap_eol;
  end

  task automatic drive_lines(int t);
    int seed;
    seed = 17 + 101 * t;
    wait_core(2 * t);
    for (int line = 0; line < LINES; line++) begin
      for (int pair = 0; pair < PAIRS; pair++) begin
        @(negedge clk);
        seed = seed * 1103515245 + 12345;
        tap_data[t] = 24'(seed >>> 6);
        tap_valid[t] = 1'b1;
        tap_sol[t] = pair == 0;
        tap_eol[t] = pair == PAIRS - 1;
      end
      @(negedge clk);
      tap_data[t] = '0;
      tap_valid[t] = 1'b0;
      tap_sol[t] = 1'b0;
      tap_eol[t] = 1'b0;
      wait_core(LINE_PERIOD - PAIRS - 1);
    end
  endtask

  initial begin
    logic [31:0] value;

    cycle = 0;
    errors = 0;
    core_checking = 1'b0;
    axi_checking = 1'b0;
    reads_checked = 0;
    for (int t = 0; t < 4; t++) begin
      outputs_seen[t] = 0;
      lines_seen[t] = 0;
      starts_seen[t] = 0;
      tap_data[t] = '0;
    end
    tap_valid = '0;
    tap_sol = '0;
    tap_eol = '0;
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    s_axi_awaddr = '0;
    s_axi_awvalid = 1'b0;
    s_axi_wdata = '0;
    s_axi_wstrb = '0;
    s_axi_wvalid = 1'b0;
    s_axi_bready = 1'b1;
    s_axi_araddr = '0;
    s_axi_arvalid = 1'b0;
    s_axi_rready = 1'b1;

    power_up();
    wait_core(SETTLE_CYCLES);

    // coefficients while every tap is idle, then the line length and the run bit
    read_known(REG_STATUS, value);
    if (value[4] !== 1'b1)
      fail($sformatf("taps not idle after reset: STATUS %08h", value));
    load_coefficients();
    $display("coefficients written at cycle %0d", cycle);
    write_okay(REG_LINE_LENGTH, 32'(2 * PAIRS));
    write_okay(REG_CTRL, 32'h7);
    wait_core(SETTLE_CYCLES);

    fork
      drive_lines(0);
      drive_lines(1);
      drive_lines(2);
      drive_lines(3);
    join
    wait_core(DRAIN_CYCLES);

    // the registers that the unwritten banks feed
    for (int addr = 'h00; addr <= 'h5C; addr += 4) begin
      if (addr == 'h44 || addr == 'h48 || addr == 'h4C)
        continue;
      read_known(16'(addr), value);
    end
    read_known(REG_EVENTS, value);
    $display("EVENTS %08h", value);
    read_known(REG_PITCH, value);
    $display("PITCH %08h", value);

    for (int t = 0; t < 4; t++) begin
      $display("tap %0d: %0d lines, %0d outputs", t, lines_seen[t], outputs_seen[t]);
      if (lines_seen[t] != LINES || starts_seen[t] != LINES)
        fail($sformatf("tap %0d: %0d line starts and %0d line ends at the output, %0d lines sent", t,
                       starts_seen[t], lines_seen[t], LINES));
      if (outputs_seen[t] == 0)
        fail($sformatf("tap %0d gave no output", t));
    end
    $display("four-state: %0d cycles, %0d register reads, %0d errors", cycle, reads_checked, errors);
    if (errors == 0)
      $display("FOUR-STATE PASS");
    else
      $display("FOUR-STATE FAIL");
    $finish;
  end

endmodule
