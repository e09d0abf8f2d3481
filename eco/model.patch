--- a/model/spp_ref_model.sv
+++ b/model/spp_ref_model.sv
@@ -48,7 +48,7 @@
   localparam bit [7:0] REG_STATUS     = 8'h05;
   localparam bit [7:0] REG_KEY_WRITES = 8'h06;
 
-  localparam bit [63:0] ID_VALUE = 64'h0000_5350_5000_0100;
+  localparam bit [63:0] ID_VALUE = 64'h0000_5350_5000_0101;
 
   localparam bit [1:0]  OPCODE_ATOMIC = 2'd3;
   localparam bit [31:0] ATOMIC_LENGTH = 32'd8;
@@ -302,6 +302,7 @@
       bit [7:0]  address;
       bit [63:0] value;
       bit [3:0]  status;
+      bit        orphaned;
 
       kind = beat[127:124];
       address = beat[107:100];
@@ -345,11 +346,18 @@
         end
 
         KIND_KEY_WRITE: begin
+          // A first half over a valid staging register still replaces it,
+          // and the lost half is reported in its record.
           if (!beat[123]) begin
+            orphaned = staging_valid;
             staging_valid = 1'b1;
             staging_index = beat[109:100];
             staging_low = beat[63:0];
-            return 1'b0;
+            if (!orphaned)
+              return 1'b0;
+            errors = errors + 1;
+            result.record = make_error(beat, ERROR_ORPHAN_HALF);
+            return 1'b1;
           end
           if (staging_valid && staging_index == beat[109:100]) begin
             keys[staging_index] = {beat[63:0], staging_low};
