--- a/tb/foglia_spp_tb.sv
+++ b/tb/foglia_spp_tb.sv
@@ -2360,6 +2360,9 @@
   initial begin
     wait (test_started);
     if (test_name == "registers") begin
+      // Release 1.4's orphan-half cases come first, from the clean start
+      // that their counts assume
+      test_orphan_key();
       test_registers();
       drain();
       finish_bench();
@@ -2393,4 +2396,292 @@
     end
   end
 
+  // Release 1.4: a first key half that finds the staging register valid
+  // replaces it and leaves an ERROR record with code 2 and bit 123 low.
+  // Each case is judged here from the records that left the block while its
+  // step ran, besides the model's own check of every record.
+  localparam bit [63:0] ID_RELEASE = 64'h0000_5350_5000_0101;
+  localparam int ORPHAN_CASES = 14;
+  localparam int ORPHAN_WAIT_CYCLES = 400;
+
+  localparam int CASE_ID_FIRST        = 0;
+  localparam int CASE_EMPTY_RECORD    = 1;
+  localparam int CASE_EMPTY_COMMIT    = 2;
+  localparam int CASE_SAME_RECORD     = 3;
+  localparam int CASE_SAME_COMMIT     = 4;
+  localparam int CASE_OTHER_RECORD    = 5;
+  localparam int CASE_OTHER_COMMIT    = 6;
+  localparam int CASE_TWO_RECORDS     = 7;
+  localparam int CASE_TWO_COMMIT      = 8;
+  localparam int CASE_ERRORS          = 9;
+  localparam int CASE_KEY_WRITES      = 10;
+  localparam int CASE_BARRIER_RECORD  = 11;
+  localparam int CASE_BARRIER_LOOKUPS = 12;
+  localparam int CASE_ID_LAST         = 13;
+
+  bit           orphan_watch;
+  logic [127:0] orphan_records[$];
+  int           orphan_missed;
+  int           orphan_outstanding;
+  bit [9:0]     orphan_row;
+  int unsigned  orphan_errors;
+  int unsigned  orphan_commits;
+
+  // Records taken at egress, sampled where out_tready and out_tvalid are settled
+  always @(negedge clk)
+    if (orphan_watch && out_tvalid === 1'b1 && out_tready === 1'b1)
+      orphan_records.push_back(out_tdata);
+
+  function automatic string orphan_case_name(int id);
+    case (id)
+      CASE_ID_FIRST:        return "ID before the cases";
+      CASE_EMPTY_RECORD:    return "first half over an empty staging register, no record";
+      CASE_EMPTY_COMMIT:    return "first half over an empty staging register, its second half commits";
+      CASE_SAME_RECORD:     return "first half over a valid staging register of its own index, ERROR record";
+      CASE_SAME_COMMIT:     return "first half over its own index, the second half commits the later first half";
+      CASE_OTHER_RECORD:    return "first half over a valid staging register of another index, ERROR record";
+      CASE_OTHER_COMMIT:    return "first half over another index, the later index commits, the earlier stays unwritten";
+      CASE_TWO_RECORDS:     return "two first halves and a second half of the first, ERROR records with bit 123 low and high";
+      CASE_TWO_COMMIT:      return "two first halves and a second half of the first, nothing commits until the second's own";
+      CASE_ERRORS:          return "ERRORS read back";
+      CASE_KEY_WRITES:      return "KEY_WRITES read back";
+      CASE_BARRIER_RECORD:  return "first half orphaned behind lookups, with the barrier raised, ERROR record";
+      CASE_BARRIER_LOOKUPS: return "lookups right behind the second half read the new entry";
+      CASE_ID_LAST:         return "ID after the cases";
+      default:              return "?";
+    endcase
+  endfunction
+
+  // A key half with its unused bits filled, so that an ERROR record shows
+  // that it carries the beat's own bits and nothing else
+  function automatic bit [127:0] orphan_half_beat(bit half, bit [9:0] index, bit [63:0] data);
+    return {KIND_KEY_WRITE, half, 13'($urandom()), index, 36'($urandom()), data};
+  endfunction
+
+  function automatic bit [127:0] orphan_error(bit [127:0] beat);
+    return {RECORD_ERROR, beat[123:100], ERROR_ORPHAN_HALF, 32'h0, beat[63:0]};
+  endfunction
+
+  function automatic bit [127:0] orphan_entry(bit [2:0] check, bit [63:0] base);
+    return key_entry(1'b1, check, 4'hF, DOMAIN, 32'h1000, base);
+  endfunction
+
+  function automatic bit [127:0] orphan_read_record(bit [7:0] address, bit [63:0] value);
+    return {RECORD_REG_DATA, 16'h0, address, 4'd0, 32'h0, value};
+  endfunction
+
+  // The records of one type that left during the step against those
+  // expected, in any order. RECV records count only on the expected rows.
+  function automatic string orphan_compare(logic [127:0] expected[$], bit [3:0] record_type);
+    logic [127:0] seen[$];
+    string        result;
+    bit           on_row;
+    int           found;
+
+    result = "";
+    foreach (orphan_records[i]) begin
+      on_row = record_type != RECORD_RECV;
+      foreach (expected[j])
+        if (expected[j][109:100] == orphan_records[i][109:100])
+          on_row = 1'b1;
+      if (orphan_records[i][127:124] == record_type && on_row)
+        seen.push_back(orphan_records[i]);
+    end
+    foreach (expected[j]) begin
+      found = -1;
+      foreach (seen[i])
+        if (found < 0 && seen[i] === expected[j])
+          found = i;
+      if (found < 0)
+        result = {result, $sformatf(" %h not seen,", expected[j])};
+      else
+        seen.delete(found);
+    end
+    foreach (seen[i])
+      result = {result, $sformatf(" %h not expected,", seen[i])};
+    return result;
+  endfunction
+
+  function automatic void orphan_verdict(int id, string result);
+    if (result == "") begin
+      $display("  case %0d, %s: seen", id, orphan_case_name(id));
+    end else begin
+      orphan_missed++;
+      $display("  case %0d, %s: missed,%s", id, orphan_case_name(id), result);
+    end
+  endfunction
+
+  // A step starts with nothing in flight and ends once the model's records
+  // have left, or after ORPHAN_WAIT_CYCLES where some never come.
+  task automatic orphan_step_start();
+    wait_sent();
+    wait_cycles(20);
+    orphan_outstanding = outstanding;
+    orphan_records.delete();
+    orphan_watch = 1'b1;
+  endtask
+
+  task automatic orphan_step_end();
+    int waited;
+    wait_sent();
+    waited = 0;
+    while (outstanding > orphan_outstanding && waited < ORPHAN_WAIT_CYCLES) begin
+      @(negedge clk);
+      waited++;
+    end
+    wait_cycles(30);
+    orphan_watch = 1'b0;
+  endtask
+
+  // A lookup of one key on a row of its own, with the record that it must give
+  task automatic orphan_lookup(bit [9:0] index, bit [127:0] entry, bit passes, ref logic [127:0] expected[$]);
+    bit [23:0] qpn;
+    bit [3:0]  status;
+    qpn = qpn_of(orphan_row);
+    status = passes ? STATUS_ACCEPTED : STATUS_KEY_FAULT;
+    send(recv_beat(qpn, sent_psn[orphan_row], {19'h0, entry[126:124], index}, 32'h10, 2'd0, 1'b0, 1'b0), 0, status);
+    expected.push_back({RECORD_RECV, qpn, status, sent_psn[orphan_row], 24'h0, passes ? entry[47:0] : 48'h0});
+    sent_psn[orphan_row] = sent_psn[orphan_row] + 1;
+    orphan_row = orphan_row + 1;
+  endtask
+
+  task automatic orphan_read(bit [7:0] address, bit [63:0] value, int id);
+    logic [127:0] expected[$];
+    orphan_step_start();
+    send(reg_read_beat(address), 0, 0);
+    expected.push_back(orphan_read_record(address, value));
+    orphan_step_end();
+    orphan_verdict(id, orphan_compare(expected, RECORD_REG_DATA));
+  endtask
+
+  task automatic test_orphan_key();
+    logic [127:0] errors[$];
+    logic [127:0] lookups[$];
+    logic [127:0] none[$];
+    bit [127:0]   entry;
+    bit [127:0]   other;
+    bit [127:0]   beat;
+    bit [127:0]   second;
+
+    orphan_missed = 0;
+    orphan_errors = 0;
+    orphan_commits = 0;
+    orphan_row = 10'd128;
+    for (int r = 128; r < 192; r++)
+      configure(10'(r), 24'($urandom()), 8'd200, 8'd64);
+    configure_rows(0, 16);
+    set_up_keys(4, 8);
+    orphan_commits += 8;
+    write_key(10'd340, orphan_entry(3'd2, {$urandom(), $urandom()}));
+    orphan_commits += 1;
+
+    orphan_read(REG_ID, ID_RELEASE, CASE_ID_FIRST);
+
+    // first half over an empty staging register
+    orphan_step_start();
+    entry = orphan_entry(3'd1, {$urandom(), $urandom()});
+    send(key_half_beat(1'b0, 10'd300, entry[63:0]));
+    send(key_half_beat(1'b1, 10'd300, entry[127:64]));
+    orphan_commits += 1;
+    orphan_lookup(10'd300, entry, 1'b1, lookups);
+    orphan_step_end();
+    orphan_verdict(CASE_EMPTY_RECORD, orphan_compare(none, RECORD_ERROR));
+    orphan_verdict(CASE_EMPTY_COMMIT, orphan_compare(lookups, RECORD_RECV));
+
+    // a second first half of the same index replaces the first
+    orphan_step_start();
+    errors.delete();
+    lookups.delete();
+    entry = orphan_entry(3'd3, {$urandom(), $urandom()});
+    send(key_half_beat(1'b0, 10'd310, ~entry[63:0]));
+    beat = orphan_half_beat(1'b0, 10'd310, entry[63:0]);
+    send(beat, 0, ERROR_ORPHAN_HALF);
+    errors.push_back(orphan_error(beat));
+    orphan_errors += 1;
+    send(key_half_beat(1'b1, 10'd310, entry[127:64]));
+    orphan_commits += 1;
+    orphan_lookup(10'd310, entry, 1'b1, lookups);
+    orphan_step_end();
+    orphan_verdict(CASE_SAME_RECORD, orphan_compare(errors, RECORD_ERROR));
+    orphan_verdict(CASE_SAME_COMMIT, orphan_compare(lookups, RECORD_RECV));
+
+    // a first half of another index replaces the first
+    orphan_step_start();
+    errors.delete();
+    lookups.delete();
+    other = orphan_entry(3'd4, {$urandom(), $urandom()});
+    entry = orphan_entry(3'd5, {$urandom(), $urandom()});
+    send(key_half_beat(1'b0, 10'd320, other[63:0]));
+    beat = orphan_half_beat(1'b0, 10'd321, entry[63:0]);
+    send(beat, 0, ERROR_ORPHAN_HALF);
+    errors.push_back(orphan_error(beat));
+    orphan_errors += 1;
+    send(key_half_beat(1'b1, 10'd321, entry[127:64]));
+    orphan_commits += 1;
+    orphan_lookup(10'd321, entry, 1'b1, lookups);
+    orphan_lookup(10'd320, other, 1'b0, lookups);
+    orphan_step_end();
+    orphan_verdict(CASE_OTHER_RECORD, orphan_compare(errors, RECORD_ERROR));
+    orphan_verdict(CASE_OTHER_COMMIT, orphan_compare(lookups, RECORD_RECV));
+
+    // Two first halves and then the second half of the first: the second
+    // half is dropped, the staging register keeps the later index, and only
+    // that index's own second half commits.
+    orphan_step_start();
+    errors.delete();
+    lookups.delete();
+    other = orphan_entry(3'd6, {$urandom(), $urandom()});
+    entry = orphan_entry(3'd7, {$urandom(), $urandom()});
+    send(key_half_beat(1'b0, 10'd330, other[63:0]));
+    beat = orphan_half_beat(1'b0, 10'd331, entry[63:0]);
+    send(beat, 0, ERROR_ORPHAN_HALF);
+    errors.push_back(orphan_error(beat));
+    second = orphan_half_beat(1'b1, 10'd330, other[127:64]);
+    send(second, 0, ERROR_ORPHAN_HALF);
+    errors.push_back(orphan_error(second));
+    orphan_errors += 2;
+    orphan_lookup(10'd330, other, 1'b0, lookups);
+    orphan_lookup(10'd331, entry, 1'b0, lookups);
+    send(key_half_beat(1'b1, 10'd331, entry[127:64]));
+    orphan_commits += 1;
+    orphan_lookup(10'd331, entry, 1'b1, lookups);
+    orphan_step_end();
+    orphan_verdict(CASE_TWO_RECORDS, orphan_compare(errors, RECORD_ERROR));
+    orphan_verdict(CASE_TWO_COMMIT, orphan_compare(lookups, RECORD_RECV));
+
+    // counters
+    orphan_read(REG_ERRORS, 64'(orphan_errors), CASE_ERRORS);
+    orphan_read(REG_KEY_WRITES, 64'(orphan_commits), CASE_KEY_WRITES);
+
+    // The orphaning half reaches the register unit after the second half
+    // has closed the port, and must not open it. Lookups queued ahead hold
+    // the commit back, so lookups let in early would read the old entry.
+    orphan_step_start();
+    errors.delete();
+    lookups.delete();
+    for (int i = 0; i < 48; i++)
+      send_recv(10'(i % 16), 10'($urandom_range(4, 11)));
+    entry = orphan_entry(3'd2, {$urandom(), $urandom()});
+    send(key_half_beat(1'b0, 10'd341, ~entry[63:0]));
+    beat = orphan_half_beat(1'b0, 10'd340, entry[63:0]);
+    send(beat, 0, ERROR_ORPHAN_HALF);
+    errors.push_back(orphan_error(beat));
+    orphan_errors += 1;
+    send(key_half_beat(1'b1, 10'd340, entry[127:64]));
+    orphan_commits += 1;
+    key_entries[340] = entry;
+    for (int i = 0; i < 8; i++)
+      orphan_lookup(10'd340, entry, 1'b1, lookups);
+    orphan_step_end();
+    orphan_verdict(CASE_BARRIER_RECORD, orphan_compare(errors, RECORD_ERROR));
+    orphan_verdict(CASE_BARRIER_LOOKUPS, orphan_compare(lookups, RECORD_RECV));
+
+    orphan_read(REG_ID, ID_RELEASE, CASE_ID_LAST);
+
+    $display("orphan_key: %0d cases, %0d missed", ORPHAN_CASES, orphan_missed);
+    if (orphan_missed > 0)
+      fail($sformatf("%0d orphan_key cases missed", orphan_missed));
+  endtask
+
+
 endmodule
