--- a/rtl/top_config.sv
+++ b/rtl/top_config.sv
@@ -53,8 +53,12 @@
   localparam logic [3:0] TARGET_FAIL     = 4'd3;
   localparam logic [3:0] TARGET_REVISION = 4'd4;
   localparam logic [3:0] TARGET_STATUS   = 4'd5;
+  localparam logic [3:0] TARGET_CAPABILITY = 4'd6;
 
-  localparam logic [31:0] REVISION = 32'h0000_00B0;
+  localparam logic [31:0] REVISION = 32'h0000_00B1;
+
+  // Lanes per slice, slices and session handle bits, as fixed by the partitions
+  localparam logic [31:0] CAPABILITY = {20'd0, 4'd11, 4'd4, 4'd5};
 
   localparam logic [1:0] HUB_TABLE_WRITE    = 2'd0;
   localparam logic [1:0] HUB_REGISTER_WRITE = 2'd1;
@@ -302,6 +306,7 @@
     case (header_target)
       TARGET_REVISION: local_word = REVISION;
       TARGET_STATUS:   local_word = {truncate_count, drop_count};
+      TARGET_CAPABILITY: local_word = CAPABILITY;
       default:         local_word = 32'd0;
     endcase
   end
