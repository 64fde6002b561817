// Configuration registers, event counters and register read-back
module umb_cfg
  import umb_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  // Access from classify, in ingress order
  input  logic        access_valid,
  input  logic        access_write,
  input  logic [15:0] address,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [31:0] write_data,
  // verilator lint_on UNUSEDSIGNAL
  output logic [31:0] read_data,

  // Settings
  output logic        spill_enable,
  output logic        drain,
  output logic [9:0]  chunk_threshold,
  output logic [8:0]  handle_threshold,
  output logic [31:0] ring_offset_mask,
  output logic        ring_reset,

  // Status
  input  logic [31:0] ring_pointer,
  input  logic [31:0] ring_read,
  input  logic [9:0]  used_chunks,
  input  logic [8:0]  used_handles,
  input  logic [4:0]  busy_entries,
  input  logic        stored_pulse,
  input  logic [1:0]  moved_issued,
  input  logic [1:0]  spilled_issued,
  input  logic        dropped_pulse,
  input  logic [1:0]  error_issued
);

  localparam logic [15:0] ADDRESS_ID = 16'h00;
  localparam logic [15:0] ADDRESS_CONTROL = 16'h04;
  localparam logic [15:0] ADDRESS_CHUNK_THRESHOLD = 16'h08;
  localparam logic [15:0] ADDRESS_HANDLE_THRESHOLD = 16'h0C;
  localparam logic [15:0] ADDRESS_RING_SIZE = 16'h10;
  localparam logic [15:0] ADDRESS_RING_POINTER = 16'h14;
  localparam logic [15:0] ADDRESS_OCCUPANCY = 16'h18;
  localparam logic [15:0] ADDRESS_STORED_COUNT = 16'h1C;
  localparam logic [15:0] ADDRESS_MOVED_COUNT = 16'h20;
  localparam logic [15:0] ADDRESS_SPILLED_COUNT = 16'h24;
  localparam logic [15:0] ADDRESS_DROPPED_COUNT = 16'h28;
  localparam logic [15:0] ADDRESS_ERROR_COUNT = 16'h2C;
  localparam logic [15:0] ADDRESS_RING_READ_POINTER = 16'h30;

  localparam logic [31:0] BLOCK_ID = 32'h554D_4201;

  logic [4:0]  ring_size;
  logic [31:0] stored_count;
  logic [31:0] moved_count;
  logic [31:0] spilled_count;
  logic [31:0] dropped_count;
  logic [31:0] error_count;
  logic        write;

  assign write = access_valid && access_write;

  // Settings
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      spill_enable <= 1'b1;
      drain <= 1'b0;
      chunk_threshold <= 10'd448;
      handle_threshold <= 9'd224;
      ring_size <= 5'd20;
      ring_reset <= 1'b0;
    end else begin
      ring_reset <= 1'b0;
      if (write) begin
        case (address)
          ADDRESS_CONTROL: begin
            spill_enable <= write_data[0];
            drain <= write_data[1];
          end
          ADDRESS_CHUNK_THRESHOLD: chunk_threshold <= write_data[9:0];
          ADDRESS_HANDLE_THRESHOLD: handle_threshold <= write_data[8:0];
          // A ring smaller than one beat is taken as one beat
          ADDRESS_RING_SIZE: begin
            ring_size <= (write_data[4:0] < 5'd6) ? 5'd6 : write_data[4:0];
            ring_reset <= 1'b1;
          end
          default: ;
        endcase
      end
    end
  end

  always_ff @(posedge clk) begin
    ring_offset_mask <= ring_mask(ring_size);
  end

  // Counters
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stored_count <= '0;
      moved_count <= '0;
      spilled_count <= '0;
      dropped_count <= '0;
      error_count <= '0;
    end else begin
      stored_count <= count_up(stored_count, {1'b0, stored_pulse});
      moved_count <= count_up(moved_count, moved_issued);
      spilled_count <= count_up(spilled_count, spilled_issued);
      dropped_count <= count_up(dropped_count, {1'b0, dropped_pulse});
      error_count <= count_up(error_count, error_issued);
    end
  end

  // Read-back
  always_comb begin
    case (address)
      ADDRESS_ID: read_data = BLOCK_ID;
      ADDRESS_CONTROL: read_data = {30'd0, drain, spill_enable};
      ADDRESS_CHUNK_THRESHOLD: read_data = {22'd0, chunk_threshold};
      ADDRESS_HANDLE_THRESHOLD: read_data = {23'd0, handle_threshold};
      ADDRESS_RING_SIZE: read_data = {27'd0, ring_size};
      ADDRESS_RING_POINTER: read_data = ring_pointer;
      ADDRESS_OCCUPANCY: read_data = {busy_entries, 2'd0, used_handles[8:0], 6'd0, used_chunks};
      ADDRESS_STORED_COUNT: read_data = stored_count;
      ADDRESS_MOVED_COUNT: read_data = moved_count;
      ADDRESS_SPILLED_COUNT: read_data = spilled_count;
      ADDRESS_DROPPED_COUNT: read_data = dropped_count;
      ADDRESS_ERROR_COUNT: read_data = error_count;
      ADDRESS_RING_READ_POINTER: read_data = ring_read;
      default: read_data = '0;
    endcase
  end

endmodule
