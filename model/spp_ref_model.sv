// Transaction-level reference model of Foglia-SPP, applied to accepted beats in stream order
`timescale 1ns/1ps
package spp_ref_pkg;

  // beat kinds
  localparam bit [3:0] KIND_RECV      = 4'h1;
  localparam bit [3:0] KIND_ACK       = 4'h2;
  localparam bit [3:0] KIND_DOORBELL  = 4'h3;
  localparam bit [3:0] KIND_QP_CONFIG = 4'h4;
  localparam bit [3:0] KIND_REG_WRITE = 4'h5;
  localparam bit [3:0] KIND_REG_READ  = 4'h6;
  localparam bit [3:0] KIND_KEY_WRITE = 4'h7;

  // record types
  localparam bit [3:0] RECORD_RECV     = 4'h1;
  localparam bit [3:0] RECORD_ACK      = 4'h2;
  localparam bit [3:0] RECORD_DOORBELL = 4'h3;
  localparam bit [3:0] RECORD_CONFIG   = 4'h4;
  localparam bit [3:0] RECORD_REG_DATA = 4'h5;
  localparam bit [3:0] RECORD_ERROR    = 4'h6;

  // status codes
  localparam bit [3:0] STATUS_ACCEPTED     = 4'd0;
  localparam bit [3:0] STATUS_ACCEPTED_ACK = 4'd1;
  localparam bit [3:0] STATUS_DUPLICATE    = 4'd2;
  localparam bit [3:0] STATUS_NAK_SEQUENCE = 4'd3;
  localparam bit [3:0] STATUS_DROPPED      = 4'd4;
  localparam bit [3:0] STATUS_KEY_FAULT    = 4'd5;
  localparam bit [3:0] STATUS_ACKED        = 4'd0;
  localparam bit [3:0] STATUS_NAK_RETRY    = 4'd1;
  localparam bit [3:0] STATUS_STALE        = 4'd2;
  localparam bit [3:0] STATUS_GRANTED      = 4'd0;
  localparam bit [3:0] STATUS_FLUSHED      = 4'd6;
  localparam bit [3:0] STATUS_NOT_READY    = 4'd7;
  localparam bit [3:0] STATUS_QPN_MISMATCH = 4'd8;
  localparam bit [3:0] STATUS_NO_CREDIT    = 4'd9;

  localparam bit [3:0] ERROR_UNKNOWN_KIND = 4'd1;
  localparam bit [3:0] ERROR_ORPHAN_HALF  = 4'd2;
  localparam bit [3:0] ERROR_READ_ONLY    = 4'd3;

  // registers
  localparam bit [7:0] REG_ID         = 8'h00;
  localparam bit [7:0] REG_SCRATCH    = 8'h01;
  localparam bit [7:0] REG_EVENTS     = 8'h02;
  localparam bit [7:0] REG_ERRORS     = 8'h03;
  localparam bit [7:0] REG_TIMESTAMP  = 8'h04;
  localparam bit [7:0] REG_STATUS     = 8'h05;
  localparam bit [7:0] REG_KEY_WRITES = 8'h06;

  localparam bit [63:0] ID_VALUE = 64'h0000_5350_5000_0101;

  localparam bit [1:0]  OPCODE_ATOMIC = 2'd3;
  localparam bit [31:0] ATOMIC_LENGTH = 32'd8;

  localparam bit [1:0] STATE_RESET = 2'd0;
  localparam bit [1:0] STATE_READY = 2'd1;
  localparam bit [1:0] STATE_ERROR = 2'd2;

  // How the low field of a predicted record is judged. The model cannot know
  // the timestamp, so the testbench checks those fields against its own
  // history of tmr_ts.
  typedef enum int {
    FIELD_EXACT,
    FIELD_RECORD_TIME,
    FIELD_TIMESTAMP_REG,
    FIELD_STATUS_REG
  } field_check_e;

  typedef struct {
    bit [127:0]   record;
    bit           ordered;
    bit [9:0]     pair;
    field_check_e check;
  } prediction_t;

  typedef struct {
    bit [1:0]  state;
    bit [13:0] upper_qpn;
    bit [23:0] protection_domain;
    bit [3:0]  access;
    bit [23:0] expected_psn;
    bit [23:0] msn;
    bit [7:0]  ack_count;
    bit [7:0]  ack_threshold;
    bit        nak_outstanding;
    bit [23:0] next_psn;
    bit [23:0] oldest_psn;
    bit [7:0]  credits;
    bit        faulted;
  } pair_state_t;

  function automatic bit [127:0] make_record(bit [3:0] record_type, bit [23:0] qpn, bit [3:0] status,
                                             bit [23:0] psn_field, bit [23:0] msn_field, bit [47:0] low_field);
    return {record_type, qpn, status, psn_field, msn_field, low_field};
  endfunction

  function automatic bit [127:0] make_error(bit [127:0] beat, bit [3:0] code);
    return {RECORD_ERROR, beat[123:100], code, 32'h0, beat[63:0]};
  endfunction

  class spp_ref_model;
    pair_state_t pairs [1024];
    bit [127:0]  keys [1024];
    bit          staging_valid;
    bit [9:0]    staging_index;
    bit [63:0]   staging_low;
    bit [63:0]   scratch;
    bit [31:0]   events;
    bit [31:0]   errors;
    bit [31:0]   key_writes;

    function new();
      reset();
    endfunction

    function void reset();
      foreach (pairs[i])
        pairs[i] = '{default: '0};
      foreach (keys[i])
        keys[i] = '0;
      staging_valid = 1'b0;
      staging_index = '0;
      staging_low = '0;
      scratch = '0;
      events = '0;
      errors = '0;
      key_writes = '0;
    endfunction

    // returned span plus increment, saturating
    function bit [7:0] add_credits(bit [7:0] credits, bit [23:0] span, bit [7:0] increment);
      longint unsigned total;
      total = longint'(credits) + longint'(span) + longint'(increment);
      return (total > 255) ? 8'd255 : total[7:0];
    endfunction

    // Key check for an in-order RECV. An atomic works on one 64-bit word, so
    // its length must also be exactly 8.
    function bit lookup_passes(bit [127:0] beat, pair_state_t pair, output bit [47:0] base);
      bit [31:0]  memory_key;
      bit [127:0] entry;
      bit [1:0]   opcode;
      memory_key = beat[75:44];
      entry = keys[memory_key[9:0]];
      opcode = beat[33:32];
      base = entry[47:0];
      return entry[127]
          && entry[126:124] == memory_key[12:10]
          && entry[119:96] == pair.protection_domain
          && entry[120 + opcode]
          && pair.access[opcode]
          && beat[31:0] <= entry[95:64]
          && (opcode != OPCODE_ATOMIC || beat[31:0] == ATOMIC_LENGTH);
    endfunction

    function prediction_t slice_event(bit [127:0] beat);
      prediction_t result;
      bit [3:0]    kind;
      bit [23:0]   qpn;
      bit [23:0]   psn;
      bit [9:0]    row;
      pair_state_t pair;
      bit [3:0]    status;
      bit [23:0]   psn_field;
      bit [23:0]   msn_field;
      bit [47:0]   low_field;
      bit [23:0]   distance;
      bit [23:0]   window;
      bit [47:0]   base;
      bit          due;
      bit          passed;

      kind = beat[127:124];
      qpn = beat[123:100];
      psn = beat[99:76];
      row = qpn[9:0];
      pair = pairs[row];
      result.ordered = 1'b1;
      result.pair = row;
      result.check = FIELD_RECORD_TIME;
      low_field = '0;
      psn_field = psn;
      msn_field = '0;

      if (kind == KIND_QP_CONFIG) begin
        pair.state = beat[75:74];
        pair.upper_qpn = qpn[23:10];
        pair.protection_domain = beat[67:44];
        pair.access = beat[71:68];
        pair.expected_psn = psn;
        pair.msn = '0;
        pair.ack_count = '0;
        pair.ack_threshold = beat[7:0];
        pair.nak_outstanding = 1'b0;
        pair.next_psn = psn;
        pair.oldest_psn = psn;
        pair.credits = beat[15:8];
        pair.faulted = 1'b0;
        pairs[row] = pair;
        result.record = make_record(RECORD_CONFIG, qpn, 4'd0, psn, 24'h0, 48'h0);
        return result;
      end

      if (qpn[23:10] != pair.upper_qpn) begin
        status = STATUS_QPN_MISMATCH;
      end else if (pair.state != STATE_READY) begin
        status = STATUS_NOT_READY;
      end else begin
        case (kind)
          KIND_RECV: begin
            distance = psn - pair.expected_psn;
            if (distance == 0) begin
              pair.expected_psn = pair.expected_psn + 1;
              if (beat[34])
                pair.msn = pair.msn + 1;
              pair.nak_outstanding = 1'b0;
              pair.ack_count = pair.ack_count + 1;
              due = beat[35] || pair.ack_count >= pair.ack_threshold;
              if (due)
                pair.ack_count = '0;
              passed = lookup_passes(beat, pair, base);
              result.check = FIELD_EXACT;
              low_field = passed ? base : 48'h0;
              msn_field = pair.msn;
              if (!passed)
                status = STATUS_KEY_FAULT;
              else if (due)
                status = STATUS_ACCEPTED_ACK;
              else
                status = STATUS_ACCEPTED;
            end else if (distance[23]) begin
              status = STATUS_DUPLICATE;
              psn_field = pair.expected_psn - 1;
              msn_field = pair.msn;
            end else begin
              status = pair.nak_outstanding ? STATUS_DROPPED : STATUS_NAK_SEQUENCE;
              pair.nak_outstanding = 1'b1;
              psn_field = pair.expected_psn;
              msn_field = pair.msn;
            end
          end

          KIND_ACK: begin
            distance = psn - pair.oldest_psn;
            window = pair.next_psn - pair.oldest_psn;
            if (distance >= window) begin
              status = STATUS_STALE;
            end else if (beat[8]) begin
              status = STATUS_NAK_RETRY;
              pair.credits = add_credits(pair.credits, window, beat[7:0]);
              pair.oldest_psn = psn;
              pair.next_psn = psn;
            end else begin
              status = STATUS_ACKED;
              pair.credits = add_credits(pair.credits, distance + 24'd1, beat[7:0]);
              pair.oldest_psn = psn + 1;
              psn_field = pair.oldest_psn;
            end
            msn_field = {16'h0, pair.credits};
          end

          default: begin
            if (beat[7:0] != 0 && pair.credits >= beat[7:0]) begin
              status = STATUS_GRANTED;
              psn_field = pair.next_psn;
              msn_field = {16'h0, beat[7:0]};
              pair.next_psn = pair.next_psn + beat[7:0];
              pair.credits = pair.credits - beat[7:0];
            end else begin
              status = STATUS_NO_CREDIT;
              psn_field = pair.next_psn;
              msn_field = {16'h0, pair.credits};
            end
          end
        endcase
      end

      // The flush mark belongs to the row and is applied in record order, so
      // it also covers a refused event. The low field is kept as the event
      // produced it.
      if (pair.faulted) begin
        status = STATUS_FLUSHED;
        psn_field = psn;
        msn_field = '0;
      end else if (status == STATUS_KEY_FAULT) begin
        pair.faulted = 1'b1;
      end

      if (qpn[23:10] != pair.upper_qpn || pair.state != STATE_READY)
        msn_field = '0;
      else
        pairs[row] = pair;

      result.record = make_record(kind, qpn, status, psn_field, msn_field, low_field);
      return result;
    endfunction

    // Returns 1 when the beat produces a record.
    function bit process(bit [127:0] beat, output prediction_t result);
      bit [3:0]  kind;
      bit [7:0]  address;
      bit [63:0] value;
      bit [3:0]  status;
      bit        orphaned;

      kind = beat[127:124];
      address = beat[107:100];
      result.ordered = 1'b0;
      result.pair = '0;
      result.check = FIELD_EXACT;
      result.record = '0;

      case (kind)
        KIND_RECV, KIND_ACK, KIND_DOORBELL, KIND_QP_CONFIG: begin
          events = events + 1;
          result = slice_event(beat);
          return 1'b1;
        end

        KIND_REG_WRITE: begin
          if (address == REG_SCRATCH) begin
            scratch = beat[63:0];
            return 1'b0;
          end
          errors = errors + 1;
          result.record = make_error(beat, ERROR_READ_ONLY);
          return 1'b1;
        end

        KIND_REG_READ: begin
          status = 4'd0;
          value = '0;
          case (address)
            REG_ID:         value = ID_VALUE;
            REG_SCRATCH:    value = scratch;
            REG_EVENTS:     value = {32'h0, events};
            REG_ERRORS:     value = {32'h0, errors};
            REG_TIMESTAMP:  result.check = FIELD_TIMESTAMP_REG;
            REG_STATUS:     result.check = FIELD_STATUS_REG;
            REG_KEY_WRITES: value = {32'h0, key_writes};
            default:        status = 4'd1;
          endcase
          result.record = {RECORD_REG_DATA, 16'h0, address, status, 32'h0, value};
          return 1'b1;
        end

        KIND_KEY_WRITE: begin
          // A first half over a valid staging register still replaces it,
          // and the lost half is reported in its record.
          if (!beat[123]) begin
            orphaned = staging_valid;
            staging_valid = 1'b1;
            staging_index = beat[109:100];
            staging_low = beat[63:0];
            if (!orphaned)
              return 1'b0;
            errors = errors + 1;
            result.record = make_error(beat, ERROR_ORPHAN_HALF);
            return 1'b1;
          end
          if (staging_valid && staging_index == beat[109:100]) begin
            keys[staging_index] = {beat[63:0], staging_low};
            staging_valid = 1'b0;
            key_writes = key_writes + 1;
            return 1'b0;
          end
          errors = errors + 1;
          result.record = make_error(beat, ERROR_ORPHAN_HALF);
          return 1'b1;
        end

        default: begin
          errors = errors + 1;
          result.record = make_error(beat, ERROR_UNKNOWN_KIND);
          return 1'b1;
        end
      endcase
    endfunction
  endclass

endpackage
