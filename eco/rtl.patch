--- a/rtl/axi_regs.sv
+++ b/rtl/axi_regs.sv
@@ -66,7 +66,7 @@
   input  logic [3:0][11:0]     status_columns
 );
 
-  localparam logic [31:0] BLOCK_ID = 32'h504D_5201;
+  localparam logic [31:0] BLOCK_ID = 32'h504D_5202;
   localparam logic [1:0] RESPONSE_OKAY = 2'b00;
   localparam logic [1:0] RESPONSE_SLVERR = 2'b10;
 
@@ -304,7 +304,7 @@
     case (register_index)
       INDEX_ID: register_value = {BLOCK_ID[31:8], version};
       INDEX_CTRL: register_value = {29'd0, cfg_pitch_en, cfg_track_en, cfg_run};
-      INDEX_STATUS: register_value = {27'd0, &tap_idle, tap_idle};
+      INDEX_STATUS: register_value = {26'd0, |events, &tap_idle, tap_idle};
       INDEX_EVENTS: register_value = {21'd0, events};
       INDEX_STEP: register_value = {8'd0, cfg_step};
       INDEX_LINE_LENGTH: register_value = {20'd0, cfg_line_length};
