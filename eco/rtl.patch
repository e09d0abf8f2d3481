--- a/rtl/top/spp_registers.sv
+++ b/rtl/top/spp_registers.sv
@@ -40,7 +40,7 @@
   localparam logic [3:0] ErrorOrphanHalf = 4'd2;
   localparam logic [3:0] ErrorWriteDenied = 4'd3;
 
-  localparam logic [63:0] IdValue = 64'h0000_5350_5000_0100;
+  localparam logic [63:0] IdValue = 64'h0000_5350_5000_0101;
 
   logic [7:0]  address;
   logic        is_write;
@@ -84,7 +84,8 @@
         error = !write_scratch;
         error_code = ErrorWriteDenied;
       end else if (is_key_write) begin
-        error = key_half && !stage_hit;
+        // A first half over a valid staging register orphans the older half
+        error = key_half ? !stage_hit : stage_valid;
         error_code = ErrorOrphanHalf;
       end else if (!is_read) begin
         error = 1'b1;
