`timescale 1ns / 1ps

module scan_shift_tb;

  parameter int CHAINS = 8;
  parameter int LONGEST = 500;
  parameter int MARGIN = 16;

  localparam int PHASE = LONGEST + MARGIN + CHAINS;
  localparam int CYCLES = 4 * PHASE;
  localparam int HALF_PERIOD_NS = 20;

  logic              clk = 1'b0;
  logic              rst_n = 1'b0;
  logic              test_mode = 1'b1;
  logic              scan_en = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;

  int          length [CHAINS];
  bit          invert [CHAINS];
  bit          sent [CHAINS][CYCLES];
  logic [31:0] state [CHAINS];
  longint      checked;

  scan_dut u_dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .scan_en   (scan_en),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  always #(HALF_PERIOD_NS) clk = ~clk;

  function automatic bit next_random(int chain);
    logic [31:0] value;
    value = state[chain];
    value = value ^ (value << 13);
    value = value ^ (value >> 17);
    value = value ^ (value << 5);
    state[chain] = value;
    return value[31];
  endfunction

  // random, walking one, walking zero, random
  function automatic bit pattern(int chain, int cycle);
    int offset;
    offset = cycle % PHASE;
    case (cycle / PHASE)
      1: return offset == chain + 1;
      2: return offset != chain + 1;
      default: return next_random(chain);
    endcase
  endfunction

  task automatic read_chains();
    string path;
    int    file;
    int    read_length;
    int    read_invert;
    if (!$value$plusargs("chains=%s", path)) begin
      $fatal(1, "scan shift: no +chains= table");
    end
    file = $fopen(path, "r");
    if (file == 0) begin
      $fatal(1, "scan shift: cannot open %s", path);
    end
    for (int chain = 0; chain < CHAINS; chain++) begin
      if ($fscanf(file, "%d %d", read_length, read_invert) != 2) begin
        $fatal(1, "scan shift: %s holds fewer than %0d chains", path, CHAINS);
      end
      if (read_length < 1 || read_length > LONGEST) begin
        $fatal(1, "scan shift: chain %0d length %0d outside 1 to %0d", chain, read_length, LONGEST);
      end
      length[chain] = read_length;
      invert[chain] = read_invert[0];
    end
    $fclose(file);
  endtask

  initial begin
    bit expected;

    read_chains();
    for (int chain = 0; chain < CHAINS; chain++) begin
      state[chain] = 32'h2545_f491 ^ (32'h9e37_79b9 * (chain + 1));
    end
    for (int chain = 0; chain < CHAINS; chain++) begin
      for (int cycle = 0; cycle < CYCLES; cycle++) begin
        sent[chain][cycle] = pattern(chain, cycle);
      end
    end

    // reset in test mode, which reaches the flops past the synchronizers
    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    repeat (2) @(negedge clk);

    // At the falling edge before rising edge n, a chain of length L shows the bit
    // driven before edge n - L.
    checked = 0;
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (cycle >= length[chain]) begin
          expected = sent[chain][cycle - length[chain]] ^ invert[chain];
          if (scan_out[chain] !== expected) begin
            $display("scan shift: FAIL chain %0d cycle %0d expected %b seen %b",
                     chain, cycle, expected, scan_out[chain]);
            $fatal(1, "scan shift: first wrong bit");
          end
          checked++;
        end
        scan_in[chain] = sent[chain][cycle];
      end
    end

    $display("scan shift: pass, %0d chains, %0d cycles, %0d bits checked", CHAINS, CYCLES, checked);
    $finish;
  end

endmodule
