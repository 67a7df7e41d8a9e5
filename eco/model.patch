--- a/model/pmr_model.py
+++ b/model/pmr_model.py
@@ -79,7 +79,7 @@
 MAX_PIXELS = 2048
 MIN_PIXELS = 16
 SAD_MAX = 0xFFFFFF
-BLOCK_ID = 0x504D5201
+BLOCK_ID = 0x504D5202
 
 EVENT_TAP_ERROR = 0x00F
 EVENT_PHASE_LATE = 1 << 4
@@ -522,7 +522,7 @@
     @property
     def status(self):
         idle = sum(1 << t for t in range(4) if self.tap_idle(t))
-        return idle | ((idle == 0xF) << 4)
+        return idle | ((idle == 0xF) << 4) | (bool(self.events) << 5)
 
     # register port
 
--- a/model/test_block.py
+++ b/model/test_block.py
@@ -77,7 +77,7 @@
 
     def test_reset_values(self):
         expected = {
-            ID: 0x504D5201, CTRL: 0, STATUS: 0x1F, EVENTS: 0, STEP: 0x600000,
+            ID: 0x504D5202, CTRL: 0, STATUS: 0x1F, EVENTS: 0, STEP: 0x600000,
             LINE_LENGTH: 0x800, LOOP_GAIN: 0x1040, PITCH_TARGET: 0x8, BIN_BASE: 0x1FC,
             STEP_ACTIVE: 0x600000, PHASE: 0, LINE: 0x100000, SAD_MINUS: 0, SAD_ZERO: 0,
             SAD_PLUS: 0, OFFSET: 0, PITCH: 0,
@@ -147,6 +147,28 @@
         self.block.write(EVENTS, 0xFFFFFFFF)
         self.assertEqual(value(self.block, EVENTS), 0)
 
+    def test_event_pending(self):
+        self.block.write(STEP, 0x900000)
+        self.block.write(CTRL, RUN)
+        self.block.run_line([None, {"pixels": [0] * 16}, None, None])
+        self.assertEqual(value(self.block, EVENTS), STEP_CLAMPED | 0xD)
+        self.assertEqual(value(self.block, STATUS), 0x3F)
+
+        # bit 5 stays set until the last event is cleared
+        for bit in (0x1, 0x4, 0x8):
+            self.block.write(EVENTS, bit)
+            self.assertEqual(value(self.block, STATUS), 0x3F)
+        self.block.write(EVENTS, STEP_CLAMPED)
+        self.assertEqual(value(self.block, STATUS), 0x1F)
+
+    def test_event_pending_resets(self):
+        self.block.write(STEP, 0x300000)
+        self.block.axi_reset()
+        self.assertEqual(value(self.block, EVENTS), STEP_CLAMPED)
+        self.assertEqual(value(self.block, STATUS), 0x3F)
+        self.block.core_reset()
+        self.assertEqual(value(self.block, STATUS), 0x1F)
+
 
 class CoefficientWindow(unittest.TestCase):
 
