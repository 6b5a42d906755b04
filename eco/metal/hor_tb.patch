--- tb/hor_tb_pkg.sv
+++ tb/hor_tb_pkg.sv
@@ -39,7 +39,8 @@
   localparam logic [11:0] REG_SHORT      = 12'h038;
   localparam logic [11:0] REG_LENGTH     = 12'h100;
 
-  localparam logic [31:0] ID_VALUE = 32'h484F_5201;
+  localparam logic [31:0] ID_VALUE        = 32'h484F_5202;
+  localparam longint      ERROR_COUNT_MAX = 64'hFFFF_FFFF;
 
   localparam logic [2:0] SIZE_WORD = 3'd2;
 
@@ -512,6 +513,11 @@
       model_records       = 0;
     endfunction
 
+    // OFFSET_ERR and SHORT hold at all-ones, the other counters wrap
+    function longint saturate(longint count);
+      return (count > ERROR_COUNT_MAX) ? ERROR_COUNT_MAX : count;
+    endfunction
+
     // Bench side of a core reset: the senders start over with block 0
     function void core_reset_bench();
       clear_plan();
@@ -834,13 +840,13 @@
       // counters and error flags
       model_hits          += words.size();
       model_straddles     += straddle_hits;
-      model_offset_errors += drops;
+      model_offset_errors  = saturate(model_offset_errors + drops);
       model_blocks++;
       if (drops > 0) begin
         model_error_offset = 1'b1;
       end
       if (n > 0 && !block_first[n] && block_length[n-1] < 8) begin
-        model_short++;
+        model_short = saturate(model_short + 1);
         model_error_short = 1'b1;
       end
       block_closed[n] = 1'b1;
