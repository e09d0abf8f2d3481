diff --git a/tb/foglia_spp_tb.sv b/tb/foglia_spp_tb.sv
index d62d6d5..d319647 100644
--- a/tb/foglia_spp_tb.sv
+++ b/tb/foglia_spp_tb.sv
@@ -16,6 +16,9 @@ module foglia_spp_tb;
   localparam bit [63:0] TIMESTAMP_START = 64'h0000_0007_1000_0000;
   localparam bit [23:0] DOMAIN = 24'h3C5A96;
   localparam bit [13:0] UPPER = 14'h0A5;
+  localparam int ATOMIC_CASES = 50;
+  localparam bit [31:0] ATOMIC_TEST_LENGTHS [9] = '{32'h0, 32'h1, 32'h7, 32'h8, 32'h9, 32'h10, 32'h108, 32'h8000_0008,
+                                                   32'hFFFF_FFFF};
 
   // pins
   logic         clk;
@@ -82,6 +85,11 @@ module foglia_spp_tb;
     int unsigned later_index;
   } order_check_t;
 
+  typedef struct packed {
+    bit [7:0] id;
+    bit [3:0] status;
+  } case_tag_t;
+
   typedef enum int {EGRESS_ALWAYS, EGRESS_RANDOM, EGRESS_STALL} egress_mode_e;
 
   real            period_ns;
@@ -129,6 +137,11 @@ module foglia_spp_tb;
   bit [3:0]       pair_access[1024];
   bit [127:0]     key_entries[1024];
 
+  // Cases of the atomic_length run by pair and record number, and how often
+  // each was seen at egress on each slice
+  case_tag_t      case_tags[bit [41:0]];
+  int unsigned    atomic_seen[ATOMIC_CASES][4];
+
   // failures
   function automatic void fail(string message);
     error_count++;
@@ -302,6 +315,8 @@ module foglia_spp_tb;
       if (!record_matches(expectation, record))
         fail($sformatf("pair %0d record %h, expected %h (beat accepted in cycle %0d)",
                        pair, record, expectation.prediction.record, expectation.accept_cycle));
+      else
+        note_case(pair, record);
       return;
     end
     foreach (unordered_q[i]) begin
@@ -554,12 +569,24 @@ module foglia_spp_tb;
     write_key(index, key_entry(1'b1, 3'($urandom()), 4'hF, DOMAIN, 32'h0010_0000, base));
   endtask
 
-  // In-order receive on a configured pair whose key lookup passes.
+  // In-order receive on a configured pair whose key lookup passes. An atomic
+  // always has length 8, so it needs a key of at least that length.
   task automatic send_recv(bit [9:0] row, bit [9:0] key_index, int gap = 0, int expected_status = -1);
     bit [31:0] length;
+    bit [31:0] memory_key;
+    bit [1:0]  opcode;
+    bit        last;
+    bit        ack_request;
     length = $urandom_range(key_entries[key_index][95:64]);
-    send(recv_beat(qpn_of(row), sent_psn[row], memory_key_of(key_index), length, 2'($urandom()),
-                   ($urandom_range(1) == 1), ($urandom_range(7) == 0)), gap, expected_status);
+    memory_key = memory_key_of(key_index);
+    opcode = 2'($urandom());
+    last = ($urandom_range(1) == 1);
+    ack_request = ($urandom_range(7) == 0);
+    if (opcode == OPCODE_ATOMIC && key_entries[key_index][95:64] >= ATOMIC_LENGTH)
+      length = ATOMIC_LENGTH;
+    else if (opcode == OPCODE_ATOMIC)
+      opcode = 2'd0;
+    send(recv_beat(qpn_of(row), sent_psn[row], memory_key, length, opcode, last, ack_request), gap, expected_status);
     sent_psn[row] = sent_psn[row] + 1;
   endtask
 
@@ -974,7 +1001,7 @@ module foglia_spp_tb;
     send(recv_beat(qpn_of(row), 24'hFFFFFD, memory_key_of(10'd40), 32'd100, 2'd0, 1'b0, 1'b0), 0, STATUS_ACCEPTED);
     send(recv_beat(qpn_of(row), 24'hFFFFFE, memory_key_of(10'd40), 32'd100, 2'd1, 1'b1, 1'b0), 0, STATUS_ACCEPTED);
     send(recv_beat(qpn_of(row), 24'hFFFFFF, memory_key_of(10'd41), 32'd100, 2'd2, 1'b0, 1'b0), 0, STATUS_ACCEPTED_ACK);
