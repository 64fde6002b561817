// Egress: picks between read returns and beats from the write bus, switching
// only at the end of a run, and drives the DMA stream from a two-entry buffer
// whose head is selected onto the ports. Upstream sees a registered ready, and
// dma_tready reaches only the buffer's pointers and a few control flops, never
// a clock-gate enable. A message's MOVED or SPILLED notice is made when its
// final beat transfers, or its last stored beat when it was spilled while
// still arriving, so egress takes such a beat only while a notice slot is
// reserved for it. Read-back and tagged beats have no notice. An expiry in
// classification sends its MOVED itself, after egress has seen every beat
// that was in the output buffer at the expiry's mark leave.
module umb_egress
  import umb_pkg::*;
(
  input  logic          clk,
  input  logic          rst_n,
  input  logic          scan_en,

  // Read returns
  input  logic          release_valid,
  output logic          release_ready,
  input  logic [511:0]  release_data,
  input  logic          release_spill,
  // verilator lint_off UNUSEDSIGNAL
  input  read_request_t release_info,
  // verilator lint_on UNUSEDSIGNAL
  input  message_t      mover_message [MOVES],
  input  message_t      spill_message,

  // Write bus end
  input  logic          fwd_valid,
  output logic          fwd_ready,
  input  logic [511:0]  fwd_data,
  input  dma_user_t     fwd_user,

  input  logic [31:0]   ring_offset_mask,

  // Expiry mark
  input  logic          expiry_mark,
  output logic          expiry_mark_clear,

  // DMA stream
  output logic          dma_tvalid,
  input  logic          dma_tready,
  output logic [511:0]  dma_tdata,
  output logic [63:0]   dma_tkeep,
  output logic          dma_tlast,
  output logic [127:0]  dma_tuser,

  // Notices
  output logic          notice_valid,
  input  logic          notice_ready,
  output notice_t       notice
);

  typedef struct packed {
    logic [511:0] data;
    logic         last;
    logic         notice;
    dma_user_t    user;
  } dma_beat_t;

  // ---------------------------------------------------------------------------
  // Source beats

  // verilator lint_off UNUSEDSIGNAL
  message_t      release_message;
  // verilator lint_on UNUSEDSIGNAL
  dma_beat_t     read_beat;
  dma_beat_t     forward_beat;
  logic          read_final;
  logic          forward_final;

  // Wide selects are one-hot AND-ORs, which map to fewer cells than muxes on
  // a binary index
  logic [MOVES-1:0] message_select;

  always_comb begin
    message_select = '0;
    message_select[release_info.message] = !release_spill;
    release_message = release_spill ? spill_message : '0;
    for (int s = 0; s < MOVES; s++) begin
      release_message = release_message | (mover_message[s] & {$bits(message_t){message_select[s]}});
    end
  end

  // A spill ends with its last stored beat, also when the tail of the message
  // follows as tagged beats
  assign read_final = release_info.final_beat || (release_spill && release_info.stored_last);

  always_comb begin
    read_beat.data = release_data;
    read_beat.last = release_info.run_last;
    read_beat.notice = read_final;
    read_beat.user = '0;
    read_beat.user.kind = release_message.kind;
    read_beat.user.destination = release_spill ? {9'd0, release_info.ring_offset}
                                               : release_message.user_context;
    read_beat.user.offset = {release_info.beat, 6'd0};
    read_beat.user.length = release_message.length;
    read_beat.user.handle = release_message.handle;
    read_beat.user.generation = release_message.generation;
    read_beat.user.source = release_message.source;
    read_beat.user.sequence_number = release_message.sequence_number;
    read_beat.user.final_beat = release_info.final_beat;
  end

  always_comb begin
    forward_beat.data = fwd_data;
    forward_beat.last = 1'b1;
    forward_beat.notice = forward_final;
    forward_beat.user = fwd_user;
  end

  assign forward_final = fwd_user.final_beat && (fwd_user.kind != DMA_CONFIG) && (fwd_user.kind != DMA_TAGGED);

  // ---------------------------------------------------------------------------
  // Arbitration at run ends

  logic          output_full;
  logic          output_valid;
  logic          run_open;
  logic          last_was_read;
  logic [2:0]    finals_held;
  logic          final_room;
  logic          read_wins;
  logic          push;
  logic          push_final;
  dma_beat_t     push_beat;

  // Between runs the two sources take turns; the turn uses last cycle's view
  // of the read side, so the write bus never waits on the return buffer
  logic          read_waiting;
  logic          prefer_read;

  assign final_room = (finals_held != 3'd4);
  assign prefer_read = run_open || (!last_was_read && read_waiting);
  assign fwd_ready = !output_full && !prefer_read && (!forward_final || final_room);
  assign release_ready = !output_full && !(fwd_valid && fwd_ready) && (!read_final || final_room);
  assign read_wins = release_valid && release_ready;
  assign push = read_wins || (fwd_valid && fwd_ready);
  assign push_final = read_wins ? read_final : forward_final;
  assign push_beat = read_wins ? read_beat : forward_beat;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_waiting <= 1'b0;
    end else begin
      read_waiting <= release_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      run_open <= 1'b0;
      last_was_read <= 1'b0;
    end else if (push) begin
      run_open <= read_wins && !release_info.run_last;
      last_was_read <= read_wins;
    end
  end

  // ---------------------------------------------------------------------------
  // Output buffer

  // Two entries are written in turn at each push, and the head is read
  // through a one-hot AND-OR. The entry gates see only the push, so
  // dma_tready moves the read pointer alone and reaches no clock-gate enable.
  dma_beat_t     output_beat;
  dma_beat_t     output_inverted;
  dma_beat_t     slot_inverted [2];
  logic [63:0]   keep_inverted [2];
  logic [63:0]   push_keep;
  logic          slot_write;
  logic          transfer;

  // The read pointer is kept in one copy for every 64 output bits and one
  // for the byte enables, since a single pair of flops reached the ports
  // through some 700 select loads and missed the ports' output budget. The
  // copies are kept apart in synthesis, which would otherwise be free to
  // merge them.
  localparam int OUTPUT_BITS = $bits(dma_beat_t);
  localparam int SELECT_GROUP = 64;
  localparam int SELECT_COPIES = (OUTPUT_BITS + SELECT_GROUP - 1) / SELECT_GROUP;

  (* keep *) logic [1:0] slot_read [SELECT_COPIES + 1];

  assign transfer = output_valid && dma_tready;

  // Byte enables are decoded at the push and stored with the beat, so the
  // ports see only the head select. A read-back beat has no final flag, so
  // it enables every byte.
  assign push_keep = beat_keep(push_beat.user.final_beat, push_beat.user.length[5:0]);

  for (genvar i = 0; i < 2; i++) begin : gen_slot
    logic        slot_clock;
    dma_beat_t   beat_inverted;
    logic [63:0] enables_inverted;

    umb_clock_gate u_gate (
      .clk         (clk),
      .enable      (push && (slot_write == 1'(i))),
      .test_enable (scan_en),
      .gated_clk   (slot_clock)
    );

    // The flops that synthesis may use have only an inverted output, so
    // each entry holds the inverted beat and byte enables, and the head
    // select restores them
    always_ff @(posedge slot_clock) begin
      beat_inverted <= ~push_beat;
      enables_inverted <= ~push_keep;
    end

    assign slot_inverted[i] = beat_inverted;
    assign keep_inverted[i] = enables_inverted;
  end

  for (genvar j = 0; j < OUTPUT_BITS; j++) begin : gen_output_bit
    assign output_inverted[j] = (slot_inverted[0][j] & slot_read[j / SELECT_GROUP][0])
                              | (slot_inverted[1][j] & slot_read[j / SELECT_GROUP][1]);
  end

  assign output_beat = ~output_inverted;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_write <= 1'b0;
      for (int copy = 0; copy <= SELECT_COPIES; copy++) begin
        slot_read[copy] <= 2'b01;
      end
      output_valid <= 1'b0;
      output_full <= 1'b0;
    end else begin
      if (push) begin
        slot_write <= !slot_write;
      end
      if (transfer) begin
        for (int copy = 0; copy <= SELECT_COPIES; copy++) begin
          slot_read[copy] <= {slot_read[copy][0], slot_read[copy][1]};
        end
      end
      if (!output_valid || dma_tready) begin
        output_valid <= output_full || push;
        output_full <= 1'b0;
      end else if (push) begin
        output_full <= 1'b1;
      end
    end
  end

  // Checks start once the reset has been seen in two cycles running, because
  // a gate-level run starts from random state and the reset synchronizer can
  // read as released in its first cycle
  logic reset_seen = 1'b0;
  logic checks_armed = 1'b0;

  always_ff @(posedge clk) begin
    reset_seen <= !rst_n;
    if (!rst_n && reset_seen) begin
      checks_armed <= 1'b1;
    end
  end

  // The write side takes a beat only while an entry is free
  always_ff @(posedge clk) begin
    if (checks_armed && rst_n) begin
      assert (!(push && output_full))
        else $error("egress push into a full output buffer");
    end
  end

  assign dma_tvalid = output_valid;
  assign dma_tdata = output_beat.data;
  assign dma_tkeep = ~((keep_inverted[0] & {64{slot_read[SELECT_COPIES][0]}})
                     | (keep_inverted[1] & {64{slot_read[SELECT_COPIES][1]}}));
  assign dma_tlast = output_beat.last;
  assign dma_tuser = output_beat.user;

  // ---------------------------------------------------------------------------
  // Expiry mark

  // The mark comes while W is empty, so the beats ahead of it are those in
  // the output buffer that do not leave in the mark's own cycle. Every mark
  // loads the count, which therefore needs no reset.
  logic [1:0]    mark_ahead;
  logic [1:0]    mark_ahead_next;

  always_comb begin
    if (expiry_mark) begin
      mark_ahead_next = 2'(output_valid) + 2'(output_full) - 2'(transfer);
    end else if (transfer && (mark_ahead != 2'd0)) begin
      mark_ahead_next = mark_ahead - 2'd1;
    end else begin
      mark_ahead_next = mark_ahead;
    end
  end

  always_ff @(posedge clk) begin
    mark_ahead <= mark_ahead_next;
    expiry_mark_clear <= (mark_ahead_next == 2'd0);
  end

  // ---------------------------------------------------------------------------
  // MOVED and SPILLED at the final beat's transfer

  logic          output_final;
  notice_t       transfer_notice;
  notice_t       queue [4];
  logic [3:0]    queue_valid;
  logic [1:0]    queue_read;
  logic [3:0]    queue_read_select;
  logic [1:0]    queue_write;
  logic          queue_push;
  logic          queue_offer;
  logic          queue_pop;

  assign output_final = output_beat.notice;
  assign queue_push = transfer && output_final;
  assign queue_pop = notice_valid && notice_ready;

  // The entry at the write pointer is written whenever the head holds a final
  // beat, transferred or not, so dma_tready stays off the entry gates. That
  // entry is free, because the head's final beat is one of the four that
  // finals_held counts, which leaves at most three notices in the queue.
  assign queue_offer = output_valid && output_final;

  always_ff @(posedge clk) begin
    if (checks_armed && rst_n) begin
      assert (!(queue_offer && queue_valid[queue_write]))
        else $error("egress notice queue full behind a final beat");
    end
  end

  always_comb begin
    transfer_notice = '0;
    transfer_notice.handle = output_beat.user.handle;
    transfer_notice.generation = output_beat.user.generation;
    transfer_notice.length = output_beat.user.length;
    if (output_beat.user.kind == DMA_RING) begin
      transfer_notice.notice_type = NOTICE_SPILLED;
      transfer_notice.body[31:0] = (output_beat.user.destination[31:0]
                                    - {16'd0, output_beat.user.offset}) & ring_offset_mask;
      transfer_notice.body[43:32] = output_beat.user.source;
      transfer_notice.body[59:44] = output_beat.user.sequence_number;
      // A spill that stops short of the final beat reports the bytes it
      // wrote, up to the end of this beat
      if (!output_beat.user.final_beat) begin
        transfer_notice.length = output_beat.user.offset + 16'd64;
      end
    end else begin
      transfer_notice.notice_type = NOTICE_MOVED;
      transfer_notice.body[40:0] = output_beat.user.destination;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_valid <= '0;
      queue_read <= '0;
      queue_read_select <= 4'd1;
      queue_write <= '0;
      finals_held <= '0;
    end else begin
      if (queue_push) begin
        queue_valid[queue_write] <= 1'b1;
        queue_write <= queue_write + 2'd1;
      end
      if (queue_pop) begin
        queue_valid[queue_read] <= 1'b0;
        queue_read <= queue_read + 2'd1;
        queue_read_select <= {queue_read_select[2:0], queue_read_select[3]};
      end
      finals_held <= finals_held + 3'(push && push_final) - 3'(queue_pop);
    end
  end

  for (genvar i = 0; i < 4; i++) begin : gen_queue
    logic    entry_clock;
    notice_t entry;

    umb_clock_gate u_gate (
      .clk         (clk),
      .enable      (queue_offer && (queue_write == 2'(i))),
      .test_enable (scan_en),
      .gated_clk   (entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      entry <= transfer_notice;
    end

    assign queue[i] = entry;
  end

  assign notice_valid = queue_valid[queue_read];
  always_comb begin
    notice = '0;
    for (int i = 0; i < 4; i++) begin
      notice = notice | (queue[i] & {$bits(notice_t){queue_read_select[i]}});
    end
  end

endmodule
