// Age of ts_now and handshake time of spp_timestamp_sync, at the core period of either grade
`timescale 1ns/1ps

module timestamp_age_tb;

  localparam real TIMER_PERIOD_NS = 6.4;
  localparam real TIME_SLACK_NS = 0.01;
  localparam real PHASE_RUN_NS = 2000.0;
  localparam int PHASES = 32;
  localparam int READ_DELAY_CYCLES = 4;
  localparam int LOADS_MIN = 25;
  localparam int HISTORY_DEPTH = 64;

  // Core period and the grade's limits, all from plusargs
  real period_ns;
  real age_limit_ns;
  real read_limit_ns;
  real handshake_limit_ns;
  int  late_percent;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        tmr_clk = 1'b0;
  logic        tmr_rst_n = 1'b0;
  logic [63:0] tmr_ts = '0;
  logic        timer_stopped = 1'b1;

  wire  [63:0] ts_now;
  wire         ts_valid;
  wire  [47:0] ts_stamp;

  spp_timestamp_sync dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .tmr_clk   (tmr_clk),
    .tmr_rst_n (tmr_rst_n),
    .scan_en   (1'b0),
    .tmr_ts    (tmr_ts),
    .ts_now    (ts_now),
    .ts_valid  (ts_valid),
    .ts_stamp  (ts_stamp)
  );

  // results
  int  error_count = 0;
  int  age_errors = 0;
  int  read_errors = 0;
  int  handshake_errors = 0;
  bit  checking = 1'b0;
  int  loads = 0;
  int  fewest_loads = 0;
  int  late_request = 0;
  int  late_acknowledge = 0;
  real worst_age = 0.0;
  real worst_read_age = 0.0;
  real worst_phase = 0.0;
  real worst_handshake = 0.0;
  int  handshakes = 0;
  real phase_ns = 0.0;

  function automatic void fail(string message);
    error_count++;
    if (error_count <= 10)
      $error("%s", message);
  endfunction

  // clocks
  bit configured = 1'b0;

  initial begin
    wait (configured);
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // The timer clock stops low between phases and restarts with a rising edge
  // when timer_stopped falls.
  always begin
    wait (!timer_stopped);
    tmr_clk = 1'b1;
    #(TIMER_PERIOD_NS / 2.0);
    tmr_clk = 1'b0;
    #(TIMER_PERIOD_NS / 2.0);
  end

  // Random timer values. Each value is kept with the time it left tmr_ts,
  // which is when tmr_ts last held it.
  typedef struct {
    logic [63:0] value;
    realtime     end_time;
  } held_t;

  held_t history[$];

  always @(posedge tmr_clk) begin
    history.push_back('{value: tmr_ts, end_time: $realtime});
    if (history.size() > HISTORY_DEPTH)
      void'(history.pop_front());
    tmr_ts <= {$urandom, $urandom};
  end

  function automatic bit age_of(logic [63:0] value, output real age, output realtime end_time);
    age = 0.0;
    end_time = $realtime;
    if (value === tmr_ts)
      return 1'b1;
    for (int i = history.size() - 1; i >= 0; i--)
      if (history[i].value === value) begin
        end_time = history[i].end_time;
        age = $realtime - end_time;
        return 1'b1;
      end
    return 1'b0;
  endfunction

  // Late resolution. When a synchronizer's input has changed since the last
  // edge, its first stage may settle on the old value and take the new one a
  // cycle later. We make it do so at random, because that third receiving
  // period of each crossing is part of the bound and a zero-delay simulation
  // never shows it. An input that was already there at the last edge is
  // always taken, so no crossing is made later by more than one period.
  logic request_old;
  logic request_seen = 1'b0;
  bit   request_late = 1'b0;
  logic acknowledge_old;
  logic acknowledge_seen = 1'b0;
  bit   acknowledge_late = 1'b0;

  always @(posedge clk) begin
    request_late = rst_n && dut.u_request_sync.async_in !== request_seen
                   && dut.u_request_sync.async_in !== dut.u_request_sync.stage_first
                   && $urandom_range(99) < late_percent;
    request_old = dut.u_request_sync.stage_first;
    request_seen = dut.u_request_sync.async_in;
  end

  always @(negedge clk) begin
    if (request_late) begin
      force dut.u_request_sync.stage_first = request_old;
      release dut.u_request_sync.stage_first;
      if (dut.u_request_sync.stage_first !== request_old)
        fail("late resolution of the request did not hold");
      late_request++;
      request_late = 1'b0;
    end
  end

  always @(posedge tmr_clk) begin
    acknowledge_late = tmr_rst_n && dut.u_acknowledge_sync.async_in !== acknowledge_seen
                       && dut.u_acknowledge_sync.async_in !== dut.u_acknowledge_sync.stage_first
                       && $urandom_range(99) < late_percent;
    acknowledge_old = dut.u_acknowledge_sync.stage_first;
    acknowledge_seen = dut.u_acknowledge_sync.async_in;
  end

  always @(negedge tmr_clk) begin
    if (acknowledge_late) begin
      force dut.u_acknowledge_sync.stage_first = acknowledge_old;
      release dut.u_acknowledge_sync.stage_first;
      if (dut.u_acknowledge_sync.stage_first !== acknowledge_old)
        fail("late resolution of the acknowledge did not hold");
      late_acknowledge++;
      acknowledge_late = 1'b0;
    end
  end

  // Age checks. Values are read at the clock edge, before it updates them,
  // where each held value is oldest. A read or a record may carry ts_now as
  // it was up to four cycles earlier, which is the read limit.
  //
  // A request raised while the core was in reset is loaded when the core
  // leaves it, so that first value is as old as the reset was long. It is
  // replaced one handshake later, long before in_tready opens, so it is not
  // checked.
  logic [63:0] read_value [READ_DELAY_CYCLES + 1];
  bit          read_valid [READ_DELAY_CYCLES + 1];
  logic [63:0] last_value;
  realtime     core_start_time;
  real         age;
  realtime     end_time;

  always @(posedge rst_n)
    core_start_time = $realtime;

  always @(posedge clk) begin
    for (int i = READ_DELAY_CYCLES; i > 0; i--) begin
      read_value[i] = read_value[i - 1];
      read_valid[i] = read_valid[i - 1];
    end
    read_value[0] = ts_now;
    read_valid[0] = 1'b0;

    if (checking && ts_valid === 1'b1) begin
      if (ts_now !== last_value)
        loads++;
      last_value = ts_now;
      if (!age_of(ts_now, age, end_time)) begin
        fail($sformatf("ts_now %h at %0.3f ns was never on tmr_ts", ts_now, $realtime));
      end else if (end_time >= core_start_time) begin
        read_valid[0] = 1'b1;
        if (age > worst_age) begin
          worst_age = age;
          worst_phase = phase_ns;
        end
        if (age > age_limit_ns + TIME_SLACK_NS) begin
          age_errors++;
          fail($sformatf("ts_now %h at %0.3f ns is %0.3f ns old, limit %0.1f ns (phase %0.3f ns)", ts_now,
                         $realtime, age, age_limit_ns, phase_ns));
        end
      end
    end

    if (read_valid[READ_DELAY_CYCLES] && age_of(read_value[READ_DELAY_CYCLES], age, end_time)) begin
      if (age > worst_read_age)
        worst_read_age = age;
      if (age > read_limit_ns + TIME_SLACK_NS) begin
        read_errors++;
        fail($sformatf("ts_now %h read four cycles late at %0.3f ns is %0.3f ns old, limit %0.1f ns",
                       read_value[READ_DELAY_CYCLES], $realtime, age, read_limit_ns));
      end
    end
  end

  // Handshake time. A full handshake runs from one rise of the request to the
  // next: request, acknowledge, request low, acknowledge low, each across its
  // synchronizer. A request raised while either side was in reset is not
  // timed, nor is one that a reset cut short.
  realtime request_rise_time;
  bit      request_timed = 1'b0;
  real     handshake;

  always @(negedge rst_n or negedge tmr_rst_n)
    request_timed = 1'b0;

  always @(posedge dut.request) begin
    if (request_timed) begin
      handshake = $realtime - request_rise_time;
      handshakes++;
      if (handshake > worst_handshake)
        worst_handshake = handshake;
      if (handshake > handshake_limit_ns + TIME_SLACK_NS) begin
        handshake_errors++;
        fail($sformatf("handshake ending at %0.3f ns took %0.3f ns, limit %0.1f ns (phase %0.3f ns)", $realtime,
                       handshake, handshake_limit_ns, phase_ns));
      end
    end
    request_timed = rst_n === 1'b1 && tmr_rst_n === 1'b1;
    request_rise_time = $realtime;
  end

  // One phase: both domains in reset, the timer clock restarted at phase_ns
  // after a core edge, the resets released in random order, then a run.
  task automatic run_phase();
    checking = 1'b0;
    timer_stopped = 1'b1;
    rst_n = 1'b0;
    tmr_rst_n = 1'b0;
    #(2.0 * TIMER_PERIOD_NS);
    history.delete();
    for (int i = 0; i <= READ_DELAY_CYCLES; i++)
      read_valid[i] = 1'b0;

    @(posedge clk);
    #(phase_ns);
    timer_stopped = 1'b0;
    repeat (4) @(negedge tmr_clk);

    if ($urandom_range(1)) begin
      tmr_rst_n = 1'b1;
      repeat ($urandom_range(20)) @(negedge clk);
      rst_n = 1'b1;
    end else begin
      @(negedge clk);
      rst_n = 1'b1;
      repeat ($urandom_range(3)) @(negedge tmr_clk);
      tmr_rst_n = 1'b1;
    end

    loads = 0;
    last_value = 'x;
    checking = 1'b1;
    #(PHASE_RUN_NS);
    checking = 1'b0;
    if (loads < LOADS_MIN)
      fail($sformatf("only %0d values loaded at phase %0.3f ns", loads, phase_ns));
    if (fewest_loads == 0 || loads < fewest_loads)
      fewest_loads = loads;
  endtask

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.0;
    if (!$value$plusargs("age_limit_ns=%f", age_limit_ns))
      age_limit_ns = 0.0;
    if (!$value$plusargs("read_limit_ns=%f", read_limit_ns))
      read_limit_ns = 0.0;
    if (!$value$plusargs("handshake_limit_ns=%f", handshake_limit_ns))
      handshake_limit_ns = 0.0;
    if (!$value$plusargs("late_percent=%d", late_percent))
      late_percent = 50;
    if (period_ns <= 0.0 || age_limit_ns <= 0.0 || read_limit_ns <= 0.0 || handshake_limit_ns <= 0.0) begin
      $display("TIMESTAMP FAIL needs +period_ns, +age_limit_ns, +read_limit_ns and +handshake_limit_ns");
      $finish;
    end
    configured = 1'b1;

    // Phase 0 puts timer edges on core edges, 0.001 ns just after them.
    for (int phase_index = 0; phase_index < PHASES; phase_index++) begin
      case (phase_index)
        0: phase_ns = 0.0;
        1: phase_ns = 0.001;
        default: phase_ns = $urandom_range(int'(period_ns * 1000.0) - 1) / 1000.0;
      endcase
      run_phase();
    end

    if (late_percent > 0 && (late_request == 0 || late_acknowledge == 0))
      fail("no late resolution was made");
    if (handshakes < PHASES * LOADS_MIN)
      fail($sformatf("only %0d handshakes timed", handshakes));

    if (error_count == 0)
      $display("TIMESTAMP PASS period %0.2f ns: worst age %0.2f ns (limit %0.1f, phase %0.3f ns), read %0.2f ns (limit %0.1f), handshake %0.2f ns (limit %0.1f), %0d phases, at least %0d loads each, %0d handshakes, %0d and %0d late resolutions",
               period_ns, worst_age, age_limit_ns, worst_phase, worst_read_age, read_limit_ns, worst_handshake,
               handshake_limit_ns, PHASES, fewest_loads, handshakes, late_request, late_acknowledge);
    else
      $display("TIMESTAMP FAIL period %0.2f ns: %0d errors (%0d age, %0d read, %0d handshake), worst age %0.2f ns (limit %0.1f, phase %0.3f ns), read %0.2f ns (limit %0.1f), handshake %0.2f ns (limit %0.1f)",
               period_ns, error_count, age_errors, read_errors, handshake_errors, worst_age, age_limit_ns, worst_phase,
               worst_read_age, read_limit_ns, worst_handshake, handshake_limit_ns);
    $finish;
  end

endmodule
