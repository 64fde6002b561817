// Mover: takes match commands in order and keeps up to eight moves in flight.
// A command reads the recent-message cache (the last 16 allocations, indexed by
// handle) or, on a miss, UMT word B, compares generation and head chunk, and
// sends a claim to classify, which does the test-and-set and returns the state
// that it met two cycles later. Claims wait in a four-entry queue for their
// results. A claimed one-beat message is read at once; a longer one goes to the
// walker, which closes its CAM entry and reads the chain beat by beat. When a
// message's last stored beat reaches egress, a complete message frees its
// handle and a discard reports MOVED. A message still arriving has its entry
// opened for forwarding instead and keeps its handle until its last beat,
// or until classify expires the entry.
// A ring release goes through the same queue without a claim and asks the
// spill engine, which keeps the ring pointers, to move the read pointer.
// Commands that the matcher sent before its reset acknowledge come marked
// from the command port and are refused.
module umb_mover
  import umb_pkg::*;
(
  input  logic          clk,
  input  logic          rst_n,
  input  logic          scan_en,

  // Commands
  input  logic          command_valid,
  output logic          command_ready,
  input  logic [64:0]   command_data,

  // Allocations
  input  logic          stored_pulse,
  input  handle_t       stored_handle,
  input  umt_word_t     stored_word,

  // Claims and frees
  output logic          claim_valid,
  output handle_t       claim_handle,
  output logic          claim_take,
  output logic [3:0]    claim_epoch,
  input  logic          claim_done,
  input  handle_state_t claim_state,
  output logic          free_valid,
  output handle_t       free_handle,

  // Ring releases
  output logic          ring_release_valid,
  output ring_beat_t    ring_release_pointer,
  input  logic          ring_release_done,
  input  logic          ring_release_accepted,

  // Table reads
  output logic          umt_request,
  output handle_t       umt_handle,
  input  logic          umt_grant,
  input  logic          umt_return,
  input  umt_word_t     umt_word,
  output logic          link_request,
  output chunk_t        link_chunk,
  input  logic          link_grant,
  input  logic          link_return,
  input  chunk_t        link_next,

  // Close and open
  output logic          close_valid,
  output handle_t       close_handle,
  input  logic          close_grant,
  input  logic          close_done,
  input  logic          close_arriving,
  input  beat_t         close_stored,
  input  logic [3:0]    close_entry,
  output logic          open_valid,
  output logic [3:0]    open_entry,
  output logic          open_discard,
  output logic [40:0]   open_context,

  // Reads
  output logic          read_valid,
  output read_request_t read,
  input  logic          read_ready,
  input  logic          stored_done,
  input  logic [2:0]    stored_slot,

  // Messages in flight, by slot
  output message_t      messages [MOVES],

  // Notices
  output logic          notice_valid,
  input  logic          notice_ready,
  output notice_t       notice
);

  // ---------------------------------------------------------------------------
  // Recent-message cache

  // Sixteen lines cover a matcher that answers within about 20 cycles at the
  // line rate. A miss reads UMT word B, which costs ingress a cycle.
  localparam int LINES = 16;
  localparam int INDEX_BITS = $clog2(LINES);

  typedef struct packed {
    logic [7-INDEX_BITS:0] tag;
    umt_word_t             word;
  } line_t;

  logic [LINES-1:0] cache_valid;
  line_t            cache_line [LINES];
  logic [LINES-1:0] cache_clock;

  for (genvar i = 0; i < LINES; i++) begin : gen_cache
    logic  write;
    line_t line;

    assign write = stored_pulse && (stored_handle[INDEX_BITS-1:0] == INDEX_BITS'(i));

    umb_clock_gate u_gate (
      .clk         (clk),
      .enable      (write),
      .test_enable (scan_en),
      .gated_clk   (cache_clock[i])
    );

    always_ff @(posedge cache_clock[i]) begin
      line <= {stored_handle[7:INDEX_BITS], stored_word};
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        cache_valid[i] <= 1'b0;
      end else if (write) begin
        cache_valid[i] <= 1'b1;
      end
    end

    assign cache_line[i] = line;
  end

  // ---------------------------------------------------------------------------
  // Command register and cache read

  logic          first_valid;
  command_t      first_command;
  logic          first_unacknowledged;
  logic          first_advance;
  logic          check_valid;
  command_t      check_command;
  logic          check_unacknowledged;
  logic          check_hit;
  umt_word_t     check_word;
  logic          check_stale;
  logic          check_fetching;
  logic          check_advance;
  logic          queue_room;

  assign command_ready = !first_valid || first_advance;
  assign first_advance = first_valid && (!check_valid || check_advance);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      first_valid <= 1'b0;
    end else if (command_ready) begin
      first_valid <= command_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (command_valid && command_ready) begin
      first_command <= command_t'(command_data[63:0]);
      first_unacknowledged <= command_data[64];
    end
  end

  // ---------------------------------------------------------------------------
  // Check: a cache hit, or UMT word B on a miss. An allocation of the handle
  // since the read makes the word stale, and the word is fetched again. A
  // release or a refused command needs no word. Each fetch clears the hit,
  // so a command stays until its own word is back and no word can reach the
  // command behind it.

  logic          check_release;
  logic          check_skip;
  logic          check_ready;

  assign check_release = (check_command.opcode == COMMAND_RELEASE);
  assign check_skip = check_unacknowledged || check_release;
  assign check_ready = check_skip || (check_hit && !check_stale);
  assign check_advance = check_valid && check_ready && queue_room;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      check_valid <= 1'b0;
      check_fetching <= 1'b0;
      umt_request <= 1'b0;
    end else begin
      if (umt_grant) begin
        umt_request <= 1'b0;
      end
      if (first_advance) begin
        check_valid <= 1'b1;
        check_fetching <= 1'b0;
      end else if (check_advance) begin
        check_valid <= 1'b0;
      end else if (check_valid && !check_ready && !check_fetching) begin
        check_fetching <= 1'b1;
        umt_request <= 1'b1;
      end else if (umt_return) begin
        check_fetching <= 1'b0;
      end
    end
  end

  // Wide selects in this unit are one-hot AND-ORs, which map to fewer cells
  // than muxes on a binary index
  logic [LINES-1:0] line_select;
  line_t            line_read;
  logic             line_valid;

  always_comb begin
    line_select = '0;
    line_select[first_command.handle[INDEX_BITS-1:0]] = 1'b1;
    line_read = '0;
    line_valid = 1'b0;
    for (int i = 0; i < LINES; i++) begin
      line_read = line_read | (cache_line[i] & {$bits(line_t){line_select[i]}});
      line_valid = line_valid | (cache_valid[i] && line_select[i]);
    end
  end

  always_ff @(posedge clk) begin
    if (first_advance) begin
      check_command <= first_command;
      check_unacknowledged <= first_unacknowledged;
      check_hit <= line_valid && (line_read.tag == first_command.handle[7:INDEX_BITS]);
      check_word <= line_read.word;
      check_stale <= stored_pulse && (stored_handle == first_command.handle);
    end else begin
      if (check_valid && !check_ready && !check_fetching) begin
        check_hit <= 1'b0;
        check_stale <= 1'b0;
      end else if (stored_pulse && (stored_handle == check_command.handle)) begin
        check_stale <= 1'b1;
      end
      if (umt_return) begin
        check_hit <= 1'b1;
        check_word <= umt_word;
      end
    end
  end

  assign umt_handle = check_command.handle;

  // Every command sends a claim, so results match queue entries in order; a
  // claim without take leaves the state alone
  assign claim_valid = check_advance;
  assign claim_handle = check_command.handle;
  assign claim_take = !check_skip
                   && (check_word.generation == check_command.generation)
                   && (check_word.head == check_command.head);
  assign claim_epoch = check_word.epoch;

  // ---------------------------------------------------------------------------
  // Claim queue

  typedef struct packed {
    command_t      command;
    umt_word_t     word;
    logic          unacknowledged;
    logic          take;
  } claim_t;

  claim_t        queue [4];
  logic [3:0]    queue_done;
  handle_state_t queue_state [4];
  logic [3:0]    queue_head_select;
  logic [1:0]    queue_tail;
  logic [1:0]    queue_result;
  logic [2:0]    queue_count;
  logic          queue_pop;
  claim_t        head;
  handle_state_t head_state;
  logic          head_ready;

  assign queue_room = (queue_count != 3'd4);
  always_comb begin
    head = '0;
    head_state = '0;
    for (int i = 0; i < 4; i++) begin
      head = head | (queue[i] & {$bits(claim_t){queue_head_select[i]}});
      head_state = head_state | (queue_state[i] & {2{queue_head_select[i]}});
    end
  end

  assign head_ready = (queue_count != 3'd0) && ((queue_done & queue_head_select) != 4'd0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_head_select <= 4'd1;
      queue_tail <= '0;
      queue_result <= '0;
      queue_count <= '0;
      queue_done <= '0;
    end else begin
      if (check_advance) begin
        queue_done[queue_tail] <= 1'b0;
        queue_tail <= queue_tail + 2'd1;
      end
      if (claim_done) begin
        queue_done[queue_result] <= 1'b1;
        queue_result <= queue_result + 2'd1;
      end
      if (queue_pop) begin
        queue_head_select <= {queue_head_select[2:0], queue_head_select[3]};
      end
      queue_count <= queue_count + 3'(check_advance) - 3'(queue_pop);
    end
  end

  for (genvar i = 0; i < 4; i++) begin : gen_queue
    logic   entry_clock;
    claim_t entry;

    umb_clock_gate u_gate (
      .clk         (clk),
      .enable      (check_advance && (queue_tail == 2'(i))),
      .test_enable (scan_en),
      .gated_clk   (entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      entry <= {check_command, check_word, check_unacknowledged, claim_take};
    end

    assign queue[i] = entry;
  end

  always_ff @(posedge clk) begin
    if (claim_done) begin
      queue_state[queue_result] <= claim_state;
    end
  end

  // ---------------------------------------------------------------------------
  // Outcome of the queue head

  logic [3:0]    head_error;
  logic          head_release;
  logic          head_single;
  logic          head_discard;
  logic          slot_room;
  logic          notice_room;
  logic          walker_idle;
  logic          read_free;
  logic          head_start;
  logic          finish_notice;

  // Ring release at the head: one request to the spill engine, and the queue
  // entry leaves once the answer is back
  logic          release_waiting;
  logic          release_answered;
  logic          release_refused;

  assign head_release = (head.command.opcode == COMMAND_RELEASE);
  assign ring_release_pointer = head.command.user_context[31:6];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ring_release_valid <= 1'b0;
      release_waiting <= 1'b0;
      release_answered <= 1'b0;
    end else begin
      ring_release_valid <= 1'b0;
      if (head_ready && head_release && !head.unacknowledged && !release_waiting && !release_answered) begin
        ring_release_valid <= 1'b1;
        release_waiting <= 1'b1;
      end
      if (ring_release_done) begin
        release_waiting <= 1'b0;
        release_answered <= 1'b1;
      end
      if (queue_pop) begin
        release_answered <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (ring_release_done) begin
      release_refused <= !ring_release_accepted;
    end
  end

  always_comb begin
    head_error = '0;
    if (head.unacknowledged) begin
      head_error = ERROR_NO_ACKNOWLEDGE;
    end else if (head_release) begin
      head_error = release_refused ? ERROR_RING_RELEASE : 4'd0;
    end else if (head_state == HANDLE_FREE) begin
      head_error = ERROR_NOT_STORED;
    end else if (head_state != HANDLE_STORED) begin
      head_error = ERROR_BUSY;
    end else if (!head.take) begin
      head_error = ERROR_STALE;
    end
  end

  assign head_single = (head.word.length <= 16'd64);
  assign head_discard = (head.command.opcode == COMMAND_DISCARD);
  assign read_free = !read_valid || read_ready;
  assign head_start = head_ready && !head_release && (head_error == 4'd0) && slot_room && walker_idle
                   && (head_single ? read_free : 1'b1) && (!head_discard || notice_room);

  // A release decides its error only once answered
  logic          head_decided;
  logic          head_done;

  assign head_decided = !head_release || head.unacknowledged || release_answered;
  assign head_done = (head_error != 4'd0) ? (notice_room && !finish_notice)
                                          : (head_release || head_start);
  assign queue_pop = head_ready && head_decided && head_done;

  // ---------------------------------------------------------------------------
  // Messages in flight

  logic [2:0]    slot_head;
  logic [2:0]    slot_tail;
  logic [3:0]    slot_count;
  logic          slot_arriving [MOVES];
  logic [3:0]    slot_entry [MOVES];
  logic          walker_close_done;

  assign slot_room = (slot_count != 4'(MOVES));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_head <= '0;
      slot_tail <= '0;
      slot_count <= '0;
    end else begin
      if (head_start) begin
        slot_tail <= slot_tail + 3'd1;
      end
      if (stored_done) begin
        slot_head <= slot_head + 3'd1;
      end
      slot_count <= slot_count + 4'(head_start) - 4'(stored_done);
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

  // Messages finish in the order their reads were issued
  always_ff @(posedge clk) begin
    if (checks_armed && rst_n && stored_done) begin
      assert (stored_slot == slot_head)
        else $error("mover slot %0d finished out of order", stored_slot);
    end
  end

  // A table word returns only to the command that fetched it
  always_ff @(posedge clk) begin
    if (checks_armed && rst_n && umt_return) begin
      assert (check_valid && check_fetching)
        else $error("UMT word returned to handle %0d, which did not fetch it", check_command.handle);
    end
  end

  // ---------------------------------------------------------------------------
  // Walker for messages longer than one beat

  typedef enum logic [1:0] {
    WALK_IDLE,
    WALK_CLOSE,
    WALK_READ
  } walk_phase_t;

  walk_phase_t   walk_phase;
  logic [2:0]    walk_slot;
  chunk_t        walk_head;
  beat_t         walk_final;
  beat_t         walk_stored;
  beat_t         walk_beat;
  chunk_t        walk_chunk;
  chunk_t        walk_next;
  logic          walk_next_valid;
  logic          walk_enter;
  chunk_t        walk_use_chunk;
  logic          walk_load;
  read_request_t walk_request;

  // A walk can end with a link read still outstanding. The walker takes the
  // next message only once that read is granted, so the word is back before
  // the new close answer clears walk_next_valid.
  assign walker_idle = (walk_phase == WALK_IDLE) && !link_request;
  assign walk_enter = (walk_beat[1:0] == 2'd0) && (walk_beat != '0);
  assign walk_use_chunk = walk_enter ? walk_next : walk_chunk;
  assign walk_load = (walk_phase == WALK_READ) && !(walk_enter && !walk_next_valid) && read_free;
  assign walker_close_done = (walk_phase == WALK_CLOSE) && close_done;

  always_comb begin
    walk_request = '0;
    walk_request.message = walk_slot;
    walk_request.bank = walk_use_chunk[1:0];
    walk_request.row = {walk_use_chunk[8:2], walk_beat[1:0]};
    walk_request.beat = walk_beat;
    walk_request.final_beat = (walk_beat == walk_final);
    walk_request.stored_last = (walk_beat == walk_stored);
    walk_request.run_last = walk_request.stored_last;
    walk_request.chunk_last = (walk_beat[1:0] == 2'd3) || walk_request.stored_last;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      walk_phase <= WALK_IDLE;
      close_valid <= 1'b0;
      link_request <= 1'b0;
      walk_next_valid <= 1'b0;
    end else begin
      if (close_grant) begin
        close_valid <= 1'b0;
      end
      if (link_grant) begin
        link_request <= 1'b0;
      end
      if (link_return) begin
        walk_next <= link_next;
        walk_next_valid <= 1'b1;
      end
      case (walk_phase)
        WALK_IDLE: begin
          if (head_start && !head_single) begin
            walk_slot <= slot_tail;
            walk_head <= head.command.head;
            walk_final <= beat_t'((head.word.length - 16'd1) >> 6);
            close_valid <= 1'b1;
            close_handle <= head.command.handle;
            walk_phase <= WALK_CLOSE;
          end
        end

        WALK_CLOSE: begin
          if (close_done) begin
            walk_stored <= close_arriving ? (close_stored - 10'd1) : walk_final;
            walk_chunk <= walk_head;
            walk_beat <= '0;
            walk_next_valid <= 1'b0;
            link_request <= 1'b1;
            link_chunk <= walk_head;
            walk_phase <= WALK_READ;
          end
        end

        WALK_READ: begin
          if (walk_load) begin
            walk_beat <= walk_beat + 10'd1;
            if (walk_enter) begin
              walk_chunk <= walk_next;
              walk_next_valid <= 1'b0;
              link_request <= 1'b1;
              link_chunk <= walk_next;
            end
            if (walk_request.stored_last) begin
              walk_phase <= WALK_IDLE;
            end
          end
        end

        default: walk_phase <= WALK_IDLE;
      endcase
    end
  end

  // ---------------------------------------------------------------------------
  // Read requests: the walker, or the single read of a one-beat message

  read_request_t single_request;

  always_comb begin
    single_request = '0;
    single_request.message = slot_tail;
    single_request.bank = head.command.head[1:0];
    single_request.row = {head.command.head[8:2], 2'd0};
    single_request.final_beat = 1'b1;
    single_request.run_last = 1'b1;
    single_request.stored_last = 1'b1;
    single_request.chunk_last = 1'b1;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
    end else if (walk_load || (head_start && head_single)) begin
      read_valid <= 1'b1;
    end else if (read_ready) begin
      read_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (walk_load) begin
      read <= walk_request;
    end else if (head_start && head_single) begin
      read <= single_request;
    end
  end

  // ---------------------------------------------------------------------------
  // Slot contents

  for (genvar s = 0; s < MOVES; s++) begin : gen_slot
    logic     start;
    logic     message_clock;
    message_t message;

    assign start = head_start && (slot_tail == 3'(s));

    umb_clock_gate u_gate (
      .clk         (clk),
      .enable      (start),
      .test_enable (scan_en),
      .gated_clk   (message_clock)
    );

    always_ff @(posedge message_clock) begin
      message.discard <= head_discard;
      message.kind <= DMA_USER;
      message.user_context <= head.command.user_context;
      message.length <= head.word.length;
      message.handle <= head.command.handle;
      message.generation <= head.command.generation;
      message.source <= head.word.source;
      message.sequence_number <= head.word.sequence_number;
    end

    assign messages[s] = message;

    always_ff @(posedge clk) begin
      if (start) begin
        slot_arriving[s] <= 1'b0;
      end else if (walker_close_done && (walk_slot == 3'(s))) begin
        slot_arriving[s] <= close_arriving;
        slot_entry[s] <= close_entry;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Finish. An arriving message's handle stays moving until classify frees it
  // after the last beat or at the entry's expiry, so its generation cannot
  // wrap before MOVED is sent.

  // verilator lint_off UNUSEDSIGNAL
  message_t      done_message;
  // verilator lint_on UNUSEDSIGNAL
  logic          done_arriving;

  logic [MOVES-1:0] done_select;
  logic [3:0]       done_entry;

  always_comb begin
    done_select = '0;
    done_select[stored_slot] = 1'b1;
    done_message = '0;
    done_arriving = 1'b0;
    done_entry = '0;
    for (int s = 0; s < MOVES; s++) begin
      done_message = done_message | (messages[s] & {$bits(message_t){done_select[s]}});
      done_arriving = done_arriving | (slot_arriving[s] && done_select[s]);
      done_entry = done_entry | (slot_entry[s] & {4{done_select[s]}});
    end
  end
  assign finish_notice = stored_done && !done_arriving && done_message.discard;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      free_valid <= 1'b0;
      open_valid <= 1'b0;
    end else begin
      free_valid <= stored_done && !done_arriving;
      open_valid <= stored_done && done_arriving;
    end
  end

  always_ff @(posedge clk) begin
    if (stored_done) begin
      free_handle <= done_message.handle;
      open_entry <= done_entry;
      open_discard <= done_message.discard;
      open_context <= done_message.user_context;
    end
  end

  // ---------------------------------------------------------------------------
  // Notices: ERROR, and MOVED for a discard. A discard reserves its notice
  // when it starts, so a finish never waits for room. Two entries are
  // enough, because a full queue holds back only the next refused command
  // or discard, never a move.
  localparam int NOTICE_SLOTS = 2;

  notice_t                 notice_queue [NOTICE_SLOTS];
  logic [NOTICE_SLOTS-1:0] notice_head_select;
  logic [NOTICE_SLOTS-1:0] notice_tail_select;
  logic [1:0]              notice_count;
  logic [1:0]              notice_reserved;
  logic                    notice_push;
  notice_t                 notice_new;
  logic                    error_push;

  assign notice_room = ({1'b0, notice_count} + {1'b0, notice_reserved}) < 3'(NOTICE_SLOTS);
  assign error_push = queue_pop && (head_error != 4'd0);
  assign notice_push = error_push || finish_notice;

  always_comb begin
    notice_new = '0;
    if (finish_notice) begin
      notice_new.notice_type = NOTICE_MOVED;
      notice_new.handle = done_message.handle;
      notice_new.generation = done_message.generation;
      notice_new.length = done_message.length;
      notice_new.body[40:0] = done_message.user_context;
      notice_new.body[41] = 1'b1;
    end else begin
      notice_new.notice_type = NOTICE_ERROR;
      notice_new.handle = head.command.handle;
      notice_new.generation = head.command.generation;
      notice_new.body[3:0] = head_error;
      notice_new.body[67:4] = head.command;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      notice_head_select <= NOTICE_SLOTS'(1);
      notice_tail_select <= NOTICE_SLOTS'(1);
      notice_count <= '0;
      notice_reserved <= '0;
    end else begin
      if (notice_push) begin
        notice_tail_select <= {notice_tail_select[NOTICE_SLOTS-2:0], notice_tail_select[NOTICE_SLOTS-1]};
      end
      if (notice_valid && notice_ready) begin
        notice_head_select <= {notice_head_select[NOTICE_SLOTS-2:0], notice_head_select[NOTICE_SLOTS-1]};
      end
      notice_count <= notice_count + 2'(notice_push) - 2'(notice_valid && notice_ready);
      notice_reserved <= notice_reserved + 2'(head_start && head_discard)
                       - 2'(stored_done && done_message.discard);
    end
  end

  for (genvar i = 0; i < NOTICE_SLOTS; i++) begin : gen_notice
    logic    entry_clock;
    notice_t entry;

    umb_clock_gate u_gate (
      .clk         (clk),
      .enable      (notice_push && notice_tail_select[i]),
      .test_enable (scan_en),
      .gated_clk   (entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      entry <= notice_new;
    end

    assign notice_queue[i] = entry;
  end

  assign notice_valid = (notice_count != 2'd0);

  always_comb begin
    notice = '0;
    for (int i = 0; i < NOTICE_SLOTS; i++) begin
      notice = notice | (notice_queue[i] & {$bits(notice_t){notice_head_select[i]}});
    end
  end

endmodule
