// Ingress stream: two-entry skid buffer with a registered in_tready, and the
// decode of the head beat's descriptor for classify. in_tready is high while
// the buffer will have a free entry after this cycle, so the port never needs
// the downstream ready combinationally.
module umb_ingress
  import umb_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         in_tvalid,
  output logic         in_tready,
  input  logic [511:0] in_tdata,
  input  logic         in_tlast,
  input  logic [127:0] in_tuser,

  output logic         beat_valid,
  input  logic         beat_ready,
  input  logic         hold,
  output logic [511:0] beat_data,
  output logic         beat_last,
  output in_user_t     beat_user,
  output logic         beat_first,
  output logic         beat_config,
  output logic         beat_bad_type,
  output logic         beat_bad_length,
  output logic         beat_message_last,
  output logic         beat_multi
);

  logic [511:0] entry_data [2];
  logic [127:0] entry_user [2];
  logic [1:0]   entry_last;
  logic [1:0]   count;
  logic [1:0]   count_next;
  logic         write_pointer;
  logic [1:0]   read_select;
  logic         push;
  logic         pop;
  logic [1:0]   entry_clock;

  assign push = in_tvalid && in_tready;
  assign pop = beat_valid && beat_ready;

  // Occupancy and pointers
  always_comb begin
    count_next = count;
    if (push && !pop) begin
      count_next = count + 2'd1;
    end else if (pop && !push) begin
      count_next = count - 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count <= '0;
      write_pointer <= 1'b0;
      read_select <= 2'b01;
      in_tready <= 1'b0;
    end else begin
      count <= count_next;
      if (push) begin
        write_pointer <= !write_pointer;
      end
      if (pop) begin
        read_select <= {read_select[0], read_select[1]};
      end
      in_tready <= (count_next != 2'd2);
    end
  end

  // Entries
  // The entry at the write pointer is free whenever in_tready is high, so its
  // gate opens on in_tready and the entry takes the input in every such cycle
  // whether or not a beat is offered. in_tvalid arrives late in the cycle and
  // reaches only the pointer and count flops.
  for (genvar i = 0; i < 2; i++) begin : gen_entry
    umb_clock_gate u_gate (
      .clk         (clk),
      .enable      (in_tready && (write_pointer == 1'(i))),
      .test_enable (scan_en),
      .gated_clk   (entry_clock[i])
    );

    logic [511:0] data;
    logic [127:0] user;
    logic         last;

    always_ff @(posedge entry_clock[i]) begin
      data <= in_tdata;
      user <= in_tuser;
      last <= in_tlast;
    end

    assign entry_data[i] = data;
    assign entry_user[i] = user;
    assign entry_last[i] = last;
  end

  // Head, held back while classify expires CAM entries
  assign beat_valid = (count != 2'd0) && !hold;
  // The head is read through a one-hot AND-OR, one cell per bit
  assign beat_data = (entry_data[0] & {512{read_select[0]}}) | (entry_data[1] & {512{read_select[1]}});
  assign beat_user = in_user_t'((entry_user[0] & {128{read_select[0]}}) | (entry_user[1] & {128{read_select[1]}}));
  assign beat_last = (entry_last[0] && read_select[0]) || (entry_last[1] && read_select[1]);

  // Descriptor decode
  logic [16:0] end_offset;

  assign end_offset = {1'b0, beat_user.offset} + 17'd64;
  assign beat_first = (beat_user.offset == 16'd0);
  assign beat_config = (beat_user.beat_type == 4'd1);
  assign beat_bad_type = (beat_user.beat_type > 4'd1);
  assign beat_bad_length = (beat_user.length == 16'd0) || (beat_user.offset >= beat_user.length);
  assign beat_message_last = (end_offset >= {1'b0, beat_user.length});
  assign beat_multi = (beat_user.length > 16'd64);

endmodule
