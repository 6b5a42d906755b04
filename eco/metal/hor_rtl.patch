--- rtl/hor_ctrl_core.sv
+++ rtl/hor_ctrl_core.sv
@@ -125,9 +125,15 @@
   logic        blocks_clock;
   logic        offset_errors_clock;
   logic        short_blocks_clock;
+  logic        offset_errors_full;
+  logic        short_blocks_full;
 
   assign clear = (write_access && bridge_address == CLEAR_ADDRESS && bridge_write_data[0]) | ~reset_n;
 
+  // OFFSET_ERR and SHORT saturate, the others wrap
+  assign offset_errors_full = &offset_errors;
+  assign short_blocks_full  = &short_blocks;
+
   hor_clock_gate u_hits_gate (
     .clock       (clock),
     .enable      (event_hit | clear),
@@ -158,14 +164,14 @@
 
   hor_clock_gate u_offset_errors_gate (
     .clock       (clock),
-    .enable      (event_offset_error | clear),
+    .enable      (clear | (event_offset_error & ~offset_errors_full)),
     .test_enable (scan_en),
     .gated_clock (offset_errors_clock)
   );
 
   hor_clock_gate u_short_blocks_gate (
     .clock       (clock),
-    .enable      (event_short | clear),
+    .enable      (clear | (event_short & ~short_blocks_full)),
     .test_enable (scan_en),
     .gated_clock (short_blocks_clock)
   );
--- rtl/hor_ctrl_ahb.sv
+++ rtl/hor_ctrl_ahb.sv
@@ -27,7 +27,7 @@
   output logic [31:0] bridge_write_data
 );
 
-  localparam logic [31:0] ID_VALUE   = 32'h484F_5201;
+  localparam logic [31:0] ID_VALUE   = 32'h484F_5202;
   localparam logic [31:0] INFO_VALUE = {8'd0, 8'd32, 8'd16, 8'(PATTERNS)};
 
   // ----------------------------------------------------------------
