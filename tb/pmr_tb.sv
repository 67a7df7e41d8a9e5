`timescale 1ns/1ps

module pmr_tb;

  localparam int CMD_WORDS = 1 << 17;
  localparam int LINE_WORDS = 1 << 16;
  localparam int PIX_WORDS = 1 << 19;
  localparam int EXP_WORDS = 1 << 20;
  localparam int LINE_FIELDS = 16;
  localparam int AXI_FIELDS = 8;
  localparam int QUEUE = 16;
  localparam int SLOTS = 4;
  localparam int PAIRS = 1024;
  localparam int LATENCY_LIMIT = 16;
  localparam int MISSING_LIMIT = 64;
  localparam int LOOP_LIMIT = 40;
  localparam int AXI_TIMEOUT = 64;
  localparam int RESET_MARGIN = 4;
  localparam int READY_HOLD = 4;
  localparam int PRINT_LIMIT = 40;
  localparam int ERROR_STOP = 400;
  localparam int PROBES = 256;
  localparam int SWEEPS = 512;

  // commands
  localparam logic [7:0] OP_WAIT = 8'h01;
  localparam logic [7:0] OP_DRAIN = 8'h02;
  localparam logic [7:0] OP_LINE = 8'h03;
  localparam logic [7:0] OP_AXI = 8'h04;
  localparam logic [7:0] OP_CORE_RESET = 8'h05;
  localparam logic [7:0] OP_AXI_RESET = 8'h06;
  localparam logic [7:0] OP_SECTION = 8'h07;
  localparam logic [7:0] OP_FIGURES = 8'h08;
  localparam logic [7:0] OP_PROBES = 8'h09;
  localparam logic [7:0] OP_SWEEP = 8'h0A;
  localparam logic [7:0] OP_WAIT_TAPS = 8'h0B;
  localparam logic [7:0] OP_ALIGN = 8'h0D;
  localparam logic [7:0] OP_END = 8'h0F;

  // line descriptor fields
  localparam int LD_TAP = 0;
  localparam int LD_GAP = 1;
  localparam int LD_PAIRS = 2;
  localparam int LD_PIXELS = 3;
  localparam int LD_EXPECTED = 4;
  localparam int LD_COUNT = 5;
  localparam int LD_PHASE = 6;
  localparam int LD_STEP = 7;
  localparam int LD_LENGTH = 8;
  localparam int LD_LATE_EXPECTED = 9;
  localparam int LD_LATE_COUNT = 10;
  localparam int LD_LATE_PHASE = 11;
  localparam int LD_LONG_GAP = 12;
  localparam int LD_STRAY = 13;
  localparam int LD_PROBE = 14;
  localparam int LD_SEED = 15;

  // line flags
  localparam int LF_NO_SOL = 0;
  localparam int LF_NO_EOL = 1;
  localparam int LF_CONT = 2;
  localparam int LF_PROBE = 3;
  localparam int LF_STRAY = 4;

  // axi flags
  localparam int AF_WRITE = 0;
  localparam int AF_READ = 1;
  localparam int AF_NOWAIT = 2;
  localparam int AF_BY_PROBE = 3;
  localparam int AF_SWEEP = 4;
  localparam int AF_EITHER = 5;
  localparam int AF_FOLLOW = 6;
  localparam int AF_BY_WRITE = 7;

  // ports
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

  // case data
  logic [31:0] cmd_mem [CMD_WORDS];
  logic [31:0] line_mem [LINE_WORDS];
  logic [23:0] pix_mem [PIX_WORDS];
  logic [15:0] exp_mem [EXP_WORDS];

  string test_name;
  int taps;
  int centre;
  int max_cycles;
  int cycle;
  int errors;
  bit finished;
  bit judging;
  bit powered;

  // reset tracking
  int core_fall;
  int core_rise;
  bit core_low;
  int axi_fall;
  int axi_rise;
  bit axi_low;
  int reset_release_at;
  bit reset_pending;
  bit reset_is_core;

  // sequencer
  int pc;
  int wait_until;
  int wait_kind;
  int wait_extra;

  // tap drivers
  int drv_queue [4][QUEUE];
  int drv_post [4][QUEUE];
  int drv_head [4];
  int drv_count [4];
  bit drv_active [4];
  int drv_desc [4];
  int drv_pair [4];
  int drv_pairs [4];
  int drv_bubble [4];
  bit drv_long_done [4];
  int drv_last_eol [4];
  int drv_lfsr [4];
  int drv_slot [4];
  int drv_offset [4];
  int drv_stray_at [4];
  logic [23:0] drv_stray_data [4];
  int pair_cycle [4][SLOTS][PAIRS];
  int driven [4][SLOTS];
  int valid_cycles;

  // output checker
  int chk_desc [4][QUEUE];
  int chk_slot [4][QUEUE];
  int chk_head [4];
  int chk_count [4];
  int chk_n [4];
  int chk_alt [4];
  bit chk_ok [4];
  longint matched_pixels;
  int max_latency;
  int outputs_seen;

  // core reset effect, as the pixel outputs show it
  int drv_idle_at [4];
  int flow_count [4];
  bit flow_at_fall [4];
  int reset_seen;

  // probes and sweeps
  int probe_gap [PROBES];
  int probe_late [PROBES];
  int probe_seen [PROBES];
  int probe_total;
  int last_probe_late;
  int sweep_result [SWEEPS];
  int sweep_total;

  // axi driver
  bit axi_busy;
  bit axi_started;
  int axi_cmd;
  bit axi_do_write;
  bit axi_do_read;
  bit axi_aw_done;
  bit axi_ar_done;
  bit axi_b_done;
  bit axi_r_done;
  int axi_accept_w;
  int axi_accept_r;
  int axi_first_b;
  int axi_first_r;
  int axi_start_cycle;
  int axi_bready_wait;
  int axi_rready_wait;
  int axi_w_wait;
  int axi_ar_wait;
  logic axi_arvalid_before;
  logic [31:0] axi_rdata_seen;
  logic [1:0] axi_rresp_seen;
  logic [1:0] axi_bresp_seen;
  logic [31:0] events_seen;

  // figures
  real figure_pixels;

  // output trace with +trace, printed since the bench writes no file
  bit tracing;

  function automatic string hex32(logic [31:0] value);
    return $sformatf("%08h", value);
  endfunction

  task automatic fail(string message);
    errors++;
    if (errors <= PRINT_LIMIT)
      $display("ERROR %s cycle %0d: %s", test_name, cycle, message);
    if (errors == PRINT_LIMIT + 1)
      $display("ERROR %s: further errors are counted but not printed", test_name);
  endtask

  function automatic logic [31:0] line_field(int desc, int field);
    return line_mem[desc * LINE_FIELDS + field];
  endfunction

  function automatic logic [31:0] cmd_field(int index);
    return cmd_mem[index];
  endfunction

  // clocks

  real period_ns;
  real high_ns;
  real low_ns;

  initial begin
    clk = 1'b0;
    s_axi_aclk = 1'b0;
    period_ns = 8.695;
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 8.695;
    high_ns = period_ns / 2.0;
    low_ns = period_ns - high_ns;
    forever begin
      #(low_ns);
      clk = 1'b1;
      s_axi_aclk = ~s_axi_aclk;
      #(high_ns);
      clk = 1'b0;
    end
  end

  // reset windows

  // the core domain is in reset after edge fall + 4 up to edge rise + 4, and an
  // output registered on that reset shows one cycle later
  function automatic bit core_in_reset();
    if (cycle < core_fall + 5)
      return 1'b0;
    if (core_low)
      return 1'b1;
    return core_rise >= core_fall && cycle <= core_rise + 4;
  endfunction

  // the reset takes effect at the edge after cycle fall + 3, and the readies are sampled
  // at the AXI edge after this cycle
  function automatic bit core_ready_blocked();
    if (cycle < core_fall + 4)
      return 1'b0;
    if (core_low)
      return 1'b1;
    return core_rise >= core_fall && cycle <= core_rise + 3 + READY_HOLD;
  endfunction

  // a handshake at the AXI edge after this cycle comes after the pixel outputs showed the reset
  function automatic bit after_seen_reset();
    if (reset_seen <= core_fall || cycle < reset_seen)
      return 1'b0;
    return core_low || cycle <= core_rise + 3 + READY_HOLD;
  endfunction

  // nothing is defined before the first reset, whose fall is never at cycle 0
  function automatic bit axi_in_reset();
    if (axi_low)
      return cycle >= axi_fall + 5;
    return axi_fall > 0 && axi_rise >= axi_fall && cycle <= axi_rise + 4;
  endfunction

  // output checker

  function automatic int dependency_pair(int desc, int alt, int n);
    longint phase;
    longint step;
    longint position;
    int last;
    int pixels;
    phase = alt ? longint'(line_field(desc, LD_LATE_PHASE)) : longint'(line_field(desc, LD_PHASE));
    step = longint'(line_field(desc, LD_STEP));
    pixels = int'(line_field(desc, LD_LENGTH));
    position = phase + longint'(n) * step;
    last = int'(position >>> 22) + taps - 1 - centre;
    if (last > pixels - 1)
      last = pixels - 1;
    return last >> 1;
  endfunction

  function automatic int expected_count(int desc, int alt);
    return alt ? int'(line_field(desc, LD_LATE_COUNT)) : int'(line_field(desc, LD_COUNT));
  endfunction

  function automatic logic [15:0] expected_value(int desc, int alt, int n);
    int base;
    base = alt ? int'(line_field(desc, LD_LATE_EXPECTED)) : int'(line_field(desc, LD_EXPECTED));
    return exp_mem[base + n];
  endfunction

  task automatic retire_line(int t);
    int desc;
    desc = chk_desc[t][chk_head[t]];
    if (chk_ok[t])
      matched_pixels += longint'(line_field(desc, LD_LENGTH));
    chk_head[t] = (chk_head[t] + 1) % QUEUE;
    chk_count[t]--;
    chk_n[t] = 0;
    chk_alt[t] = -1;
    chk_ok[t] = 1'b1;
  endtask

  task automatic take_output(int t, int slot, logic [15:0] value, inout bit sol, inout bit eol);
    int desc;
    int line_slot;
    int n;
    int pair;
    int latency;
    int probe;
    logic [15:0] primary;
    logic [15:0] other;
    string note;

    outputs_seen++;
    if (chk_count[t] == 0) begin
      fail($sformatf("tap %0d slot %0d: output %04h that the model does not predict", t, 2 * t + slot, value));
      return;
    end
    desc = chk_desc[t][chk_head[t]];
    line_slot = chk_slot[t][chk_head[t]];
    n = chk_n[t];

    if (chk_alt[t] < 0) begin
      if (line_field(desc, LD_TAP)[8 + LF_PROBE]) begin
        primary = expected_value(desc, 0, 0);
        other = expected_value(desc, 1, 0);
        probe = int'(line_field(desc, LD_PROBE)) & 16'hFFFF;
        if (value === primary)
          chk_alt[t] = 0;
        else if (value === other)
          chk_alt[t] = 1;
        else
          chk_alt[t] = 0;
        if (probe < PROBES) begin
          if (chk_alt[t] == 1)
            probe_late[probe] |= 1 << t;
          probe_seen[probe] |= 1 << t;
          last_probe_late = probe_late[probe];
        end
      end else begin
        chk_alt[t] = 0;
      end
    end

    if (value !== expected_value(desc, chk_alt[t], n)) begin
      note = chk_alt[t] == 1 ? " with the late message" : "";
      fail($sformatf("tap %0d line %0d output %0d: expected %04h, got %04h%s", t, desc, n,
                     expected_value(desc, chk_alt[t], n), value, note));
      chk_ok[t] = 1'b0;
    end

    if (n == 0) begin
      if (slot != 0) begin
        fail($sformatf("tap %0d line %0d: output 0 in slot %0d", t, desc, 2 * t + 1));
        chk_ok[t] = 1'b0;
      end else begin
        sol = 1'b1;
      end
    end

    pair = dependency_pair(desc, chk_alt[t], n);
    if (pair >= driven[t][line_slot]) begin
      fail($sformatf("tap %0d line %0d output %0d appeared before input pair %0d", t, desc, n, pair));
      chk_ok[t] = 1'b0;
    end else begin
      latency = cycle - pair_cycle[t][line_slot][pair];
      if (latency > max_latency)
        max_latency = latency;
      if (latency > LATENCY_LIMIT) begin
        fail($sformatf("tap %0d line %0d output %0d: latency %0d cycles", t, desc, n, latency));
        chk_ok[t] = 1'b0;
      end
    end

    chk_n[t] = n + 1;
    if (chk_n[t] == expected_count(desc, chk_alt[t])) begin
      eol = 1'b1;
      retire_line(t);
    end
  endtask

  task automatic check_missing(int t);
    int desc;
    int line_slot;
    int pair;
    if (chk_count[t] == 0)
      return;
    desc = chk_desc[t][chk_head[t]];
    line_slot = chk_slot[t][chk_head[t]];
    pair = dependency_pair(desc, chk_alt[t] < 0 ? 0 : chk_alt[t], chk_n[t]);
    if (pair < driven[t][line_slot] && cycle - pair_cycle[t][line_slot][pair] > MISSING_LIMIT) begin
      fail($sformatf("tap %0d line %0d: output %0d of %0d missing", t, desc, chk_n[t],
                     expected_count(desc, chk_alt[t] < 0 ? 0 : chk_alt[t])));
      chk_ok[t] = 1'b0;
      retire_line(t);
    end
  endtask

  task automatic flush_checker();
    for (int t = 0; t < 4; t++) begin
      chk_head[t] = 0;
      chk_count[t] = 0;
      chk_n[t] = 0;
      chk_alt[t] = -1;
      chk_ok[t] = 1'b1;
    end
  endtask

  // a tap that has given an output in every cycle, with no gap in its input since well
  // before rst_n fell, keeps doing so until the reset takes effect. The first cycle
  // without one is where the outputs show the reset.
  task automatic watch_reset_effect();
    bit steady;
    for (int t = 0; t < 4; t++) begin
      if (cycle == core_fall + 1)
        flow_at_fall[t] = flow_count[t] >= LATENCY_LIMIT;
      steady = flow_at_fall[t] && drv_active[t] && drv_idle_at[t] < core_fall - LATENCY_LIMIT;
      if (cycle > core_fall && cycle <= core_fall + 5 && reset_seen <= core_fall && steady &&
          !pix_out_valid[2 * t]) begin
        reset_seen = cycle;
        if (cycle < core_fall + 4)
          fail($sformatf("tap %0d: no output %0d cycles after rst_n fell, before the core reset takes effect",
                         t, cycle - core_fall));
      end
      flow_count[t] = pix_out_valid[2 * t] ? flow_count[t] + 1 : 0;
    end
  endtask

  task automatic check_outputs();
    logic valid0;
    logic valid1;
    logic [15:0] data0;
    logic [15:0] data1;
    bit sol;
    bit eol;

    if (!judging)
      return;
    // a reset of one or two cycles has already risen again when it acts
    if (cycle == core_fall + 5)
      flush_checker();

    if ($isunknown(pix_out_valid) || $isunknown(pix_out_sol) || $isunknown(pix_out_eol)) begin
      fail($sformatf("unknown output control: valid %b sol %b eol %b", pix_out_valid, pix_out_sol, pix_out_eol));
      return;
    end
    watch_reset_effect();
    if (core_in_reset() && (pix_out_valid != 0 || pix_out_sol != 0 || pix_out_eol != 0))
      fail($sformatf("outputs during core reset: valid %b sol %b eol %b", pix_out_valid, pix_out_sol, pix_out_eol));

    for (int t = 0; t < 4; t++) begin
      valid0 = pix_out_valid[2 * t];
      valid1 = pix_out_valid[2 * t + 1];
      data0 = pix_out_data[32 * t +: 16];
      data1 = pix_out_data[32 * t + 16 +: 16];
      sol = 1'b0;
      eol = 1'b0;
      if (!valid0 && valid1)
        fail($sformatf("tap %0d: slot %0d valid without slot %0d", t, 2 * t + 1, 2 * t));
      if (!valid0 && data0 !== 16'h0)
        fail($sformatf("tap %0d: slot %0d carries %04h without valid", t, 2 * t, data0));
      if (!valid1 && data1 !== 16'h0)
        fail($sformatf("tap %0d: slot %0d carries %04h without valid", t, 2 * t + 1, data1));
      if (valid0)
        take_output(t, 0, data0, sol, eol);
      if (valid1)
        take_output(t, 1, data1, sol, eol);
      if (pix_out_sol[t] != sol)
        fail($sformatf("tap %0d: sol %b, expected %b", t, pix_out_sol[t], sol));
      if (pix_out_eol[t] != eol)
        fail($sformatf("tap %0d: eol %b, expected %b", t, pix_out_eol[t], eol));
      check_missing(t);
    end
  endtask

  // every output port in hex, once a cycle from the first judged cycle, for a cycle
  // compare between builds of the design. Before reset the outputs follow the random start.
  task automatic trace_outputs();
    if (!tracing || !judging)
      return;
    $display("TRACE %0d %h %h %h %h %h %h %h %h %h %h %h %h %h", cycle, scan_out, pix_out_data, pix_out_valid,
             pix_out_sol, pix_out_eol, s_axi_awready, s_axi_wready, s_axi_bresp, s_axi_bvalid, s_axi_arready,
             s_axi_rdata, s_axi_rresp, s_axi_rvalid);
  endtask

  // tap drivers

  function automatic bit drivers_idle();
    for (int t = 0; t < 4; t++)
      if (drv_active[t] || drv_count[t] != 0 || drv_stray_at[t] >= cycle)
        return 1'b0;
    return 1'b1;
  endfunction

  function automatic bit checker_empty();
    for (int t = 0; t < 4; t++)
      if (chk_count[t] != 0)
        return 1'b0;
    return 1'b1;
  endfunction

  task automatic post_line(int desc);
    int t;
    t = int'(line_field(desc, LD_TAP)) & 3;
    drv_queue[t][(drv_head[t] + drv_count[t]) % QUEUE] = desc;
    drv_post[t][(drv_head[t] + drv_count[t]) % QUEUE] = cycle;
    drv_count[t]++;
  endtask

  task automatic start_line(int t);
    int desc;
    logic [31:0] flags;
    int gap;
    int probe;
    desc = drv_queue[t][drv_head[t]];
    drv_head[t] = (drv_head[t] + 1) % QUEUE;
    drv_count[t]--;
    flags = line_field(desc, LD_TAP);
    drv_active[t] = 1'b1;
    drv_desc[t] = desc;
    drv_pair[t] = 0;
    drv_pairs[t] = int'(line_field(desc, LD_PAIRS));
    drv_bubble[t] = 0;
    drv_long_done[t] = 1'b0;
    drv_lfsr[t] = int'(line_field(desc, LD_SEED));
    gap = cycle - drv_last_eol[t];

    if (flags[8 + LF_CONT]) begin
      drv_offset[t] = driven[t][drv_slot[t]];
    end else begin
      drv_slot[t] = (drv_slot[t] + 1) % SLOTS;
      drv_offset[t] = 0;
      driven[t][drv_slot[t]] = 0;
    end

    if (flags[8 + LF_PROBE]) begin
      probe = int'(line_field(desc, LD_PROBE)) & 16'hFFFF;
      if (probe < PROBES) begin
        probe_gap[probe] = gap;
        if (probe >= probe_total)
          probe_total = probe + 1;
      end
    end

    if (flags[8 + LF_PROBE] || line_field(desc, LD_COUNT) != 0) begin
      if (chk_count[t] == QUEUE) begin
        fail($sformatf("tap %0d checker queue overflow", t));
      end else begin
        chk_desc[t][(chk_head[t] + chk_count[t]) % QUEUE] = desc;
        chk_slot[t][(chk_head[t] + chk_count[t]) % QUEUE] = drv_slot[t];
        chk_count[t]++;
      end
    end
  endtask

  task automatic drive_taps();
    logic [95:0] data;
    logic [3:0] valid;
    logic [3:0] sol;
    logic [3:0] eol;
    int desc;
    logic [31:0] flags;
    int pair;
    int long_pair;
    int long_len;
    int index;

    data = '0;
    valid = '0;
    sol = '0;
    eol = '0;

    for (int t = 0; t < 4; t++) begin
      if (!drv_active[t] && drv_count[t] != 0) begin
        desc = drv_queue[t][drv_head[t]];
        if (cycle > drv_post[t][drv_head[t]] - 1 &&
            cycle >= drv_last_eol[t] + int'(line_field(desc, LD_GAP)) &&
            cycle > drv_stray_at[t])
          start_line(t);
      end

      if (drv_active[t]) begin
        desc = drv_desc[t];
        flags = line_field(desc, LD_TAP);
        pair = drv_pair[t];
        long_pair = int'(line_field(desc, LD_LONG_GAP) >> 16);
        long_len = int'(line_field(desc, LD_LONG_GAP) & 32'hFFFF);
        if (drv_bubble[t] == 0 && long_len != 0 && !drv_long_done[t] && pair == long_pair) begin
          drv_long_done[t] = 1'b1;
          drv_bubble[t] = long_len;
        end
        if (drv_bubble[t] > 0) begin
          drv_bubble[t]--;
        end else begin
          data[24 * t +: 24] = pix_mem[int'(line_field(desc, LD_PIXELS)) + pair];
          valid[t] = 1'b1;
          sol[t] = pair == 0 && !flags[8 + LF_NO_SOL];
          eol[t] = pair == drv_pairs[t] - 1 && !flags[8 + LF_NO_EOL];
          index = drv_offset[t] + pair;
          if (index < PAIRS) begin
            pair_cycle[t][drv_slot[t]][index] = cycle;
            driven[t][drv_slot[t]] = index + 1;
          end
          drv_pair[t] = pair + 1;
          if (drv_pair[t] == drv_pairs[t]) begin
            drv_active[t] = 1'b0;
            drv_last_eol[t] = cycle;
            if (flags[8 + LF_STRAY]) begin
              drv_stray_at[t] = cycle + int'(line_field(desc, LD_STRAY) >> 24);
              drv_stray_data[t] = line_field(desc, LD_STRAY)[23:0];
            end
          end else if (drv_lfsr[t] != 0) begin
            drv_lfsr[t] = (drv_lfsr[t] >> 1) ^ ((drv_lfsr[t] & 1) != 0 ? 32'hB400 : 0);
            if ((drv_lfsr[t] & 7) == 0)
              drv_bubble[t] = 1 + ((drv_lfsr[t] >> 3) & 1);
          end
        end
      end else if (drv_stray_at[t] == cycle) begin
        data[24 * t +: 24] = drv_stray_data[t];
        valid[t] = 1'b1;
      end
    end

    for (int t = 0; t < 4; t++)
      if (!valid[t])
        drv_idle_at[t] = cycle;
    if (valid != 0)
      valid_cycles++;
    pix_in_data = data;
    pix_in_valid = valid;
    pix_in_sol = sol;
    pix_in_eol = eol;
  endtask

  // axi driver

  function automatic bit is_coefficient(logic [15:0] addr);
    return addr >= 16'h8000;
  endfunction

  task automatic axi_start(int base);
    logic [31:0] flags;
    flags = cmd_field(base);
    axi_busy = 1'b1;
    axi_started = 1'b0;
    axi_cmd = base;
    axi_do_write = flags[AF_WRITE];
    axi_do_read = flags[AF_READ];
    axi_aw_done = !flags[AF_WRITE];
    axi_b_done = !flags[AF_WRITE];
    axi_ar_done = !flags[AF_READ];
    axi_r_done = !flags[AF_READ];
    axi_accept_w = -1;
    axi_accept_r = -1;
    axi_first_b = -1;
    axi_first_r = -1;
    axi_bready_wait = int'(cmd_field(base + 3) >> 16) & 8'hFF;
    axi_rready_wait = int'(cmd_field(base + 3) >> 24) & 8'hFF;
    axi_w_wait = int'(cmd_field(base + 7)) & 8'hFF;
    axi_ar_wait = int'(cmd_field(base + 7) >> 8) & 8'hFF;
    axi_start_cycle = cycle;
  endtask

  task automatic axi_abandon();
    axi_busy = 1'b0;
    axi_started = 1'b0;
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
    s_axi_arvalid = 1'b0;
    s_axi_bready = 1'b1;
    s_axi_rready = 1'b1;
  endtask

  task automatic axi_finish_write();
    logic [31:0] flags;
    logic [1:0] want;
    logic [15:0] addr;
    int latency;
    bit reset_hit;
    flags = cmd_field(axi_cmd);
    addr = cmd_field(axi_cmd + 1)[15:0];
    want = cmd_field(axi_cmd + 3)[5:4];
    latency = (axi_first_b - axi_accept_w) / 2;
    reset_hit = axi_accept_w <= core_fall + 4 && axi_first_b >= core_fall + 5;
    if (reset_hit) begin
      if (axi_first_b >= core_fall + 5 + RESET_MARGIN && axi_bresp_seen != 2'b10)
        fail($sformatf("write %04h in flight at core reset answered %0d, expected SLVERR", addr, axi_bresp_seen));
    end else if (axi_bresp_seen !== want) begin
      fail($sformatf("write %04h data %s: bresp %0d, expected %0d", addr, hex32(cmd_field(axi_cmd + 2)),
                     axi_bresp_seen, want));
    end
    if (latency > (is_coefficient(addr) ? 16 : 4))
      fail($sformatf("write %04h answered %0d AXI cycles after acceptance", addr, latency));
  endtask

  task automatic axi_finish_read();
    logic [31:0] flags;
    logic [15:0] addr;
    logic [1:0] want;
    logic [31:0] value;
    logic [31:0] other;
    logic [31:0] mask;
    int latency;
    bit reset_hit;
    bit set;
    flags = cmd_field(axi_cmd);
    addr = cmd_field(axi_cmd + 1)[31:16];
    want = cmd_field(axi_cmd + 3)[9:8];
    value = cmd_field(axi_cmd + 4);
    mask = cmd_field(axi_cmd + 5);
    other = cmd_field(axi_cmd + 6);

    // after a late line only PHASE_LATE is checked, since its close may wait for the next line's reports
    if (flags[AF_BY_PROBE] && last_probe_late != 0) begin
      value = other;
      mask = 32'h10;
    end
    // a write that a core reset cut has no effect when it answered SLVERR
    if (flags[AF_BY_WRITE] && axi_bresp_seen != 2'b00)
      value = other;
    // STATUS after an EVENTS read that the model cannot place on either side of a raise
    if (flags[AF_FOLLOW]) begin
      value[5] = events_seen[10:0] != 0;
      mask[5] = 1'b1;
    end
    latency = (axi_first_r - axi_accept_r) / 2;
    reset_hit = axi_accept_r <= core_fall + 4 && axi_first_r >= core_fall + 5;
    if (reset_hit) begin
      if (axi_first_r >= core_fall + 5 + RESET_MARGIN && axi_rresp_seen != 2'b10)
        fail($sformatf("read %04h in flight at core reset answered %0d, expected SLVERR", addr, axi_rresp_seen));
      if (axi_rresp_seen != 2'b10 && ((axi_rdata_seen ^ value) & mask) != 0)
        fail($sformatf("read %04h: %s, expected %s", addr, hex32(axi_rdata_seen), hex32(value)));
    end else if (axi_rresp_seen !== want) begin
      fail($sformatf("read %04h: rresp %0d, expected %0d", addr, axi_rresp_seen, want));
    end else if (flags[AF_SWEEP]) begin
      set = ((axi_rdata_seen ^ value) & mask) == 0;
      if (!set && ((axi_rdata_seen ^ other) & mask) != 0)
        fail($sformatf("read %04h: %s, expected %s or %s", addr, hex32(axi_rdata_seen), hex32(value), hex32(other)));
      if (sweep_total < SWEEPS)
        sweep_result[sweep_total] = set;
      sweep_total++;
    end else if (flags[AF_EITHER]) begin
      if (((axi_rdata_seen ^ value) & mask) != 0 && ((axi_rdata_seen ^ other) & mask) != 0)
        fail($sformatf("read %04h: %s, expected %s or %s", addr, hex32(axi_rdata_seen), hex32(value), hex32(other)));
    end else if ((((axi_rdata_seen ^ value) & mask) != 0) || $isunknown(axi_rdata_seen & mask)) begin
      fail($sformatf("read %04h: %s, expected %s%s", addr, hex32(axi_rdata_seen), hex32(value),
                     mask == 32'hFFFFFFFF ? "" : $sformatf(" in bits %08h", mask)));
    end
    if (addr == 16'h000C && axi_rresp_seen == 2'b00)
      events_seen = axi_rdata_seen;
    if (latency > (is_coefficient(addr) ? 16 : 4))
      fail($sformatf("read %04h answered %0d AXI cycles after acceptance", addr, latency));
  endtask

  task automatic axi_sample();
    if (axi_in_reset()) begin
      if (s_axi_bvalid !== 1'b0 || s_axi_rvalid !== 1'b0)
        fail("AXI response valid during AXI reset");
      return;
    end
    if (axi_low || !judging)
      return;

    if ($isunknown({s_axi_awready, s_axi_wready, s_axi_arready, s_axi_bvalid, s_axi_rvalid})) begin
      fail("unknown AXI handshake output");
      return;
    end
    if (s_axi_awready != s_axi_wready)
      fail($sformatf("awready %b and wready %b differ", s_axi_awready, s_axi_wready));
    if (core_ready_blocked() && (s_axi_awready || s_axi_wready || s_axi_arready))
      fail("AXI ready during core reset");

    if (s_axi_bvalid && !(axi_busy && axi_started && axi_aw_done && !axi_b_done))
      fail("write response without a pending write");
    if (s_axi_rvalid && !(axi_busy && axi_started && axi_ar_done && !axi_r_done))
      fail("read response without a pending read");
    if (!axi_busy || !axi_started)
      return;

    if (s_axi_arvalid && s_axi_arready) begin
      if (!axi_b_done && axi_aw_done)
        fail("read accepted before the write response was taken");
      if (core_ready_blocked())
        fail($sformatf("read %04h accepted during the core reset from cycle %0d", s_axi_araddr, core_fall));
      else if (after_seen_reset())
        fail($sformatf("read %04h accepted after the core reset from cycle %0d took effect (no output from cycle %0d)",
                       s_axi_araddr, core_fall, reset_seen));
      axi_ar_done = 1'b1;
      axi_accept_r = cycle + 1;
    end
    if (s_axi_awvalid && s_axi_awready) begin
      if (!s_axi_wvalid)
        fail("write address accepted without its data");
      if (!axi_r_done && axi_ar_done)
        fail("write accepted before the read response was taken");
      if (core_ready_blocked())
        fail($sformatf("write %04h accepted during the core reset from cycle %0d", s_axi_awaddr, core_fall));
      else if (after_seen_reset())
        fail($sformatf("write %04h accepted after the core reset from cycle %0d took effect (no output from cycle %0d)",
                       s_axi_awaddr, core_fall, reset_seen));
      // the slave picks a transfer at the edge before the handshake, so only a read valid there goes first
      if (axi_arvalid_before && !axi_ar_done)
        fail("write served ahead of a pending read");
      axi_aw_done = 1'b1;
      axi_accept_w = cycle + 1;
    end
    if (s_axi_bvalid && axi_aw_done && !axi_b_done) begin
      if (axi_first_b < 0)
        axi_first_b = cycle + 1;
      if (s_axi_bready) begin
        axi_bresp_seen = s_axi_bresp;
        axi_b_done = 1'b1;
        axi_finish_write();
      end
    end
    if (s_axi_rvalid && axi_ar_done && !axi_r_done) begin
      if (axi_first_r < 0)
        axi_first_r = cycle + 1;
      if (s_axi_rready) begin
        axi_rdata_seen = s_axi_rdata;
        axi_rresp_seen = s_axi_rresp;
        axi_r_done = 1'b1;
        axi_finish_read();
      end
    end
    if (axi_b_done && axi_r_done)
      axi_busy = 1'b0;
    else if (cycle - axi_start_cycle > 4 * AXI_TIMEOUT) begin
      fail($sformatf("AXI transfer at %04h timed out", cmd_field(axi_cmd + 1)[15:0]));
      axi_abandon();
    end
  endtask

  task automatic axi_drive();
    logic [31:0] flags;
    if (axi_low)
      return;
    if (!axi_busy) begin
      s_axi_awvalid = 1'b0;
      s_axi_wvalid = 1'b0;
      s_axi_arvalid = 1'b0;
      s_axi_bready = 1'b1;
      s_axi_rready = 1'b1;
      return;
    end
    flags = cmd_field(axi_cmd);
    if (!axi_started) begin
      axi_started = 1'b1;
      s_axi_awaddr = cmd_field(axi_cmd + 1)[15:0];
      s_axi_araddr = cmd_field(axi_cmd + 1)[31:16];
      s_axi_wdata = cmd_field(axi_cmd + 2);
      s_axi_wstrb = cmd_field(axi_cmd + 3)[3:0];
      s_axi_awvalid = axi_do_write;
      s_axi_wvalid = axi_do_write && axi_w_wait == 0;
      s_axi_arvalid = axi_do_read && axi_ar_wait == 0;
    end else begin
      if (axi_aw_done) begin
        s_axi_awvalid = 1'b0;
        s_axi_wvalid = 1'b0;
      end else if (axi_w_wait > 0) begin
        axi_w_wait--;
        s_axi_wvalid = axi_w_wait == 0;
      end
      if (axi_ar_done) begin
        s_axi_arvalid = 1'b0;
      end else if (axi_ar_wait > 0) begin
        axi_ar_wait--;
        s_axi_arvalid = axi_ar_wait == 0;
      end
    end
    if (axi_bready_wait > 0) begin
      s_axi_bready = 1'b0;
      if (axi_aw_done)
        axi_bready_wait--;
    end else begin
      s_axi_bready = 1'b1;
    end
    if (axi_rready_wait > 0) begin
      s_axi_rready = 1'b0;
      if (axi_ar_done)
        axi_rready_wait--;
    end else begin
      s_axi_rready = 1'b1;
    end
  endtask

  // figures and result checks

  task automatic report_figures();
    int best;
    figure_pixels = valid_cycles == 0 ? 0.0 : real'(matched_pixels) / real'(valid_cycles);
    $display("FIGURE pixels_in_per_cycle %0.3f", figure_pixels);
    $display("FIGURE pixel_latency_cycles %0d", max_latency);
    if (max_latency > LATENCY_LIMIT)
      fail($sformatf("pixel latency %0d exceeds %0d cycles", max_latency, LATENCY_LIMIT));
    if (probe_total > 0) begin
      best = loop_figure();
      $display("FIGURE line_loop_cycles %0d", best);
      if (best > LOOP_LIMIT)
        fail($sformatf("line loop %0d exceeds %0d cycles", best, LOOP_LIMIT));
    end
  endtask

  // with no probe in time the figure is one above the longest gap tried
  function automatic int loop_figure();
    int best;
    int longest;
    best = 1 << 20;
    longest = 0;
    for (int i = 0; i < probe_total && i < PROBES; i++) begin
      if (probe_gap[i] > longest)
        longest = probe_gap[i];
      if (probe_seen[i] == 4'hF && probe_late[i] == 0 && probe_gap[i] < best)
        best = probe_gap[i];
    end
    return best == (1 << 20) ? longest + 1 : best;
  endfunction

  task automatic check_probes();
    int best;
    int in_time;
    best = loop_figure();
    in_time = 0;
    for (int i = 0; i < probe_total && i < PROBES; i++) begin
      if (probe_seen[i] != 4'hF)
        fail($sformatf("probe %0d: taps %b showed no output", i, ~probe_seen[i] & 4'hF));
      else if (probe_late[i] == 0)
        in_time++;
      else if (probe_gap[i] >= best)
        fail($sformatf("probe %0d with gap %0d was late (taps %b), while gap %0d was in time",
                       i, probe_gap[i], probe_late[i][3:0], best));
    end
    if (in_time == 0)
      fail("no probe line showed the corrected phase");
    else if (best > LOOP_LIMIT)
      fail($sformatf("shortest line gap with the corrected phase is %0d cycles, above %0d", best, LOOP_LIMIT));
    else
      $display("line loop probes: %0d, shortest gap in time %0d", probe_total, best);
  endtask

  task automatic check_sweep();
    int zeros;
    int ones;
    bit cleared;
    cleared = 1'b0;
    zeros = 0;
    ones = 0;
    for (int i = 0; i < sweep_total && i < SWEEPS; i++) begin
      if (sweep_result[i] != 0) begin
        ones++;
        if (cleared)
          fail($sformatf("event sweep point %0d: a later clear kept the event that an earlier clear removed", i));
      end else begin
        zeros++;
        cleared = 1'b1;
      end
    end
    if (ones == 0 || zeros == 0)
      fail($sformatf("event sweep did not cross the raise (%0d set, %0d cleared)", ones, zeros));
    else
      $display("event sweep: %0d points, %0d kept the event", sweep_total, ones);
    sweep_total = 0;
  endtask

  // sequencer

  localparam int WK_NONE = 0;
  localparam int WK_CYCLES = 1;
  localparam int WK_DRAIN = 2;
  localparam int WK_TAPS = 3;
  localparam int WK_AXI = 4;
  localparam int WK_RESET = 5;
  localparam int WK_ALIGN = 6;

  task automatic sequencer();
    logic [31:0] word;
    logic [7:0] op;
    int arg;
    int guard;

    guard = 0;
    while (!finished && guard < 64) begin
      guard++;
      case (wait_kind)
        WK_CYCLES: begin
          if (cycle < wait_until)
            return;
        end
        WK_DRAIN: begin
          if (!(drivers_idle() && checker_empty() && !axi_busy))
            return;
          if (wait_extra > 0) begin
            wait_until = cycle + wait_extra;
            wait_kind = WK_CYCLES;
            wait_extra = 0;
            return;
          end
        end
        WK_TAPS: begin
          if (!drivers_idle())
            return;
          if (wait_extra > 0) begin
            wait_until = cycle + wait_extra;
            wait_kind = WK_CYCLES;
            wait_extra = 0;
            return;
          end
        end
        WK_AXI: begin
          if (axi_busy)
            return;
        end
        WK_RESET: begin
          if (reset_pending)
            return;
        end
        WK_ALIGN: begin
          if (s_axi_aclk != wait_extra[0])
            return;
        end
        default: ;
      endcase
      wait_kind = WK_NONE;

      word = cmd_mem[pc];
      op = word[31:24];
      arg = int'(word[23:0]);
      case (op)
        OP_WAIT: begin
          wait_kind = WK_CYCLES;
          wait_until = cycle + arg;
          pc++;
        end
        OP_DRAIN: begin
          wait_kind = WK_DRAIN;
          wait_extra = arg;
          pc++;
        end
        OP_WAIT_TAPS: begin
          wait_kind = WK_TAPS;
          wait_extra = arg;
          pc++;
        end
        OP_LINE: begin
          if (drv_count[int'(line_field(arg, LD_TAP)) & 3] == QUEUE)
            return;
          post_line(arg);
          pc++;
        end
        OP_AXI: begin
          if (axi_busy) begin
            wait_kind = WK_AXI;
            continue;
          end
          axi_start(pc);
          if (!word[AF_NOWAIT])
            wait_kind = WK_AXI;
          pc += AXI_FIELDS;
        end
        OP_CORE_RESET, OP_AXI_RESET: begin
          reset_is_core = op == OP_CORE_RESET;
          reset_pending = 1'b1;
          reset_release_at = cycle + arg;
          if (reset_is_core) begin
            rst_n = 1'b0;
            core_low = 1'b1;
            core_fall = cycle;
          end else begin
            s_axi_aresetn = 1'b0;
            axi_low = 1'b1;
            axi_fall = cycle;
            axi_abandon();
          end
          wait_kind = WK_RESET;
          pc++;
        end
        OP_ALIGN: begin
          wait_kind = WK_ALIGN;
          wait_extra = arg;
          pc++;
        end
        OP_SECTION: begin
          $display("section %0d at cycle %0d", arg, cycle);
          pc++;
        end
        OP_FIGURES: begin
          report_figures();
          pc++;
        end
        OP_PROBES: begin
          check_probes();
          pc++;
        end
        OP_SWEEP: begin
          check_sweep();
          pc++;
        end
        OP_END: begin
          finished = 1'b1;
          pc++;
        end
        default: begin
          fail($sformatf("bad command %08h at %0d", word, pc));
          finished = 1'b1;
        end
      endcase
    end
  endtask

  task automatic release_resets();
    if (!reset_pending || cycle < reset_release_at || s_axi_aclk != 1'b1)
      return;
    reset_pending = 1'b0;
    if (reset_is_core) begin
      rst_n = 1'b1;
      core_low = 1'b0;
      core_rise = cycle;
    end else begin
      s_axi_aresetn = 1'b1;
      axi_low = 1'b0;
      axi_rise = cycle;
    end
  endtask

  // main loop

  task automatic initialise();
    cycle = 0;
    errors = 0;
    finished = 1'b0;
    judging = 1'b0;
    powered = 1'b0;
    core_fall = 0;
    core_rise = 0;
    core_low = 1'b0;
    axi_fall = 0;
    axi_rise = 0;
    axi_low = 1'b0;
    reset_pending = 1'b0;
    reset_is_core = 1'b0;
    reset_release_at = 0;
    pc = 4;
    wait_kind = WK_NONE;
    wait_until = 0;
    wait_extra = 0;
    valid_cycles = 0;
    matched_pixels = 0;
    max_latency = 0;
    outputs_seen = 0;
    reset_seen = 0;
    probe_total = 0;
    last_probe_late = 0;
    sweep_total = 0;
    for (int i = 0; i < PROBES; i++) begin
      probe_gap[i] = 0;
      probe_late[i] = 0;
      probe_seen[i] = 0;
    end
    for (int i = 0; i < SWEEPS; i++)
      sweep_result[i] = 0;
    for (int t = 0; t < 4; t++) begin
      drv_head[t] = 0;
      drv_count[t] = 0;
      drv_active[t] = 1'b0;
      drv_desc[t] = 0;
      drv_pair[t] = 0;
      drv_pairs[t] = 0;
      drv_bubble[t] = 0;
      drv_long_done[t] = 1'b0;
      drv_last_eol[t] = -1000;
      drv_lfsr[t] = 0;
      drv_slot[t] = 0;
      drv_offset[t] = 0;
      drv_stray_at[t] = -1000;
      drv_stray_data[t] = '0;
      drv_idle_at[t] = 0;
      flow_count[t] = 0;
      flow_at_fall[t] = 1'b0;
      for (int s = 0; s < SLOTS; s++)
        driven[t][s] = 0;
      for (int q = 0; q < QUEUE; q++) begin
        drv_queue[t][q] = 0;
        drv_post[t][q] = 0;
        chk_desc[t][q] = 0;
        chk_slot[t][q] = 0;
      end
    end
    flush_checker();
    axi_busy = 1'b0;
    axi_started = 1'b0;
    axi_cmd = 0;
    axi_do_write = 1'b0;
    axi_do_read = 1'b0;
    axi_aw_done = 1'b0;
    axi_ar_done = 1'b0;
    axi_b_done = 1'b0;
    axi_r_done = 1'b0;
    axi_accept_w = 0;
    axi_accept_r = 0;
    axi_first_b = 0;
    axi_first_r = 0;
    axi_start_cycle = 0;
    axi_bready_wait = 0;
    axi_rready_wait = 0;
    axi_w_wait = 0;
    axi_ar_wait = 0;
    axi_arvalid_before = 1'b0;
    axi_rdata_seen = '0;
    axi_rresp_seen = '0;
    axi_bresp_seen = '0;
    events_seen = '0;

    rst_n = 1'b1;
    s_axi_aresetn = 1'b1;
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    pix_in_data = '0;
    pix_in_valid = '0;
    pix_in_sol = '0;
    pix_in_eol = '0;
    s_axi_awaddr = '0;
    s_axi_awvalid = 1'b0;
    s_axi_wdata = '0;
    s_axi_wstrb = '0;
    s_axi_wvalid = 1'b0;
    s_axi_bready = 1'b1;
    s_axi_araddr = '0;
    s_axi_arvalid = 1'b0;
    s_axi_rready = 1'b1;
  endtask

  initial begin
    string cases;
    string stem;
    initialise();
    if (!$value$plusargs("test=%s", test_name)) begin
      $display("ERROR no +test=NAME given");
      $display("BENCH FAIL");
      $finish;
    end
    tracing = $test$plusargs("trace");
    if (!$value$plusargs("cases=%s", cases))
      cases = "tests/cases/";
    stem = {cases, test_name};
    $readmemh({stem, "_cmd.hex"}, cmd_mem);
    $readmemh({stem, "_line.hex"}, line_mem);
    $readmemh({stem, "_pix.hex"}, pix_mem);
    $readmemh({stem, "_exp.hex"}, exp_mem);
    if (cmd_mem[0] !== 32'h504D5254) begin
      $display("ERROR %s: no case data", test_name);
      $display("BENCH FAIL");
      $finish;
    end
    taps = int'(cmd_mem[1]);
    centre = taps / 2 - 1;
    max_cycles = int'(cmd_mem[2]);
    // the clock process reads +period_ns at time zero
    #1ps;
    $display("test %s: cases for TAPS %0d, clock %0.3f ns, watchdog at %0d cycles", test_name, taps, period_ns,
             max_cycles);

    // a clock that starts at one would fall at time zero, so the count starts at the first rising edge
    @(posedge clk);
    forever begin
      @(negedge clk);
      cycle++;

      // the resets stay high for four clk edges and two AXI edges, so that the synchronized resets fall with an edge
      if (cycle == 5) begin
        rst_n = 1'b0;
        s_axi_aresetn = 1'b0;
        core_low = 1'b1;
        axi_low = 1'b1;
        core_fall = cycle;
        axi_fall = cycle;
      end
      if (cycle == 10)
        judging = 1'b1;
      if (cycle >= 20 && !powered && s_axi_aclk) begin
        powered = 1'b1;
        rst_n = 1'b1;
        s_axi_aresetn = 1'b1;
        core_low = 1'b0;
        axi_low = 1'b0;
        core_rise = cycle;
        axi_rise = cycle;
      end

      trace_outputs();
      check_outputs();
      if (!s_axi_aclk) begin
        axi_sample();
        axi_arvalid_before = s_axi_arvalid;
      end
      release_resets();
      if (powered)
        sequencer();
      if (s_axi_aclk)
        axi_drive();
      drive_taps();

      if (cycle >= max_cycles) begin
        fail($sformatf("watchdog: %0d cycles", cycle));
        finished = 1'b1;
      end
      if (errors >= ERROR_STOP)
        finished = 1'b1;
      if (finished) begin
        if (!(drivers_idle() && checker_empty()) && errors == 0)
          fail("run ended with lines or outputs outstanding");
        $display("test %s: %0d cycles, %0d outputs checked, %0d errors", test_name, cycle, outputs_seen, errors);
        if (errors != 0)
          $display("BENCH FAIL");
        else
          $display("BENCH PASS");
        $finish;
      end
    end
  end

endmodule
