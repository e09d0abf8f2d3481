// Completion buffer that puts records back in acceptance order.
// A slot is reserved at acceptance and filled in three steps: the timestamp at
// A+1, the record at A+3 and, for a lookup, the key check when the result
// returns. Complete records leave from the head against egress credits. The
// key-fault marks are read and written in the cycle a record leaves, so the
// next record of the same row already sees the new mark.
module spp_slice_completion (
  input  logic          clk,
  input  logic          reset,
  input  logic          scan_en,

  input  logic          accept,
  output logic [2:0]    accept_slot,
  output logic          completion_free,

  input  logic          stamp_valid,
  input  logic [2:0]    stamp_slot,
  input  logic [47:0]   stamp,

  input  logic          record_valid,
  input  logic [2:0]    record_slot,
  input  logic [2:0]    record_kind,
  input  logic [23:0]   record_qpn,
  input  logic [3:0]    record_status,
  input  logic [23:0]   record_psn,
  input  logic [23:0]   record_msn,
  input  logic [23:0]   record_event_psn,
  input  logic          record_lookup,
  input  logic [2:0]    lookup_check,
  input  logic [23:0]   lookup_domain,
  input  logic [1:0]    lookup_opcode,
  input  logic          lookup_access,
  input  logic [31:0]   lookup_length,

  input  logic          key_rsp_valid,
  input  logic [2:0]    key_rsp_slot,
  input  logic [63:0]   key_rsp_upper,
  input  logic [47:0]   key_rsp_base,

  input  logic          out_credit,
  output logic          out_valid,
  output logic [127:0]  out_data,
  output logic          lookup_pending
);

  localparam int SLOTS = 8;

  localparam logic [3:0] STATUS_KEY_FAULT = 4'd5;
  localparam logic [3:0] STATUS_FLUSHED   = 4'd6;
  localparam logic [2:0] KIND_CONFIG      = 3'd4;
  localparam logic [1:0] OPCODE_ATOMIC    = 2'd3;
  localparam logic [31:0] ATOMIC_LENGTH   = 32'd8;

  // Slot contents
  logic [SLOTS-1:0] filled;
  logic [SLOTS-1:0] pending;
  logic [47:0]      slot_address      [SLOTS];
  logic             slot_fault        [SLOTS];
  logic [2:0]       slot_kind         [SLOTS];
  logic [23:0]      slot_qpn          [SLOTS];
  logic [3:0]       slot_status       [SLOTS];
  logic [23:0]      slot_psn          [SLOTS];
  logic [23:0]      slot_msn          [SLOTS];
  logic [23:0]      slot_event_psn    [SLOTS];
  logic             slot_lookup       [SLOTS];
  logic [2:0]       slot_check        [SLOTS];
  logic [23:0]      slot_domain       [SLOTS];
  logic [1:0]       slot_opcode       [SLOTS];
  logic             slot_access       [SLOTS];
  logic [31:0]      slot_length       [SLOTS];

  logic [2:0] head;
  logic [2:0] tail;
  logic [3:0] count;
  logic       launch;

  // Key check against the returned entry, whose bits 127:64 arrive as the
  // upper half. An atomic works on one 64-bit word, so it also needs a length
  // of exactly 8.
  logic        key_pass;
  logic [2:0]  entry_check;
  logic [3:0]  entry_rights;
  logic [23:0] entry_domain;
  logic [31:0] entry_length;
  logic [1:0]  rsp_opcode;

  assign entry_check = key_rsp_upper[62:60];
  assign entry_rights = key_rsp_upper[59:56];
  assign entry_domain = key_rsp_upper[55:32];
  assign entry_length = key_rsp_upper[31:0];
  assign rsp_opcode = slot_opcode[key_rsp_slot];

  assign key_pass = key_rsp_upper[63]
                    && entry_check == slot_check[key_rsp_slot]
                    && entry_domain == slot_domain[key_rsp_slot]
                    && entry_rights[rsp_opcode]
                    && slot_access[key_rsp_slot]
                    && slot_length[key_rsp_slot] <= entry_length
                    && (rsp_opcode != OPCODE_ATOMIC || slot_length[key_rsp_slot] == ATOMIC_LENGTH);

  // Slot storage
  for (genvar i = 0; i < SLOTS; i++) begin : g_slot
    logic address_clk;
    logic record_clk;
    logic stamp_hit;
    logic response_hit;
    logic record_hit;

    assign stamp_hit = stamp_valid && stamp_slot == 3'(i);
    assign response_hit = key_rsp_valid && key_rsp_slot == 3'(i);
    assign record_hit = record_valid && record_slot == 3'(i);

    spp_clock_gate u_address_gate (
      .clk         (clk),
      .enable      (stamp_hit || response_hit),
      .test_enable (scan_en),
      .gated_clk   (address_clk)
    );

    spp_clock_gate u_record_gate (
      .clk         (clk),
      .enable      (record_hit),
      .test_enable (scan_en),
      .gated_clk   (record_clk)
    );

    // The timestamp and the key result never reach one slot in the same cycle
    // because the result comes at least seven cycles after the stamp.
    logic [47:0] address_q;
    logic        fault_q;

    always_ff @(posedge address_clk) begin
      if (stamp_hit) begin
        address_q <= stamp;
        fault_q <= 1'b0;
      end else begin
        address_q <= key_pass ? key_rsp_base : 48'd0;
        fault_q <= !key_pass;
      end
    end

    assign slot_address[i] = address_q;
    assign slot_fault[i] = fault_q;

    logic [2:0]  kind_q;
    logic [23:0] qpn_q;
    logic [3:0]  status_q;
    logic [23:0] psn_q;
    logic [23:0] msn_q;
    logic [23:0] event_psn_q;
    logic        lookup_q;
    logic [2:0]  check_q;
    logic [23:0] domain_q;
    logic [1:0]  opcode_q;
    logic        access_q;
    logic [31:0] length_q;

    always_ff @(posedge record_clk) begin
      kind_q <= record_kind;
      qpn_q <= record_qpn;
      status_q <= record_status;
      psn_q <= record_psn;
      msn_q <= record_msn;
      event_psn_q <= record_event_psn;
      lookup_q <= record_lookup;
      check_q <= lookup_check;
      domain_q <= lookup_domain;
      opcode_q <= lookup_opcode;
      access_q <= lookup_access;
      length_q <= lookup_length;
    end

    assign slot_kind[i] = kind_q;
    assign slot_qpn[i] = qpn_q;
    assign slot_status[i] = status_q;
    assign slot_psn[i] = psn_q;
    assign slot_msn[i] = msn_q;
    assign slot_event_psn[i] = event_psn_q;
    assign slot_lookup[i] = lookup_q;
    assign slot_check[i] = check_q;
    assign slot_domain[i] = domain_q;
    assign slot_opcode[i] = opcode_q;
    assign slot_access[i] = access_q;
    assign slot_length[i] = length_q;

    always_ff @(posedge clk) begin
      if (reset) begin
        filled[i] <= 1'b0;
        pending[i] <= 1'b0;
      end else begin
        if (record_hit) begin
          filled[i] <= 1'b1;
        end else if (launch && head == 3'(i)) begin
          filled[i] <= 1'b0;
        end
        if (record_hit) begin
          pending[i] <= record_lookup;
        end else if (response_hit) begin
          pending[i] <= 1'b0;
        end
      end
    end
  end

  assign lookup_pending = |pending;

  // Reservation and order
  assign accept_slot = tail;
  assign completion_free = count != 4'd8;

  // Egress credits
  logic [2:0] egress_credits;
  logic       egress_ready;

  assign egress_ready = egress_credits != 3'd0 || out_credit;
  assign launch = filled[head] && !pending[head] && egress_ready;

  always_ff @(posedge clk) begin
    if (reset) begin
      head <= '0;
      tail <= '0;
      count <= '0;
      egress_credits <= 3'd4;
    end else begin
      if (accept) begin
        tail <= tail + 3'd1;
      end
      if (launch) begin
        head <= head + 3'd1;
      end
      if (accept && !launch) begin
        count <= count + 4'd1;
      end else if (!accept && launch) begin
        count <= count - 4'd1;
      end
      egress_credits <= egress_credits - 3'(launch) + 3'(out_credit);
    end
  end

  // Leaving record and key-fault marks
  logic [255:0] fault_mark;
  logic [2:0]   head_kind;
  logic [7:0]   head_row;
  logic         flush;
  logic         head_fault;
  logic [3:0]   leave_status;
  logic [23:0]  leave_psn;
  logic [23:0]  leave_msn;

  assign head_kind = slot_kind[head];
  assign head_row = slot_qpn[head][9:2];
  assign head_fault = slot_lookup[head] && slot_fault[head];
  assign flush = fault_mark[head_row] && head_kind != KIND_CONFIG;

  always_comb begin
    leave_status = slot_status[head];
    leave_psn = slot_psn[head];
    leave_msn = slot_msn[head];
    if (flush) begin
      leave_status = STATUS_FLUSHED;
      leave_psn = slot_event_psn[head];
      leave_msn = '0;
    end else if (head_fault) begin
      leave_status = STATUS_KEY_FAULT;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      fault_mark <= '0;
    end else if (launch) begin
      if (head_kind == KIND_CONFIG) begin
        fault_mark[head_row] <= 1'b0;
      end else if (head_fault) begin
        fault_mark[head_row] <= 1'b1;
      end
    end
  end

  // Egress port register
  logic out_clk;

  spp_clock_gate u_out_gate (
    .clk         (clk),
    .enable      (launch || reset),
    .test_enable (scan_en),
    .gated_clk   (out_clk)
  );

  always_ff @(posedge out_clk) begin
    if (reset) begin
      out_data <= '0;
    end else begin
      out_data <= {1'b0, head_kind, slot_qpn[head], leave_status, leave_psn, leave_msn,
                   slot_address[head]};
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= launch;
    end
  end

  // Oldest outstanding request
  logic [2:0] oldest_pending;

  always_comb begin
    oldest_pending = head;
    for (int step = SLOTS - 1; step >= 0; step--) begin
      if (pending[head + 3'(step)]) begin
        oldest_pending = head + 3'(step);
      end
    end
  end

  // Slot check of key results
  // Lookups are served in request order, so a result for any other slot means
  // the spine has lost or reordered a request. The check is armed once reset
  // has been asserted for four cycles in a row, and is held off during reset.
  // Simulations that start from random flop states see a random reset and
  // random results for the first cycles, until the reset synchronizer acts.
  int unsigned reset_run;
  bit          slot_check_armed;

  initial begin
    reset_run = 0;
    slot_check_armed = 1'b0;
  end

  always_ff @(posedge clk) begin
    reset_run <= reset ? reset_run + 1 : 0;
    if (reset && reset_run >= 3) begin
      slot_check_armed <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (slot_check_armed && !reset && key_rsp_valid) begin
      assert (key_rsp_slot == oldest_pending)
        else $error("key result for slot %0d, oldest outstanding lookup is in slot %0d",
                    key_rsp_slot, oldest_pending);
    end
  end

endmodule
