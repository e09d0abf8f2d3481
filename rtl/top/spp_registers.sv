// Register unit.
// It executes the beats that stay at the top, one a cycle in stream order:
// register reads and writes, the two halves of a key-table write, and beats of
// unknown kind. Reads and errors leave as records, successful writes return
// their record credit at once, and a matching second key half goes to the key
// table as a commit.
module spp_registers (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         command_valid,
  input  logic [3:0]   command_kind,
  input  logic [23:0]  command_field,
  input  logic [63:0]  command_data,
  input  logic         command_ts_valid,
  input  logic         event_taken,

  input  logic         init_done,

  output logic         record_valid,
  output logic [127:0] record_data,
  output logic         record_done,

  output logic         commit_request,
  output logic [9:0]   commit_index,
  output logic [63:0]  commit_high,
  output logic [63:0]  stage_data,
  output logic         orphan_release
);

  localparam logic [3:0] KindRegWrite = 4'h5;
  localparam logic [3:0] KindRegRead = 4'h6;
  localparam logic [3:0] KindKeyWrite = 4'h7;

  localparam logic [3:0] RecordRegData = 4'h5;
  localparam logic [3:0] RecordError = 4'h6;

  localparam logic [3:0] ErrorUnknownKind = 4'd1;
  localparam logic [3:0] ErrorOrphanHalf = 4'd2;
  localparam logic [3:0] ErrorWriteDenied = 4'd3;

  localparam logic [63:0] IdValue = 64'h0000_5350_5000_0101;

  logic [7:0]  address;
  logic        is_write;
  logic        is_read;
  logic        is_key_write;
  logic        key_half;
  logic [9:0]  key_index;
  logic        write_scratch;
  logic        stage_first_half;
  logic        stage_hit;
  logic        error;
  logic [3:0]  error_code;
  logic [63:0] read_value;
  logic        read_known;

  logic [63:0] scratch;
  logic [31:0] event_count;
  logic [31:0] error_count;
  logic [31:0] key_write_count;
  logic        stage_valid;
  logic [9:0]  stage_index;

  // Decode
  assign address = command_field[7:0];
  assign is_write = command_valid && command_kind == KindRegWrite;
  assign is_read = command_valid && command_kind == KindRegRead;
  assign is_key_write = command_valid && command_kind == KindKeyWrite;
  assign key_half = command_field[23];
  assign key_index = command_field[9:0];

  assign write_scratch = is_write && address == 8'h01;
  assign stage_first_half = is_key_write && !key_half;
  assign stage_hit = stage_valid && stage_index == key_index;
  assign commit_request = is_key_write && key_half && stage_hit;

  always_comb begin
    error = 1'b0;
    error_code = ErrorUnknownKind;
    if (command_valid) begin
      if (is_write) begin
        error = !write_scratch;
        error_code = ErrorWriteDenied;
      end else if (is_key_write) begin
        // A first half over a valid staging register orphans the older half
        error = key_half ? !stage_hit : stage_valid;
        error_code = ErrorOrphanHalf;
      end else if (!is_read) begin
        error = 1'b1;
      end
    end
  end

  // Read multiplexer
  always_comb begin
    read_known = 1'b1;
    case (address)
      8'h00: read_value = IdValue;
      8'h01: read_value = scratch;
      8'h02: read_value = {32'b0, event_count};
      8'h03: read_value = {32'b0, error_count};
      8'h04: read_value = command_data;
      8'h05: read_value = {62'b0, init_done, command_ts_valid};
      8'h06: read_value = {32'b0, key_write_count};
      default: begin
        read_value = '0;
        read_known = 1'b0;
      end
    endcase
  end

  // Records
  assign record_valid = is_read || error;
  assign record_done = command_valid && !record_valid;

  always_comb begin
    if (is_read) begin
      record_data = {RecordRegData, 16'b0, address, 3'b0, !read_known, 32'b0, read_value};
    end else begin
      record_data = {RecordError, command_field, error_code, 32'b0, command_data};
    end
  end

  // Scratch and staging registers
  logic scratch_clk;
  logic stage_clk;

  spp_clock_gate u_scratch_gate (
    .clk         (clk),
    .enable      (write_scratch || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (scratch_clk)
  );

  always_ff @(posedge scratch_clk) begin
    if (!rst_n) begin
      scratch <= '0;
    end else begin
      scratch <= command_data;
    end
  end

  spp_clock_gate u_stage_gate (
    .clk         (clk),
    .enable      (stage_first_half),
    .test_enable (scan_en),
    .gated_clk   (stage_clk)
  );

  always_ff @(posedge stage_clk) begin
    stage_index <= key_index;
    stage_data <= command_data;
  end

  // Staging valid and counters
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid <= 1'b0;
      event_count <= '0;
      error_count <= '0;
      key_write_count <= '0;
    end else begin
      if (stage_first_half) begin
        stage_valid <= 1'b1;
      end else if (commit_request) begin
        stage_valid <= 1'b0;
      end
      if (event_taken) begin
        event_count <= event_count + 32'd1;
      end
      if (error) begin
        error_count <= error_count + 32'd1;
      end
      if (commit_request) begin
        key_write_count <= key_write_count + 32'd1;
      end
    end
  end

  assign commit_index = key_index;
  assign commit_high = command_data;
  assign orphan_release = is_key_write && key_half && !stage_hit;

endmodule
