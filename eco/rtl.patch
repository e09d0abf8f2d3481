diff --git a/rtl/slice/spp_slice_completion.sv b/rtl/slice/spp_slice_completion.sv
index 71d205a..4a713c4 100644
--- a/rtl/slice/spp_slice_completion.sv
+++ b/rtl/slice/spp_slice_completion.sv
@@ -48,6 +48,8 @@ module spp_slice_completion (
   localparam logic [3:0] STATUS_KEY_FAULT = 4'd5;
   localparam logic [3:0] STATUS_FLUSHED   = 4'd6;
   localparam logic [2:0] KIND_CONFIG      = 3'd4;
+  localparam logic [1:0] OPCODE_ATOMIC    = 2'd3;
+  localparam logic [31:0] ATOMIC_LENGTH   = 32'd8;
 
   // Slot contents
   logic [SLOTS-1:0] filled;
@@ -73,7 +75,8 @@ module spp_slice_completion (
   logic       launch;
 
   // Key check against the returned entry, whose bits 127:64 arrive as the
-  // upper half
+  // upper half. An atomic works on one 64-bit word, so it also needs a length
+  // of exactly 8.
   logic        key_pass;
   logic [2:0]  entry_check;
   logic [3:0]  entry_rights;
@@ -92,7 +95,8 @@ module spp_slice_completion (
                     && entry_domain == slot_domain[key_rsp_slot]
                     && entry_rights[rsp_opcode]
                     && slot_access[key_rsp_slot]
-                    && slot_length[key_rsp_slot] <= entry_length;
+                    && slot_length[key_rsp_slot] <= entry_length
+                    && (rsp_opcode != OPCODE_ATOMIC || slot_length[key_rsp_slot] == ATOMIC_LENGTH);
 
   // Slot storage
   for (genvar i = 0; i < SLOTS; i++) begin : g_slot
