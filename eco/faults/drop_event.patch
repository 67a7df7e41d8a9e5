deliberate test bug: STATUS bit 5 leaves out EVENTS bit 2 (TAP_ERROR of tap 2), which
only a case that holds that event alone can show.

--- a/build/v02/rtl/axi_regs.sv
+++ b/build/v02/rtl/axi_regs.sv
@@ -304,7 +304,7 @@
     case (register_index)
       INDEX_ID: register_value = {BLOCK_ID[31:8], version};
       INDEX_CTRL: register_value = {29'd0, cfg_pitch_en, cfg_track_en, cfg_run};
-      INDEX_STATUS: register_value = {26'd0, |events, &tap_idle, tap_idle};
+      INDEX_STATUS: register_value = {26'd0, |{events[10:3], events[1:0]}, &tap_idle, tap_idle};
       INDEX_EVENTS: register_value = {21'd0, events};
       INDEX_STEP: register_value = {8'd0, cfg_step};
       INDEX_LINE_LENGTH: register_value = {20'd0, cfg_line_length};