-    send(recv_beat(qpn_of(row), 24'h000000, memory_key_of(10'd40), 32'd100, 2'd3, 1'b1, 1'b0), 0, STATUS_ACCEPTED);
+    send(recv_beat(qpn_of(row), 24'h000000, memory_key_of(10'd40), 32'd8, 2'd3, 1'b1, 1'b0), 0, STATUS_ACCEPTED);
     send(recv_beat(qpn_of(row), 24'h000001, memory_key_of(10'd40), 32'd100, 2'd0, 1'b0, 1'b1), 0, STATUS_ACCEPTED_ACK);
     send(recv_beat(qpn_of(row), 24'h000001, memory_key_of(10'd40), 32'd100, 2'd0, 1'b0, 1'b0), 0, STATUS_DUPLICATE);
     send(recv_beat(qpn_of(row), 24'hFFFFFF, memory_key_of(10'd40), 32'd100, 2'd0, 1'b0, 1'b0), 0, STATUS_DUPLICATE);
@@ -1056,7 +1083,12 @@ module foglia_spp_tb;
   // Counterexamples and decisions of the protocol models, on every slice.
   // Key 40 must pass for a pair in DOMAIN with every access.
   task automatic recv_at(bit [9:0] row, bit [23:0] psn, int gap, int expected_status, bit last = 1'b0);
-    send(recv_beat(qpn_of(row), psn, memory_key_of(10'd40), 32'd100, 2'($urandom()), last, 1'b0), gap, expected_status);
+    bit [31:0] memory_key;
+    bit [1:0]  opcode;
+    memory_key = memory_key_of(10'd40);
+    opcode = 2'($urandom());
+    send(recv_beat(qpn_of(row), psn, memory_key, (opcode == OPCODE_ATOMIC) ? ATOMIC_LENGTH : 32'd100, opcode, last,
+                   1'b0), gap, expected_status);
   endtask
 
   task automatic protocol_cases(int first_row, int gap);
@@ -1525,7 +1557,7 @@ module foglia_spp_tb;
     configure(10'd4, 24'h000123, 8'd2, 8'd64);
     base = 64'h0000_0ABC_DEF0_1234;
     write_key(10'd37, key_entry(1'b1, 3'd1, 4'hF, DOMAIN, 32'h1000, base));
-    send(recv_beat(qpn_of(10'd4), 24'h000123, memory_key_of(10'd37), 32'h1000, 2'd3, 1'b0, 1'b0), 0, STATUS_ACCEPTED);
+    send(recv_beat(qpn_of(10'd4), 24'h000123, memory_key_of(10'd37), 32'h8, 2'd3, 1'b0, 1'b0), 0, STATUS_ACCEPTED);
     wait_sent();
     send(key_half_beat(1'b0, 10'd37, ~base));
     wait_sent();
@@ -1635,7 +1667,7 @@ module foglia_spp_tb;
     configure(10'd9, 24'h000777, 8'd1, 8'd1);
     configure(10'd10, 24'h000888, 8'd1, 8'd1);
     send(recv_beat(qpn_of(10'd9), 24'h000777, memory_key_of(10'd100), 32'h100, 2'd1, 1'b0, 1'b0), 0, STATUS_ACCEPTED_ACK);
-    send(recv_beat(qpn_of(10'd9), 24'h000778, memory_key_of(10'd201), 32'h100, 2'd3, 1'b0, 1'b0), 0, STATUS_ACCEPTED_ACK);
+    send(recv_beat(qpn_of(10'd9), 24'h000778, memory_key_of(10'd201), 32'h8, 2'd3, 1'b0, 1'b0), 0, STATUS_ACCEPTED_ACK);
     send(recv_beat(qpn_of(10'd10), sent_psn[10], {19'h0, 3'd6, 10'd200}, 32'd1, 2'd0, 1'b0, 1'b0), 0, STATUS_KEY_FAULT);
 
     // counters read right behind traffic
@@ -1720,6 +1752,8 @@ module foglia_spp_tb;
     for (int i = 0; i < 4 && allowed != 0 && !allowed[opcode]; i++)
       opcode = opcode + 2'd1;
     length = ($urandom_range(29) == 0) ? entry[95:64] + 32'd1 : 32'($urandom_range(entry[95:64]));
+    if (opcode == OPCODE_ATOMIC && length <= entry[95:64])
+      length = ATOMIC_LENGTH;
     send(recv_beat(qpn_of(row), sent_psn[row], memory_key_of(10'(256 + row)), length, opcode, 1'($urandom()),
                    1'($urandom())), ($urandom_range(3) == 0) ? $urandom_range(8) : 0);
     sent_psn[row] = sent_psn[row] + 1;
@@ -1746,6 +1780,188 @@ module foglia_spp_tb;
     end
   endtask
 
+  // Release 1.2: an in-order atomic passes the key check only with a length
+  // of exactly 8. Case numbers: 0 to 8 atomics of each test length on a key
+  // of length 0xFFFFFFFF, 9 to 35 opcodes 0 to 2 of the same lengths, 36 to
+  // 39 the other rules on an atomic of length 8, and 40 to 49 what follows a
+  // refused atomic on its pair.
+  localparam int CASE_NO_RIGHT        = 36;
+  localparam int CASE_NO_ACCESS       = 37;
+  localparam int CASE_SHORT_ENTRY     = 38;
+  localparam int CASE_EXACT_ENTRY     = 39;
+  localparam int CASE_FLUSHED_RECV    = 40;
+  localparam int CASE_FLUSHED_BELL    = 41;
+  localparam int CASE_FLUSHED_ACK     = 42;
+  localparam int CASE_FLUSHED_REFUSED = 43;
+  localparam int CASE_FLUSHED_ATOMIC  = 44;
+  localparam int CASE_FLUSHED_UPPER   = 45;
+  localparam int CASE_CLEARING_CONFIG = 46;
+  localparam int CASE_CLEARED_ATOMIC  = 47;
+  localparam int CASE_CLEARED_RECV    = 48;
+  localparam int CASE_CLEARED_BELL    = 49;
+
+  function automatic string atomic_case_name(int id);
+    if (id < 9)
+      return $sformatf("atomic of length 0x%0h", ATOMIC_TEST_LENGTHS[id]);
+    if (id < 36)
+      return $sformatf("opcode %0d of length 0x%0h", (id - 9) / 9, ATOMIC_TEST_LENGTHS[(id - 9) % 9]);
+    case (id)
+      CASE_NO_RIGHT:        return "atomic of length 8, key without the atomic right";
+      CASE_NO_ACCESS:       return "atomic of length 8, pair without atomic access";
+      CASE_SHORT_ENTRY:     return "atomic of length 8, key of length 7";
+      CASE_EXACT_ENTRY:     return "atomic of length 8, key of length 8";
+      CASE_FLUSHED_RECV:    return "FLUSHED send right behind a refused atomic";
+      CASE_FLUSHED_BELL:    return "FLUSHED doorbell after a refused atomic";
+      CASE_FLUSHED_ACK:     return "FLUSHED ACK after a refused atomic";
+      CASE_FLUSHED_REFUSED: return "FLUSHED second refused atomic, address zero";
+      CASE_FLUSHED_ATOMIC:  return "FLUSHED atomic of length 8, address kept";
+      CASE_FLUSHED_UPPER:   return "FLUSHED QPN_MISMATCH after a refused atomic";
+      CASE_CLEARING_CONFIG: return "QP_CONFIG clearing the mark of a refused atomic";
+      CASE_CLEARED_ATOMIC:  return "atomic of length 8 after the clearing QP_CONFIG";
+      CASE_CLEARED_RECV:    return "send after the clearing QP_CONFIG";
+      default:              return "doorbell after the clearing QP_CONFIG";
+    endcase
+  endfunction
+
+  // A tagged beat counts once its record has matched the model with the
+  // status of its case. A negative case number leaves the beat untagged.
+  task automatic send_case(bit [127:0] beat, int id, bit [3:0] status, int gap = 0);
+    if (id >= 0)
+      case_tags[{beat[109:100], 32'(sent_count[beat[109:100]])}] = '{id: 8'(id), status: status};
+    send(beat, gap, status);
+  endtask
+
+  function automatic void note_case(bit [9:0] pair, logic [127:0] record);
+    bit [41:0] key;
+    key = {pair, 32'(pair_taken[pair] - 1)};
+    if (!case_tags.exists(key))
+      return;
+    if (record[99:96] == case_tags[key].status)
+      atomic_seen[case_tags[key].id][pair[1:0]]++;
+    case_tags.delete(key);
+  endfunction
+
+  task automatic case_recv(bit [9:0] row, bit [9:0] key_index, bit [31:0] length, bit [1:0] opcode, int id,
+                           bit [3:0] status, int gap = 0);
+    send_case(recv_beat(qpn_of(row), sent_psn[row], memory_key_of(key_index), length, opcode, 1'b1, 1'b0), id,
+              status, gap);
+    sent_psn[row] = sent_psn[row] + 1;
+  endtask
+
+  // A few beats of other pairs on every slice
+  task automatic atomic_background(int count);
+    bit [9:0] row;
+    for (int i = 0; i < count; i++) begin
+      row = 10'($urandom_range(31));
+      if ($urandom_range(5) == 0)
+        send(doorbell_beat(qpn_of(row), 24'h0, 8'($urandom_range(3))));
+      else
+        send_recv(row, 10'($urandom_range(4, 11)), ($urandom_range(7) == 0) ? $urandom_range(3) : 0);
+    end
+  endtask
+
+  // The step-th beat of a pair whose atomic was refused. The first follows
+  // it at once, so the mark must also reach a beat already in flight. Only
+  // refusals by length count for cases 40 to 49, because the other rules
+  // already refused atomics in Release 1.1.
+  task automatic after_refusal(bit [9:0] row, int step, bit by_length);
+    case (step)
+      0: case_recv(row, 10'd300, 32'h10, 2'd0, by_length ? CASE_FLUSHED_RECV : -1, STATUS_FLUSHED);
+      1: send_case(doorbell_beat(qpn_of(row), 24'h0, 8'd2), by_length ? CASE_FLUSHED_BELL : -1, STATUS_FLUSHED);
+      2: send_case(ack_beat(qpn_of(row), 24'h0, 8'd1, 1'b0), by_length ? CASE_FLUSHED_ACK : -1, STATUS_FLUSHED);
+      3: case_recv(row, 10'd300, 32'h10, 2'd3, by_length ? CASE_FLUSHED_REFUSED : -1, STATUS_FLUSHED);
+      4: case_recv(row, 10'd300, ATOMIC_LENGTH, 2'd3, by_length ? CASE_FLUSHED_ATOMIC : -1, STATUS_FLUSHED);
+      5: send_case(recv_beat({~pair_upper[row], row}, sent_psn[row], memory_key_of(10'd300), ATOMIC_LENGTH, 2'd3,
+                             1'b0, 1'b0), by_length ? CASE_FLUSHED_UPPER : -1, STATUS_FLUSHED);
+      6: begin
+        pair_access[row] = 4'hF;
+        sent_psn[row] = 24'($urandom());
+        send_case(config_beat(qpn_of(row), sent_psn[row], STATE_READY, DOMAIN, 4'hF, 8'd200, 8'd20),
+                  by_length ? CASE_CLEARING_CONFIG : -1, 4'd0);
+      end
+      7: case_recv(row, 10'd300, ATOMIC_LENGTH, 2'd3, by_length ? CASE_CLEARED_ATOMIC : -1, STATUS_ACCEPTED);
+      8: case_recv(row, 10'd300, 32'h10, 2'd0, by_length ? CASE_CLEARED_RECV : -1, STATUS_ACCEPTED);
+      9: send_case(doorbell_beat(qpn_of(row), 24'h0, 8'd2), by_length ? CASE_CLEARED_BELL : -1, STATUS_GRANTED);
+      default: ;
+    endcase
+  endtask
+
+  task automatic test_atomic_length();
+    bit [9:0] row;
+    bit [9:0] rule_keys[4];
+    int       missing;
+
+    rule_keys = '{10'd301, 10'd300, 10'd302, 10'd303};
+
+    configure_rows(0, 32);
+    set_up_keys(4, 8);
+    write_key(10'd300, key_entry(1'b1, 3'd5, 4'hF, DOMAIN, 32'hFFFF_FFFF, {$urandom(), $urandom()}));
+    write_key(10'd301, key_entry(1'b1, 3'd3, 4'b0111, DOMAIN, 32'hFFFF_FFFF, {$urandom(), $urandom()}));
+    write_key(10'd302, key_entry(1'b1, 3'd6, 4'hF, DOMAIN, 32'h7, {$urandom(), $urandom()}));
+    write_key(10'd303, key_entry(1'b1, 3'd1, 4'hF, DOMAIN, 32'h8, {$urandom(), $urandom()}));
+
+    // Pairs 64 + 4 * case + slice for the atomic lengths and the other
+    // rules, 240 + 4 * opcode + slice for opcodes 0 to 2. No ACK falls due.
+    for (int k = 0; k < 4; k++) begin
+      for (int id = 0; id < 9; id++)
+        configure(10'(64 + 4 * id + k), 24'($urandom()), 8'd200, 8'd20);
+      for (int id = CASE_NO_RIGHT; id <= CASE_EXACT_ENTRY; id++)
+        configure(10'(64 + 4 * id + k), 24'($urandom()), 8'd200, 8'd20, STATE_READY,
+                  (id == CASE_NO_ACCESS) ? 4'b0111 : 4'hF);
+      for (int opcode = 0; opcode < 3; opcode++)
+        configure(10'(240 + 4 * opcode + k), 24'($urandom()), 8'd200, 8'd20);
+    end
+    atomic_background(40);
+
+    // The cases, each pair's beats spread out among the other pairs. Egress
+    // backpressure keeps older records in the completion buffer, so most key
+    // results return to a slot other than the head.
+    egress_mode = EGRESS_RANDOM;
+    ready_percent = 60;
+    for (int step = 0; step < 11; step++) begin
+      for (int k = 0; k < 4; k++) begin
+        for (int id = 0; id < 9; id++) begin
+          row = 10'(64 + 4 * id + k);
+          if (step == 0)
+            case_recv(row, 10'd300, ATOMIC_TEST_LENGTHS[id], 2'd3, id,
+                      (ATOMIC_TEST_LENGTHS[id] == ATOMIC_LENGTH) ? STATUS_ACCEPTED : STATUS_KEY_FAULT);
+          if (step < 10 && ATOMIC_TEST_LENGTHS[id] != ATOMIC_LENGTH)
+            after_refusal(row, step, 1'b1);
+          else if (step < 3)
+            case_recv(row, 10'd300, ATOMIC_LENGTH, 2'd3, id, STATUS_ACCEPTED);
+        end
+        for (int id = CASE_NO_RIGHT; id <= CASE_EXACT_ENTRY; id++) begin
+          row = 10'(64 + 4 * id + k);
+          if (step == 0)
+            case_recv(row, rule_keys[id - CASE_NO_RIGHT], ATOMIC_LENGTH, 2'd3, id,
+                      (id == CASE_EXACT_ENTRY) ? STATUS_ACCEPTED : STATUS_KEY_FAULT);
+          if (step < 10 && id != CASE_EXACT_ENTRY)
+            after_refusal(row, step, 1'b0);
+        end
+        if (step < 9)
+          for (int opcode = 0; opcode < 3; opcode++)
+            case_recv(10'(240 + 4 * opcode + k), 10'd300, ATOMIC_TEST_LENGTHS[(step + 3 * opcode) % 9], 2'(opcode),
+                      9 + 9 * opcode + (step + 3 * opcode) % 9, STATUS_ACCEPTED);
+        atomic_background(3);
+      end
+    end
+    atomic_background(40);
+    wait_sent();
+    egress_mode = EGRESS_ALWAYS;
+    drain();
+
+    missing = 0;
+    for (int id = 0; id < ATOMIC_CASES; id++)
+      for (int k = 0; k < 4; k++)
+        if (atomic_seen[id][k] == 0) begin
+          missing++;
+          $display("  not seen on slice %0d: case %0d, %s", k, id, atomic_case_name(id));
+        end
+    $display("atomic_length: %0d cases on each of 4 slices, %0d not seen", ATOMIC_CASES, missing);
+    if (missing > 0)
+      fail($sformatf("%0d atomic_length cases not seen", missing));
+  endtask
+
   // test selection
   bit test_started = 1'b0;
 
@@ -1766,7 +1982,7 @@ module foglia_spp_tb;
     end
 
     start_up();
-    if (!(test_name inside {"workload", "collisions", "psn_window", "backlog", "key_order", "qpn_fault", "core_reset", "timer", "registers", "random"}))
+    if (!(test_name inside {"workload", "collisions", "psn_window", "backlog", "key_order", "qpn_fault", "core_reset", "timer", "registers", "random", "atomic_length"}))
       fail($sformatf("no test named %s", test_name));
     test_started = 1'b1;
   end
@@ -1865,4 +2081,13 @@ module foglia_spp_tb;
     end
   end
 
+  initial begin
+    wait (test_started);
+    if (test_name == "atomic_length") begin
+      test_atomic_length();
+      drain();
+      finish_bench();
+    end
+  end
+
 endmodule
