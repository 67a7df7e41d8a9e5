--- a/tb/pmr_tb.sv
+++ b/tb/pmr_tb.sv
@@ -68,6 +68,7 @@
   localparam int AF_BY_PROBE = 3;
   localparam int AF_SWEEP = 4;
   localparam int AF_EITHER = 5;
+  localparam int AF_FOLLOW = 6;
 
   // ports
   logic clk;
@@ -238,6 +239,7 @@
   logic [31:0] axi_rdata_seen;
   logic [1:0] axi_rresp_seen;
   logic [1:0] axi_bresp_seen;
+  logic [31:0] events_seen;
 
   // figures
   real figure_pixels;
@@ -743,6 +745,11 @@
       value = other;
       mask = 32'h10;
     end
+    // STATUS after an EVENTS read that the model cannot place on either side of a raise
+    if (flags[AF_FOLLOW]) begin
+      value[5] = events_seen[10:0] != 0;
+      mask[5] = 1'b1;
+    end
     latency = (axi_first_r - axi_accept_r) / 2;
     reset_hit = axi_accept_r <= core_fall + 2 + RESET_MARGIN && axi_first_r >= core_fall + 3;
     if (reset_hit) begin
@@ -766,6 +773,8 @@
       fail($sformatf("read %04h: %s, expected %s%s", addr, hex32(axi_rdata_seen), hex32(value),
                      mask == 32'hFFFFFFFF ? "" : $sformatf(" in bits %08h", mask)));
     end
+    if (addr == 16'h000C && axi_rresp_seen == 2'b00)
+      events_seen = axi_rdata_seen;
     if (latency > (is_coefficient(addr) ? 16 : 4))
       fail($sformatf("read %04h answered %0d AXI cycles after acceptance", addr, latency));
   endtask
@@ -1212,6 +1221,7 @@
     axi_rdata_seen = '0;
     axi_rresp_seen = '0;
     axi_bresp_seen = '0;
+    events_seen = '0;
 
     rst_n = 1'b1;
     s_axi_aresetn = 1'b1;
@@ -1234,6 +1244,7 @@
   endtask
 
   initial begin
+    string cases;
     string stem;
     initialise();
     if (!$value$plusargs("test=%s", test_name)) begin
@@ -1242,7 +1253,9 @@
       $finish;
     end
     tracing = $test$plusargs("trace");
-    stem = {"tests/cases/", test_name};
+    if (!$value$plusargs("cases=%s", cases))
+      cases = "tests/cases/";
+    stem = {cases, test_name};
     $readmemh({stem, "_cmd.hex"}, cmd_mem);
     $readmemh({stem, "_line.hex"}, line_mem);
     $readmemh({stem, "_pix.hex"}, pix_mem);
--- a/tests/gen_cases.py
+++ b/tests/gen_cases.py
@@ -43,6 +43,7 @@
 AF_BY_PROBE = 1 << 3
 AF_SWEEP = 1 << 4
 AF_EITHER = 1 << 5
+AF_FOLLOW = 1 << 6
 
 NO_PROBE = 0xFFFF
 
@@ -1061,7 +1062,7 @@
 
 
 def run_registers(taps, rng):
-    run = Run("registers", taps, 60000)
+    run = Run("registers", taps, 120000)
     run.wait(FIRST_MESSAGE)
 
     run.section(1)
@@ -1197,6 +1198,7 @@
             run.model.write(pmr.REG_EVENTS, pmr.EVENT_MASK)
             run.drain(CONFIG_GAP)
             run.read(pmr.REG_EVENTS, flags=AF_SWEEP, value=raised, other=run.model.events)
+            run.read(pmr.REG_STATUS, flags=AF_FOLLOW)
     run.op(OP_SWEEP)
 
     # sixteen short readout lines leave the readout unfinished at position 31
@@ -1212,6 +1214,7 @@
     run.wait(FIRST_MESSAGE)
     run.read(pmr.REG_LINE)
     meeting_requests(run, rng, 7)
+    event_pending(run, rng, 10)
     return run
 
 
@@ -1628,10 +1631,13 @@
             run.write(pmr.REG_CTRL, pmr.CTRL_RUN)
             run.wait(CONFIG_GAP)
             run.align(phase)
+            pending = run.model.status & 0x20
             run.lines([[rng.randrange(4096) for _ in range(64)] for _ in range(4)], gap=0)
+            if run.model.status & 0x20 != pending:
+                raise ValueError("%s: the idle edge's line changed EVENT_PENDING" % run.name)
             run.write(pmr.REG_CTRL, 0)
             run.wait_taps(x)
-            run.read(pmr.REG_STATUS, mask=0x1F, value=0x1F if x >= IDLE_EDGE[phase] else 0)
+            run.read(pmr.REG_STATUS, mask=0x3F, value=(0x1F if x >= IDLE_EDGE[phase] else 0) | pending)
             run.drain(CONFIG_GAP)
 
 
@@ -1997,6 +2003,154 @@
     run.op(OP_SWEEP)
 
 
+def event_pending(run, rng, first_section):
+    """STATUS bit 5 (EVENT_PENDING) while each event is held, and after each clear."""
+
+    def raised(events):
+        if run.model.events != events:
+            raise ValueError("%s: events %03x, planned %03x" % (run.name, run.model.events, events))
+        run.read(pmr.REG_EVENTS)
+        run.read(pmr.REG_STATUS)
+
+    def clear(*bits):
+        for bit in bits:
+            run.write(pmr.REG_EVENTS, bit)
+            run.read(pmr.REG_STATUS)
+
+    def restart():
+        run.core_reset(6)
+        run.wait(FIRST_MESSAGE)
+
+    # tap errors from a missing report, one tap at a time
+    run.section(first_section)
+    run.wait_taps(CONFIG_GAP)
+    run.configure(ctrl=pmr.CTRL_RUN)
+    restart()
+    for t in range(4):
+        image = sensor_line(64, 9.1, 0.1 * t, rng)
+        image[t] = None
+        run.lines(image)
+        run.drain(CONFIG_GAP)
+        raised(1 << t)
+        clear(1 << t)
+
+    # a line that starts before its message, three cycles after the line before
+    run.section(first_section + 1)
+    restart()
+    for k in range(3):
+        run.lines(sensor_line(64, 9.1, 0.1 * k, rng))
+    run.lines(sensor_line(64, 9.1, 0.3, rng), gap=3, options=[{"late": True} for _ in range(4)])
+    run.drain(CONFIG_GAP)
+    raised(pmr.EVENT_PHASE_LATE)
+    clear(pmr.EVENT_PHASE_LATE)
+
+    # outputs past column 1023, on the first line after a reset so that no update follows
+    run.section(first_section + 2)
+    restart()
+    run.lines(sensor_line(2048, 9.1, 0.0, rng))
+    run.drain(CONFIG_GAP)
+    raised(pmr.EVENT_OVERLENGTH)
+    clear(pmr.EVENT_OVERLENGTH)
+
+    # flat lines, whose third close is the first update
+    restart()
+    for _ in range(3):
+        run.lines(flat_line(64, 1800))
+    run.drain(CONFIG_GAP)
+    raised(pmr.EVENT_INTERP_EDGE)
+    clear(pmr.EVENT_INTERP_EDGE)
+
+    # two events held, cleared one at a time
+    run.section(first_section + 3)
+    restart()
+    image = sensor_line(64, 9.1, 0.0, rng)
+    image[2] = None
+    run.lines(image)
+    run.drain(CONFIG_GAP)
+    run.write(pmr.REG_STEP, 0x900000)
+    run.wait(CONFIG_GAP)
+    raised(0x004 | pmr.EVENT_STEP_CLAMPED)
+    clear(pmr.EVENT_STEP_CLAMPED, 0x004)
+
+    # A clamped STEP write alone, and another for the reads below. The core raises the
+    # event only for a written value that differs from the one before, so the two differ.
+    run.section(first_section + 4)
+    run.write(pmr.REG_CTRL, 0)
+    for value in (0x3FFFFF, 0x900000):
+        run.write(pmr.REG_STEP, value)
+        run.wait(CONFIG_GAP)
+        raised(pmr.EVENT_STEP_CLAMPED)
+        if value == 0x3FFFFF:
+            clear(pmr.EVENT_STEP_CLAMPED)
+
+    # bit 5 stays out of the coefficient window and of an unmapped address with STATUS's index
+    addr = pmr.COEF_ALL_BASE + 8
+    kept = run.model.tap[0].banks[0][1]
+    run.write(addr, 0x5A5A5A5A)
+    run.write(addr + 4, 0x00000123)
+    for read_addr in (pmr.COEF_BASE + 8, addr, 0x0088):
+        run.read(read_addr)
+    run.write(addr, kept & 0xFFFFFFFF)
+    run.write(addr + 4, kept >> 32)
+
+    # EVENTS lives in the core domain: an AXI reset keeps the event, a core reset clears it
+    run.section(first_section + 5)
+    run.axi_reset(8)
+    run.wait(CONFIG_GAP)
+    raised(pmr.EVENT_STEP_CLAMPED)
+    restart()
+    raised(0)
+
+    # a readout left unfinished at position 31
+    run.section(first_section + 6)
+    run.write(pmr.REG_CTRL, pmr.CTRL_RUN)
+    restart()
+    for k in range(16):
+        run.lines(sensor_line(16, 9.1, 0.1 * k, rng), readout_done=k < 15)
+    run.drain(CONFIG_GAP)
+    raised(pmr.EVENT_READOUT_LONG)
+    clear(pmr.EVENT_READOUT_LONG)
+
+    # Estimates from identical lines, first one held and then one clamped. The lines
+    # repeat exactly and tracking is off, so that S(0) is zero at every update and
+    # INTERP_EDGE stays clear.
+    run.section(first_section + 7)
+    pitch = 9.3
+    image = sensor_line(READOUT_PIXELS, pitch, 0.0, rng, noise=0.0)
+    restart()
+    trial = copy.deepcopy(run.model)
+    for _ in range(32):
+        trial.run_line([{"pixels": p} for p in image])
+    windows = []
+    for target in (8, 31):
+        for bin_base in range(300, 900, 3):
+            spectrum = pmr.spectrum(trial.profiles, trial.period_bases, bin_base)
+            _, _, held, clamped = pmr.estimate(spectrum, bin_base, trial.step, target)
+            if (held, clamped) == (target == 8, target == 31):
+                windows.append((bin_base, target))
+                break
+        else:
+            raise ValueError("%s: no bin window for the estimate at target %d" % (run.name, target))
+
+    for number, (bin_base, target) in enumerate(windows):
+        run.write(pmr.REG_BIN_BASE, bin_base)
+        run.write(pmr.REG_PITCH_TARGET, target)
+        for _ in range(48 if number == 0 else 32):
+            run.lines(image)
+        run.drain(CONFIG_GAP)
+        estimate = run.model.last_close["estimate"]
+        if estimate is None or (estimate["held"], estimate["clamped"]) != (number == 0, number == 1):
+            raise ValueError("%s: the estimate did not come out as planned" % run.name)
+        if number == 0:
+            raised(pmr.EVENT_PITCH_DONE | pmr.EVENT_PITCH_HOLD)
+            clear(pmr.EVENT_PITCH_DONE, pmr.EVENT_PITCH_HOLD)
+        else:
+            raised(pmr.EVENT_PITCH_DONE | pmr.EVENT_STEP_CLAMPED)
+            clear(pmr.EVENT_STEP_CLAMPED, pmr.EVENT_PITCH_DONE)
+    run.write(pmr.REG_BIN_BASE, 0x1FC)
+    run.write(pmr.REG_PITCH_TARGET, 8)
+
+
 def dropped_estimate(run, rng, section):
     """A LINE_LENGTH write after an estimate has ended and before the close that applies its step.
 
