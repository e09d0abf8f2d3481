// Self-checking top-level testbench of foglia_spp
`timescale 1ns/1ps

module foglia_spp_tb;
  import spp_ref_pkg::*;

  localparam real TIMER_PERIOD_NS = 6.4;
  localparam real TIMER_PHASE_NS = 0.77;
  localparam real HANDSHAKE_NS = 61.2;
  localparam real TIMESTAMP_AGE_NS = 77.6;
  localparam real TIME_SLACK_NS = 0.01;
  // The slices leave reset four cycles after rst_n rises and clear one row a
  // cycle, so the port cannot open before their sweeps have covered 256 rows.
  localparam int INIT_CYCLES_MIN = 260;
  localparam int INIT_CYCLES_MAX = 262;
  localparam int RESET_ACT_CYCLES = 3;
  localparam int WATCHDOG_CYCLES = 40000;
  localparam int DRAIN_CYCLES = 4000;
  // Bits 63:48 and 46:8 are set and the low byte carries into bit 47 about
  // 1 us into a run, so every bit of the register and of the record stamp is
  // seen at both levels.
  localparam bit [63:0] TIMESTAMP_START = 64'hFFFF_7FFF_FFFF_FF6A;
  localparam bit [23:0] DOMAIN = 24'h3C5A96;
  localparam bit [13:0] UPPER = 14'h0A5;
  localparam int ATOMIC_CASES = 50;
  localparam bit [31:0] ATOMIC_TEST_LENGTHS [9] = '{32'h0, 32'h1, 32'h7, 32'h8, 32'h9, 32'h10, 32'h108, 32'h8000_0008,
                                                   32'hFFFF_FFFF};

  // pins
  logic         clk;
  logic         rst_n;
  logic [127:0] in_tdata;
  logic         in_tvalid;
  wire          in_tready;
  wire  [127:0] out_tdata;
  wire          out_tvalid;
  logic         out_tready;
  logic         tmr_clk;
  logic         tmr_rst_n;
  logic [63:0]  tmr_ts;
  logic         scan_en;
  logic         test_mode;
  logic [36:0]  scan_in;
  wire  [36:0]  scan_out;

  foglia_spp dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .in_tdata   (in_tdata),
    .in_tvalid  (in_tvalid),
    .in_tready  (in_tready),
    .out_tdata  (out_tdata),
    .out_tvalid (out_tvalid),
    .out_tready (out_tready),
    .tmr_clk    (tmr_clk),
    .tmr_rst_n  (tmr_rst_n),
    .tmr_ts     (tmr_ts),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // bench state
  typedef struct {
    bit [127:0] beat;
    int         gap;
    int         expected_status;
  } stimulus_t;

  typedef struct {
    prediction_t prediction;
    realtime     accept_time;
    int unsigned accept_cycle;
  } expectation_t;

  typedef struct {
    realtime start_time;
    realtime end_time;
  } window_t;

  typedef struct {
    int unsigned accept_cycle;
    bit [63:0]   value;
  } timestamp_read_t;

  typedef struct {
    bit [9:0]    row;
    int unsigned index;
    bit [9:0]    later_row;
    int unsigned later_index;
  } order_check_t;

  typedef struct packed {
    bit [7:0] id;
    bit [3:0] status;
  } case_tag_t;

  typedef enum int {EGRESS_ALWAYS, EGRESS_RANDOM, EGRESS_STALL} egress_mode_e;

  real            period_ns;
  string          test_name;
  int unsigned    seed;
  int unsigned    cycle;
  int unsigned    error_count;
  bit             trace;
  spp_ref_model   model;

  stimulus_t      stimulus_q[$];
  stimulus_t      urgent_q[$];
  stimulus_t      offered;
  bit             offering;
  int             idle_cycles;
  int unsigned    accepted_count;
  int unsigned    taken_count;

  expectation_t   pair_queues[1024][$];
  expectation_t   unordered_q[$];
  int             outstanding;

  egress_mode_e   egress_mode;
  int             ready_percent;

  bit             judging;
  bit             core_in_reset;
  int unsigned    reset_rise_cycle;
  bit             previous_pending;
  logic [127:0]   previous_record;

  int unsigned    pair_taken[1024];
  int unsigned    sent_count[1024];
  int unsigned    taken_serial[1024][$];
  order_check_t   order_checks[$];
  timestamp_read_t timestamp_reads[$];

  realtime        tick_times[$];
  window_t        timer_windows[$];
  window_t        timer_dark[$];

  // what the bench has sent
  bit [23:0]      sent_psn[1024];
  bit [13:0]      pair_upper[1024];
  bit [3:0]       pair_access[1024];
  bit [127:0]     key_entries[1024];

  // Cases of the atomic_length run by pair and record number, and how often
  // each was seen at egress on each slice
  case_tag_t      case_tags[bit [41:0]];
  int unsigned    atomic_seen[ATOMIC_CASES][4];

  // Latency probes by pair and record number. A probe is an in-order RECV
  // whose path through its slice is free, so it must take exactly the
  // latency measured on the idle block for its slice and acceptance parity.
  typedef enum int {PROBE_MEASURE, PROBE_CHECK} probe_e;
  // A probe that meets a release of a parked event in its read slot is
  // accepted two cycles later, so the cycles in which each slice's records
  // left are kept.
  probe_e         probe_tags[bit [41:0]];
  int             idle_latency[4][2];
  int unsigned    probes_checked;
  bit             slice_left[4][int unsigned];

  // failures
  function automatic void fail(string message);
    error_count++;
    if (error_count <= 25)
      $display("BENCH FAIL cycle %0d test %s: %s", cycle, test_name, message);
  endfunction

  // clocks
  initial begin
    period_ns = 1.25;
    void'($value$plusargs("period_ns=%f", period_ns));
    clk = 1'b0;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  initial begin
    tmr_clk = 1'b0;
    #(TIMER_PHASE_NS);
    forever #(TIMER_PERIOD_NS / 2.0) tmr_clk = ~tmr_clk;
  end

  // Free-running timestamp. The time of every change is kept, so that a
  // sampled value can be placed in time.
  initial tmr_ts = TIMESTAMP_START;

  always @(posedge tmr_clk) begin
    tmr_ts <= tmr_ts + 64'd1;
    tick_times.push_back($realtime);
  end

  initial cycle = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (cycle > WATCHDOG_CYCLES) begin
      fail("watchdog expired");
      finish_bench();
    end
  end

  // timestamp history
  function automatic bit in_windows(ref window_t windows[$], input realtime from_time, input realtime to_time);
    foreach (windows[i])
      if (windows[i].start_time <= to_time && windows[i].end_time >= from_time)
        return 1'b1;
    return 1'b0;
  endfunction

  function automatic bit inside_window(ref window_t windows[$], input realtime from_time, input realtime to_time);
    foreach (windows[i])
      if (windows[i].start_time <= from_time && windows[i].end_time >= to_time)
        return 1'b1;
    return 1'b0;
  endfunction

  // Checks that a sampled tmr_ts value was on the pins no earlier than
  // max_age before accept_time and no later than now.
  function automatic bit timestamp_ok(bit [63:0] value, int width, realtime accept_time, real max_age);
    bit [63:0] offset;
    realtime   start_time;
    realtime   end_time;
    bit        unsure;

    unsure = in_windows(timer_windows, accept_time - max_age, $realtime);
    if (value == 0)
      return unsure;
    offset = value - TIMESTAMP_START;
    if (width == 48)
      offset = {16'h0, offset[47:0]};
    if (offset > tick_times.size())
      return 1'b0;
    start_time = (offset == 0) ? 0.0 : tick_times[offset - 1];
    end_time = (offset < tick_times.size()) ? tick_times[offset] : $realtime;
    if (start_time > $realtime)
      return 1'b0;
    if (unsure)
      return 1'b1;
    return end_time >= accept_time - max_age - TIME_SLACK_NS;
  endfunction

  function automatic bit status_ok(bit [63:0] value, realtime accept_time);
    realtime sample_end;
    sample_end = accept_time + 5.0 * period_ns;
    if (value[63:2] != 0 || !value[1])
      return 1'b0;
    if (inside_window(timer_dark, accept_time, sample_end))
      return !value[0];
    if (!in_windows(timer_windows, accept_time, sample_end))
      return value[0];
    return 1'b1;
  endfunction

  function automatic bit record_matches(expectation_t expectation, logic [127:0] record);
    bit [127:0] expected;
    expected = expectation.prediction.record;
    case (expectation.prediction.check)
      FIELD_EXACT:
        return record === expected;
      FIELD_RECORD_TIME:
        return record[127:48] === expected[127:48]
            && timestamp_ok({16'h0, record[47:0]}, 48, expectation.accept_time, TIMESTAMP_AGE_NS);
      FIELD_TIMESTAMP_REG:
        return record[127:64] === expected[127:64]
            && timestamp_ok(record[63:0], 64, expectation.accept_time, TIMESTAMP_AGE_NS);
      default:
        return record[127:64] === expected[127:64]
            && status_ok(record[63:0], expectation.accept_time);
    endcase
  endfunction

  // A TIMESTAMP read returns ts_now from its own acceptance cycle to four
  // cycles later, and ts_now never goes back within one core reset, so reads
  // five or more cycles apart must not decrease. Only reads whose record can
  // be matched to its beat without doubt are compared.
  function automatic void check_timestamp_order(int unsigned accept_cycle, bit [63:0] value);
    foreach (timestamp_reads[i]) begin
      if (timestamp_reads[i].accept_cycle + 5 <= accept_cycle && timestamp_reads[i].value > value)
        fail($sformatf("TIMESTAMP read in cycle %0d gave %h, below %h read in cycle %0d", accept_cycle, value,
                       timestamp_reads[i].value, timestamp_reads[i].accept_cycle));
      if (accept_cycle + 5 <= timestamp_reads[i].accept_cycle && timestamp_reads[i].value < value)
        fail($sformatf("TIMESTAMP read in cycle %0d gave %h, above %h read in cycle %0d", accept_cycle, value,
                       timestamp_reads[i].value, timestamp_reads[i].accept_cycle));
    end
    timestamp_reads.push_back('{accept_cycle: accept_cycle, value: value});
  endfunction

  // scoreboard
  function automatic void predict(stimulus_t item);
    prediction_t  prediction;
    expectation_t expectation;

    accepted_count++;
    if (trace)
      $display("cycle %0d at %0.2f ns beat %h", cycle + 1, $realtime + period_ns / 4.0, item.beat);
    if (!model.process(item.beat, prediction)) begin
      if (item.expected_status >= 0)
        fail($sformatf("model gives no record for %h, expected status %0d", item.beat, item.expected_status));
      return;
    end
    if (item.expected_status >= 0 && prediction.record[99:96] != item.expected_status[3:0])
      fail($sformatf("model status %0d for %h, expected %0d", prediction.record[99:96], item.beat, item.expected_status));
    expectation.prediction = prediction;
    expectation.accept_time = $realtime + period_ns / 4.0;
    expectation.accept_cycle = cycle;
    if (prediction.ordered)
      pair_queues[prediction.pair].push_back(expectation);
    else
      unordered_q.push_back(expectation);
    outstanding++;
  endfunction

  function automatic void record_taken(logic [127:0] record);
    expectation_t expectation;
    bit [3:0]     record_type;
    bit [9:0]     pair;

    taken_count++;
    if (trace)
      $display("cycle %0d record %h", cycle + 1, record);
    record_type = record[127:124];
    if (record_type >= RECORD_RECV && record_type <= RECORD_CONFIG) begin
      pair = record[109:100];
      if (pair_queues[pair].size() == 0) begin
        fail($sformatf("unexpected record %h", record));
        return;
      end
      expectation = pair_queues[pair].pop_front();
      outstanding--;
      pair_taken[pair]++;
      taken_serial[pair].push_back(taken_count);
      if (!record_matches(expectation, record))
        fail($sformatf("pair %0d record %h, expected %h (beat accepted in cycle %0d)",
                       pair, record, expectation.prediction.record, expectation.accept_cycle));
      else begin
        note_case(pair, record);
        check_probe(pair, expectation.accept_cycle);
      end
      return;
    end
    foreach (unordered_q[i]) begin
      if (record_matches(unordered_q[i], record)) begin
        if (unordered_q[i].prediction.check == FIELD_TIMESTAMP_REG && timestamp_reads_outstanding() == 1)
          check_timestamp_order(unordered_q[i].accept_cycle, record[63:0]);
        unordered_q.delete(i);
        outstanding--;
        return;
      end
    end
    fail($sformatf("unexpected record %h", record));
  endfunction

  function automatic int timestamp_reads_outstanding();
    int count;
    count = 0;
    foreach (unordered_q[i])
      if (unordered_q[i].prediction.check == FIELD_TIMESTAMP_REG)
        count++;
    return count;
  endfunction

  function automatic void clear_expectations();
    foreach (pair_queues[i])
      pair_queues[i].delete();
    unordered_q.delete();
    outstanding = 0;
  endfunction

  // pin driver and monitor
  initial begin
    rst_n = 1'b0;
    tmr_rst_n = 1'b0;
    in_tvalid = 1'b0;
    in_tdata = '0;
    out_tready = 1'b0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;
    offering = 1'b0;
    offered = '{beat: '0, gap: 0, expected_status: -1};
    idle_cycles = 0;
    accepted_count = 0;
    taken_count = 0;
    outstanding = 0;
    egress_mode = EGRESS_ALWAYS;
    ready_percent = 100;
    judging = 1'b0;
    core_in_reset = 1'b0;
    reset_rise_cycle = 0;
    previous_pending = 1'b0;
    previous_record = '0;
    error_count = 0;
    model = new();

    // Inputs change shortly after the rising edge, as from a registered
    // source. The clock-gate model samples its enable at the falling edge,
    // so anything that reaches an enable must be settled before then.
    forever begin
      @(posedge clk);
      #(period_ns / 8.0);

      // offer the next beat
      if (!offering) begin
        if (urgent_q.size() > 0) begin
          offered = urgent_q.pop_front();
          offering = 1'b1;
        end else if (stimulus_q.size() > 0) begin
          if (idle_cycles >= stimulus_q[0].gap) begin
            offered = stimulus_q.pop_front();
            offering = 1'b1;
          end else begin
            idle_cycles++;
          end
        end
      end
      in_tvalid = offering;
      in_tdata = offering ? offered.beat : '0;

      case (egress_mode)
        EGRESS_ALWAYS: out_tready = 1'b1;
        EGRESS_STALL:  out_tready = 1'b0;
        default:       out_tready = ($urandom_range(99) < ready_percent);
      endcase

      #(period_ns * 5.0 / 8.0);

      if (judging) begin
        if ($isunknown(in_tready) || $isunknown(out_tvalid))
          fail("in_tready or out_tvalid unknown");
        else if (out_tvalid && $isunknown(out_tdata))
          fail($sformatf("out_tdata unknown while valid: %h", out_tdata));

        if (core_in_reset) begin
          if (out_tvalid)
            fail($sformatf("out_tvalid high in reset or initialization: %h", out_tdata));
          if (in_tready === 1'b1) begin
            core_in_reset = 1'b0;
            if (cycle + 1 - reset_rise_cycle > INIT_CYCLES_MAX || cycle + 1 - reset_rise_cycle < INIT_CYCLES_MIN)
              fail($sformatf("initialization took %0d cycles after rst_n rose", cycle + 1 - reset_rise_cycle));
            if (rst_n !== 1'b1)
              fail("in_tready high while rst_n is low");
          end
          previous_pending = 1'b0;
        end

        // egress
        if (previous_pending && (out_tvalid !== 1'b1 || out_tdata !== previous_record))
          fail($sformatf("record %h withdrawn or changed before it was taken", previous_record));
        previous_pending = 1'b0;
        if (out_tvalid === 1'b1) begin
          if (out_tready)
            record_taken(out_tdata);
          else begin
            previous_pending = 1'b1;
            previous_record = out_tdata;
          end
        end

        // ingress
        if (offering && in_tready === 1'b1) begin
          predict(offered);
          offering = 1'b0;
          idle_cycles = 0;
        end
      end
    end
  end

  // resets
  task automatic core_reset(int low_cycles);
    @(negedge clk);
    rst_n = 1'b0;
    judging = 1'b0;
    timer_windows.push_back('{start_time: $realtime, end_time: 1.0e12});
    repeat (RESET_ACT_CYCLES) @(negedge clk);

    // Everything in flight is dropped from here on.
    model.reset();
    clear_expectations();
    timestamp_reads.delete();
    core_in_reset = 1'b1;
    previous_pending = 1'b0;
    judging = 1'b1;

    repeat (low_cycles - RESET_ACT_CYCLES) @(negedge clk);
    rst_n = 1'b1;
    reset_rise_cycle = cycle;
    timer_windows[$].end_time = $realtime + 2.0 * period_ns + HANDSHAKE_NS + TIMER_PERIOD_NS + 8.0 * period_ns;
  endtask

  task automatic timer_reset(int low_cycles);
    realtime fall_time;
    @(negedge tmr_clk);
    tmr_rst_n = 1'b0;
    fall_time = $realtime;
    timer_windows.push_back('{start_time: fall_time, end_time: 1.0e12});
    repeat (low_cycles) @(negedge tmr_clk);
    tmr_rst_n = 1'b1;
    timer_windows[$].end_time = $realtime + 3.0 * TIMER_PERIOD_NS + HANDSHAKE_NS + 8.0 * period_ns;
    timer_dark.push_back('{start_time: fall_time + 3.0 * TIMER_PERIOD_NS + 5.0 * period_ns,
                           end_time: $realtime + 2.0 * TIMER_PERIOD_NS});
    if (trace)
      $display("timer reset from %0.2f ns to %0.2f ns, ts_valid low from %0.2f ns to %0.2f ns", fall_time, $realtime,
               timer_dark[$].start_time, timer_dark[$].end_time);
  endtask

  task automatic start_up();
    timer_windows.push_back('{start_time: 0.0, end_time: 1.0e12});
    core_reset(8);
    repeat (4) @(negedge tmr_clk);
    tmr_rst_n = 1'b1;
    timer_windows[0].end_time = $realtime + 3.0 * TIMER_PERIOD_NS + HANDSHAKE_NS + 8.0 * period_ns;
    while (core_in_reset)
      @(negedge clk);
  endtask

  // beats
  function automatic bit [127:0] recv_beat(bit [23:0] qpn, bit [23:0] psn, bit [31:0] memory_key, bit [31:0] length,
                                           bit [1:0] opcode, bit last, bit ack_request);
    return {KIND_RECV, qpn, psn, memory_key, 8'h0, ack_request, last, opcode, length};
  endfunction

  function automatic bit [127:0] ack_beat(bit [23:0] qpn, bit [23:0] psn, bit [7:0] credit, bit nak);
    return {KIND_ACK, qpn, psn, 32'h0, 35'h0, nak, credit};
  endfunction

  function automatic bit [127:0] doorbell_beat(bit [23:0] qpn, bit [23:0] psn, bit [7:0] count);
    return {KIND_DOORBELL, qpn, psn, 32'h0, 36'h0, count};
  endfunction

  function automatic bit [127:0] config_beat(bit [23:0] qpn, bit [23:0] psn, bit [1:0] state, bit [23:0] domain,
                                             bit [3:0] access, bit [7:0] threshold, bit [7:0] credits);
    return {KIND_QP_CONFIG, qpn, psn, state, 2'b00, access, domain, 28'h0, credits, threshold};
  endfunction

  function automatic bit [127:0] reg_write_beat(bit [7:0] address, bit [63:0] data);
    return {KIND_REG_WRITE, 16'h0, address, 36'h0, data};
  endfunction

  function automatic bit [127:0] reg_read_beat(bit [7:0] address);
    return {KIND_REG_READ, 16'h0, address, 100'h0};
  endfunction

  function automatic bit [127:0] key_half_beat(bit half, bit [9:0] index, bit [63:0] data);
    return {KIND_KEY_WRITE, half, 13'h0, index, 36'h0, data};
  endfunction

  function automatic bit [127:0] key_entry(bit valid, bit [2:0] check, bit [3:0] rights, bit [23:0] domain,
                                           bit [31:0] length, bit [63:0] base);
    return {valid, check, rights, domain, length, base};
  endfunction

  function automatic bit [31:0] memory_key_of(bit [9:0] index);
    bit [18:0] unused;
    unused = $urandom();
    return {unused, key_entries[index][126:124], index};
  endfunction

  function automatic bit [23:0] qpn_of(bit [9:0] row);
    return {pair_upper[row], row};
  endfunction

  // stimulus
  task automatic send(bit [127:0] beat, int gap = 0, int expected_status = -1);
    if (beat[127:124] >= KIND_RECV && beat[127:124] <= KIND_QP_CONFIG)
      sent_count[beat[109:100]]++;
    stimulus_q.push_back('{beat: beat, gap: gap, expected_status: expected_status});
  endtask

  task automatic configure(bit [9:0] row, bit [23:0] psn, bit [7:0] threshold = 8'd4, bit [7:0] credits = 8'd64,
                           bit [1:0] state = STATE_READY, bit [3:0] access = 4'hF, bit [13:0] upper = UPPER,
                           int gap = 0, bit [23:0] domain = DOMAIN);
    pair_upper[row] = upper;
    pair_access[row] = access;
    sent_psn[row] = psn;
    send(config_beat({upper, row}, psn, state, domain, access, threshold, credits), gap, 0);
  endtask

  task automatic write_key(bit [9:0] index, bit [127:0] entry, int gap = 0);
    key_entries[index] = entry;
    send(key_half_beat(1'b0, index, entry[63:0]), gap);
    send(key_half_beat(1'b1, index, entry[127:64]));
  endtask

  task automatic write_random_key(bit [9:0] index);
    bit [63:0] base;
    base = {$urandom(), $urandom()};
    write_key(index, key_entry(1'b1, 3'($urandom()), 4'hF, DOMAIN, 32'h0010_0000, base));
  endtask

  // In-order receive on a configured pair whose key lookup passes. An atomic
  // always has length 8, so it needs a key of at least that length.
  task automatic send_recv(bit [9:0] row, bit [9:0] key_index, int gap = 0, int expected_status = -1);
    bit [31:0] length;
    bit [31:0] memory_key;
    bit [1:0]  opcode;
    bit        last;
    bit        ack_request;
    length = $urandom_range(key_entries[key_index][95:64]);
    memory_key = memory_key_of(key_index);
    opcode = 2'($urandom());
    last = ($urandom_range(1) == 1);
    ack_request = ($urandom_range(7) == 0);
    if (opcode == OPCODE_ATOMIC && key_entries[key_index][95:64] >= ATOMIC_LENGTH)
      length = ATOMIC_LENGTH;
    else if (opcode == OPCODE_ATOMIC)
      opcode = 2'd0;
    send(recv_beat(qpn_of(row), sent_psn[row], memory_key, length, opcode, last, ack_request), gap, expected_status);
    sent_psn[row] = sent_psn[row] + 1;
  endtask

  task automatic wait_sent();
    while (offering || stimulus_q.size() > 0 || urgent_q.size() > 0)
      @(negedge clk);
  endtask

  task automatic wait_cycles(int count);
    repeat (count) @(negedge clk);
  endtask

  // Accepted beats per 1,000 cycles over a window that starts after warm_up
  // beats of the phase.
  task automatic measure(int warm_up, int window, output int rate, output realtime from_time, output realtime to_time);
    int unsigned first;
    int unsigned start;
    first = accepted_count;
    while (accepted_count < first + warm_up)
      @(negedge clk);
    start = accepted_count;
    from_time = $realtime;
    wait_cycles(window);
    to_time = $realtime;
    rate = (accepted_count - start) * 1000 / window;
  endtask

  task automatic drain();
    int waited;
    wait_sent();
    waited = 0;
    while (outstanding > 0 && waited < DRAIN_CYCLES) begin
      @(negedge clk);
      waited++;
    end
    if (outstanding > 0) begin
      fail($sformatf("%0d records missing after draining", outstanding));
      foreach (pair_queues[i])
        if (pair_queues[i].size() > 0)
          $display("  missing on pair %0d: %h (accepted in cycle %0d)", i,
                   pair_queues[i][0].prediction.record, pair_queues[i][0].accept_cycle);
      foreach (unordered_q[i])
        $display("  missing: %h (accepted in cycle %0d)", unordered_q[i].prediction.record, unordered_q[i].accept_cycle);
      clear_expectations();
    end
    wait_cycles(40);
    check_orders();
  endtask

  task automatic finish_bench();
    $display("FIGURE cycles %0d", cycle);
    $display("beats accepted %0d, records taken %0d", accepted_count, taken_count);
    if (error_count > 0) begin
      $display("BENCH FAIL %0d errors", error_count);
      $error("BENCH FAIL");
    end else begin
      $display("BENCH PASS");
    end
    $finish;
  endtask

  // common set-up
  task automatic configure_rows(int first, int count, int step = 1);
    for (int i = 0; i < count; i++)
      configure(10'(first + i * step), 24'($urandom()), 8'($urandom_range(1, 6)), 8'd64);
  endtask

  task automatic set_up_keys(int first, int count);
    for (int i = 0; i < count; i++)
      write_random_key(10'(first + i));
  endtask

  // peak workload, then one slice
  task automatic test_workload();
    int      rate;
    realtime from_time;
    realtime to_time;

    configure_rows(0, 64);
    set_up_keys(4, 8);
    wait_sent();

    for (int i = 0; i < 2600; i++)
      send_recv(10'(i % 64), 10'($urandom_range(4, 11)));
    measure(200, 2000, rate, from_time, to_time);
    $display("FIGURE events_per_kcycle %0d", rate);
    $display("FIGURE workload_from_ns %0d", int'(from_time));
    $display("FIGURE workload_to_ns %0d", int'(to_time));
    if (rate < 1000)
      fail($sformatf("peak workload accepted %0d beats per 1000 cycles, 1000 expected", rate));
    wait_sent();

    for (int i = 0; i < 1300; i++)
      send_recv(10'((i % 16) * 4), 10'($urandom_range(4, 11)));
    measure(100, 2000, rate, from_time, to_time);
    $display("FIGURE slice_events_per_kcycle %0d", rate);
    if (rate < 500)
      fail($sformatf("one slice accepted %0d beats per 1000 cycles, 500 expected", rate));
  endtask

  // The first record of later_row must leave after count more records of
  // earlier_row, counted from the given bases.
  task automatic watch_order(bit [9:0] later_row, int unsigned later_base, bit [9:0] earlier_row,
                             int unsigned earlier_base, int count);
    while (pair_taken[later_row] == later_base)
      @(negedge clk);
    if (pair_taken[earlier_row] < earlier_base + count)
      fail($sformatf("record of pair %0d left after %0d records of pair %0d, %0d expected", later_row,
                     pair_taken[earlier_row] - earlier_base, earlier_row, count));
  endtask

  // The next record of row must leave before the next record of later_row,
  // counting the beats sent so far. Checked by check_orders once both left.
  function automatic void expect_before(bit [9:0] row, bit [9:0] later_row);
    order_checks.push_back('{row: row, index: sent_count[row], later_row: later_row,
                             later_index: sent_count[later_row]});
  endfunction

  function automatic void check_orders();
    foreach (order_checks[i]) begin
      order_check_t check;
      check = order_checks[i];
      if (taken_serial[check.row].size() <= check.index || taken_serial[check.later_row].size() <= check.later_index)
        fail($sformatf("record %0d of pair %0d or record %0d of pair %0d never left", check.index, check.row,
                       check.later_index, check.later_row));
      else if (taken_serial[check.row][check.index] > taken_serial[check.later_row][check.later_index])
        fail($sformatf("record %0d of pair %0d left after record %0d of pair %0d", check.index, check.row,
                       check.later_index, check.later_row));
    end
    order_checks.delete();
  endfunction

  task automatic count_stalls(output int stalls);
    stalls = 0;
    while (stimulus_q.size() > 0 || offering) begin
      @(negedge clk);
      if (offering && in_tready !== 1'b1)
        stalls++;
    end
  endtask

  // Hold queue past its depth on every slice. One pair takes at most one
  // event every six cycles, so 40 back-to-back beats overrun any depth up to
  // 12 and stall the input. The other pair's beat can't be accepted before
  // the last of the 40 has parked, and at most 12 are parked then, so its
  // record leaves after at least 28 of the first pair.
  task automatic hold_queue_cases();
    bit [9:0]    first_row;
    bit [9:0]    second_row;
    bit [9:0]    rows[3];
    bit [9:0]    third_row;
    int          stalls;

    for (int k = 0; k < 4; k++) begin
      first_row = 10'(48 + k);
      second_row = 10'(52 + k);
      for (int i = 0; i < 40; i++)
        send_recv(first_row, 10'($urandom_range(20, 23)));
      send_recv(second_row, 10'd20);
      fork
        watch_order(second_row, pair_taken[second_row], first_row, pair_taken[first_row], 28);
      join_none
      count_stalls(stalls);
      $display("slice %0d: input stalled %0d cycles behind a full hold queue", k, stalls);
      drain();
    end

    // every slice at once
    for (int i = 0; i < 60; i++)
      for (int k = 0; k < 4; k++)
        send_recv(10'(56 + k), 10'($urandom_range(20, 23)));
    wait_sent();

    // three pairs in flight on one slice and a fourth event colliding
    for (int k = 0; k < 4; k++) begin
      rows = '{10'(60 + k), 10'(64 + k), 10'(68 + k)};
      for (int group = 0; group < 30; group++) begin
        foreach (rows[i])
          send_recv(rows[(i + group) % 3], 10'($urandom_range(20, 23)));
        if (group % 5 == 4)
          send(doorbell_beat(qpn_of(rows[$urandom_range(2)]), 24'h0, 8'($urandom_range(3))));
        else
          send_recv(rows[$urandom_range(2)], 10'($urandom_range(20, 23)));
      end
    end
    for (int group = 0; group < 20; group++)
      for (int k = 0; k < 4; k++)
        for (int i = 0; i < 4; i++)
          send_recv(10'(60 + k + 4 * ((i < 3) ? i : $urandom_range(2))), 10'($urandom_range(20, 23)));
    wait_sent();
    drain();

    // From an idle slice, up to two other pairs and then three pairs
    // accepted back to back, a fourth event of the last of them, and an
    // event of a fifth pair. The fourth must wait for the third pair's
    // write-back, so the fifth passes it. The leading events move the three
    // onto other lock entries.
    for (int k = 0; k < 4; k++) begin
      rows = '{10'(60 + k), 10'(64 + k), 10'(68 + k)};
      for (int group = 0; group < 36; group++) begin
        for (int i = 0; i < group % 3; i++)
          send_recv(10'(80 + 4 * i + k), 10'($urandom_range(20, 23)), (i == 0) ? 16 : 0);
        foreach (rows[i])
          send_recv(rows[(i + group / 3) % 3], 10'($urandom_range(20, 23)), (i == 0 && group % 3 == 0) ? 16 : 0);
        third_row = rows[(2 + group / 3) % 3];
        expect_before(10'(76 + k), third_row);
        if (group % 4 == 3)
          send(doorbell_beat(qpn_of(third_row), 24'h0, 8'($urandom_range(1, 3))));
        else
          send_recv(third_row, 10'($urandom_range(20, 23)));
        send_recv(10'(76 + k), 10'($urandom_range(20, 23)));
      end
    end
    wait_sent();
    drain();

    // parked events released while the completion buffer is full
    for (int round = 0; round < 2; round++) begin
      egress_mode = (round == 0) ? EGRESS_STALL : EGRESS_RANDOM;
      ready_percent = 30;
      for (int i = 0; i < 12; i++)
        for (int k = 0; k < 4; k++)
          send_recv(10'(((i / 2 + i / 4) % 2 == 0) ? 72 + k : 76 + k), 10'($urandom_range(20, 23)));
      wait_cycles(150);
      egress_mode = EGRESS_ALWAYS;
      drain();
    end
  endtask

  // On an idle slice, an event of first_row, a second one second_gap cycles
  // later and an event of other_row other_gap cycles after that. Tells
  // whether the second event of first_row left ahead of the other pair's.
  task automatic second_leaves_first(bit [9:0] first_row, bit [9:0] other_row, int second_gap, int other_gap,
                                     output bit result);
    int unsigned second_count;
    int unsigned other_count;

    send_recv(first_row, 10'd20);
    send_recv(first_row, 10'd21, second_gap);
    second_count = sent_count[first_row];
    send_recv(other_row, 10'd22, other_gap);
    other_count = sent_count[other_row];
    while (pair_taken[first_row] < second_count && pair_taken[other_row] < other_count)
      @(negedge clk);
    result = pair_taken[first_row] >= second_count;
    drain();
  endtask

  // A parked event is released ahead of the input as soon as its pair holds
  // no lock, so once the second event leaves ahead of the other pair's, it
  // must do so for every later arrival. The order may flip only once as the
  // gap grows, and the first event's lock decides where.
  task automatic check_single_flip(string what, bit order[], int slice);
    int flips;

    flips = 0;
    for (int gap = 1; gap < order.size(); gap++)
      if (order[gap] != order[gap - 1])
        flips++;
    if (order[0] || !order[order.size() - 1] || flips != 1)
      fail($sformatf("slice %0d, %s: second event ahead of the other pair for gaps %p, one flip expected", slice,
                     what, order));
  endtask

  // Release of a parked event against an event of another pair
  task automatic release_order_cases();
    bit [9:0] first_row;
    bit [9:0] other_row;
    bit [9:0] stale_row;
    bit [9:0] fresh_row;
    bit       by_second[11];
    bit       behind_stale[8];
    bit       behind_fresh[8];

    configure_rows(88, 16);
    wait_sent();
    drain();
    for (int k = 0; k < 4; k++) begin
      first_row = 10'(88 + k);
      other_row = 10'(92 + k);
      stale_row = 10'(96 + k);
      fresh_row = 10'(100 + k);

      // second event later by one cycle each round, the other pair right behind it
      foreach (by_second[gap])
        second_leaves_first(first_row, other_row, gap, 0, by_second[gap]);
      check_single_flip("other pair right behind", by_second, k);

      // Every hold-queue entry once held stale_row. A pair with no lock and
      // no parked event is accepted the same whatever the entries held.
      for (int i = 0; i < 14; i++)
        send_recv(stale_row, 10'd23);
      wait_sent();
      drain();
      foreach (behind_stale[gap]) begin
        second_leaves_first(first_row, stale_row, 0, gap, behind_stale[gap]);
        second_leaves_first(first_row, fresh_row, 0, gap, behind_fresh[gap]);
      end
      check_single_flip("other pair later", behind_fresh, k);
      if (behind_stale != behind_fresh)
        fail($sformatf("slice %0d: order against a row that filled the hold queue %p, against a fresh row %p", k,
                       behind_stale, behind_fresh));
    end
  endtask

  // The hold queue is kept full of one pair, which frees one entry every six
  // cycles as its oldest parked event leaves. In each round an event of a
  // second pair follows a parked event of the first through the input, so it
  // is accepted at once, four cycles before the next release. The second
  // pair's next event waits behind the full queue and parks in the entry that
  // release frees, in the last cycle of its pair's lock. It is ready for
  // release in the next read slot and must leave ahead of a third pair's event
  // right behind it. The rounds walk that event through every entry.
  task automatic full_queue_release_cases();
    bit [9:0] full_row;
    bit [9:0] first_row;
    bit [9:0] other_row;

    configure_rows(104, 12);
    wait_sent();
    drain();
    for (int k = 0; k < 4; k++) begin
      full_row = 10'(104 + k);
      first_row = 10'(108 + k);
      other_row = 10'(112 + k);
      for (int shift = 0; shift < 2; shift++) begin
        for (int i = 0; i < 20 + shift; i++)
          send_recv(full_row, 10'd20);
        for (int round = 0; round < 6; round++) begin
          send_recv(full_row, 10'd20);
          send_recv(first_row, 10'd21);
          expect_before(first_row, other_row);
          send_recv(first_row, 10'd21);
          send_recv(other_row, 10'd22);
          send_recv(full_row, 10'd20);
        end
        wait_sent();
        drain();
      end
    end
  endtask

  // same-pair collisions through the hold queue
  task automatic test_collisions();
    bit [9:0] rows[7];
    bit [9:0] row;
    bit [23:0] psn;

    rows = '{10'd1, 10'd5, 10'd9, 10'd13, 10'd2, 10'd6, 10'd3};
    foreach (rows[i])
      configure(rows[i], 24'($urandom()), 8'd3, 8'd200);
    set_up_keys(20, 4);
    configure_rows(48, 40);
    wait_sent();
    hold_queue_cases();
    release_order_cases();
    full_queue_release_cases();

    // one pair, back to back, past the hold queue
    for (int i = 0; i < 20; i++)
      send_recv(10'd5, 10'($urandom_range(20, 23)));
    for (int i = 0; i < 8; i++)
      send_recv(10'd9, 10'd21);
    for (int i = 0; i < 8; i++)
      send_recv(10'd2, 10'd22);

    // a few pairs closer than seven cycles
    for (int i = 0; i < 60; i++)
      send_recv(rows[i % 3 + 1], 10'($urandom_range(20, 23)), $urandom_range(2));

    // requester state carried from event to event
    psn = 24'hFFFFF0;
    configure(10'd1, psn, 8'd2, 8'd20);
    send(doorbell_beat(qpn_of(10'd1), 24'h0, 8'd3), 0, STATUS_GRANTED);
    send(ack_beat(qpn_of(10'd1), psn + 24'd1, 8'd2, 1'b0), 0, STATUS_ACKED);
    send(doorbell_beat(qpn_of(10'd1), 24'h0, 8'd10), 0, STATUS_GRANTED);
    send(ack_beat(qpn_of(10'd1), psn + 24'd5, 8'd0, 1'b1), 0, STATUS_NAK_RETRY);
    send(doorbell_beat(qpn_of(10'd1), 24'h0, 8'd23), 0, STATUS_NO_CREDIT);
    send(ack_beat(qpn_of(10'd1), psn + 24'd5, 8'd1, 1'b0), 0, STATUS_STALE);
    send(doorbell_beat(qpn_of(10'd1), 24'h0, 8'd9), 0, STATUS_GRANTED);
    send(ack_beat(qpn_of(10'd1), psn + 24'd13, 8'd5, 1'b0), 0, STATUS_ACKED);
    send(ack_beat(qpn_of(10'd1), psn + 24'd13, 8'd5, 1'b0), 0, STATUS_STALE);
    send(doorbell_beat(qpn_of(10'd1), 24'h0, 8'd5), 0, STATUS_GRANTED);
    send(ack_beat(qpn_of(10'd1), psn + 24'd16, 8'd9, 1'b0), 0, STATUS_ACKED);
    send(doorbell_beat(qpn_of(10'd1), 24'h0, 8'd9), 0, STATUS_GRANTED);

    // random mix on few pairs
    for (int i = 0; i < 500; i++) begin
      row = rows[$urandom_range(6)];
      case ($urandom_range(9))
        0:       send(recv_beat(qpn_of(row), sent_psn[row] - 24'($urandom_range(1, 3)), memory_key_of(10'd20),
                                32'd64, 2'd0, 1'b0, 1'b0), $urandom_range(1));
        1:       send(recv_beat(qpn_of(row), sent_psn[row] + 24'($urandom_range(1, 3)), memory_key_of(10'd20),
                                32'd64, 2'd0, 1'b0, 1'b0), $urandom_range(1));
        2, 3:    send(doorbell_beat(qpn_of(row), 24'h0, 8'($urandom_range(4))), $urandom_range(1));
        4:       send(ack_beat(qpn_of(row), 24'($urandom()), 8'($urandom_range(8)), ($urandom_range(3) == 0)),
                      $urandom_range(1));
        default: send_recv(row, 10'($urandom_range(20, 23)), $urandom_range(1));
      endcase
    end
  endtask

  // PSN window, ACK coalescing, ACK window and credits
  task automatic test_psn_window();
    bit [9:0] row;

    set_up_keys(40, 2);

    // responder across the wrap
    row = 10'd17;
    configure(row, 24'hFFFFFD, 8'd3, 8'd10);
    send(recv_beat(qpn_of(row), 24'hFFFFFD, memory_key_of(10'd40), 32'd100, 2'd0, 1'b0, 1'b0), 0, STATUS_ACCEPTED);
    send(recv_beat(qpn_of(row), 24'hFFFFFE, memory_key_of(10'd40), 32'd100, 2'd1, 1'b1, 1'b0), 0, STATUS_ACCEPTED);
    send(recv_beat(qpn_of(row), 24'hFFFFFF, memory_key_of(10'd41), 32'd100, 2'd2, 1'b0, 1'b0), 0, STATUS_ACCEPTED_ACK);
    send(recv_beat(qpn_of(row), 24'h000000, memory_key_of(10'd40), 32'd8, 2'd3, 1'b1, 1'b0), 0, STATUS_ACCEPTED);
    send(recv_beat(qpn_of(row), 24'h000001, memory_key_of(10'd40), 32'd100, 2'd0, 1'b0, 1'b1), 0, STATUS_ACCEPTED_ACK);
    send(recv_beat(qpn_of(row), 24'h000001, memory_key_of(10'd40), 32'd100, 2'd0, 1'b0, 1'b0), 0, STATUS_DUPLICATE);
    send(recv_beat(qpn_of(row), 24'hFFFFFF, memory_key_of(10'd40), 32'd100, 2'd0, 1'b0, 1'b0), 0, STATUS_DUPLICATE);
    send(recv_beat(qpn_of(row), 24'h800002, memory_key_of(10'd40), 32'd100, 2'd0, 1'b0, 1'b0), 0, STATUS_DUPLICATE);
    send(recv_beat(qpn_of(row), 24'h800001, memory_key_of(10'd40), 32'd100, 2'd0, 1'b0, 1'b0), 0, STATUS_NAK_SEQUENCE);
    send(recv_beat(qpn_of(row), 24'h000005, memory_key_of(10'd40), 32'd100, 2'd0, 1'b0, 1'b0), 0, STATUS_DROPPED);
    send(recv_beat(qpn_of(row), 24'h000003, memory_key_of(10'd40), 32'd100, 2'd0, 1'b0, 1'b0), 0, STATUS_DROPPED);
    send(recv_beat(qpn_of(row), 24'h000002, memory_key_of(10'd40), 32'd100, 2'd0, 1'b1, 1'b0), 0, STATUS_ACCEPTED);
    send(recv_beat(qpn_of(row), 24'h000004, memory_key_of(10'd40), 32'd100, 2'd0, 1'b0, 1'b0), 0, STATUS_NAK_SEQUENCE);
    send(recv_beat(qpn_of(row), 24'h000003, memory_key_of(10'd40), 32'd100, 2'd0, 1'b0, 1'b0), 0, STATUS_ACCEPTED);
    send(recv_beat(qpn_of(row), 24'h000004, memory_key_of(10'd40), 32'd100, 2'd0, 1'b0, 1'b0), 0, STATUS_ACCEPTED_ACK);
    send(recv_beat(qpn_of(row), 24'h000006, memory_key_of(10'd40), 32'd100, 2'd0, 1'b0, 1'b0), 9, STATUS_NAK_SEQUENCE);
    send(recv_beat(qpn_of(row), 24'h000007, memory_key_of(10'd40), 32'd100, 2'd0, 1'b0, 1'b0), 9, STATUS_DROPPED);

    // thresholds of zero, one and 255
    configure(10'd21, 24'h000100, 8'd0, 8'd0);
    configure(10'd22, 24'h000200, 8'd1, 8'd0);
    configure(10'd23, 24'h000300, 8'd255, 8'd0);
    for (int i = 0; i < 4; i++) begin
      send_recv(10'd21, 10'd40, 0, STATUS_ACCEPTED_ACK);
      send_recv(10'd22, 10'd41, 0, STATUS_ACCEPTED_ACK);
      send(recv_beat(qpn_of(10'd23), sent_psn[23], memory_key_of(10'd40), 32'd1, 2'd0, 1'b0, 1'b0), 0, STATUS_ACCEPTED);
      sent_psn[23]++;
    end

    // requester, back to back and then spread out
    for (int spacing = 0; spacing < 10; spacing += 9) begin
      row = (spacing == 0) ? 10'd25 : 10'd29;
      configure(row, 24'hFFFFFE, 8'd2, 8'd5);
      send(ack_beat(qpn_of(row), 24'hFFFFFE, 8'd1, 1'b0), spacing, STATUS_STALE);
      send(doorbell_beat(qpn_of(row), 24'h0, 8'd0), spacing, STATUS_NO_CREDIT);
      send(doorbell_beat(qpn_of(row), 24'h0, 8'd6), spacing, STATUS_NO_CREDIT);
      send(doorbell_beat(qpn_of(row), 24'h0, 8'd3), spacing, STATUS_GRANTED);
      send(doorbell_beat(qpn_of(row), 24'h0, 8'd2), spacing, STATUS_GRANTED);
      send(doorbell_beat(qpn_of(row), 24'h0, 8'd1), spacing, STATUS_NO_CREDIT);
      send(ack_beat(qpn_of(row), 24'h000003, 8'd1, 1'b0), spacing, STATUS_STALE);
      send(ack_beat(qpn_of(row), 24'hFFFFFD, 8'd1, 1'b0), spacing, STATUS_STALE);
      send(ack_beat(qpn_of(row), 24'hFFFFFF, 8'd4, 1'b0), spacing, STATUS_ACKED);
      send(ack_beat(qpn_of(row), 24'h000001, 8'd7, 1'b1), spacing, STATUS_NAK_RETRY);
      send(ack_beat(qpn_of(row), 24'h000001, 8'd1, 1'b0), spacing, STATUS_STALE);
      send(doorbell_beat(qpn_of(row), 24'h0, 8'd2), spacing, STATUS_GRANTED);
      send(ack_beat(qpn_of(row), 24'h000002, 8'd255, 1'b0), spacing, STATUS_ACKED);
      send(doorbell_beat(qpn_of(row), 24'h0, 8'd255), spacing, STATUS_GRANTED);
      send(ack_beat(qpn_of(row), 24'h000101, 8'd200, 1'b0), spacing, STATUS_ACKED);
      send(ack_beat(qpn_of(row), 24'h000101, 8'd100, 1'b0), spacing, STATUS_STALE);
      send(doorbell_beat(qpn_of(row), 24'h0, 8'd255), spacing, STATUS_GRANTED);
      send(doorbell_beat(qpn_of(row), 24'h0, 8'd1), spacing, STATUS_NO_CREDIT);
    end

    // Thresholds with bit 6 set on slice 0, one pair back to back and one
    // spread out, so both the parked and the direct path reach the ACK.
    configure(10'd512, 24'h000400, 8'd64, 8'd0);
    configure(10'd516, 24'h000500, 8'd71, 8'd0);
    configure(10'd520, 24'h000600, 8'd200, 8'd0);
    for (int i = 0; i < 72; i++) begin
      recv_at(10'd512, 24'h000400 + 24'(i), 0, (i == 63) ? STATUS_ACCEPTED_ACK : STATUS_ACCEPTED);
      recv_at(10'd516, 24'h000500 + 24'(i), (i % 2 == 0) ? 8 : 0, (i == 70) ? STATUS_ACCEPTED_ACK : STATUS_ACCEPTED);
    end
    for (int i = 0; i < 200; i++)
      recv_at(10'd520, 24'h000600 + 24'(i), 0, (i == 199) ? STATUS_ACCEPTED_ACK : STATUS_ACCEPTED);

    // the protocol models' tests, back to back and spread out
    protocol_cases(128, 0);
    protocol_cases(192, 8);

    // states other than READY
    configure(10'd33, 24'h000010, 8'd1, 8'd10, STATE_RESET);
    send(recv_beat(qpn_of(10'd33), 24'h000010, memory_key_of(10'd40), 32'd1, 2'd0, 1'b0, 1'b0), 0, STATUS_NOT_READY);
    configure(10'd33, 24'h000010, 8'd1, 8'd10, STATE_ERROR);
    send(doorbell_beat(qpn_of(10'd33), 24'h0, 8'd1), 0, STATUS_NOT_READY);
    configure(10'd33, 24'h000010, 8'd1, 8'd10, 2'd3);
    send(ack_beat(qpn_of(10'd33), 24'h000010, 8'd1, 1'b0), 0, STATUS_NOT_READY);
    configure(10'd33, 24'h000010, 8'd1, 8'd10, STATE_READY);
    send(recv_beat(qpn_of(10'd33), 24'h000010, memory_key_of(10'd40), 32'd1, 2'd0, 1'b0, 1'b0), 0, STATUS_ACCEPTED_ACK);
    send(recv_beat(24'h000025, 24'h0, memory_key_of(10'd40), 32'd1, 2'd0, 1'b0, 1'b0), 0, STATUS_NOT_READY);
    send(recv_beat({UPPER, 10'h025}, 24'h0, memory_key_of(10'd40), 32'd1, 2'd0, 1'b0, 1'b0), 0, STATUS_QPN_MISMATCH);
  endtask

  // Counterexamples and decisions of the protocol models, on every slice.
  // Key 40 must pass for a pair in DOMAIN with every access.
  task automatic recv_at(bit [9:0] row, bit [23:0] psn, int gap, int expected_status, bit last = 1'b0);
    bit [31:0] memory_key;
    bit [1:0]  opcode;
    memory_key = memory_key_of(10'd40);
    opcode = 2'($urandom());
    send(recv_beat(qpn_of(row), psn, memory_key, (opcode == OPCODE_ATOMIC) ? ATOMIC_LENGTH : 32'd100, opcode, last,
                   1'b0), gap, expected_status);
  endtask

  task automatic protocol_cases(int first_row, int gap);
    bit [9:0]  row;
    bit [23:0] s;

    for (int k = 0; k < 4; k++) begin
      // NAK returns credits, and NO_CREDIT either side of it
      row = 10'(first_row + k);
      s = 24'($urandom());
      configure(row, s, 8'd2, 8'd4, STATE_READY, 4'hF, UPPER, gap);
      send(doorbell_beat(qpn_of(row), 24'h0, 8'd5), gap, STATUS_NO_CREDIT);
      send(doorbell_beat(qpn_of(row), 24'h0, 8'd4), gap, STATUS_GRANTED);
      send(doorbell_beat(qpn_of(row), 24'h0, 8'd1), gap, STATUS_NO_CREDIT);
      send(ack_beat(qpn_of(row), s, 8'd0, 1'b1), gap, STATUS_NAK_RETRY);
      send(doorbell_beat(qpn_of(row), 24'h0, 8'd1), gap, STATUS_GRANTED);
      send(doorbell_beat(qpn_of(row), 24'h0, 8'd4), gap, STATUS_NO_CREDIT);
      send(doorbell_beat(qpn_of(row), 24'h0, 8'd3), gap, STATUS_GRANTED);
      send(doorbell_beat(qpn_of(row), 24'h0, 8'd0), gap, STATUS_NO_CREDIT);

      // NAK inside the window
      row = 10'(first_row + 4 + k);
      s = 24'($urandom());
      configure(row, s, 8'd2, 8'd4, STATE_READY, 4'hF, UPPER, gap);
      send(doorbell_beat(qpn_of(row), 24'h0, 8'd4), gap, STATUS_GRANTED);
      send(ack_beat(qpn_of(row), s + 24'd2, 8'd0, 1'b1), gap, STATUS_NAK_RETRY);
      send(doorbell_beat(qpn_of(row), 24'h0, 8'd2), gap, STATUS_GRANTED);
      send(doorbell_beat(qpn_of(row), 24'h0, 8'd3), gap, STATUS_NO_CREDIT);
      send(ack_beat(qpn_of(row), s + 24'd3, 8'd0, 1'b0), gap, STATUS_ACKED);
      send(ack_beat(qpn_of(row), s + 24'd4, 8'd3, 1'b1), gap, STATUS_STALE);
      send(doorbell_beat(qpn_of(row), 24'h0, 8'd4), gap, STATUS_GRANTED);

      // ACK returns the span, and an overtaken ACK is STALE
      row = 10'(first_row + 8 + k);
      s = 24'($urandom());
      configure(row, s, 8'd2, 8'd4, STATE_READY, 4'hF, UPPER, gap);
      send(doorbell_beat(qpn_of(row), 24'h0, 8'd3), gap, STATUS_GRANTED);
      send(ack_beat(qpn_of(row), s + 24'd1, 8'd0, 1'b0), gap, STATUS_ACKED);
      send(ack_beat(qpn_of(row), s + 24'd2, 8'd0, 1'b0), gap, STATUS_ACKED);
      send(doorbell_beat(qpn_of(row), 24'h0, 8'd3), gap, STATUS_GRANTED);
      send(ack_beat(qpn_of(row), s + 24'd5, 8'd0, 1'b0), gap, STATUS_ACKED);
      send(ack_beat(qpn_of(row), s + 24'd3, 8'd5, 1'b0), gap, STATUS_STALE);
      send(doorbell_beat(qpn_of(row), 24'h0, 8'd5), gap, STATUS_NO_CREDIT);
      send(doorbell_beat(qpn_of(row), 24'h0, 8'd4), gap, STATUS_GRANTED);

      // retry timeout with nothing outstanding
      row = 10'(first_row + 12 + k);
      s = 24'($urandom());
      configure(row, s, 8'd2, 8'd4, STATE_READY, 4'hF, UPPER, gap);
      send(ack_beat(qpn_of(row), s, 8'd0, 1'b1), gap, STATUS_STALE);
      send(doorbell_beat(qpn_of(row), 24'h0, 8'd2), gap, STATUS_GRANTED);
      send(ack_beat(qpn_of(row), s + 24'd1, 8'd0, 1'b0), gap, STATUS_ACKED);
      send(ack_beat(qpn_of(row), s + 24'd2, 8'd7, 1'b1), gap, STATUS_STALE);
      send(doorbell_beat(qpn_of(row), 24'h0, 8'd5), gap, STATUS_NO_CREDIT);
      send(doorbell_beat(qpn_of(row), 24'h0, 8'd4), gap, STATUS_GRANTED);

      // ACK windows across the PSN wrap
      row = 10'(first_row + 16 + k);
      configure(row, 24'hFFFFFE, 8'd3, 8'd4, STATE_READY, 4'hF, UPPER, gap);
      send(doorbell_beat(qpn_of(row), 24'h0, 8'd4), gap, STATUS_GRANTED);
      send(ack_beat(qpn_of(row), 24'h000000, 8'd0, 1'b0), gap, STATUS_ACKED);
      send(ack_beat(qpn_of(row), 24'hFFFFFF, 8'd0, 1'b0), gap, STATUS_STALE);
      send(ack_beat(qpn_of(row), 24'h000001, 8'd0, 1'b1), gap, STATUS_NAK_RETRY);
      send(ack_beat(qpn_of(row), 24'h000002, 8'd0, 1'b0), gap, STATUS_STALE);
      send(doorbell_beat(qpn_of(row), 24'h0, 8'd4), gap, STATUS_GRANTED);
      for (int i = 0; i < 4; i++)
        recv_at(row, 24'hFFFFFE + 24'(i), gap, (i == 2) ? STATUS_ACCEPTED_ACK : STATUS_ACCEPTED, 1'b1);

      // NAK outstanding survives a duplicate, and later state follows
      row = 10'(first_row + 20 + k);
      s = 24'($urandom());
      configure(row, s, 8'd8, 8'd4, STATE_READY, 4'hF, UPPER, gap);
      recv_at(row, s + 24'd1, gap, STATUS_NAK_SEQUENCE);
      recv_at(row, s - 24'd1, gap, STATUS_DUPLICATE);
      recv_at(row, s + 24'd2, gap, STATUS_DROPPED);
      recv_at(row, s, gap, STATUS_ACCEPTED, 1'b1);
      recv_at(row, s + 24'd2, gap, STATUS_NAK_SEQUENCE);
      recv_at(row, s + 24'h800001, gap, STATUS_DUPLICATE);
      recv_at(row, s + 24'h800000, gap, STATUS_DROPPED);
      recv_at(row, s + 24'd1, gap, STATUS_ACCEPTED, 1'b1);
      recv_at(row, s + 24'd1, gap, STATUS_DUPLICATE);
      recv_at(row, s + 24'd2, gap, STATUS_ACCEPTED, 1'b1);
      recv_at(row, s + 24'h800002, gap, STATUS_NAK_SEQUENCE);
      recv_at(row, s + 24'd3, gap, STATUS_ACCEPTED);
      send(doorbell_beat(qpn_of(row), 24'h0, 8'd5), gap, STATUS_NO_CREDIT);

      // windows wider than 255 packets return 255 credits at most
      row = 10'(first_row + 24 + k);
      s = 24'($urandom());
      configure(row, s, 8'd2, 8'd255, STATE_READY, 4'hF, UPPER, gap);
      send(doorbell_beat(qpn_of(row), 24'h0, 8'd255), gap, STATUS_GRANTED);
      send(ack_beat(qpn_of(row), s, 8'd255, 1'b0), gap, STATUS_ACKED);
      send(doorbell_beat(qpn_of(row), 24'h0, 8'd255), gap, STATUS_GRANTED);
      send(ack_beat(qpn_of(row), s + 24'd300, 8'd0, 1'b1), gap, STATUS_NAK_RETRY);
      send(doorbell_beat(qpn_of(row), 24'h0, 8'd255), gap, STATUS_GRANTED);
      send(ack_beat(qpn_of(row), s + 24'd300, 8'd255, 1'b0), gap, STATUS_ACKED);
      send(doorbell_beat(qpn_of(row), 24'h0, 8'd255), gap, STATUS_GRANTED);
      send(ack_beat(qpn_of(row), s + 24'd700, 8'd0, 1'b0), gap, STATUS_ACKED);
      send(doorbell_beat(qpn_of(row), 24'h0, 8'd255), gap, STATUS_GRANTED);
      send(doorbell_beat(qpn_of(row), 24'h0, 8'd1), gap, STATUS_NO_CREDIT);

      // two QPNs on one row, back to back
      row = 10'(4 + k);
      s = 24'($urandom());
      configure(row, s, 8'd8, 8'd4, STATE_READY, 4'hF, 14'h0, gap);
      recv_at(row, s, 0, STATUS_ACCEPTED, 1'b1);
      send(recv_beat({14'h1, row}, s + 24'd1, memory_key_of(10'd40), 32'd100, 2'd0, 1'b1, 1'b0), 0,
           STATUS_QPN_MISMATCH);
      recv_at(row, s + 24'd1, 0, STATUS_ACCEPTED, 1'b1);
      send(config_beat({14'h1, row}, s + 24'd7, STATE_READY, DOMAIN, 4'hF, 8'd1, 8'd2), 0, 0);
      recv_at(row, s + 24'd2, 0, STATUS_QPN_MISMATCH, 1'b1);
      send(recv_beat({14'h1, row}, s + 24'd7, memory_key_of(10'd40), 32'd100, 2'd0, 1'b1, 1'b0), 0,
           STATUS_ACCEPTED_ACK);
      pair_upper[row] = 14'h1;
    end
  endtask

  // R1: backlog on one slice, egress pause with two backlogged slices
  task automatic test_backlog();
    int      rate;
    int      records_before;
    realtime from_time;
    realtime to_time;

    configure_rows(0, 64);
    set_up_keys(4, 8);
    wait_sent();

    for (int i = 0; i < 800; i++)
      send_recv(10'((i % 16) * 4), 10'($urandom_range(4, 11)));
    measure(100, 1000, rate, from_time, to_time);
    $display("backlog on one slice: %0d beats per 1000 cycles", rate);
    if (rate < 500)
      fail($sformatf("backlogged slice accepted %0d beats per 1000 cycles, 500 expected", rate));
    wait_sent();

    egress_mode = EGRESS_STALL;
    for (int i = 0; i < 900; i++)
      send_recv(10'((i % 32) / 2 * 4 + 1 + i % 2), 10'($urandom_range(4, 11)));
    wait_cycles(300);
    if (in_tready !== 1'b0)
      fail("in_tready still high after 300 cycles of egress pause");
    // The merge takes about 60 cycles to settle after the release, with the
    // two slices' completion buffers full, so the window starts later.
    egress_mode = EGRESS_ALWAYS;
    wait_cycles(100);
    records_before = taken_count;
    measure(0, 400, rate, from_time, to_time);
    $display("after egress release: %0d beats and %0d records per 1000 cycles", rate,
             (taken_count - records_before) * 1000 / 400);
    if (rate < 1000)
      fail($sformatf("two slices accepted %0d beats per 1000 cycles after the egress pause, 1000 expected", rate));
    if ((taken_count - records_before) * 1000 / 400 < 1000)
      fail("egress below one record a cycle after the pause");
    wait_sent();
    drain();

    // Every slice keeps its rate after its hold queue has overflowed. Events
    // of one pair 32 cycles apart must never park, even on a row that filled
    // the hold queue before.
    for (int k = 0; k < 4; k++) begin
      for (int i = 0; i < 40; i++)
        send_recv(10'(k + 12), 10'($urandom_range(4, 11)));
      wait_sent();
      drain();
      for (int i = 0; i < 800; i++)
        send_recv(10'(k + (i % 16) * 4), 10'($urandom_range(4, 11)));
      measure(100, 1000, rate, from_time, to_time);
      $display("slice %0d after a full hold queue: %0d beats per 1000 cycles", k, rate);
      if (rate < 500)
        fail($sformatf("slice %0d accepted %0d beats per 1000 cycles after a full hold queue, 500 expected", k, rate));
      wait_sent();
    end
  endtask

  // R2, R4 and the key write queued behind crossbar lookups
  task automatic test_key_order();
    bit [9:0]   row;
    bit [127:0] entry;

    configure_rows(0, 16);
    set_up_keys(5, 3);
    write_random_key(10'd8);
    write_random_key(10'd12);
    write_random_key(10'd16);
    write_random_key(10'd20);
    wait_sent();

    // every lookup on one bank
    for (int i = 0; i < 400; i++)
      send_recv(10'(i % 16), 10'd8);

    // Slice 0 at its full rate on three pairs, the other slices on the
    // rest of the input, every lookup on bank 0. The bank then has as much
    // work as it can serve, so slice 0 can run short of request credits.
    for (int i = 0; i < 600; i++) begin
      if (i % 2 == 0)
        send_recv(10'(4 * ((i / 2) % 3)), ((i / 2) % 2 == 0) ? 10'd8 : 10'd16);
      else
        send_recv(10'(1 + (i / 2) % 3 + 4 * ((i / 6) % 3)), 10'd12);
      if (i % 150 == 149)
        write_key(10'd20, key_entries[20] ^ {64'h0, 64'h1});
    end

    // key writes among lookups
    for (int i = 0; i < 300; i++) begin
      send_recv(10'(i % 16), ($urandom_range(1) == 1) ? 10'd8 : 10'd12);
      if (i % 25 == 12) begin
        entry = key_entries[(i % 50 == 12) ? 8 : 12];
        entry[63:0] = {$urandom(), $urandom()};
        write_key((i % 50 == 12) ? 10'd8 : 10'd12, entry);
      end
    end

    // invalidation right behind users of the key, with parked events
    for (int i = 0; i < 6; i++)
      send_recv(10'd3, 10'd12);
    send_recv(10'd7, 10'd12);
    send_recv(10'd11, 10'd12);
    entry = key_entries[12];
    entry[127] = 1'b0;
    write_key(10'd12, entry);
    for (int i = 0; i < 3; i++)
      for (int r = 3; r < 16; r += 4)
        send_recv(10'(r), 10'd12);
    for (int r = 3; r < 16; r += 4)
      configure(10'(r), 24'($urandom()), 8'd2, 8'd64);
    write_random_key(10'd12);
    for (int i = 0; i < 16; i++)
      send_recv(10'(i), 10'd12);
    wait_sent();
    drain();

    // All four slices back up behind an egress stall and then accept
    // together, each with two bank-0 lookups and a write to key 16 behind.
    egress_mode = EGRESS_STALL;
    for (int i = 0; i < 64; i++)
      send_recv(10'(i % 16), 10'($urandom_range(5, 7)));
    for (int s = 0; s < 4; s++) begin
      send_recv(10'(s), 10'd16);
      send_recv(10'(s + 4), 10'd20);
    end
    entry = key_entries[16];
    entry[63:0] = ~entry[63:0];
    write_key(10'd16, entry);
    for (int i = 0; i < 8; i++)
      send_recv(10'(i + 8), 10'd16);
    wait_cycles(150);
    egress_mode = EGRESS_ALWAYS;
    drain();
    bank_overload_cases();
  endtask

  // Every slice's hold queue filled with one pair, then lookups of the other
  // pairs on top. Each slice then asks bank 0 for up to one lookup every two
  // cycles, twice its share, so its key-request credits run out and its
  // acceptance waits for the crossbar. The write to key 16 right behind finds
  // lookups of it still queued at the crossbar after every slice has issued
  // its last request, and those must read the old entry.
  task automatic bank_overload_cases();
    bit [127:0]  entry;
    int unsigned first_cycle;
    int unsigned first_count;

    for (int i = 0; i < 36; i++)
      for (int s = 0; s < 4; s++)
        send_recv(10'(s), 10'd8);
    for (int i = 0; i < 40; i++)
      for (int s = 0; s < 4; s++)
        send_recv(10'(s + 4 * (1 + i % 3)), (i % 2 == 0) ? 10'd12 : 10'd16);
    entry = key_entries[16];
    entry[63:0] = ~entry[63:0];
    write_key(10'd16, entry);
    for (int s = 0; s < 16; s++)
      send_recv(10'(s), 10'd16);
    first_cycle = cycle;
    first_count = accepted_count;
    while ((offering || stimulus_q.size() > 0) && cycle - first_cycle < 2000)
      @(negedge clk);
    $display("bank 0 overload: %0d beats accepted in %0d cycles", accepted_count - first_count, cycle - first_cycle);
    if (offering || stimulus_q.size() > 0) begin
      fail("input stopped under the bank 0 overload");
      finish_bench();
    end
    drain();
  endtask

  // QPNs that differ above bit 9, and key faults
  task automatic test_qpn_fault();
    bit [127:0] entry;
    bit [9:0]   row;

    // upper bits
    write_key(10'd60, key_entry(1'b1, 3'd5, 4'hF, DOMAIN, 32'h1000, 64'h0000_1234_5678_9ABC));
    configure(10'h010, 24'd100, 8'd4, 8'd10, STATE_READY, 4'hF, 14'h0);
    send(recv_beat(24'h000410, 24'd100, memory_key_of(10'd60), 32'd16, 2'd0, 1'b1, 1'b0), 0, STATUS_QPN_MISMATCH);
    send(doorbell_beat(24'h000410, 24'd0, 8'd2), 0, STATUS_QPN_MISMATCH);
    send(ack_beat(24'h000410, 24'd99, 8'd2, 1'b0), 0, STATUS_QPN_MISMATCH);
    send(recv_beat(24'h800010, 24'd100, memory_key_of(10'd60), 32'd16, 2'd0, 1'b1, 1'b0), 0, STATUS_QPN_MISMATCH);
    send(recv_beat(24'h000010, 24'd100, memory_key_of(10'd60), 32'd16, 2'd0, 1'b1, 1'b0), 0, STATUS_ACCEPTED);
    send(recv_beat(24'h000410, 24'd101, memory_key_of(10'd60), 32'd16, 2'd0, 1'b1, 1'b0), 0, STATUS_QPN_MISMATCH);
    send(recv_beat(24'h000010, 24'd101, memory_key_of(10'd60), 32'd16, 2'd0, 1'b1, 1'b0), 0, STATUS_ACCEPTED);
    send(doorbell_beat(24'h000010, 24'd0, 8'd10), 0, STATUS_GRANTED);
    send(recv_beat(24'h000410, 24'd102, memory_key_of(10'd60), 32'd16, 2'd0, 1'b1, 1'b0), 9, STATUS_QPN_MISMATCH);
    send(config_beat(24'h000410, 24'd500, STATE_READY, DOMAIN, 4'hF, 8'd1, 8'd3), 0, 0);
    send(recv_beat(24'h000010, 24'd102, memory_key_of(10'd60), 32'd16, 2'd0, 1'b1, 1'b0), 0, STATUS_QPN_MISMATCH);
    send(recv_beat(24'h000410, 24'd500, memory_key_of(10'd60), 32'd16, 2'd0, 1'b1, 1'b0), 0, STATUS_ACCEPTED_ACK);
    send(doorbell_beat(24'h000410, 24'd0, 8'd3), 0, STATUS_GRANTED);

    // one fault of each kind, each followed by events of the pair
    write_key(10'd61, key_entry(1'b1, 3'd2, 4'b0101, DOMAIN, 32'h0000_0800, 64'hFEDC_BA98_7654_3210));
    write_key(10'd62, key_entry(1'b0, 3'd2, 4'hF, DOMAIN, 32'h0000_0800, 64'h1111_2222_3333_4444));
    write_key(10'd63, key_entry(1'b1, 3'd7, 4'hF, DOMAIN ^ 24'h1, 32'h0000_0800, 64'h5555_6666_7777_8888));
    for (int fault = 0; fault < 7; fault++) begin
      row = 10'(64 + fault * 4 + fault % 4);
      configure(row, 24'($urandom()), 8'd8, 8'd20, STATE_READY, (fault == 4) ? 4'b1011 : 4'hF);
      send_recv(row, 10'd60, 0, -1);
      case (fault)
        0: send(recv_beat(qpn_of(row), sent_psn[row], {19'h0, 3'd2, 10'd62}, 32'd1, 2'd0, 1'b0, 1'b0), 0, STATUS_KEY_FAULT);
        1: send(recv_beat(qpn_of(row), sent_psn[row], {19'h0, 3'd3, 10'd61}, 32'd1, 2'd0, 1'b0, 1'b0), 0, STATUS_KEY_FAULT);
        2: send(recv_beat(qpn_of(row), sent_psn[row], {19'h0, 3'd7, 10'd63}, 32'd1, 2'd0, 1'b0, 1'b0), 0, STATUS_KEY_FAULT);
        3: send(recv_beat(qpn_of(row), sent_psn[row], {19'h0, 3'd2, 10'd61}, 32'd1, 2'd1, 1'b0, 1'b0), 0, STATUS_KEY_FAULT);
        4: send(recv_beat(qpn_of(row), sent_psn[row], {19'h7FFFF, 3'd2, 10'd61}, 32'd1, 2'd2, 1'b0, 1'b0), 0, STATUS_KEY_FAULT);
        5: send(recv_beat(qpn_of(row), sent_psn[row], {19'h0, 3'd2, 10'd61}, 32'h0801, 2'd0, 1'b0, 1'b0), 0, STATUS_KEY_FAULT);
        default: send(recv_beat(qpn_of(row), sent_psn[row], {19'h0, 3'd2, 10'd61}, 32'h0800, 2'd2, 1'b1, 1'b1), 0, STATUS_ACCEPTED_ACK);
      endcase
      sent_psn[row]++;
      if (fault < 6) begin
        send_recv(row, 10'd60, 0, STATUS_FLUSHED);
        send(doorbell_beat(qpn_of(row), 24'h0, 8'd2), 0, STATUS_FLUSHED);
        send(ack_beat(qpn_of(row), 24'h0, 8'd2, 1'b0), 0, STATUS_FLUSHED);
        send(recv_beat(qpn_of(row), sent_psn[row] - 24'd5, memory_key_of(10'd60), 32'd1, 2'd0, 1'b0, 1'b0), 0, STATUS_FLUSHED);
        send_recv(row, 10'd60, 12, STATUS_FLUSHED);
        send(recv_beat(qpn_of(row), sent_psn[row], {19'h0, 3'd2, 10'd62}, 32'd1, 2'd0, 1'b0, 1'b0), 0, STATUS_FLUSHED);
        sent_psn[row]++;
        send(recv_beat({~pair_upper[row], row}, sent_psn[row], memory_key_of(10'd60), 32'd1, 2'd0, 1'b0, 1'b0), 0, STATUS_FLUSHED);
        configure(row, 24'($urandom()), 8'd8, 8'd20);
        send(recv_beat(qpn_of(row), sent_psn[row], memory_key_of(10'd60), 32'd16, 2'd0, 1'b0, 1'b0), 0, STATUS_ACCEPTED);
        sent_psn[row]++;
        send(doorbell_beat(qpn_of(row), 24'h0, 8'd2), 0, STATUS_GRANTED);
      end
    end
    wait_sent();
    drain();
    length_cases();
    fault_mark_cases();
  endtask

  // Lengths next to a key's limit with bit 12 set, on slice 0. Every third
  // event fails by one byte, so the faults walk through every completion
  // slot.
  task automatic length_cases();
    bit [9:0] row;

    write_key(10'd100, key_entry(1'b1, 3'd4, 4'hF, DOMAIN, 32'h0000_0FFF, 64'h0000_00AB_CDEF_0000));
    write_key(10'd101, key_entry(1'b1, 3'd6, 4'hF, DOMAIN, 32'h0000_1FFF, 64'h0000_00AB_CDEF_1000));
    for (int round = 0; round < 2; round++) begin
      for (int i = 0; i < 24; i++)
        configure(10'(512 + 4 * i), 24'($urandom()), 8'd8, 8'd20);
      for (int i = 0; i < 24; i++) begin
        row = 10'(512 + 4 * i);
        if ((i + round) % 3 == 0)
          send(recv_beat(qpn_of(row), sent_psn[row], memory_key_of(10'd100), 32'h0000_1000, 2'd0, 1'b0, 1'b0), 0,
               STATUS_KEY_FAULT);
        else
          send(recv_beat(qpn_of(row), sent_psn[row], memory_key_of(10'd101), 32'h0000_1FFF, 2'd1, 1'b0, 1'b0), 0,
               STATUS_ACCEPTED);
        sent_psn[row]++;
      end
    end
    wait_sent();
    drain();
  endtask

  // A key fault and the next record of its row held together in the
  // completion buffer by an egress stall, then let out back to back. The
  // number of leading records grows by one each round, so the faults meet
  // every slot.
  task automatic fault_mark_cases();
    bit [9:0] row;

    for (int i = 0; i < 59; i++)
      configure(10'(640 + 4 * i), 24'($urandom()), 8'd8, 8'd20);
    wait_sent();
    drain();
    for (int round = 0; round < 12; round++) begin
      egress_mode = EGRESS_STALL;
      for (int i = 0; i < round; i++)
        send_recv(10'(832 + 4 * i), 10'd60);
      for (int i = 0; i < 4; i++) begin
        row = 10'(640 + 16 * round + 4 * i);
        send(recv_beat(qpn_of(row), sent_psn[row], {19'h0, 3'd2, 10'd62}, 32'd1, 2'd0, 1'b0, 1'b0), 0, STATUS_KEY_FAULT);
        sent_psn[row]++;
        if (i % 2 == 0)
          send(doorbell_beat(qpn_of(row), 24'h0, 8'd1), 7, STATUS_FLUSHED);
        else
          send_recv(row, 10'd60, 7, STATUS_FLUSHED);
      end
      wait_cycles(120);
      egress_mode = EGRESS_ALWAYS;
      drain();
    end
  endtask

  // Every row of every slice configured and then cleared by a core reset.
  // Cleared rows hold upper QPN 0 and state RESET.
  task automatic cleared_rows_cases();
    int unsigned first;

    drain();
    for (int r = 0; r < 1024; r++)
      configure(10'(r), 24'($urandom()), 8'd4, 8'd8);
    for (int r = 0; r < 64; r++)
      send(doorbell_beat(qpn_of(10'(r)), 24'h0, 8'd1));
    first = accepted_count;
    while (accepted_count < first + 1024 + 32)
      @(negedge clk);
    stimulus_q.delete();
    core_reset(6);
    for (int r = 0; r < 1024; r++) begin
      if (r % 8 < 4)
        send(doorbell_beat(qpn_of(10'(r)), 24'h0, 8'd1), 0, STATUS_QPN_MISMATCH);
      else
        send(ack_beat({14'h0, 10'(r)}, 24'h0, 8'd1, 1'b0), 0, STATUS_NOT_READY);
    end
  endtask

  // core reset in mid-traffic, and R3
  task automatic test_core_reset();
    bit [9:0]  row;
    bit [63:0] base;

    configure_rows(0, 32);
    set_up_keys(4, 8);
    wait_sent();

    egress_mode = EGRESS_RANDOM;
    ready_percent = 60;
    for (int i = 0; i < 600; i++) begin
      row = 10'($urandom_range(31));
      if ($urandom_range(4) == 0)
        send(doorbell_beat(qpn_of(row), 24'h0, 8'($urandom_range(3))));
      else
        send_recv(row, 10'($urandom_range(4, 11)));
    end
    while (accepted_count < 350)
      @(negedge clk);

    // Whatever beat is offered when the reset falls stays offered, so it is
    // the access in the first cycle that in_tready is high.
    stimulus_q.delete();
    core_reset(6);
    send(reg_read_beat(REG_EVENTS));
    send(reg_read_beat(REG_KEY_WRITES));
    send(reg_read_beat(REG_STATUS));
    configure_rows(0, 8);
    set_up_keys(4, 8);
    for (int i = 0; i < 200; i++)
      send_recv(10'($urandom_range(7)), 10'($urandom_range(4, 11)));
    send(reg_read_beat(REG_EVENTS));
    wait_sent();
    drain();

    // key 37, first half, reset, second half on the first ready cycle
    egress_mode = EGRESS_ALWAYS;
    configure(10'd4, 24'h000123, 8'd2, 8'd64);
    base = 64'h0000_0ABC_DEF0_1234;
    write_key(10'd37, key_entry(1'b1, 3'd1, 4'hF, DOMAIN, 32'h1000, base));
    send(recv_beat(qpn_of(10'd4), 24'h000123, memory_key_of(10'd37), 32'h8, 2'd3, 1'b0, 1'b0), 0, STATUS_ACCEPTED);
    wait_sent();
    send(key_half_beat(1'b0, 10'd37, ~base));
    wait_sent();
    send(key_half_beat(1'b1, 10'd37, key_entries[37][127:64]), 6);
    core_reset(6);
    configure(10'd4, 24'h000123, 8'd2, 8'd64);
    send(recv_beat(qpn_of(10'd4), 24'h000123, memory_key_of(10'd37), 32'h10, 2'd0, 1'b0, 1'b0), 0, STATUS_KEY_FAULT);
    send(reg_read_beat(REG_KEY_WRITES));
    send(reg_read_beat(REG_ERRORS));
    cleared_rows_cases();
  endtask

  // R8 and a timer reset in mid-traffic under egress backpressure
  task automatic test_timer();
    configure_rows(0, 32);
    set_up_keys(4, 8);
    wait_sent();

    egress_mode = EGRESS_RANDOM;
    ready_percent = 70;
    for (int i = 0; i < 1600; i++) begin
      if (i % 23 == 5)
        send(reg_read_beat(REG_TIMESTAMP), $urandom_range(3));
      else if (i % 41 == 7)
        send(reg_read_beat(REG_STATUS));
      else
        send_recv(10'($urandom_range(31)), 10'($urandom_range(4, 11)), ($urandom_range(5) == 0));
    end
    while (accepted_count < 500)
      @(negedge clk);

    fork
      repeat (12) begin
        wait_cycles(3);
        urgent_q.push_back('{beat: reg_read_beat(REG_STATUS), gap: 0, expected_status: 0});
      end
    join_none
    timer_reset(6);
    urgent_q.push_back('{beat: reg_read_beat(REG_TIMESTAMP), gap: 0, expected_status: 0});
    urgent_q.push_back('{beat: reg_read_beat(REG_STATUS), gap: 0, expected_status: 0});
    wait_cycles(200);
    urgent_q.push_back('{beat: reg_read_beat(REG_STATUS), gap: 0, expected_status: 0});
    wait_sent();

    // TIMESTAMP read often through more timer resets at random phases of
    // the handshake, one read outstanding at a time
    egress_mode = EGRESS_ALWAYS;
    for (int round = 0; round < 4; round++) begin
      wait_cycles($urandom_range(20, 120));
      fork
        repeat (60) begin
          wait_cycles(7);
          urgent_q.push_back('{beat: reg_read_beat(REG_TIMESTAMP), gap: 0, expected_status: 0});
        end
      join_none
      timer_reset($urandom_range(3, 8));
      wait_cycles(400);
    end
    $display("TIMESTAMP reads compared in order: %0d", timestamp_reads.size());
  endtask

  // registers, error records and counters
  task automatic test_registers();
    bit [63:0] value;
    bit [3:0]  kind;

    send(reg_read_beat(REG_ID), 0, 0);
    send(reg_read_beat(REG_SCRATCH), 0, 0);
    value = {$urandom(), $urandom()};
    send(reg_write_beat(REG_SCRATCH, value));
    send(reg_read_beat(REG_SCRATCH), 0, 0);
    send(reg_read_beat(REG_STATUS), 0, 0);
    send(reg_read_beat(REG_TIMESTAMP), 0, 0);
    for (int address = 0; address < 8; address++)
      if (address != REG_SCRATCH)
        send(reg_write_beat(8'(address), {$urandom(), $urandom()}), 0, ERROR_READ_ONLY);
    send(reg_write_beat(8'h80, 64'h1), 0, ERROR_READ_ONLY);
    send(reg_write_beat(8'hFF, 64'h2), 0, ERROR_READ_ONLY);
    send(reg_read_beat(8'h07), 0, 1);
    send(reg_read_beat(8'h10), 0, 1);
    send(reg_read_beat(8'hFF), 0, 1);
    send(reg_read_beat(REG_SCRATCH), 0, 0);
    send(reg_read_beat(REG_ERRORS), 0, 0);

    // unknown kinds carry their own bits back
    for (int k = 0; k < 16; k++) begin
      kind = 4'(k);
      if (kind == 4'h0 || kind >= 4'h8)
        send({kind, $urandom(), $urandom(), $urandom(), 28'($urandom())}, 0, ERROR_UNKNOWN_KIND);
    end
    send(reg_read_beat(REG_ERRORS), 0, 0);

    // orphan halves
    send(key_half_beat(1'b1, 10'd100, 64'hAAAA), 0, ERROR_ORPHAN_HALF);
    send(key_half_beat(1'b0, 10'd100, 64'h0000_0000_0000_4000));
    send(key_half_beat(1'b1, 10'd101, 64'hBBBB), 0, ERROR_ORPHAN_HALF);
    key_entries[100] = key_entry(1'b1, 3'd4, 4'hF, DOMAIN, 32'h100, 64'h0000_0000_0000_4000);
    send(key_half_beat(1'b1, 10'd100, key_entries[100][127:64]));
    send(key_half_beat(1'b1, 10'd100, key_entries[100][127:64]), 0, ERROR_ORPHAN_HALF);
    send(key_half_beat(1'b0, 10'd200, 64'hCCCC));
    key_entries[201] = key_entry(1'b1, 3'd6, 4'hF, DOMAIN, 32'h100, 64'h0000_7777_0000_2010);
    send(key_half_beat(1'b0, 10'd201, key_entries[201][63:0]));
    send(key_half_beat(1'b1, 10'd200, key_entries[201][127:64]), 0, ERROR_ORPHAN_HALF);
    send(key_half_beat(1'b1, 10'd201, key_entries[201][127:64]));
    send(reg_read_beat(REG_KEY_WRITES), 0, 0);
    send(reg_read_beat(REG_ERRORS), 0, 0);
    configure(10'd9, 24'h000777, 8'd1, 8'd1);
    configure(10'd10, 24'h000888, 8'd1, 8'd1);
    send(recv_beat(qpn_of(10'd9), 24'h000777, memory_key_of(10'd100), 32'h100, 2'd1, 1'b0, 1'b0), 0, STATUS_ACCEPTED_ACK);
    send(recv_beat(qpn_of(10'd9), 24'h000778, memory_key_of(10'd201), 32'h8, 2'd3, 1'b0, 1'b0), 0, STATUS_ACCEPTED_ACK);
    send(recv_beat(qpn_of(10'd10), sent_psn[10], {19'h0, 3'd6, 10'd200}, 32'd1, 2'd0, 1'b0, 1'b0), 0, STATUS_KEY_FAULT);

    // counters read right behind traffic
    configure_rows(16, 16);
    set_up_keys(4, 4);
    for (int round = 0; round < 6; round++) begin
      for (int i = 0; i < 40; i++)
        send_recv(10'(16 + $urandom_range(15)), 10'($urandom_range(4, 7)));
      send({4'hC, 124'h0}, 0, ERROR_UNKNOWN_KIND);
      send(reg_read_beat(REG_EVENTS), 0, 0);
      send(reg_read_beat(REG_ERRORS), 0, 0);
      value = {$urandom(), $urandom()};
      send(reg_write_beat(REG_SCRATCH, value));
      send(reg_read_beat(REG_SCRATCH), 0, 0);
      send(reg_read_beat(REG_KEY_WRITES), 0, 0);
      write_random_key(10'(4 + round % 4));
    end
  endtask

  // random mix of every kind of beat under random egress backpressure
  task automatic test_random();
    bit [9:0]   row;
    bit [127:0] entry;

    configure_rows(0, 24);
    set_up_keys(4, 12);
    egress_mode = EGRESS_RANDOM;
    ready_percent = 40 + $urandom_range(60);
    for (int i = 0; i < 2500; i++) begin
      row = ($urandom_range(3) == 0) ? 10'($urandom_range(3)) : 10'($urandom_range(23));
      case ($urandom_range(31))
        0:        write_random_key(10'($urandom_range(4, 15)));
        1: begin
          entry = key_entries[$urandom_range(4, 15)];
          entry[95:64] = $urandom_range(64);
          write_key(10'($urandom_range(4, 15)), entry);
        end
        2:        send(reg_read_beat(8'($urandom_range(7))));
        3:        send(reg_write_beat(8'($urandom_range(7)), {$urandom(), $urandom()}));
        4:        send({4'h8 + 4'($urandom_range(7)), $urandom(), $urandom(), $urandom(), 28'($urandom())});
        5:        send(key_half_beat(1'b1, 10'($urandom_range(4, 15)), 64'h0));
        6:        configure(row, 24'($urandom()), 8'($urandom_range(5)), 8'($urandom_range(255)));
        7, 8:     send(doorbell_beat(qpn_of(row), 24'h0, 8'($urandom_range(8))), $urandom_range(2));
        9, 10:    send(ack_beat(qpn_of(row), sent_psn[row] + 24'($urandom_range(16)) - 24'd8, 8'($urandom_range(20)),
                                ($urandom_range(3) == 0)), $urandom_range(2));
        11:       send(recv_beat(qpn_of(row), sent_psn[row] + 24'($urandom_range(6)) - 24'd3,
                                 memory_key_of(10'($urandom_range(4, 15))), $urandom_range(128), 2'($urandom()),
                                 1'($urandom()), 1'($urandom())), $urandom_range(2));
        12:       send(recv_beat({~pair_upper[row], row}, sent_psn[row], memory_key_of(10'd4), 32'd1, 2'd0, 1'b0, 1'b0));
        default:  send_recv(row, 10'($urandom_range(4, 15)), ($urandom_range(3) == 0) ? $urandom_range(8) : 0);
      endcase
    end
    context_cases();
  endtask

  // Pairs whose every context field differs, each with a key of its own
  // domain at index 256 + row. Corruption of any part of a row then shows in
  // a later record of that pair.
  task automatic configure_varied(bit [9:0] row);
    bit [23:0] domain;
    bit [3:0]  access;
    bit [1:0]  state;

    domain = 24'($urandom());
    access = 4'($urandom()) | (4'd1 << $urandom_range(3));
    state = ($urandom_range(7) == 0) ? 2'($urandom()) : STATE_READY;
    configure(row, 24'($urandom()), 8'($urandom_range(6)), 8'($urandom_range(40)), state, access,
              14'($urandom()), 0, domain);
    write_key(10'(256 + row), key_entry(1'b1, 3'($urandom()), access | 4'($urandom()), domain,
                                        32'($urandom_range(16, 4096)), {$urandom(), $urandom()}));
  endtask

  task automatic send_varied_recv(bit [9:0] row);
    bit [127:0] entry;
    bit [3:0]   allowed;
    bit [1:0]   opcode;
    bit [31:0]  length;

    entry = key_entries[256 + row];
    allowed = entry[123:120] & pair_access[row];
    opcode = 2'($urandom());
    for (int i = 0; i < 4 && allowed != 0 && !allowed[opcode]; i++)
      opcode = opcode + 2'd1;
    length = ($urandom_range(29) == 0) ? entry[95:64] + 32'd1 : 32'($urandom_range(entry[95:64]));
    if (opcode == OPCODE_ATOMIC && length <= entry[95:64])
      length = ATOMIC_LENGTH;
    send(recv_beat(qpn_of(row), sent_psn[row], memory_key_of(10'(256 + row)), length, opcode, 1'($urandom()),
                   1'($urandom())), ($urandom_range(3) == 0) ? $urandom_range(8) : 0);
    sent_psn[row] = sent_psn[row] + 1;
  endtask

  task automatic context_cases();
    bit [9:0] row;

    for (int r = 32; r < 64; r++)
      configure_varied(10'(r));
    for (int i = 0; i < 1500; i++) begin
      row = 10'($urandom_range(32, 63));
      case ($urandom_range(15))
        0, 1:    configure_varied(row);
        2:       send(doorbell_beat(qpn_of(row), 24'h0, 8'($urandom_range(6))), $urandom_range(2));
        3, 4:    send(ack_beat(qpn_of(row), model.pairs[row].oldest_psn + 24'($urandom_range(6)) - 24'd1,
                               8'($urandom_range(3)), ($urandom_range(3) == 0)), $urandom_range(2));
        5:       send(recv_beat(qpn_of(row), sent_psn[row] + 24'($urandom_range(4)) - 24'd2,
                                memory_key_of(10'(256 + row)), 32'd1, 2'd0, 1'b0, 1'b0));
        6:       send(recv_beat({~pair_upper[row], row}, sent_psn[row], memory_key_of(10'(256 + row)), 32'd1, 2'd0,
                                1'b0, 1'b0));
        default: send_varied_recv(row);
      endcase
    end
  endtask

  // Release 1.2: an in-order atomic passes the key check only with a length
  // of exactly 8. Case numbers: 0 to 8 atomics of each test length on a key
  // of length 0xFFFFFFFF, 9 to 35 opcodes 0 to 2 of the same lengths, 36 to
  // 39 the other rules on an atomic of length 8, and 40 to 49 what follows a
  // refused atomic on its pair.
  localparam int CASE_NO_RIGHT        = 36;
  localparam int CASE_NO_ACCESS       = 37;
  localparam int CASE_SHORT_ENTRY     = 38;
  localparam int CASE_EXACT_ENTRY     = 39;
  localparam int CASE_FLUSHED_RECV    = 40;
  localparam int CASE_FLUSHED_BELL    = 41;
  localparam int CASE_FLUSHED_ACK     = 42;
  localparam int CASE_FLUSHED_REFUSED = 43;
  localparam int CASE_FLUSHED_ATOMIC  = 44;
  localparam int CASE_FLUSHED_UPPER   = 45;
  localparam int CASE_CLEARING_CONFIG = 46;
  localparam int CASE_CLEARED_ATOMIC  = 47;
  localparam int CASE_CLEARED_RECV    = 48;
  localparam int CASE_CLEARED_BELL    = 49;

  function automatic string atomic_case_name(int id);
    if (id < 9)
      return $sformatf("atomic of length 0x%0h", ATOMIC_TEST_LENGTHS[id]);
    if (id < 36)
      return $sformatf("opcode %0d of length 0x%0h", (id - 9) / 9, ATOMIC_TEST_LENGTHS[(id - 9) % 9]);
    case (id)
      CASE_NO_RIGHT:        return "atomic of length 8, key without the atomic right";
      CASE_NO_ACCESS:       return "atomic of length 8, pair without atomic access";
      CASE_SHORT_ENTRY:     return "atomic of length 8, key of length 7";
      CASE_EXACT_ENTRY:     return "atomic of length 8, key of length 8";
      CASE_FLUSHED_RECV:    return "FLUSHED send right behind a refused atomic";
      CASE_FLUSHED_BELL:    return "FLUSHED doorbell after a refused atomic";
      CASE_FLUSHED_ACK:     return "FLUSHED ACK after a refused atomic";
      CASE_FLUSHED_REFUSED: return "FLUSHED second refused atomic, address zero";
      CASE_FLUSHED_ATOMIC:  return "FLUSHED atomic of length 8, address kept";
      CASE_FLUSHED_UPPER:   return "FLUSHED QPN_MISMATCH after a refused atomic";
      CASE_CLEARING_CONFIG: return "QP_CONFIG clearing the mark of a refused atomic";
      CASE_CLEARED_ATOMIC:  return "atomic of length 8 after the clearing QP_CONFIG";
      CASE_CLEARED_RECV:    return "send after the clearing QP_CONFIG";
      default:              return "doorbell after the clearing QP_CONFIG";
    endcase
  endfunction

  // A tagged beat counts once its record has matched the model with the
  // status of its case. A negative case number leaves the beat untagged.
  task automatic send_case(bit [127:0] beat, int id, bit [3:0] status, int gap = 0);
    if (id >= 0)
      case_tags[{beat[109:100], 32'(sent_count[beat[109:100]])}] = '{id: 8'(id), status: status};
    send(beat, gap, status);
  endtask

  function automatic void note_case(bit [9:0] pair, logic [127:0] record);
    bit [41:0] key;
    key = {pair, 32'(pair_taken[pair] - 1)};
    if (!case_tags.exists(key))
      return;
    if (record[99:96] == case_tags[key].status)
      atomic_seen[case_tags[key].id][pair[1:0]]++;
    case_tags.delete(key);
  endfunction

  function automatic void check_probe(bit [9:0] pair, int unsigned accept_cycle);
    bit [41:0] key;
    int        latency;
    int        parity;
    int        expected;
    key = {pair, 32'(pair_taken[pair] - 1)};
    if (!probe_tags.exists(key)) begin
      slice_left[pair[1:0]][cycle] = 1'b1;
      return;
    end
    slice_left[pair[1:0]][cycle] = 1'b1;
    latency = int'(cycle - accept_cycle);
    parity = accept_cycle % 2;
    if (probe_tags[key] == PROBE_MEASURE) begin
      if (idle_latency[pair[1:0]][parity] < 0)
        idle_latency[pair[1:0]][parity] = latency;
      else if (idle_latency[pair[1:0]][parity] != latency)
        fail($sformatf("slice %0d: idle latency %0d and %0d cycles", pair[1:0], idle_latency[pair[1:0]][parity],
                       latency));
    end else begin
      probes_checked++;
      expected = idle_latency[pair[1:0]][parity];
      while (slice_left[pair[1:0]].exists(accept_cycle + expected) && accept_cycle + expected < cycle)
        expected += 2;
      if (latency != expected)
        fail($sformatf("pair %0d record %0d accepted in cycle %0d took %0d cycles, %0d expected", pair,
                       pair_taken[pair] - 1, accept_cycle, latency, expected));
    end
    probe_tags.delete(key);
  endfunction

  task automatic case_recv(bit [9:0] row, bit [9:0] key_index, bit [31:0] length, bit [1:0] opcode, int id,
                           bit [3:0] status, int gap = 0);
    send_case(recv_beat(qpn_of(row), sent_psn[row], memory_key_of(key_index), length, opcode, 1'b1, 1'b0), id,
              status, gap);
    sent_psn[row] = sent_psn[row] + 1;
  endtask

  // A few beats of other pairs on every slice
  task automatic atomic_background(int count);
    bit [9:0] row;
    for (int i = 0; i < count; i++) begin
      row = 10'($urandom_range(31));
      if ($urandom_range(5) == 0)
        send(doorbell_beat(qpn_of(row), 24'h0, 8'($urandom_range(3))));
      else
        send_recv(row, 10'($urandom_range(4, 11)), ($urandom_range(7) == 0) ? $urandom_range(3) : 0);
    end
  endtask

  // The step-th beat of a pair whose atomic was refused. The first follows
  // it at once, so the mark must also reach a beat already in flight. Only
  // refusals by length count for cases 40 to 49, because the other rules
  // already refused atomics in Release 1.1.
  task automatic after_refusal(bit [9:0] row, int step, bit by_length);
    case (step)
      0: case_recv(row, 10'd300, 32'h10, 2'd0, by_length ? CASE_FLUSHED_RECV : -1, STATUS_FLUSHED);
      1: send_case(doorbell_beat(qpn_of(row), 24'h0, 8'd2), by_length ? CASE_FLUSHED_BELL : -1, STATUS_FLUSHED);
      2: send_case(ack_beat(qpn_of(row), 24'h0, 8'd1, 1'b0), by_length ? CASE_FLUSHED_ACK : -1, STATUS_FLUSHED);
      3: case_recv(row, 10'd300, 32'h10, 2'd3, by_length ? CASE_FLUSHED_REFUSED : -1, STATUS_FLUSHED);
      4: case_recv(row, 10'd300, ATOMIC_LENGTH, 2'd3, by_length ? CASE_FLUSHED_ATOMIC : -1, STATUS_FLUSHED);
      5: send_case(recv_beat({~pair_upper[row], row}, sent_psn[row], memory_key_of(10'd300), ATOMIC_LENGTH, 2'd3,
                             1'b0, 1'b0), by_length ? CASE_FLUSHED_UPPER : -1, STATUS_FLUSHED);
      6: begin
        pair_access[row] = 4'hF;
        sent_psn[row] = 24'($urandom());
        send_case(config_beat(qpn_of(row), sent_psn[row], STATE_READY, DOMAIN, 4'hF, 8'd200, 8'd20),
                  by_length ? CASE_CLEARING_CONFIG : -1, 4'd0);
      end
      7: case_recv(row, 10'd300, ATOMIC_LENGTH, 2'd3, by_length ? CASE_CLEARED_ATOMIC : -1, STATUS_ACCEPTED);
      8: case_recv(row, 10'd300, 32'h10, 2'd0, by_length ? CASE_CLEARED_RECV : -1, STATUS_ACCEPTED);
      9: send_case(doorbell_beat(qpn_of(row), 24'h0, 8'd2), by_length ? CASE_CLEARED_BELL : -1, STATUS_GRANTED);
      default: ;
    endcase
  endtask

  task automatic test_atomic_length();
    bit [9:0] row;
    bit [9:0] rule_keys[4];
    int       missing;

    rule_keys = '{10'd301, 10'd300, 10'd302, 10'd303};

    configure_rows(0, 32);
    set_up_keys(4, 8);
    write_key(10'd300, key_entry(1'b1, 3'd5, 4'hF, DOMAIN, 32'hFFFF_FFFF, {$urandom(), $urandom()}));
    write_key(10'd301, key_entry(1'b1, 3'd3, 4'b0111, DOMAIN, 32'hFFFF_FFFF, {$urandom(), $urandom()}));
    write_key(10'd302, key_entry(1'b1, 3'd6, 4'hF, DOMAIN, 32'h7, {$urandom(), $urandom()}));
    write_key(10'd303, key_entry(1'b1, 3'd1, 4'hF, DOMAIN, 32'h8, {$urandom(), $urandom()}));

    // Pairs 64 + 4 * case + slice for the atomic lengths and the other
    // rules, 240 + 4 * opcode + slice for opcodes 0 to 2. No ACK falls due.
    for (int k = 0; k < 4; k++) begin
      for (int id = 0; id < 9; id++)
        configure(10'(64 + 4 * id + k), 24'($urandom()), 8'd200, 8'd20);
      for (int id = CASE_NO_RIGHT; id <= CASE_EXACT_ENTRY; id++)
        configure(10'(64 + 4 * id + k), 24'($urandom()), 8'd200, 8'd20, STATE_READY,
                  (id == CASE_NO_ACCESS) ? 4'b0111 : 4'hF);
      for (int opcode = 0; opcode < 3; opcode++)
        configure(10'(240 + 4 * opcode + k), 24'($urandom()), 8'd200, 8'd20);
    end
    atomic_background(40);

    // The cases, each pair's beats spread out among the other pairs. Egress
    // backpressure keeps older records in the completion buffer, so most key
    // results return to a slot other than the head.
    egress_mode = EGRESS_RANDOM;
    ready_percent = 60;
    for (int step = 0; step < 11; step++) begin
      for (int k = 0; k < 4; k++) begin
        for (int id = 0; id < 9; id++) begin
          row = 10'(64 + 4 * id + k);
          if (step == 0)
            case_recv(row, 10'd300, ATOMIC_TEST_LENGTHS[id], 2'd3, id,
                      (ATOMIC_TEST_LENGTHS[id] == ATOMIC_LENGTH) ? STATUS_ACCEPTED : STATUS_KEY_FAULT);
          if (step < 10 && ATOMIC_TEST_LENGTHS[id] != ATOMIC_LENGTH)
            after_refusal(row, step, 1'b1);
          else if (step < 3)
            case_recv(row, 10'd300, ATOMIC_LENGTH, 2'd3, id, STATUS_ACCEPTED);
        end
        for (int id = CASE_NO_RIGHT; id <= CASE_EXACT_ENTRY; id++) begin
          row = 10'(64 + 4 * id + k);
          if (step == 0)
            case_recv(row, rule_keys[id - CASE_NO_RIGHT], ATOMIC_LENGTH, 2'd3, id,
                      (id == CASE_EXACT_ENTRY) ? STATUS_ACCEPTED : STATUS_KEY_FAULT);
          if (step < 10 && id != CASE_EXACT_ENTRY)
            after_refusal(row, step, 1'b0);
        end
        if (step < 9)
          for (int opcode = 0; opcode < 3; opcode++)
            case_recv(10'(240 + 4 * opcode + k), 10'd300, ATOMIC_TEST_LENGTHS[(step + 3 * opcode) % 9], 2'(opcode),
                      9 + 9 * opcode + (step + 3 * opcode) % 9, STATUS_ACCEPTED);
        atomic_background(3);
      end
    end
    atomic_background(40);
    wait_sent();
    egress_mode = EGRESS_ALWAYS;
    drain();

    missing = 0;
    for (int id = 0; id < ATOMIC_CASES; id++)
      for (int k = 0; k < 4; k++)
        if (atomic_seen[id][k] == 0) begin
          missing++;
          $display("  not seen on slice %0d: case %0d, %s", k, id, atomic_case_name(id));
        end
    $display("atomic_length: %0d cases on each of 4 slices, %0d not seen", ATOMIC_CASES, missing);
    if (missing > 0)
      fail($sformatf("%0d atomic_length cases not seen", missing));
  endtask

  // Bench run "fields": every field, row and hold-queue entry, the cycle of
  // records whose path is free, counters past their low bits, and events in
  // the first cycles after a core reset.
  localparam bit [9:0] PROBE_KEY = 10'd900;
  localparam bit [9:0] LENGTH_KEY = 10'd600;
  localparam bit [7:0] ROW_PATTERNS [4] = '{8'h00, 8'hFF, 8'h55, 8'hAA};

  function automatic bit [9:0] slice_row(bit [7:0] row, int slice);
    return {row, 2'(slice)};
  endfunction

  task automatic send_probe(bit [9:0] row, probe_e mode, int gap = 0);
    probe_tags[{row, 32'(sent_count[row])}] = mode;
    send_recv(row, PROBE_KEY, gap);
  endtask

  // Beats of every kind with the bits that the kind leaves undefined set at
  // random. They must change nothing.
  function automatic bit [127:0] loose_beat(bit [9:0] row);
    bit [127:0] beat;
    bit [23:0]  psn;
    beat = {$urandom(), $urandom(), $urandom(), $urandom()};
    psn = sent_psn[row] + 24'($urandom_range(4)) - 24'd2;
    case ($urandom_range(2))
      0: beat[127:124] = KIND_ACK;
      1: beat[127:124] = KIND_DOORBELL;
      default: begin
        beat[127:124] = KIND_RECV;
        beat[75:44] = memory_key_of(PROBE_KEY);
        beat[31:0] = 32'($urandom_range(4096));
        beat[33:32] = 2'($urandom_range(2));
      end
    endcase
    beat[123:100] = qpn_of(row);
    if ($urandom_range(1) == 0)
      beat[99:76] = psn;
    return beat;
  endfunction

  // Every row of every slice is configured with its own upper QPN. The 256
  // events of each slice then walk the 32 length bits through the four
  // ingress entries, one event a length just above its key's limit and the
  // next exactly at it. Faults on most rows leave the rows between them
  // unmarked. Then one beat of a random kind to every row.
  task automatic field_cases();
    bit [31:0] limit;
    bit [9:0]  row;
    int        bit_index;

    for (int b = 0; b < 32; b++) begin
      limit = $urandom() & ~(32'd1 << b);
      write_key(LENGTH_KEY + 10'(b), key_entry(1'b1, 3'($urandom()), 4'hF, DOMAIN, limit,
                                               {$urandom(), $urandom()}));
    end
    for (int r = 0; r < 1024; r++)
      configure(10'(r), 24'($urandom()), 8'($urandom_range(1, 255)), 8'($urandom()), STATE_READY, 4'hF,
                14'($urandom()));
    for (int i = 0; i < 256; i++) begin
      bit_index = i / 8;
      for (int k = 0; k < 4; k++) begin
        row = slice_row(8'(i), k);
        limit = key_entries[LENGTH_KEY + 10'(bit_index)][95:64];
        send(recv_beat(qpn_of(row), sent_psn[row], memory_key_of(LENGTH_KEY + 10'(bit_index)),
                       (i % 8 < 4) ? limit | (32'd1 << bit_index) : limit, 2'($urandom_range(2)), 1'b1, 1'b0), 0,
             (i % 8 < 4) ? STATUS_KEY_FAULT : -1);
        sent_psn[row]++;
      end
    end
    for (int r = 0; r < 1024; r++)
      send(loose_beat(10'(r)));
    wait_sent();
    drain();
  endtask

  // Bursts of one pair on rows whose bits are all 0, all 1 and alternating
  // fill every hold-queue entry of each slice. Each parked event must see the
  // state of the one before it.
  task automatic entry_cases();
    bit [9:0] row;

    foreach (ROW_PATTERNS[p])
      for (int k = 0; k < 4; k++)
        configure(slice_row(ROW_PATTERNS[p], k), 24'($urandom()), 8'd6, 8'd64);
    wait_sent();
    drain();
    foreach (ROW_PATTERNS[p]) begin
      for (int k = 0; k < 4; k++) begin
        row = slice_row(ROW_PATTERNS[p], k);
        for (int i = 0; i < 18; i++)
          send_recv(row, PROBE_KEY);
        if (k % 2 == 1)
          send(doorbell_beat(qpn_of(row), 24'($urandom()), 8'd1));
      end
      wait_sent();
      drain();
    end
  endtask

  // Latency on the idle block, then events whose path is free while another
  // pair is locked, has a parked event, or once filled every hold-queue
  // entry. Each scenario runs on one slice at a time, far enough from the
  // last that all its locks are gone, so that no record waits at egress.
  task automatic latency_cases();
    bit [9:0] first_row;
    bit [9:0] other_row;
    bit [7:0] base;
    int       missing;

    for (int k = 0; k < 4; k++) begin
      for (int b = 0; b < 8; b++) begin
        configure(slice_row(8'h00 ^ (8'd1 << b), k), 24'($urandom()), 8'd6, 8'd64);
        configure(slice_row(8'hFF ^ (8'd1 << b), k), 24'($urandom()), 8'd6, 8'd64);
      end
      configure(slice_row(8'h3C, k), 24'($urandom()), 8'd6, 8'd64);
    end
    wait_sent();
    drain();

    // idle block, both parities of every slice
    for (int k = 0; k < 4; k++)
      for (int gap = 0; gap < 4; gap++) begin
        send_probe(slice_row(8'h3C, k), PROBE_MEASURE, gap);
        drain();
      end
    missing = 0;
    foreach (idle_latency[k, parity])
      if (idle_latency[k][parity] < 0)
        missing++;
    if (missing > 0)
      fail($sformatf("idle latency not measured for %0d slice parities", missing));
    $display("idle latency by slice and parity %p", idle_latency);

    for (int k = 0; k < 4; k++) begin
      for (int polarity = 0; polarity < 2; polarity++) begin
        base = (polarity == 0) ? 8'h00 : 8'hFF;
        first_row = slice_row(base, k);
        for (int b = 0; b < 8; b++) begin
          other_row = slice_row(base ^ (8'd1 << b), k);

          // another pair locked, the probe 1 to 5 cycles behind it
          for (int gap = 1; gap < 6; gap++) begin
            send_recv(first_row, PROBE_KEY, 16);
            send_probe(other_row, PROBE_CHECK, gap);
          end

          // another pair locked with an event parked behind its lock
          for (int gap = 0; gap < 3; gap++) begin
            send_recv(first_row, PROBE_KEY, 20);
            send_recv(first_row, PROBE_KEY);
            send_probe(other_row, PROBE_CHECK, gap);
          end
        end
      end
    end
    wait_sent();
    drain();

    // A burst of one pair fills the hold queue, and events of other pairs
    // follow it once the burst has left the input, while the parked events
    // drain one every six cycles.
    for (int k = 0; k < 4; k++) begin
      first_row = slice_row(8'h00, k);
      for (int round = 0; round < 4; round++) begin
        send_recv(first_row, PROBE_KEY, 24);
        for (int i = 0; i < 13; i++)
          send_recv(first_row, PROBE_KEY);
        for (int b = 0; b < 8; b++)
          send_probe(slice_row(8'd1 << b, k), PROBE_CHECK, (b == 0) ? 12 + round : 5 + (round + b) % 4);
        wait_sent();
      end
    end
    wait_sent();
    drain();

    // Every entry last held one of the row patterns. Those rows and a fresh
    // one pass as on the idle block.
    for (int k = 0; k < 4; k++)
      for (int gap = 0; gap < 4; gap++) begin
        foreach (ROW_PATTERNS[p])
          send_probe(slice_row(ROW_PATTERNS[p], k), PROBE_CHECK, 16 + gap);
        send_probe(slice_row(8'h3C, k), PROBE_CHECK, 16 + gap);
      end
    wait_sent();
    drain();
    $display("latency probes checked: %0d", probes_checked);
  endtask

  // ERRORS past bit 8 and EVENTS past bit 11. Bit 23 of either would need
  // 2^23 beats, which no run of the bench can send.
  task automatic counter_cases();
    for (int i = 0; i < 272; i++)
      send({4'h8 + 4'($urandom_range(7)), $urandom(), $urandom(), $urandom(), 28'($urandom())}, 0,
           ERROR_UNKNOWN_KIND);
    send(reg_read_beat(REG_ERRORS), 0, 0);
    send(reg_read_beat(REG_EVENTS), 0, 0);
    send(reg_read_beat(REG_KEY_WRITES), 0, 0);
    wait_sent();
    drain();
  endtask

  // The rows that the clearing sweep reaches last, configured before a core
  // reset and used in the first cycles after it
  task automatic sweep_cases();
    bit [9:0] row;

    for (int k = 0; k < 4; k++) begin
      configure(slice_row(8'hFF, k), 24'($urandom()), 8'd6, 8'd64);
      configure(slice_row(8'hFE, k), 24'($urandom()), 8'd6, 8'd64);
    end
    wait_sent();
    drain();
    core_reset(6);
    for (int k = 0; k < 4; k++)
      send(doorbell_beat(qpn_of(slice_row(8'hFF, k)), 24'($urandom()), 8'd1), 0, STATUS_QPN_MISMATCH);
    for (int k = 0; k < 4; k++) begin
      row = slice_row(8'hFE, k);
      send(ack_beat({14'h0, row}, 24'($urandom()), 8'd1, 1'b0), 0, STATUS_NOT_READY);
      configure(row, 24'($urandom()), 8'd6, 8'd64);
      send(doorbell_beat(qpn_of(row), 24'h0, 8'd2), 0, STATUS_GRANTED);
    end
    for (int k = 0; k < 4; k++)
      configure(slice_row(8'hFF, k), 24'($urandom()), 8'd6, 8'd64);
    write_random_key(PROBE_KEY);
    for (int k = 0; k < 4; k++)
      for (int i = 0; i < 3; i++)
        send_recv(slice_row(8'hFF, k), PROBE_KEY);
    send(reg_read_beat(REG_EVENTS), 0, 0);
    wait_sent();
    drain();
  endtask

  task automatic test_fields();
    write_random_key(PROBE_KEY);
    field_cases();
    entry_cases();
    latency_cases();
    counter_cases();
    sweep_cases();
  endtask

  // test selection
  bit test_started = 1'b0;

  initial begin
    test_name = "workload";
    void'($value$plusargs("test=%s", test_name));
    trace = $test$plusargs("trace");
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    foreach (sent_psn[i]) begin
      sent_psn[i] = '0;
      pair_upper[i] = '0;
      pair_access[i] = '0;
      pair_taken[i] = 0;
      sent_count[i] = 0;
      key_entries[i] = '0;
    end
    foreach (idle_latency[k, parity])
      idle_latency[k][parity] = -1;
    probes_checked = 0;

    start_up();
    if (!(test_name inside {"workload", "collisions", "psn_window", "backlog", "key_order", "qpn_fault", "core_reset", "timer", "registers", "random", "atomic_length", "fields"}))
      fail($sformatf("no test named %s", test_name));
    test_started = 1'b1;
  end

  // One process a test
  // Each test runs in an initial block of its own, so that the simulator
  // builds it as a routine of its own. One routine for all of them grew too
  // large for the compiler to finish in the gate-level runs' time.
  initial begin
    wait (test_started);
    if (test_name == "workload") begin
      test_workload();
      drain();
      finish_bench();
    end
  end

  initial begin
    wait (test_started);
    if (test_name == "collisions") begin
      test_collisions();
      drain();
      finish_bench();
    end
  end

  initial begin
    wait (test_started);
    if (test_name == "psn_window") begin
      test_psn_window();
      drain();
      finish_bench();
    end
  end

  initial begin
    wait (test_started);
    if (test_name == "backlog") begin
      test_backlog();
      drain();
      finish_bench();
    end
  end

  initial begin
    wait (test_started);
    if (test_name == "key_order") begin
      test_key_order();
      drain();
      finish_bench();
    end
  end

  initial begin
    wait (test_started);
    if (test_name == "qpn_fault") begin
      test_qpn_fault();
      drain();
      finish_bench();
    end
  end

  initial begin
    wait (test_started);
    if (test_name == "core_reset") begin
      test_core_reset();
      drain();
      finish_bench();
    end
  end

  initial begin
    wait (test_started);
    if (test_name == "timer") begin
      test_timer();
      drain();
      finish_bench();
    end
  end

  initial begin
    wait (test_started);
    if (test_name == "registers") begin
      // Release 1.4's orphan-half cases come first, from the clean start
      // that their counts assume
      test_orphan_key();
      test_registers();
      drain();
      finish_bench();
    end
  end

  initial begin
    wait (test_started);
    if (test_name == "random") begin
      test_random();
      drain();
      finish_bench();
    end
  end

  initial begin
    wait (test_started);
    if (test_name == "atomic_length") begin
      test_atomic_length();
      drain();
      finish_bench();
    end
  end

  initial begin
    wait (test_started);
    if (test_name == "fields") begin
      test_fields();
      drain();
      finish_bench();
    end
  end

  // Release 1.4: a first key half that finds the staging register valid
  // replaces it and leaves an ERROR record with code 2 and bit 123 low.
  // Each case is judged here from the records that left the block while its
  // step ran, besides the model's own check of every record.
  localparam bit [63:0] ID_RELEASE = 64'h0000_5350_5000_0101;
  localparam int ORPHAN_CASES = 14;
  localparam int ORPHAN_WAIT_CYCLES = 400;

  localparam int CASE_ID_FIRST        = 0;
  localparam int CASE_EMPTY_RECORD    = 1;
  localparam int CASE_EMPTY_COMMIT    = 2;
  localparam int CASE_SAME_RECORD     = 3;
  localparam int CASE_SAME_COMMIT     = 4;
  localparam int CASE_OTHER_RECORD    = 5;
  localparam int CASE_OTHER_COMMIT    = 6;
  localparam int CASE_TWO_RECORDS     = 7;
  localparam int CASE_TWO_COMMIT      = 8;
  localparam int CASE_ERRORS          = 9;
  localparam int CASE_KEY_WRITES      = 10;
  localparam int CASE_BARRIER_RECORD  = 11;
  localparam int CASE_BARRIER_LOOKUPS = 12;
  localparam int CASE_ID_LAST         = 13;

  bit           orphan_watch;
  logic [127:0] orphan_records[$];
  int           orphan_missed;
  int           orphan_outstanding;
  bit [9:0]     orphan_row;
  int unsigned  orphan_errors;
  int unsigned  orphan_commits;

  // Records taken at egress, sampled where out_tready and out_tvalid are settled
  always @(negedge clk)
    if (orphan_watch && out_tvalid === 1'b1 && out_tready === 1'b1)
      orphan_records.push_back(out_tdata);

  function automatic string orphan_case_name(int id);
    case (id)
      CASE_ID_FIRST:        return "ID before the cases";
      CASE_EMPTY_RECORD:    return "first half over an empty staging register, no record";
      CASE_EMPTY_COMMIT:    return "first half over an empty staging register, its second half commits";
      CASE_SAME_RECORD:     return "first half over a valid staging register of its own index, ERROR record";
      CASE_SAME_COMMIT:     return "first half over its own index, the second half commits the later first half";
      CASE_OTHER_RECORD:    return "first half over a valid staging register of another index, ERROR record";
      CASE_OTHER_COMMIT:    return "first half over another index, the later index commits, the earlier stays unwritten";
      CASE_TWO_RECORDS:     return "two first halves and a second half of the first, ERROR records with bit 123 low and high";
      CASE_TWO_COMMIT:      return "two first halves and a second half of the first, nothing commits until the second's own";
      CASE_ERRORS:          return "ERRORS read back";
      CASE_KEY_WRITES:      return "KEY_WRITES read back";
      CASE_BARRIER_RECORD:  return "first half orphaned behind lookups, with the barrier raised, ERROR record";
      CASE_BARRIER_LOOKUPS: return "lookups right behind the second half read the new entry";
      CASE_ID_LAST:         return "ID after the cases";
      default:              return "?";
    endcase
  endfunction

  // A key half with its unused bits filled, so that an ERROR record shows
  // that it carries the beat's own bits and nothing else
  function automatic bit [127:0] orphan_half_beat(bit half, bit [9:0] index, bit [63:0] data);
    return {KIND_KEY_WRITE, half, 13'($urandom()), index, 36'($urandom()), data};
  endfunction

  function automatic bit [127:0] orphan_error(bit [127:0] beat);
    return {RECORD_ERROR, beat[123:100], ERROR_ORPHAN_HALF, 32'h0, beat[63:0]};
  endfunction

  function automatic bit [127:0] orphan_entry(bit [2:0] check, bit [63:0] base);
    return key_entry(1'b1, check, 4'hF, DOMAIN, 32'h1000, base);
  endfunction

  function automatic bit [127:0] orphan_read_record(bit [7:0] address, bit [63:0] value);
    return {RECORD_REG_DATA, 16'h0, address, 4'd0, 32'h0, value};
  endfunction

  // The records of one type that left during the step against those
  // expected, in any order. RECV records count only on the expected rows.
  function automatic string orphan_compare(logic [127:0] expected[$], bit [3:0] record_type);
    logic [127:0] seen[$];
    string        result;
    bit           on_row;
    int           found;

    result = "";
    foreach (orphan_records[i]) begin
      on_row = record_type != RECORD_RECV;
      foreach (expected[j])
        if (expected[j][109:100] == orphan_records[i][109:100])
          on_row = 1'b1;
      if (orphan_records[i][127:124] == record_type && on_row)
        seen.push_back(orphan_records[i]);
    end
    foreach (expected[j]) begin
      found = -1;
      foreach (seen[i])
        if (found < 0 && seen[i] === expected[j])
          found = i;
      if (found < 0)
        result = {result, $sformatf(" %h not seen,", expected[j])};
      else
        seen.delete(found);
    end
    foreach (seen[i])
      result = {result, $sformatf(" %h not expected,", seen[i])};
    return result;
  endfunction

  function automatic void orphan_verdict(int id, string result);
    if (result == "") begin
      $display("  case %0d, %s: seen", id, orphan_case_name(id));
    end else begin
      orphan_missed++;
      $display("  case %0d, %s: missed,%s", id, orphan_case_name(id), result);
    end
  endfunction

  // A step starts with nothing in flight and ends once the model's records
  // have left, or after ORPHAN_WAIT_CYCLES where some never come.
  task automatic orphan_step_start();
    wait_sent();
    wait_cycles(20);
    orphan_outstanding = outstanding;
    orphan_records.delete();
    orphan_watch = 1'b1;
  endtask

  task automatic orphan_step_end();
    int waited;
    wait_sent();
    waited = 0;
    while (outstanding > orphan_outstanding && waited < ORPHAN_WAIT_CYCLES) begin
      @(negedge clk);
      waited++;
    end
    wait_cycles(30);
    orphan_watch = 1'b0;
  endtask

  // A lookup of one key on a row of its own, with the record that it must give
  task automatic orphan_lookup(bit [9:0] index, bit [127:0] entry, bit passes, ref logic [127:0] expected[$]);
    bit [23:0] qpn;
    bit [3:0]  status;
    qpn = qpn_of(orphan_row);
    status = passes ? STATUS_ACCEPTED : STATUS_KEY_FAULT;
    send(recv_beat(qpn, sent_psn[orphan_row], {19'h0, entry[126:124], index}, 32'h10, 2'd0, 1'b0, 1'b0), 0, status);
    expected.push_back({RECORD_RECV, qpn, status, sent_psn[orphan_row], 24'h0, passes ? entry[47:0] : 48'h0});
    sent_psn[orphan_row] = sent_psn[orphan_row] + 1;
    orphan_row = orphan_row + 1;
  endtask

  task automatic orphan_read(bit [7:0] address, bit [63:0] value, int id);
    logic [127:0] expected[$];
    orphan_step_start();
    send(reg_read_beat(address), 0, 0);
    expected.push_back(orphan_read_record(address, value));
    orphan_step_end();
    orphan_verdict(id, orphan_compare(expected, RECORD_REG_DATA));
  endtask

  task automatic test_orphan_key();
    logic [127:0] errors[$];
    logic [127:0] lookups[$];
    logic [127:0] none[$];
    bit [127:0]   entry;
    bit [127:0]   other;
    bit [127:0]   beat;
    bit [127:0]   second;

    orphan_missed = 0;
    orphan_errors = 0;
    orphan_commits = 0;
    orphan_row = 10'd128;
    for (int r = 128; r < 192; r++)
      configure(10'(r), 24'($urandom()), 8'd200, 8'd64);
    configure_rows(0, 16);
    set_up_keys(4, 8);
    orphan_commits += 8;
    write_key(10'd340, orphan_entry(3'd2, {$urandom(), $urandom()}));
    orphan_commits += 1;

    orphan_read(REG_ID, ID_RELEASE, CASE_ID_FIRST);

    // first half over an empty staging register
    orphan_step_start();
    entry = orphan_entry(3'd1, {$urandom(), $urandom()});
    send(key_half_beat(1'b0, 10'd300, entry[63:0]));
    send(key_half_beat(1'b1, 10'd300, entry[127:64]));
    orphan_commits += 1;
    orphan_lookup(10'd300, entry, 1'b1, lookups);
    orphan_step_end();
    orphan_verdict(CASE_EMPTY_RECORD, orphan_compare(none, RECORD_ERROR));
    orphan_verdict(CASE_EMPTY_COMMIT, orphan_compare(lookups, RECORD_RECV));

    // a second first half of the same index replaces the first
    orphan_step_start();
    errors.delete();
    lookups.delete();
    entry = orphan_entry(3'd3, {$urandom(), $urandom()});
    send(key_half_beat(1'b0, 10'd310, ~entry[63:0]));
    beat = orphan_half_beat(1'b0, 10'd310, entry[63:0]);
    send(beat, 0, ERROR_ORPHAN_HALF);
    errors.push_back(orphan_error(beat));
    orphan_errors += 1;
    send(key_half_beat(1'b1, 10'd310, entry[127:64]));
    orphan_commits += 1;
    orphan_lookup(10'd310, entry, 1'b1, lookups);
    orphan_step_end();
    orphan_verdict(CASE_SAME_RECORD, orphan_compare(errors, RECORD_ERROR));
    orphan_verdict(CASE_SAME_COMMIT, orphan_compare(lookups, RECORD_RECV));

    // a first half of another index replaces the first
    orphan_step_start();
    errors.delete();
    lookups.delete();
    other = orphan_entry(3'd4, {$urandom(), $urandom()});
    entry = orphan_entry(3'd5, {$urandom(), $urandom()});
    send(key_half_beat(1'b0, 10'd320, other[63:0]));
    beat = orphan_half_beat(1'b0, 10'd321, entry[63:0]);
    send(beat, 0, ERROR_ORPHAN_HALF);
    errors.push_back(orphan_error(beat));
    orphan_errors += 1;
    send(key_half_beat(1'b1, 10'd321, entry[127:64]));
    orphan_commits += 1;
    orphan_lookup(10'd321, entry, 1'b1, lookups);
    orphan_lookup(10'd320, other, 1'b0, lookups);
    orphan_step_end();
    orphan_verdict(CASE_OTHER_RECORD, orphan_compare(errors, RECORD_ERROR));
    orphan_verdict(CASE_OTHER_COMMIT, orphan_compare(lookups, RECORD_RECV));

    // Two first halves and then the second half of the first: the second
    // half is dropped, the staging register keeps the later index, and only
    // that index's own second half commits.
    orphan_step_start();
    errors.delete();
    lookups.delete();
    other = orphan_entry(3'd6, {$urandom(), $urandom()});
    entry = orphan_entry(3'd7, {$urandom(), $urandom()});
    send(key_half_beat(1'b0, 10'd330, other[63:0]));
    beat = orphan_half_beat(1'b0, 10'd331, entry[63:0]);
    send(beat, 0, ERROR_ORPHAN_HALF);
    errors.push_back(orphan_error(beat));
    second = orphan_half_beat(1'b1, 10'd330, other[127:64]);
    send(second, 0, ERROR_ORPHAN_HALF);
    errors.push_back(orphan_error(second));
    orphan_errors += 2;
    orphan_lookup(10'd330, other, 1'b0, lookups);
    orphan_lookup(10'd331, entry, 1'b0, lookups);
    send(key_half_beat(1'b1, 10'd331, entry[127:64]));
    orphan_commits += 1;
    orphan_lookup(10'd331, entry, 1'b1, lookups);
    orphan_step_end();
    orphan_verdict(CASE_TWO_RECORDS, orphan_compare(errors, RECORD_ERROR));
    orphan_verdict(CASE_TWO_COMMIT, orphan_compare(lookups, RECORD_RECV));

    // counters
    orphan_read(REG_ERRORS, 64'(orphan_errors), CASE_ERRORS);
    orphan_read(REG_KEY_WRITES, 64'(orphan_commits), CASE_KEY_WRITES);

    // The orphaning half reaches the register unit after the second half
    // has closed the port, and must not open it. Lookups queued ahead hold
    // the commit back, so lookups let in early would read the old entry.
    orphan_step_start();
    errors.delete();
    lookups.delete();
    for (int i = 0; i < 48; i++)
      send_recv(10'(i % 16), 10'($urandom_range(4, 11)));
    entry = orphan_entry(3'd2, {$urandom(), $urandom()});
    send(key_half_beat(1'b0, 10'd341, ~entry[63:0]));
    beat = orphan_half_beat(1'b0, 10'd340, entry[63:0]);
    send(beat, 0, ERROR_ORPHAN_HALF);
    errors.push_back(orphan_error(beat));
    orphan_errors += 1;
    send(key_half_beat(1'b1, 10'd340, entry[127:64]));
    orphan_commits += 1;
    key_entries[340] = entry;
    for (int i = 0; i < 8; i++)
      orphan_lookup(10'd340, entry, 1'b1, lookups);
    orphan_step_end();
    orphan_verdict(CASE_BARRIER_RECORD, orphan_compare(errors, RECORD_ERROR));
    orphan_verdict(CASE_BARRIER_LOOKUPS, orphan_compare(lookups, RECORD_RECV));

    orphan_read(REG_ID, ID_RELEASE, CASE_ID_LAST);

    $display("orphan_key: %0d cases, %0d missed", ORPHAN_CASES, orphan_missed);
    if (orphan_missed > 0)
      fail($sformatf("%0d orphan_key cases missed", orphan_missed));
  endtask


endmodule
