diff --git a/model/spp_ref_model.sv b/model/spp_ref_model.sv
index 90097f9..4a474f4 100644
--- a/model/spp_ref_model.sv
+++ b/model/spp_ref_model.sv
@@ -50,6 +50,9 @@ package spp_ref_pkg;
 
   localparam bit [63:0] ID_VALUE = 64'h0000_5350_5000_0100;
 
+  localparam bit [1:0]  OPCODE_ATOMIC = 2'd3;
+  localparam bit [31:0] ATOMIC_LENGTH = 32'd8;
+
   localparam bit [1:0] STATE_RESET = 2'd0;
   localparam bit [1:0] STATE_READY = 2'd1;
   localparam bit [1:0] STATE_ERROR = 2'd2;
@@ -132,7 +135,8 @@ package spp_ref_pkg;
       return (total > 255) ? 8'd255 : total[7:0];
     endfunction
 
-    // key check for an in-order RECV
+    // Key check for an in-order RECV. An atomic works on one 64-bit word, so
+    // its length must also be exactly 8.
     function bit lookup_passes(bit [127:0] beat, pair_state_t pair, output bit [47:0] base);
       bit [31:0]  memory_key;
       bit [127:0] entry;
@@ -146,7 +150,8 @@ package spp_ref_pkg;
           && entry[119:96] == pair.protection_domain
           && entry[120 + opcode]
           && pair.access[opcode]
-          && beat[31:0] <= entry[95:64];
+          && beat[31:0] <= entry[95:64]
+          && (opcode != OPCODE_ATOMIC || beat[31:0] == ATOMIC_LENGTH);
     endfunction
 
     function prediction_t slice_event(bit [127:0] beat);
