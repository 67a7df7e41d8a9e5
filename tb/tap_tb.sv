`timescale 1ns/1ps

module tap_tb;

  localparam int READ_LATENCY = 3;
  localparam int IDLE_LIMIT = 64;
  localparam int WATCHDOG = 20000;
  localparam int WORDS = 24;
  localparam int STREAM = 600;
  localparam int GAP = READ_LATENCY + 3;
  localparam int PRINT_LIMIT = 40;

  // ports
  logic clk;
  logic rst_n;
  logic test_mode;
  logic scan_en;
  logic [7:0] scan_in;
  logic [7:0] scan_out;
  logic [23:0] pix_in_data;
  logic pix_in_valid;
  logic pix_in_sol;
  logic pix_in_eol;
  logic [31:0] pix_out_data;
  logic [1:0] pix_out_valid;
  logic pix_out_sol;
  logic pix_out_eol;
  logic cfg_coef_req;
  logic cfg_coef_write;
  logic cfg_coef_lane;
  logic [7:0] cfg_coef_addr;
  logic [63:0] cfg_coef_wdata;
  logic cfg_coef_half;
  logic cfg_coef_rvalid;
  logic [31:0] cfg_coef_rdata;
  logic cfg_idle;
  logic trk_msg_valid;
  logic [23:0] trk_msg_phase;
  logic [23:0] trk_msg_step;
  logic [1:0] trk_msg_shift;
  logic [5:0] trk_msg_frame;
  logic [7:0] trk_msg_index;
  logic [4:0] trk_msg_position;
  logic trk_msg_compare;
  logic trk_msg_run;
  logic trk_rpt_valid;
  logic [7:0] trk_rpt_index;
  logic trk_rpt_usable;
  logic trk_rpt_error;
  logic trk_rpt_late;
  logic trk_rpt_overlength;
  logic [23:0] trk_rpt_sad_minus;
  logic [23:0] trk_rpt_sad_zero;
  logic [23:0] trk_rpt_sad_plus;
  logic [11:0] trk_rpt_pixels;
  logic [11:0] trk_rpt_columns;
  logic prof_rd_req;
  logic [8:0] prof_rd_addr;
  logic prof_rd_valid;
  logic prof_rd_ok;
  logic [31:0] prof_rd_data;

  pmr_tap dut (
    .clk(clk),
    .rst_n(rst_n),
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
    .cfg_coef_req(cfg_coef_req),
    .cfg_coef_write(cfg_coef_write),
    .cfg_coef_lane(cfg_coef_lane),
    .cfg_coef_addr(cfg_coef_addr),
    .cfg_coef_wdata(cfg_coef_wdata),
    .cfg_coef_half(cfg_coef_half),
    .cfg_coef_rvalid(cfg_coef_rvalid),
    .cfg_coef_rdata(cfg_coef_rdata),
    .cfg_idle(cfg_idle),
    .trk_msg_valid(trk_msg_valid),
    .trk_msg_phase(trk_msg_phase),
    .trk_msg_step(trk_msg_step),
    .trk_msg_shift(trk_msg_shift),
    .trk_msg_frame(trk_msg_frame),
    .trk_msg_index(trk_msg_index),
    .trk_msg_position(trk_msg_position),
    .trk_msg_compare(trk_msg_compare),
    .trk_msg_run(trk_msg_run),
    .trk_rpt_valid(trk_rpt_valid),
    .trk_rpt_index(trk_rpt_index),
    .trk_rpt_usable(trk_rpt_usable),
    .trk_rpt_error(trk_rpt_error),
    .trk_rpt_late(trk_rpt_late),
    .trk_rpt_overlength(trk_rpt_overlength),
    .trk_rpt_sad_minus(trk_rpt_sad_minus),
    .trk_rpt_sad_zero(trk_rpt_sad_zero),
    .trk_rpt_sad_plus(trk_rpt_sad_plus),
    .trk_rpt_pixels(trk_rpt_pixels),
    .trk_rpt_columns(trk_rpt_columns),
    .prof_rd_req(prof_rd_req),
    .prof_rd_addr(prof_rd_addr),
    .prof_rd_valid(prof_rd_valid),
    .prof_rd_ok(prof_rd_ok),
    .prof_rd_data(prof_rd_data)
  );

  typedef struct {
    int at;
    bit lane;
    logic [7:0] addr;
    bit half;
    logic [31:0] data;
  } answer_t;

  string test_name;
  int cycle;
  int errors;
  bit judging;
  int reads;
  int answered;
  logic [31:0] noise;
  logic [63:0] bank [2][256];
  answer_t answers [$];

  task automatic fail(string message);
    errors++;
    if (errors <= PRINT_LIMIT)
      $display("ERROR %s cycle %0d: %s", test_name, cycle, message);
    if (errors == PRINT_LIMIT + 1)
      $display("ERROR %s: further errors are counted but not printed", test_name);
  endtask

  function automatic logic [31:0] random();
    noise ^= noise << 13;
    noise ^= noise >> 17;
    noise ^= noise << 5;
    return noise;
  endfunction

  // clock

  real period_ns;

  initial begin
    clk = 1'b0;
    period_ns = 8.695;
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 8.695;
    forever begin
      #(period_ns / 2.0);
      clk = 1'b1;
      #(period_ns - period_ns / 2.0);
      clk = 1'b0;
    end
  end

  // answers

  task automatic check_answer();
    bit due;
    answer_t want;
    if (!judging)
      return;
    if ($isunknown(cfg_coef_rvalid)) begin
      fail("unknown cfg_coef_rvalid");
      return;
    end
    due = answers.size() != 0 && answers[0].at == cycle;
    if (due)
      want = answers.pop_front();
    if (cfg_coef_rvalid && !due)
      fail("cfg_coef_rvalid without a read due");
    if (due && !cfg_coef_rvalid)
      fail($sformatf("no answer to the read of lane %0d word %0d half %0d", want.lane, want.addr, want.half));
    if (due && cfg_coef_rvalid) begin
      answered++;
      if (cfg_coef_rdata !== want.data)
        fail($sformatf("read of lane %0d word %0d half %0d: %08h, expected %08h", want.lane, want.addr, want.half,
                       cfg_coef_rdata, want.data));
    end
  endtask

  // one cycle: the strobes set after the previous edge have been taken, and the outputs
  // of the last edge are judged
  task automatic step();
    @(negedge clk);
    cycle++;
    check_answer();
    cfg_coef_req = 1'b0;
    cfg_coef_write = 1'(random());
    cfg_coef_lane = 1'(random());
    cfg_coef_addr = 8'(random());
    cfg_coef_wdata = {random(), random()};
    cfg_coef_half = 1'(random());
    trk_msg_valid = 1'b0;
    if (cycle >= WATCHDOG) begin
      fail("watchdog");
      $display("BENCH FAIL");
      $finish;
    end
  endtask

  task automatic wait_cycles(int count);
    repeat (count)
      step();
  endtask

  // requests, each in the cycle after the last step

  task automatic read(bit lane, logic [7:0] addr, bit half);
    answer_t want;
    cfg_coef_req = 1'b1;
    cfg_coef_write = 1'b0;
    cfg_coef_lane = lane;
    cfg_coef_addr = addr;
    cfg_coef_half = half;
    // taken at the next edge and answered READ_LATENCY edges after it
    want.at = cycle + 1 + READ_LATENCY;
    want.lane = lane;
    want.addr = addr;
    want.half = half;
    want.data = half ? bank[lane][addr][63:32] : bank[lane][addr][31:0];
    answers.push_back(want);
    reads++;
  endtask

  // the half select of a write is left random, since it selects only the read half
  task automatic write(bit lane, logic [7:0] addr, logic [63:0] data);
    cfg_coef_req = 1'b1;
    cfg_coef_write = 1'b1;
    cfg_coef_lane = lane;
    cfg_coef_addr = addr;
    cfg_coef_wdata = data;
    bank[lane][addr] = data;
  endtask

  // halves that differ, so that a read of the wrong half shows
  function automatic logic [63:0] fresh_word();
    logic [31:0] low;
    low = random();
    return {low ^ 32'h5A0F_C3E1 ^ (random() << 16), low};
  endfunction

  // two sets of 24 words over both lanes; the first holds word 7 of lane 0 and word 9 of
  // lane 1, and the edges of the bank
  function automatic bit word_lane(int i);
    return (i & 1) != 0;
  endfunction

  function automatic logic [7:0] word_addr(int set, int i);
    if (set == 0)
      return i == 0 ? 8'd7 : i == 1 ? 8'd9 : i == 2 ? 8'd0 : 8'(16 + 4 * i);
    return i == WORDS - 1 ? 8'd255 : 8'(128 + 5 * i);
  endfunction

  task automatic require_idle(string where);
    if (cfg_idle !== 1'b1)
      fail($sformatf("cfg_idle %b %s", cfg_idle, where));
  endtask

  task automatic fill(int set);
    require_idle("before the coefficient writes");
    for (int i = 0; i < WORDS; i++) begin
      write(word_lane(i), word_addr(set, i), set == 0 && i == 0 ? 64'h1111111122222222 : fresh_word());
      step();
    end
    wait_cycles(GAP);
  endtask

  task automatic read_apart(int set);
    for (int i = 0; i < WORDS; i++)
      for (int half = 0; half < 2; half++) begin
        read(word_lane(i), word_addr(set, i), half[0]);
        wait_cycles(GAP);
      end
  endtask

  task automatic read_back_to_back(int set);
    for (int i = 0; i < WORDS; i++)
      for (int half = 0; half < 2; half++) begin
        read(word_lane(i), word_addr(set, i), half[0] ^ i[0]);
        step();
      end
    wait_cycles(GAP);
  endtask

  // a read, and a second request 1 to READ_LATENCY cycles later with the other half
  task automatic pairs();
    for (int distance = 1; distance <= READ_LATENCY; distance++)
      for (int half = 0; half < 2; half++)
        for (int second = 0; second < 2; second++) begin
          read(1'b0, 8'd7, half[0]);
          wait_cycles(distance);
          if (second == 0) begin
            read(1'b1, 8'd9, !half[0]);
          end else begin
            write(1'b1, word_addr(1, distance), fresh_word());
            cfg_coef_half = !half[0];
          end
          wait_cycles(GAP);
        end
  endtask

  // a request in most cycles: reads of one set, writes of the other, both halves
  task automatic stream(int read_set, int write_set);
    int i;
    require_idle("before the stream of requests");
    repeat (STREAM) begin
      i = int'(random() % WORDS);
      case (random() % 8)
        0: ;
        1, 2, 3: write(word_lane(i), word_addr(write_set, i), fresh_word());
        default: read(word_lane(i), word_addr(read_set, i), 1'(random()));
      endcase
      step();
    end
    wait_cycles(GAP);
  endtask

  task automatic finish();
    wait_cycles(GAP);
    if (answers.size() != 0)
      fail($sformatf("%0d reads never answered", answers.size()));
    $display("test %s: %0d cycles, %0d reads, %0d answers checked, %0d errors", test_name, cycle, reads, answered,
             errors);
    if (errors != 0)
      $display("BENCH FAIL");
    else
      $display("BENCH PASS");
    $finish;
  endtask

  initial begin
    if (!$value$plusargs("test=%s", test_name))
      test_name = "coefficients";
    cycle = 0;
    errors = 0;
    judging = 1'b0;
    reads = 0;
    answered = 0;
    noise = 32'h2545F491;
    for (int lane = 0; lane < 2; lane++)
      for (int addr = 0; addr < 256; addr++)
        bank[lane][addr] = 'x;

    rst_n = 1'b1;
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    pix_in_data = '0;
    pix_in_valid = 1'b0;
    pix_in_sol = 1'b0;
    pix_in_eol = 1'b0;
    cfg_coef_req = 1'b0;
    cfg_coef_write = 1'b0;
    cfg_coef_lane = 1'b0;
    cfg_coef_addr = '0;
    cfg_coef_wdata = '0;
    cfg_coef_half = 1'b0;
    trk_msg_valid = 1'b0;
    trk_msg_phase = '0;
    trk_msg_step = 24'h600000;
    trk_msg_shift = '0;
    trk_msg_frame = '0;
    trk_msg_index = '0;
    trk_msg_position = 5'd16;
    trk_msg_compare = 1'b0;
    trk_msg_run = 1'b0;
    prof_rd_req = 1'b0;
    prof_rd_addr = '0;
    #1ps;
    $display("test %s: clock %0.3f ns", test_name, period_ns);

    // reset, with rst_n high first so that the synchronizer falls with an edge
    wait_cycles(4);
    rst_n = 1'b0;
    wait_cycles(8);
    rst_n = 1'b1;
    wait_cycles(8);
    judging = 1'b1;

    // after the reset the tap waits for a message, and it is idle once one with run clear has come
    trk_msg_valid = 1'b1;
    step();
    for (int i = 0; i < IDLE_LIMIT && cfg_idle !== 1'b1; i++)
      step();
    require_idle("after a message with run clear");

    fill(0);
    fill(1);
    read_apart(0);
    read_apart(1);

    // word 7 of lane 0 high, then word 9 of lane 1 low in the next cycle
    read(1'b0, 8'd7, 1'b1);
    step();
    read(1'b1, 8'd9, 1'b0);
    step();
    wait_cycles(GAP);

    pairs();
    stream(0, 1);
    read_back_to_back(1);
    stream(1, 0);
    read_back_to_back(0);
    require_idle("after the coefficient accesses");
    finish();
  end

endmodule
