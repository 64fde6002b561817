// Transaction-level reference model and scoreboard of the block, as seen at its ports
package umb_ref_model_pkg;

  import umb_tb_pkg::*;

  typedef enum int {
    FATE_NONE,
    FATE_MOVE,
    FATE_DISCARD,
    FATE_SPILL
  } fate_e;

  typedef enum int {
    READ_EXACT,
    READ_AT_LEAST,
    READ_COUNTER,
    READ_OCCUPANCY,
    READ_RING
  } read_check_e;

  // Counters of notices seen, by notice type
  typedef int unsigned counts_t [8];

  typedef class umb_command;

  // One message as the bench sends it, and what the block has done with it
  class umb_message;
    int unsigned id;
    logic [3:0] kind;
    logic [11:0] source;
    logic [15:0] sequence_number;
    int unsigned length;
    logic [63:0] match;
    int unsigned packet_ends[$];
    int unsigned data_key;

    // Classification
    bit stored;
    bit lost;
    int unsigned allocation;
    longint unsigned classify_cycle;
    int unsigned beats_received;
    int unsigned packets_received;
    bit arrival_complete;
    longint unsigned arrival_cycle;

    // Announcement
    bit announced;
    logic [127:0] announcement;
    logic [7:0] handle;
    logic [3:0] generation;
    logic [8:0] head;
    longint unsigned announce_cycle;
    longint unsigned last_announce_cycle;
    int unsigned announce_count;
    bit dma_identity_seen;
    logic [7:0] dma_handle;
    logic [3:0] dma_generation;

    // Outcome
    fate_e fate;
    umb_command owner;
    longint unsigned claim_cycle;
    logic [31:0] ring_start;
    logic [31:0] ring_start_pointer;
    logic [31:0] ring_read_at_start;
    int unsigned beats_delivered;
    longint unsigned first_dma_cycle;
    longint unsigned last_dma_cycle;
    realtime last_dma_time;
    bit done;
    longint unsigned done_cycle;
    realtime done_time;

    // Tagged ring beats, when the message found no CAM entry
    bit is_tagged;
    bit tag_notice_seen;
    int unsigned tagged_delivered;

    // A spill of a message still arriving sends only its stored beats to the ring. The rest leaves as tagged
    // ring beats from beat tail_start on.
    bit tail_known;
    int unsigned tail_start;
    int unsigned tail_delivered;

    // A move or discard that claims a message still arriving opens its entry to USER or DROP, and a lost tail
    // then ends at the entry's expiry
    longint unsigned last_beat_cycle;
    bit claim_seen;
    bit claim_watched;
    longint unsigned claim_accept_first;
    longint unsigned claim_accept_last;
    bit entry_released;
    bit tail_lost;
    longint unsigned expiry_held;
    bit expiry_overdue;

    // Matcher bookkeeping
    int unsigned commands_sent;
    int unsigned commands_accepted;
    int unsigned commands_open;
    longint unsigned first_accept_cycle;

    function new(int unsigned id, logic [3:0] kind, logic [11:0] source, logic [15:0] sequence_number,
                 int unsigned length);
      logic [63:0] hash;
      hash = mix64(64'(id));
      this.id = id;
      this.kind = kind;
      this.source = source;
      this.sequence_number = sequence_number;
      this.length = length;
      this.data_key = id;
      this.match = {id, hash[31:0]};
      this.fate = FATE_NONE;
      this.owner = null;
    endfunction

    function int unsigned total_beats();
      return beats_of(length);
    endfunction

    function string name();
      string text;
      text = $sformatf("message %0d (source %0d sequence %0d length %0d", id, source, sequence_number, length);
      if (announced)
        text = {text, $sformatf(" handle %0d generation %0d head %0d", handle, generation, head)};
      return {text, ")"};
    endfunction
  endclass

  // One match command and the answer it got
  class umb_command;
    int unsigned id;
    logic [63:0] bits;
    umb_message target;
    bit directed;
    bit [6:0] allowed;
    bit silent;
    bit in_wait;
    bit sent;
    bit accepted;
    longint unsigned accept_cycle;
    bit answered;
    int response;
    longint unsigned answer_cycle;
    bit lost;
    longint unsigned send_after;
    bit may_claim;

    function new(int unsigned id, logic [63:0] word, umb_message target);
      this.id = id;
      this.bits = word;
      this.target = target;
      this.allowed = 7'b0011101;
    endfunction

    function logic [1:0] opcode();
      return bits[1:0];
    endfunction

    function logic [40:0] user_context();
      return bits[63:23];
    endfunction

    function string name();
      return $sformatf("command %0d (opcode %0d handle %0d generation %0d head %0d)", id, bits[1:0], bits[9:2],
                       bits[13:10], bits[22:14]);
    endfunction
  endclass

  // One possible history of the allocator's epochs since the core reset. serial counts the epochs that were
  // started, so a message's epoch number is its serial modulo 16, and segment counts every wrap, merged or not.
  class epoch_trace;
    int serial[$];
    int segment[$];
    int first_of[int];
    int current;
    int current_segment;
    int previous_low;
    int previous_high;

    function new();
      current = -1;
      current_segment = -1;
      previous_low = 255;
      previous_high = 255;
    endfunction

    function epoch_trace copy();
      epoch_trace other;
      other = new();
      other.serial = serial;
      other.segment = segment;
      other.first_of = first_of;
      other.current = current;
      other.current_segment = current_segment;
      other.previous_low = previous_low;
      other.previous_high = previous_high;
      return other;
    endfunction

    function void append(bit wrap, bit merge, int low, int high);
      if (wrap) begin
        current_segment++;
        if (!merge) begin
          current++;
          first_of[current] = serial.size();
        end
      end
      serial.push_back(current);
      segment.push_back(current_segment);
      previous_low = low;
      previous_high = high;
    endfunction
  endclass

  // A spilled message and the messages that were surely stored when the spill engine claimed it
  class spill_check;
    umb_message message;
    umb_message stored[$];
    int unsigned earlier_spills;
    int unsigned needed;
    longint unsigned cycle;
  endclass

  typedef struct {
    logic [15:0] address;
    read_check_e check;
    logic [31:0] value;
    int counter;
    longint unsigned cycle;
  } config_read_t;

  typedef struct {
    logic [127:0] notice;
    longint unsigned cycle;
    umb_message message;
  } expected_notice_t;

  // A beat that must leave as a tagged ring beat
  typedef struct {
    logic [11:0] source;
    logic [15:0] sequence_number;
    int unsigned offset;
    int unsigned length;
    logic [511:0] data;
    umb_message message;
    longint unsigned cycle;
  } tagged_beat_t;

  typedef struct {
    umb_message message;
    bit repeat_announcement;
  } arrival_t;

  typedef struct {
    umb_message message;
    int unsigned next_offset;
  } cam_entry_t;

  class umb_ref_model;

    // Limits of the checks
    localparam int unsigned LOSS_GRACE = 48;
    localparam int unsigned SCAN_WINDOW = 8192;
    localparam int unsigned MAX_REPORTS = 40;

    string test_name;
    int unsigned errors;
    longint unsigned cycle;

    // Registers as classified
    logic [31:0] control;
    logic [31:0] chunk_threshold;
    logic [31:0] handle_threshold;
    logic [31:0] ring_size;
    int unsigned stored_count;
    int unsigned dropped_count;
    bit exact_state;
    longint unsigned drain_cycle;
    bit drain_seen;
    longint unsigned write_cycle;

    // Messages and commands
    int unsigned next_message_id;
    int unsigned next_command_id;
    int unsigned next_allocation;
    umb_message messages[$];
    umb_message by_match[logic [63:0]];
    umb_message live_by_handle[logic [11:0]];
    umb_message last_by_handle[logic [7:0]];
    umb_command commands[$];
    umb_command by_bits[logic [63:0]];
    umb_command by_context[logic [40:0]];
    arrival_t arrivals[$];

    // Ingress packet state and redirect entries
    cam_entry_t cam[logic [27:0]];
    bit in_packet;
    int packet_action;
    umb_message packet_message;
    logic [127:0] packet_user;
    int unsigned packet_next_offset;

    // Expectations
    expected_notice_t dropped_expected[$];
    expected_notice_t tagged_expected[$];
    tagged_beat_t tagged_beats[$];
    config_read_t reads[$];
    config_read_t deferred[$];
    counts_t seen;
    counts_t seen_total;

    // DMA runs and the ring
    bit run_open;
    umb_message run_message;
    umb_message last_dma_message;
    logic [1:0] run_kind;
    bit spill_possible;
    longint unsigned last_spill_condition;
    umb_message live[$];

    // Spill order. Each possible epoch history is kept until a spill contradicts it, and a spill fails when
    // every history does.
    localparam longint unsigned NEVER = 64'hFFFF_FFFF_FFFF;
    localparam int unsigned SPILL_LAG = 48;
    localparam int unsigned SEARCH_CYCLES = 32;
    localparam int unsigned MAX_TRACES = 64;
    umb_message allocated[$];
    epoch_trace traces[$];
    int unsigned processed;
    spill_check checks[$];
    umb_message spill_history[$];
    longint unsigned spill_starts[$];
    longint unsigned spill_ends[$];
    bit spill_open;
    int unsigned wraps_seen;
    int unsigned wraps_merged;
    int unsigned wraps_undecided;
    int unsigned traces_most;
    int unsigned spills_checked;

    // Overflow ring. Pointers run free as in the block. ring_read is the host's read pointer as last released,
    // and each slot of 64 bytes is 1 once reserved and 2 once its beat has left.
    logic [31:0] ring_write;
    logic [31:0] ring_read;
    byte ring_slots[logic [25:0]];
    longint unsigned ring_last_cycle;
    int unsigned ring_beats;
    int unsigned tagged_count;

    // Resets
    bit core_reset_pending;
    bit expect_reset_notice;
    bit reset_notice_optional;
    longint unsigned reset_notice_cycle;
    bit reset_notice_taken;
    longint unsigned match_reset_asserts[$];
    longint unsigned match_reset_releases[$];
    bit match_reset_since_core_reset;
    bit awaiting_ack;

    // Lost tails. The prescaler's tick phase is known only to within the reset synchronizer, and each event that
    // sets an entry's recent flag only to within the pipeline behind the port that shows it.
    localparam longint unsigned TICK_CYCLES = 32768;
    localparam int unsigned TICK_PHASE_MAX = 24;
    localparam int unsigned BEAT_LAG = 8;
    localparam int unsigned OPEN_LAG = 32;
    localparam int unsigned DISCARD_LAG = 512;
    localparam int unsigned EXPIRY_NOTICE_LAG = 256;
    longint unsigned release_cycle;
    bit release_pending;
    bit outputs_stalled;
    umb_message claimed_arriving[$];
    int unsigned tails_lost;

    // The allocator's pick order, checked in the runs that turn it on
    bit pick_order_check;
    localparam int unsigned PICK_AHEAD = 2;
    localparam int unsigned PICK_MARGIN = 8;
    localparam int unsigned FREE_SLACK = 256;
    int unsigned pick_next;
    int pick_occupant[HANDLES];
    int unsigned picks_checked;

    localparam int ACTION_DROP = 0;
    localparam int ACTION_MESSAGE = 1;
    localparam int ACTION_CONFIG = 2;
    localparam int ACTION_LOST = 3;
    localparam int ACTION_TAGGED = 4;
    localparam int ACTION_TAIL = 5;

    function new(string test_name);
      this.test_name = test_name;
      errors = 0;
      next_message_id = 1;
      next_command_id = 1;
      reset_state();
      expect_reset_notice = 1;
      awaiting_ack = 1;
    endfunction

    // Reporting
    function void fail(string text);
      errors++;
      if (errors <= MAX_REPORTS)
        $display("ERROR %0.3f ns, core cycle %0d, %s: %s", $realtime, cycle, test_name, text);
    endfunction

    function void note(string text);
      $display("NOTE %0.3f ns, core cycle %0d: %s", $realtime, cycle, text);
    endfunction

    // State after a core reset
    function void reset_state();
      control = 32'h1;
      chunk_threshold = 32'd448;
      handle_threshold = 32'd224;
      ring_size = 32'd20;
      stored_count = 0;
      dropped_count = 0;
      next_allocation = 0;
      by_match.delete();
      live_by_handle.delete();
      last_by_handle.delete();
      by_bits.delete();
      by_context.delete();
      arrivals.delete();
      cam.delete();
      in_packet = 0;
      dropped_expected.delete();
      tagged_expected.delete();
      tagged_beats.delete();
      reads.delete();
      foreach (seen[i])
        seen[i] = 0;
      run_open = 0;
      run_message = null;
      last_dma_message = null;
      spill_possible = 0;
      last_spill_condition = 0;
      live.delete();
      allocated.delete();
      traces.delete();
      begin
        epoch_trace start;
        start = new();
        traces.push_back(start);
      end
      processed = 0;
      checks.delete();
      spill_history.delete();
      spill_starts.delete();
      spill_ends.delete();
      spill_open = 0;
      ring_write = 0;
      ring_read = 0;
      ring_slots.delete();
      ring_last_cycle = 0;
      match_reset_since_core_reset = 0;
      drain_seen = 0;
      exact_state = 0;
    endfunction

    // Bench-side constructors
    function umb_message new_message(logic [3:0] kind, logic [11:0] source, logic [15:0] sequence_number,
                                     int unsigned length);
      umb_message message;
      message = new(next_message_id, kind, source, sequence_number, length);
      next_message_id++;
      messages.push_back(message);
      return message;
    endfunction

    function umb_command new_command(logic [1:0] opcode, logic [7:0] handle, logic [3:0] generation,
                                     logic [8:0] head, logic [20:0] salt, umb_message target);
      umb_command command;
      logic [40:0] user_context;
      logic [63:0] word;
      user_context = {salt, 20'(next_command_id)};
      word = command_word(opcode, handle, generation, head, user_context);
      command = new(next_command_id, word, target);
      next_command_id++;
      commands.push_back(command);
      if (target != null)
        target.commands_sent++;
      return command;
    endfunction

    // A command word as the test gives it, such as a ring release or a reset acknowledge
    function umb_command new_raw_command(logic [63:0] word, umb_message target);
      umb_command command;
      command = new(next_command_id, word, target);
      next_command_id++;
      commands.push_back(command);
      if (target != null)
        target.commands_sent++;
      return command;
    endfunction

    // A notice event at cycle event_cycle may be lost when a matcher reset began soon after it
    function bit lossy(longint unsigned event_cycle);
      foreach (match_reset_asserts[i])
        if (event_cycle <= match_reset_asserts[i] + LOSS_GRACE)
          return 1;
      return 0;
    endfunction

    // A command taken before a matcher reset may have acted with its notice lost
    function bit unseen_claim(umb_message message);
      foreach (commands[i])
        if (commands[i].target == message && commands[i].accepted && !commands[i].answered &&
            !commands[i].lost && lossy(commands[i].accept_cycle))
          return 1;
      return 0;
    endfunction

    // A second equal ARRIVED is allowed for a message stored before a matcher reset's announcement scan ended
    function bit repeat_allowed(umb_message message);
      foreach (match_reset_releases[i])
        if (cycle > match_reset_releases[i] && message.classify_cycle <= match_reset_releases[i] + SCAN_WINDOW)
          return 1;
      return 0;
    endfunction

    // Upper bounds of handle and chunk use, for the spill trigger
    function void update_spill_possible();
      int unsigned handles;
      int unsigned chunks;
      umb_message kept[$];
      handles = 0;
      chunks = 0;
      foreach (live[i]) begin
        umb_message message;
        message = live[i];
        if (message.lost || message.done)
          continue;
        kept.push_back(message);
        if (message.fate != FATE_NONE && message.beats_delivered + message.tail_delivered == message.beats_received &&
            cycle > message.last_dma_cycle + 16)
          continue;
        handles++;
        chunks += message.beats_received;
      end
      live = kept;
      if ((control[0] && (chunks > chunk_threshold || handles > handle_threshold)) || (control[1] && handles > 0)) begin
        spill_possible = 1;
        last_spill_condition = cycle;
        if (!spill_open) begin
          spill_starts.push_back(cycle);
          spill_ends.push_back(cycle);
          spill_open = 1;
        end
        spill_ends[spill_ends.size() - 1] = cycle;
      end else if (spill_open) begin
        spill_ends[spill_ends.size() - 1] = cycle;
        spill_open = 0;
      end
    endfunction

    // Exact use while nothing is claimed or in flight
    function int unsigned used_handles();
      int unsigned handles;
      handles = 0;
      foreach (messages[i])
        if (messages[i].stored && !messages[i].lost && messages[i].fate == FATE_NONE)
          handles++;
      return handles;
    endfunction

    function int unsigned used_chunks();
      int unsigned chunks;
      chunks = 0;
      foreach (messages[i])
        if (messages[i].stored && !messages[i].lost && messages[i].fate == FATE_NONE)
          chunks += (messages[i].beats_received + BEATS_PER_CHUNK - 1) / BEATS_PER_CHUNK;
      return chunks;
    endfunction

    function logic [31:0] ring_mask();
      if (ring_size >= 32)
        return '1;
      if (ring_size < 6)
        return 32'h3F;
      return (32'd1 << ring_size) - 32'd1;
    endfunction

    function logic [31:0] ring_bytes();
      return ring_mask() + 32'd1;
    endfunction

    // The block writes only between the read pointer that it holds and the ring size beyond it, and the host's
    // read pointer is never behind the block's, so a ring offset stands for exactly one pointer from ring_read
    function logic [31:0] ring_pointer_of(logic [31:0] ring_offset);
      return ring_read + ((ring_offset - ring_read) & ring_mask());
    endfunction

    function void ring_reserve(logic [31:0] pointer, int unsigned bytes, string what);
      if (ring_size < 32 && pointer + bytes - ring_read > ring_bytes())
        fail($sformatf("%s reserves ring bytes %h to %h, past the read pointer %h and a ring of %0d bytes", what,
                       pointer, pointer + bytes, ring_read, ring_bytes()));
      for (int unsigned step = 0; step < bytes; step += BEAT_BYTES) begin
        logic [31:0] slot;
        slot = pointer + step;
        if (ring_slots.exists(slot[31:6]))
          fail($sformatf("%s overwrites ring pointer %h, which is reserved and not yet released", what, slot));
        ring_slots[slot[31:6]] = 1;
      end
      if ($signed(pointer + bytes - ring_write) > 0)
        ring_write = pointer + bytes;
    endfunction

    function void ring_written(logic [31:0] pointer, string what);
      if (!ring_slots.exists(pointer[31:6]))
        fail($sformatf("%s writes ring pointer %h outside its reservation", what, pointer));
      else if (ring_slots[pointer[31:6]] == 2)
        fail($sformatf("%s writes ring pointer %h a second time", what, pointer));
      ring_slots[pointer[31:6]] = 2;
      ring_beats++;
      ring_last_cycle = cycle;
    endfunction

    // The host releases the slots that it has received without a gap
    function logic [31:0] ring_releasable();
      logic [31:0] pointer;
      pointer = ring_read;
      while (ring_slots.exists(pointer[31:6]) && ring_slots[pointer[31:6]] == 2 && pointer - ring_read < ring_bytes())
        pointer += BEAT_BYTES;
      return pointer;
    endfunction

    function void ring_release_sent(logic [31:0] pointer);
      for (logic [31:0] slot = ring_read; slot != pointer; slot += BEAT_BYTES)
        ring_slots.delete(slot[31:6]);
      ring_read = pointer;
    endfunction

    // Messages and beats the ring still owes
    function int unsigned ring_reserved_unwritten();
      int unsigned count;
      count = 0;
      foreach (ring_slots[slot])
        if (ring_slots[slot] == 1)
          count++;
      return count;
    endfunction

    // Ingress: every accepted beat, in order
    function void ingress_beat(logic [511:0] data, logic [127:0] user, bit last, umb_message message,
                               int unsigned packet_end);
      logic [3:0] kind;
      logic [11:0] source;
      logic [15:0] sequence_number;
      int unsigned offset;
      int unsigned length;
      logic [27:0] key;

      kind = user[3:0];
      source = user[15:4];
      sequence_number = user[31:16];
      offset = user[47:32];
      length = user[63:48];
      key = user[31:4];

      if (!in_packet) begin
        in_packet = 1;
        packet_user = user;
        packet_next_offset = offset;
        packet_message = message;
        if (core_reset_pending)
          packet_action = ACTION_LOST;
        else
          classify(user, message, packet_end);
      end else if (user[31:0] != packet_user[31:0] || user[63:48] != packet_user[63:48] ||
                   offset != packet_next_offset) begin
        fail($sformatf("bench fault: beat %h breaks its packet %h", user, packet_user));
      end
      packet_next_offset = offset + BEAT_BYTES;

      case (packet_action)
        ACTION_MESSAGE, ACTION_TAIL: begin
          if (offset != packet_message.beats_received * BEAT_BYTES)
            fail($sformatf("bench fault: %s beat at offset %0d arrives after %0d beats", packet_message.name(),
                           offset, packet_message.beats_received));
          if (data != payload_beat(packet_message.data_key, offset))
            fail($sformatf("bench fault: %s beat at offset %0d carries foreign data", packet_message.name(), offset));
          packet_message.beats_received++;
          packet_message.last_beat_cycle = cycle;
          if (offset + BEAT_BYTES >= packet_message.length) begin
            packet_message.arrival_complete = 1;
            packet_message.arrival_cycle = cycle;
            if (cam.exists(key))
              cam.delete(key);
          end else if (last && packet_action == ACTION_MESSAGE) begin
            if (cam.exists(key))
              cam[key].next_offset = offset + BEAT_BYTES;
            else if (!packet_message.tail_known)
              fail($sformatf("bench fault: %s packet ends early with no redirect entry", packet_message.name()));
          end
        end
        ACTION_TAGGED: begin
          tagged_beat_t expected;
          expected.source = source;
          expected.sequence_number = sequence_number;
          expected.offset = offset;
          expected.length = length;
          expected.data = data;
          expected.message = packet_message != null && packet_message.is_tagged ? packet_message : null;
          expected.cycle = cycle;
          tagged_beats.push_back(expected);
          if (expected.message != null) begin
            packet_message.beats_received++;
            if (offset + BEAT_BYTES >= packet_message.length) begin
              packet_message.arrival_complete = 1;
              packet_message.arrival_cycle = cycle;
            end
          end
        end
        ACTION_CONFIG:
          config_access(data, user);
        default: ;
      endcase

      if (last)
        in_packet = 0;
      update_spill_possible();
    endfunction

    function void drop(int reason, logic [127:0] user);
      expected_notice_t expected;
      expected.notice = dropped_notice(reason, user[15:4], user[31:16], user[47:32], user[63:48]);
      expected.cycle = cycle;
      dropped_expected.push_back(expected);
      dropped_count++;
      packet_action = ACTION_DROP;
    endfunction

    // Classification of a packet at its first beat
    function void classify(logic [127:0] user, umb_message message, int unsigned packet_end);
      logic [3:0] kind;
      int unsigned offset;
      int unsigned length;
      logic [27:0] key;

      kind = user[3:0];
      offset = user[47:32];
      length = user[63:48];
      key = user[31:4];

      if (kind == TYPE_CONFIG) begin
        packet_action = ACTION_CONFIG;
        return;
      end
      if (kind != TYPE_DATA) begin
        drop(DROP_BAD_TYPE, user);
        return;
      end
      if (length == 0 || offset >= length) begin
        drop(DROP_BAD_LENGTH, user);
        return;
      end

      if (offset == 0) begin
        bit single;
        if (cam.exists(key)) begin
          drop(DROP_DUPLICATE, user);
          return;
        end
        single = packet_end >= length;
        if (message == null) begin
          fail("bench fault: stored packet without a message");
          packet_action = ACTION_DROP;
          return;
        end

        // Every message longer than one beat needs an entry at its first beat, single packet or not
        if (beats_of(length) > 1)
          settle_tail_entries();
        if (beats_of(length) > 1 && cam.num() >= CAM_ENTRIES) begin
          expected_notice_t expected;
          expected.notice = tagged_notice(user[15:4], user[31:16], user[63:48], user[127:64]);
          expected.cycle = cycle;
          expected.message = message;
          tagged_expected.push_back(expected);
          message.is_tagged = 1;
          message.classify_cycle = cycle;
          message.packets_received = 1;
          packet_action = ACTION_TAGGED;
          return;
        end
        message.stored = 1;
        message.allocation = next_allocation++;
        allocated.push_back(message);
        message.classify_cycle = cycle;
        message.packets_received = 1;
        stored_count++;
        by_match[message.match] = message;
        live.push_back(message);
        if (!single) begin
          cam_entry_t entry;
          entry.message = message;
          entry.next_offset = packet_end;
          cam[key] = entry;
        end
        packet_message = message;
        packet_action = ACTION_MESSAGE;
        return;
      end

      // A later packet without an entry, of a tagged message or cut by a core reset, is tagged, and so is one
      // that comes after its entry expired
      if (cam.exists(key))
        settle_tail_entry(cam[key].message, 1);
      if (!cam.exists(key)) begin
        if (message != null && message.is_tagged)
          message.packets_received++;
        if (message != null && message.stored && !message.lost && message.tail_known) begin
          message.packets_received++;
          packet_message = message;
          packet_action = ACTION_TAIL;
          return;
        end
        packet_action = ACTION_TAGGED;
        return;
      end
      if (cam[key].next_offset != offset) begin
        drop(DROP_OUT_OF_ORDER, user);
        return;
      end
      if (message != null && message != cam[key].message)
        fail($sformatf("bench fault: packet at offset %0d of a foreign message continues %s", offset,
                       cam[key].message.name()));
      packet_message = cam[key].message;
      packet_message.packets_received++;
      packet_action = ACTION_MESSAGE;
    endfunction

    // One configuration beat
    function void config_access(logic [511:0] data, logic [127:0] user);
      logic [7:0] opcode;
      logic [15:0] address;
      logic [31:0] value;
      config_read_t read;

      opcode = data[7:0];
      address = data[31:16];
      value = data[63:32];

      if (opcode == CFG_WRITE) begin
        write_cycle = cycle;
        case (address)
          REG_CONTROL: begin
            control = value & 32'h3;
            if (control[1] && !drain_seen) begin
              drain_seen = 1;
              drain_cycle = cycle;
            end
          end
          REG_CHUNK_THRESHOLD: chunk_threshold = value & 32'h3FF;
          REG_HANDLE_THRESHOLD: handle_threshold = value & 32'h1FF;
          REG_RING_SIZE: begin
            ring_size = value & 32'h1F;
            if (ring_size < 6)
              ring_size = 6;
            ring_write = 0;
            ring_read = 0;
            ring_slots.delete();
          end
          default: ;
        endcase
        return;
      end
      if (opcode != CFG_READ) begin
        drop(DROP_BAD_CONFIG, user);
        packet_action = ACTION_CONFIG;
        return;
      end

      read.address = address;
      read.cycle = cycle;
      read.check = READ_EXACT;
      read.value = 0;
      read.counter = 0;
      case (address)
        REG_ID: read.value = ID_VALUE;
        REG_CONTROL: read.value = control;
        REG_CHUNK_THRESHOLD: read.value = chunk_threshold;
        REG_HANDLE_THRESHOLD: read.value = handle_threshold;
        REG_RING_SIZE: read.value = ring_size;
        REG_RING_POINTER: begin
          read.value = ring_write;
          if (!exact_state)
            read.check = READ_RING;

          // Every reserved byte is written without further ingress, so at a quiet point no gap can hold the
          // host's release back
          if (exact_state && ring_releasable() != ring_write)
            fail($sformatf("ring pointer %h at a quiet point, but the ring is not written from %h on, so the host cannot release past it",
                           ring_write, ring_releasable()));
        end
        REG_RING_READ_POINTER: begin
          read.value = ring_read;
          if (!exact_state)
            read.check = READ_RING;
        end
        REG_OCCUPANCY: begin
          read.value = {5'(cam.num()), 2'b00, 9'(used_handles()), 6'b0, 10'(used_chunks())};
          if (!exact_state)
            read.check = READ_OCCUPANCY;
        end
        REG_STORED_COUNT: begin
          read.value = stored_count;
          if (match_reset_since_core_reset)
            read.check = READ_AT_LEAST;
        end
        REG_DROPPED_COUNT: read.value = dropped_count;
        REG_MOVED_COUNT: begin
          read.check = exact_state ? READ_EXACT : READ_COUNTER;
          read.value = seen[NOTICE_MOVED];
          read.counter = NOTICE_MOVED;
        end
        REG_SPILLED_COUNT: begin
          read.check = exact_state ? READ_EXACT : READ_COUNTER;
          read.value = seen[NOTICE_SPILLED];
          read.counter = NOTICE_SPILLED;
        end
        REG_ERROR_COUNT: begin
          read.check = exact_state ? READ_EXACT : READ_COUNTER;
          read.value = seen[NOTICE_ERROR];
          read.counter = NOTICE_ERROR;
        end
        default: read.value = 0;
      endcase
      // A matcher reset loses notices that the counters have already counted
      if (match_reset_since_core_reset && read.check == READ_EXACT && read.counter != 0)
        read.check = READ_AT_LEAST;
      reads.push_back(read);
    endfunction

    // DMA stream: every transfer
    function void dma_beat(logic [511:0] data, logic [63:0] keep, bit last, logic [127:0] user);
      logic [1:0] kind;
      int unsigned offset;
      int unsigned length;
      logic [7:0] handle;
      logic [3:0] generation;
      logic [11:0] source;
      logic [15:0] sequence_number;
      bit final_beat;
      umb_message message;
      logic [63:0] keep_expected;
      logic [511:0] mask;

      kind = user[1:0];
      if (kind == KIND_CONFIG) begin
        read_back(data, keep, last, user);
        return;
      end
      if (kind == KIND_TAGGED) begin
        tagged_beat(data, keep, last, user);
        return;
      end
      offset = user[58:43];
      length = user[74:59];
      handle = user[82:75];
      generation = user[86:83];
      source = user[98:87];
      sequence_number = user[114:99];
      final_beat = user[115];

      if (user[127:116] != 0)
        fail($sformatf("DMA beat with dma_tuser[127:116] set (dma_tuser %h)", user));

      message = find_dma_message(source, sequence_number, handle, generation);
      if (message == null) begin
        fail($sformatf("DMA beat of no stored message: kind %0d source %0d sequence %0d offset %0d handle %0d generation %0d",
                       kind, source, sequence_number, offset, handle, generation));
        run_open = !last;
        run_message = null;
        return;
      end

      // Runs
      if (run_open && (run_message != message || run_kind != kind))
        fail($sformatf("DMA run interleaved: %s beat at offset %0d (kind %0d) inside a run of %s", message.name(),
                       offset, kind, run_message == null ? "an unknown message" : run_message.name()));

      // Order and fields
      if (offset != message.beats_delivered * BEAT_BYTES)
        fail($sformatf("%s: DMA beat at offset %0d where offset %0d was due", message.name(), offset,
                       message.beats_delivered * BEAT_BYTES));
      if (offset >= message.beats_received * BEAT_BYTES)
        fail($sformatf("%s: DMA beat at offset %0d before that beat was accepted on ingress", message.name(), offset));
      if (length != message.length)
        fail($sformatf("%s: DMA beat length field %0d", message.name(), length));
      if (final_beat != (offset + BEAT_BYTES >= message.length))
        fail($sformatf("%s: DMA beat at offset %0d has final flag %0d", message.name(), offset, final_beat));
      if (final_beat && !last)
        fail($sformatf("%s: message's last beat without dma_tlast", message.name()));
      if (message.announced) begin
        if (handle != message.handle || generation != message.generation)
          fail($sformatf("%s: DMA beat carries handle %0d generation %0d", message.name(), handle, generation));
      end else if (message.dma_identity_seen) begin
        if (handle != message.dma_handle || generation != message.dma_generation)
          fail($sformatf("%s: DMA beats carry handle %0d generation %0d and earlier %0d %0d", message.name(), handle,
                         generation, message.dma_handle, message.dma_generation));
      end else begin
        message.dma_identity_seen = 1;
        message.dma_handle = handle;
        message.dma_generation = generation;
      end
      keep_expected = keep_mask(message.length, offset);
      if (keep != keep_expected)
        fail($sformatf("%s: DMA beat at offset %0d has dma_tkeep %h, expected %h", message.name(), offset, keep,
                       keep_expected));
      mask = keep_bits(keep_expected);
      if ((data & mask) != (payload_beat(message.data_key, offset) & mask))
        fail($sformatf("%s: DMA beat at offset %0d carries wrong data", message.name(), offset));

      // Kind and destination
      if (kind == KIND_USER)
        user_beat(message, user[42:2]);
      else
        ring_beat(message, offset, user[42:2]);

      if (message.beats_delivered == 0)
        message.first_dma_cycle = cycle;
      message.beats_delivered++;
      message.last_dma_cycle = cycle;
      message.last_dma_time = $realtime;

      run_open = !last;
      run_message = message;
      run_kind = kind;
      last_dma_message = message;
    endfunction

    function umb_message find_dma_message(logic [11:0] source, logic [15:0] sequence_number, logic [7:0] handle,
                                          logic [3:0] generation);
      umb_message fallback;
      fallback = null;
      if (last_dma_message != null && !last_dma_message.lost && last_dma_message.source == source &&
          last_dma_message.sequence_number == sequence_number && last_dma_message.beats_delivered < last_dma_message.total_beats() &&
          last_dma_message.announced && last_dma_message.handle == handle && last_dma_message.generation == generation)
        return last_dma_message;
      foreach (messages[i]) begin
        umb_message message;
        message = messages[i];
        if (!message.stored || message.lost || message.source != source || message.sequence_number != sequence_number)
          continue;
        if (message.beats_delivered >= message.total_beats() || (message.done && message.fate == FATE_DISCARD))
          continue;
        if (message.announced && (message.handle != handle || message.generation != generation))
          continue;
        if (message.announced || fallback == null)
          fallback = message;
        if (message.announced)
          break;
      end
      return fallback;
    endfunction

    function void claim(umb_message message, fate_e fate, umb_command owner);
      message.fate = fate;
      message.owner = owner;
      message.claim_cycle = cycle;
    endfunction

    function void user_beat(umb_message message, logic [40:0] user_context);
      umb_command command;
      if (!by_context.exists(user_context)) begin
        fail($sformatf("%s: user-buffer beat with context %h of no command", message.name(), user_context));
        return;
      end
      command = by_context[user_context];
      if (!command.accepted)
        fail($sformatf("%s: user-buffer beat for %s before it was accepted", message.name(), command.name()));
      if (command.in_wait)
        fail($sformatf("%s: user-buffer beat for %s, accepted before the reset acknowledge", message.name(),
                       command.name()));
      if (command.opcode() != CMD_MOVE)
        fail($sformatf("%s: user-buffer beat for %s, which is no move", message.name(), command.name()));
      if (command.target != message)
        fail($sformatf("%s: user-buffer beat with the context of %s, meant for %s", message.name(), command.name(),
                       command.target == null ? "no message" : command.target.name()));
      case (message.fate)
        FATE_NONE: claim(message, FATE_MOVE, command);
        FATE_MOVE:
          if (message.owner != command)
            fail($sformatf("%s moved by two commands", message.name()));
        default: fail($sformatf("%s: user-buffer beat after the message was %s", message.name(),
                                message.fate == FATE_SPILL ? "spilled" : "discarded"));
      endcase
    endfunction

    function void ring_beat(umb_message message, int unsigned offset, logic [40:0] destination);
      logic [31:0] ring_offset;
      ring_offset = destination[31:0];
      if (destination[40:32] != 0)
        fail($sformatf("%s: ring beat with destination bits 42:34 set", message.name()));
      case (message.fate)
        FATE_NONE: begin
          claim(message, FATE_SPILL, null);
          message.ring_start = ring_offset;
          message.ring_start_pointer = ring_pointer_of(ring_offset);
          message.ring_read_at_start = ring_read;
          if ((ring_offset & ~ring_mask()) != 0)
            fail($sformatf("%s spilled at ring offset %h, outside a ring of %0d bytes", message.name(), ring_offset,
                           ring_bytes()));
          if (!spill_possible)
            fail($sformatf("%s spilled while no threshold was exceeded and drain was off", message.name()));
          spill_claimed(message);
        end
        FATE_SPILL:
          if (ring_offset != ((message.ring_start + offset) & ring_mask()))
            fail($sformatf("%s: ring offset %h at byte offset %0d, start %h", message.name(), ring_offset, offset,
                           message.ring_start));
        default: begin
          fail($sformatf("%s: ring beat after the message was %s", message.name(),
                         message.fate == FATE_MOVE ? "moved" : "discarded"));
          return;
        end
      endcase
      if (message.tail_known)
        fail($sformatf("%s: ring beat at offset %0d after its tail began to leave as tagged beats at offset %0d",
                       message.name(), offset, message.tail_start * BEAT_BYTES));

      // How much a spill reserves shows only once its stored beats have left, so each beat reserves its own slot
      // as it is written, and the ring pointer read at a quiet point checks the reservation as a whole
      ring_reserve(message.ring_start_pointer + offset, BEAT_BYTES, message.name());
      ring_written(message.ring_start_pointer + offset, message.name());
    endfunction

    // Spill order, as the interface specification's Age order section gives it. The model tracks the epochs
    // itself: an allocation whose handle is not above the previous one is a wrap, and a wrap starts a new epoch
    // unless that epoch number still holds a stored message (or is the one that the spill engine searches).
    // Where the ports cannot tell whether it did, both histories are kept. An allocation above the previous one
    // is never a wrap, even when its handle was freed just before: a wrap is taken only while no handle above the
    // last pick is free, and then goes to the lowest free handle, which is that pick or below it.

    function bit handle_known(umb_message message);
      return message.announced || message.dma_identity_seen;
    endfunction

    function int handle_of(umb_message message);
      return message.announced ? int'(message.handle) : int'(message.dma_handle);
    endfunction

    // Latest cycle by which the message was surely allocated
    function longint unsigned allocated_by(umb_message message);
      longint unsigned seen_at;
      seen_at = NEVER;
      if (message.announced)
        seen_at = message.announce_cycle;
      if (message.dma_identity_seen || message.beats_delivered != 0) begin
        if (message.beats_delivered == 0)
          seen_at = cycle;
        else if (message.first_dma_cycle < seen_at)
          seen_at = message.first_dma_cycle;
      end
      return seen_at;
    endfunction

    // Earliest cycle, not before from, at which the spill engine may have claimed a message
    function longint unsigned spill_claim_floor(longint unsigned from);
      foreach (spill_starts[i]) begin
        longint unsigned last;
        last = (spill_open && i == spill_starts.size() - 1) ? NEVER : spill_ends[i] + SPILL_LAG;
        if (last >= from)
          return spill_starts[i] > from ? spill_starts[i] : from;
      end
      return cycle;
    endfunction

    function bit spill_claim_between(longint unsigned from, longint unsigned to);
      return spill_claim_floor(from) <= to;
    endfunction

    // Bounds of the cycle in which a message left the stored state
    function longint unsigned claim_low(umb_message message);
      longint unsigned low;
      case (message.fate)
        FATE_MOVE, FATE_DISCARD:
          return message.owner != null ? message.owner.accept_cycle : message.first_accept_cycle;
        default: begin
          low = spill_claim_floor(message.classify_cycle);
          if (message.fate == FATE_NONE && message.commands_accepted != 0 && message.first_accept_cycle < low)
            low = message.first_accept_cycle;
          return low;
        end
      endcase
    endfunction

    function longint unsigned claim_high(umb_message message);
      return message.fate == FATE_NONE ? NEVER : message.claim_cycle;
    endfunction

    // A wrap for allocation index in the given history: 0 starts an epoch, 1 is merged, 2 may be either
    function int wrap_decision(epoch_trace trace, int unsigned index);
      longint unsigned low;
      longint unsigned high;
      int candidate;
      bit held;
      bit maybe;

      // The allocator decides the wrap after it has handed out the allocation two before, and before this one
      low = index >= 2 ? allocated[index - 2].classify_cycle : 0;
      high = allocated_by(allocated[index]);
      if (low > SEARCH_CYCLES && spill_claim_between(low - SEARCH_CYCLES, high))
        low -= SEARCH_CYCLES;

      held = 0;
      maybe = 0;
      candidate = trace.current + 1;
      for (int serial = candidate - 16; serial >= 0; serial -= 16) begin
        int unsigned stop;
        if (!trace.first_of.exists(serial))
          continue;
        stop = trace.first_of.exists(serial + 1) ? trace.first_of[serial + 1] : trace.serial.size();
        for (int unsigned i = trace.first_of[serial]; i < stop; i++) begin
          // The last message with this allocation's handle had left it before the allocator picked it
          if (allocated[i].lost || (handle_known(allocated[index]) && handle_known(allocated[i]) &&
                                    handle_of(allocated[i]) == handle_of(allocated[index])))
            continue;
          if (claim_low(allocated[i]) >= high)
            held = 1;
          if (claim_high(allocated[i]) == NEVER || claim_high(allocated[i]) + 4 >= low)
            maybe = 1;
        end
      end
      return held ? 1 : (maybe ? 2 : 0);
    endfunction

    // Extend every history by the allocations up to index; an unknown handle may or may not have wrapped
    function void advance(int unsigned index);
      while (processed <= index && processed < allocated.size()) begin
        umb_message message;
        epoch_trace next[$];
        bit any_wrap;
        bit any_merge;
        bit any_new;
        bit forked;

        message = allocated[processed];
        any_wrap = 0;
        any_merge = 0;
        any_new = 0;
        forked = 0;
        foreach (traces[t]) begin
          epoch_trace trace;
          bit wraps[$];
          int lows[$];
          int highs[$];
          trace = traces[t];
          if (handle_known(message)) begin
            int handle;
            handle = handle_of(message);
            if (handle <= trace.previous_high) begin
              wraps.push_back(1);
              lows.push_back(handle);
              highs.push_back(handle);
            end
            if (handle > trace.previous_low) begin
              wraps.push_back(0);
              lows.push_back(handle);
              highs.push_back(handle);
            end
          end else begin
            wraps.push_back(1);
            lows.push_back(0);
            highs.push_back(trace.previous_high);
            if (trace.previous_low < 255) begin
              wraps.push_back(0);
              lows.push_back(trace.previous_low + 1);
              highs.push_back(255);
            end
          end
          if (wraps.size() > 1)
            forked = 1;
          foreach (wraps[w]) begin
            int decision;
            decision = wraps[w] ? wrap_decision(trace, processed) : 0;
            if (wraps[w]) begin
              any_wrap = 1;
              any_merge |= decision != 0;
              any_new |= decision != 1;
              forked |= decision == 2;
            end
            for (int merge = 0; merge < 2; merge++) begin
              epoch_trace branch;
              if (wraps[w] && !(decision == 2 || decision == merge))
                continue;
              if (!wraps[w] && merge == 1)
                continue;
              branch = trace.copy();
              branch.append(wraps[w], merge, lows[w], highs[w]);
              next.push_back(branch);
            end
          end
        end
        if (any_wrap)
          wraps_seen++;
        if (any_merge && !any_new)
          wraps_merged++;
        if (forked) begin
          wraps_undecided++;
          if (wraps_undecided <= 4)
            note($sformatf("allocation of %s kept both ways, as the ports do not tell whether it wrapped or merged",
                           message.name()));
        end
        traces = next;
        processed++;
        if (traces.size() > 1)
          merge_traces();
        if (traces.size() > traces_most)
          traces_most = traces.size();
      end
    endfunction

    // Histories that agree on every message that can still matter are one
    function void merge_traces();
      int unsigned first;
      longint unsigned low;
      string keys[string];
      epoch_trace kept[$];

      low = processed >= 2 ? allocated[processed - 2].classify_cycle : 0;
      first = processed;
      for (int unsigned i = 0; i < processed; i++)
        if (allocated[i].fate == FATE_NONE || claim_high(allocated[i]) == NEVER || claim_high(allocated[i]) + 64 >= low) begin
          first = i;
          break;
        end
      foreach (checks[c]) begin
        if (checks[c].message.allocation < first)
          first = checks[c].message.allocation;
        foreach (checks[c].stored[m])
          if (checks[c].stored[m].allocation < first)
            first = checks[c].stored[m].allocation;
      end

      foreach (traces[t]) begin
        string key;
        int base;
        int segment_base;
        base = first < processed ? traces[t].serial[first] : traces[t].current;
        segment_base = first < processed ? traces[t].segment[first] : traces[t].current_segment;
        key = $sformatf("%0d %0d %0d %0d:", traces[t].current - base, traces[t].current_segment - segment_base,
                        traces[t].previous_low, traces[t].previous_high);
        for (int unsigned i = first; i < processed; i++)
          key = {key, $sformatf(" %0d/%0d", traces[t].serial[i] - base, traces[t].segment[i] - segment_base)};
        if (!keys.exists(key)) begin
          keys[key] = "";
          kept.push_back(traces[t]);
        end
      end
      traces = kept;
      if (traces.size() > traces_most)
        traces_most = traces.size();
      if (traces.size() > MAX_TRACES) begin
        epoch_trace only;
        fail($sformatf("the spill-order check lost track of the allocator: %0d possible epoch histories",
                       traces.size()));
        only = traces[0];
        traces.delete();
        traces.push_back(only);
      end
    endfunction

    // Whether older is ahead of younger in spill order, in one history
    function bit ahead(epoch_trace trace, umb_message older, umb_message younger);
      int unsigned a;
      int unsigned b;
      a = older.allocation;
      b = younger.allocation;
      if (trace.serial[a] != trace.serial[b])
        return trace.serial[a] < trace.serial[b];
      if (trace.segment[a] == trace.segment[b])
        return a < b;
      if (handle_known(older) && handle_known(younger))
        return handle_of(older) < handle_of(younger);
      return 0;
    endfunction

    function string order_fault(epoch_trace trace, spill_check check);
      foreach (check.stored[i])
        if (ahead(trace, check.stored[i], check.message))
          return $sformatf("%s spilled at core cycle %0d while the older %s stayed stored", check.message.name(),
                           check.cycle, check.stored[i].name());
      for (int unsigned i = 0; i < check.earlier_spills; i++)
        if (spill_history[i].allocation > check.message.allocation && ahead(trace, check.message, spill_history[i]))
          return $sformatf("%s spilled at core cycle %0d after the younger %s", check.message.name(), check.cycle,
                           spill_history[i].name());
      return "";
    endfunction

    // The spill engine claimed message: every message surely stored then must be younger, and so must every
    // message spilled before it. A message with a command that may still claim it is left out.
    function void spill_claimed(umb_message message);
      spill_check check;
      longint unsigned claimed_from;
      if (message.allocation >= allocated.size() || allocated[message.allocation] != message) begin
        fail($sformatf("bench fault: spilled %s is not among the allocations since the core reset", message.name()));
        return;
      end
      check = new();
      check.message = message;
      check.cycle = cycle;
      check.earlier_spills = spill_history.size();
      check.needed = message.allocation;
      claimed_from = spill_claim_floor(message.classify_cycle);
      foreach (allocated[i]) begin
        umb_message other;
        other = allocated[i];
        if (other == message || other.lost || other.fate != FATE_NONE || other.commands_open != 0)
          continue;
        if (i < message.allocation || (other.announced && other.announce_cycle < claimed_from)) begin
          check.stored.push_back(other);
          if (i > check.needed)
            check.needed = i;
        end
      end
      checks.push_back(check);
      spill_history.push_back(message);
      run_spill_checks(0);
    endfunction

    // Judge the waiting checks in order, each once the handles it needs are known, or at once when forced
    function void run_spill_checks(bit at_once);
      while (checks.size() > 0) begin
        spill_check check;
        epoch_trace kept[$];
        string fault;
        check = checks[0];
        if (!at_once)
          for (int unsigned i = processed; i <= check.needed; i++)
            if (!handle_known(allocated[i]))
              return;
        advance(check.needed);
        fault = "";
        foreach (traces[t]) begin
          string text;
          text = order_fault(traces[t], check);
          if (text == "")
            kept.push_back(traces[t]);
          else if (fault == "")
            fault = text;
        end
        if (kept.size() == 0)
          fail(fault);
        else
          traces = kept;
        spills_checked++;
        void'(checks.pop_front());
      end
    endfunction

    // A tagged ring beat: matched to the oldest tagged beat of its source and sequence, which must be the same
    // offset, so every message's tagged beats leave once each and in order
    function void tagged_beat(logic [511:0] data, logic [63:0] keep, bit last, logic [127:0] user);
      logic [11:0] source;
      logic [15:0] sequence_number;
      int unsigned offset;
      int unsigned length;
      logic [31:0] pointer;
      logic [63:0] keep_expected;
      logic [511:0] mask;
      tagged_beat_t expected;
      umb_message tail;
      string what;
      int index;

      offset = user[58:43];
      length = user[74:59];
      source = user[98:87];
      sequence_number = user[114:99];
      what = $sformatf("tagged beat (source %0d sequence %0d offset %0d length %0d)", source, sequence_number, offset,
                       length);
      tail = null;
      if (run_open)
        fail($sformatf("%s inside a run of %s", what, run_message == null ? "an unknown message" : run_message.name()));
      if (!last)
        fail($sformatf("%s without dma_tlast", what));
      if (user[42:34] != 0 || user[86:75] != 0 || user[127:116] != 0)
        fail($sformatf("%s has dma_tuser %h: destination bits 42:34, handle, generation or bits 127:116 set", what,
                       user));
      run_open = 0;
      run_message = null;
      last_dma_message = null;

      index = -1;
      foreach (tagged_beats[i])
        if (tagged_beats[i].source == source && tagged_beats[i].sequence_number == sequence_number) begin
          index = i;
          break;
        end
      if (index >= 0) begin
        expected = tagged_beats[index];
        tagged_beats.delete(index);
      end else begin
        tail = spilled_tail(source, sequence_number);
        if (tail == null) begin
          fail($sformatf("%s that no accepted beat was owed as", what));
          return;
        end
        expected.offset = (tail.beats_delivered + tail.tail_delivered) * BEAT_BYTES;
        expected.length = tail.length;
        expected.data = payload_beat(tail.data_key, expected.offset);
        expected.message = null;
        if (expected.offset >= tail.beats_received * BEAT_BYTES)
          fail($sformatf("%s of %s before that beat was accepted on ingress", what, tail.name()));
        if (!tail.tail_known)
          tail_begins(tail);
      end
      if (offset != expected.offset)
        fail($sformatf("%s where offset %0d was due", what, expected.offset));
      if (length != expected.length)
        fail($sformatf("%s where the ingress length was %0d", what, expected.length));
      if (user[115] != (offset + BEAT_BYTES >= length))
        fail($sformatf("%s has final flag %0d", what, user[115]));
      keep_expected = keep_mask(length, offset);
      if (keep != keep_expected)
        fail($sformatf("%s has dma_tkeep %h, expected %h", what, keep, keep_expected));
      mask = keep_bits(keep_expected);
      if ((data & mask) != (expected.data & mask))
        fail($sformatf("%s carries wrong data", what));

      if ((user[33:2] & ~ring_mask()) != 0)
        fail($sformatf("%s at ring offset %h, outside a ring of %0d bytes", what, user[33:2], ring_bytes()));
      pointer = ring_pointer_of(user[33:2]);
      ring_reserve(pointer, BEAT_BYTES, what);
      ring_written(pointer, what);
      tagged_count++;
      if (tail != null) begin
        tail.tail_delivered++;
        tail.last_dma_cycle = cycle;
      end
      if (expected.message != null) begin
        expected.message.tagged_delivered++;
        if (expected.message.tagged_delivered == 1)
          expected.message.first_dma_cycle = cycle;
        expected.message.last_dma_cycle = cycle;
        tagged_done(expected.message);
      end
    endfunction

    // A spilled message whose later beats leave tagged: the next one is due after every beat that left
    function umb_message spilled_tail(logic [11:0] source, logic [15:0] sequence_number);
      foreach (messages[i])
        if (messages[i].stored && !messages[i].lost && messages[i].fate == FATE_SPILL &&
            messages[i].source == source && messages[i].sequence_number == sequence_number &&
            messages[i].beats_delivered + messages[i].tail_delivered < messages[i].total_beats())
          return messages[i];
      return null;
    endfunction

    // The spill has released the message's entry, so its later packets find none
    function void tail_begins(umb_message message);
      logic [27:0] key;
      message.tail_known = 1;
      message.tail_start = message.beats_delivered;
      key = {message.sequence_number, message.source};
      if (cam.exists(key) && cam[key].message == message)
        cam.delete(key);
    endfunction

    function void tagged_done(umb_message message);
      if (message.tag_notice_seen && message.arrival_complete && message.tagged_delivered == message.total_beats() &&
          !message.done)
        finish(message);
    endfunction

    function void read_back(logic [511:0] data, logic [63:0] keep, bit last, logic [127:0] user);
      config_read_t read;
      logic [31:0] value;
      logic [511:0] rest;

      if (run_open)
        fail("configuration read-back inside a DMA run");
      if (user != 0)
        fail($sformatf("read-back beat with dma_tuser %h", user));
      if (keep != '1 || !last)
        fail("read-back beat without full dma_tkeep and dma_tlast");
      if (reads.size() == 0) begin
        fail($sformatf("read-back beat with no read outstanding (data %h)", data[63:0]));
        return;
      end
      read = reads.pop_front();
      value = data[31:0];
      rest = data;
      rest[47:0] = '0;
      if (data[47:32] != read.address)
        fail($sformatf("read-back of address %h where %h was due", data[47:32], read.address));
      if (rest != 0)
        fail($sformatf("read-back of %h has data bits above 47 set", read.address));

      case (read.check)
        READ_EXACT:
          if (value != read.value)
            fail($sformatf("register %h reads %h, expected %h", read.address, value, read.value));
        READ_AT_LEAST:
          if (value < read.value)
            fail($sformatf("register %h reads %0d, expected at least %0d", read.address, value, read.value));
        READ_COUNTER: begin
          if (value < read.value)
            fail($sformatf("register %h reads %0d, but %0d notices were already taken", read.address, value,
                           read.value));
          read.value = value;
          deferred.push_back(read);
        end
        READ_OCCUPANCY: begin
          if (value[31:27] != read.value[31:27])
            fail($sformatf("OCCUPANCY shows %0d redirect entries, expected %0d", value[31:27], read.value[31:27]));
          if (value[26:25] != 0 || value[15:10] != 0 || value[24:16] > HANDLES || value[9:0] > CHUNKS)
            fail($sformatf("OCCUPANCY reads %h", value));
        end
        READ_RING:
          if (value[5:0] != 0)
            fail($sformatf("ring pointer %h reads %h, not a multiple of 64", read.address, value));
        default: ;
      endcase
    endfunction

    // Match commands, as accepted on mcmd
    // After a core reset every move, discard and ring release gets ERROR reason 5 until a reset acknowledge.
    // An acknowledge, and a ring release that the host expects to be taken, produce no notice.
    function void command_accepted(umb_command command);
      command.accepted = 1;
      command.accept_cycle = cycle;
      command.lost = core_reset_pending;
      by_bits[command.bits] = command;
      if (command.opcode() == CMD_MOVE || command.opcode() == CMD_DISCARD)
        by_context[command.user_context()] = command;
      command.in_wait = awaiting_ack && !command.lost;
      if (command.target != null && !command.lost && !command.in_wait &&
          (command.opcode() == CMD_MOVE || command.opcode() == CMD_DISCARD)) begin
        if (command.target.commands_accepted == 0)
          command.target.first_accept_cycle = cycle;
        command.target.commands_accepted++;
        command.target.commands_open++;
        command.may_claim = 1;
        watch_claim(command.target);
      end
      if (command.opcode() == CMD_RESET_ACK) begin
        command.silent = 1;
        if (!core_reset_pending)
          awaiting_ack = 0;
      end else if (command.in_wait) begin
        command.silent = 0;
        command.allowed = 7'(1 << ERROR_NO_ACK);
      end else if (command.opcode() == CMD_RING_RELEASE) begin
        command.silent = !command.allowed[ERROR_RING_RELEASE];
      end
    endfunction

    // Completion port: one notice slot
    function void notice(logic [127:0] bits);
      logic [3:0] kind;
      kind = bits[3:0];
      if (kind == NOTICE_EMPTY)
        return;
      if (kind <= NOTICE_TAGGED) begin
        seen[kind]++;
        seen_total[kind]++;
      end

      if (kind == NOTICE_RESET && reset_notice_optional && !expect_reset_notice) begin
        reset_notice_optional = 0;
        return;
      end
      // Notices of before a core reset may still arrive until the reset takes effect
      if (expect_reset_notice) begin
        if (kind != NOTICE_RESET && !core_reset_pending) begin
          fail($sformatf("first notice after the core reset is %s, not RESET", notice_name(kind)));
          return;
        end
        if (kind == NOTICE_RESET) begin
          if (bits[127:4] != 0)
            fail($sformatf("RESET notice with fields set: %h", bits));
          expect_reset_notice = 0;
          reset_notice_taken = 1;
          reset_notice_cycle = cycle;
          return;
        end
      end

      case (kind)
        NOTICE_ARRIVED: arrived(bits);
        NOTICE_MOVED: moved(bits);
        NOTICE_SPILLED: spilled(bits);
        NOTICE_DROPPED: dropped(bits);
        NOTICE_ERROR: refused(bits);
        NOTICE_TAGGED: tagged_arrived(bits);
        NOTICE_RESET: fail("RESET notice with no core reset");
        default: fail($sformatf("notice of type %0d: %h", kind, bits));
      endcase
    endfunction

    function void arrived(logic [127:0] bits);
      umb_message message;
      umb_message other;
      logic [11:0] key;
      arrival_t arrival;

      if (!by_match.exists(bits[127:64])) begin
        fail($sformatf("ARRIVED for no stored message: %h", bits));
        return;
      end
      message = by_match[bits[127:64]];
      if (bits[31:16] != message.length[15:0] || bits[52:41] != message.source || bits[63:53] != 0)
        fail($sformatf("%s: ARRIVED fields wrong: %h", message.name(), bits));

      if (message.announced) begin
        if (bits != message.announcement)
          fail($sformatf("%s announced again as %h, first as %h", message.name(), bits, message.announcement));
        else if (!repeat_allowed(message))
          fail($sformatf("%s announced twice with no matcher reset", message.name()));
        message.announce_count++;
        message.last_announce_cycle = cycle;
        if (message.done)
          fail($sformatf("%s announced again after its MOVED or SPILLED", message.name()));
        if (message.fate == FATE_NONE && !message.done) begin
          arrival.message = message;
          arrival.repeat_announcement = 1;
          arrivals.push_back(arrival);
        end
        return;
      end

      if (message.done)
        fail($sformatf("%s: ARRIVED after its MOVED or SPILLED", message.name()));
      message.announced = 1;
      message.announcement = bits;
      message.handle = bits[11:4];
      message.generation = bits[15:12];
      message.head = bits[40:32];
      message.announce_cycle = cycle;
      message.last_announce_cycle = cycle;
      message.announce_count = 1;
      if (message.dma_identity_seen &&
          (message.dma_handle != message.handle || message.dma_generation != message.generation))
        fail($sformatf("%s: DMA beats carried handle %0d generation %0d", message.name(), message.dma_handle,
                       message.dma_generation));

      key = {message.generation, message.handle};
      if (live_by_handle.exists(key)) begin
        other = live_by_handle[key];
        if (!other.done && !other.lost && !(other.fate != FATE_NONE && lossy(other.last_dma_cycle)))
          fail($sformatf("%s announced with the handle and generation of %s, which is not finished",
                         message.name(), other.name()));
      end
      live_by_handle[key] = message;
      run_spill_checks(0);

      // The generation tells a reused handle's new message from its previous one, and a handle whose message
      // was never commanded and could not have been spilled is not free
      if (last_by_handle.exists(message.handle)) begin
        other = last_by_handle[message.handle];
        if (other.generation == message.generation && other.allocation < message.allocation)
          fail($sformatf("%s reuses the handle of %s with the same generation", message.name(), other.name()));
        if (other.allocation < message.allocation && !other.lost && !other.done && other.fate == FATE_NONE &&
            other.commands_sent == 0 && last_spill_condition < other.classify_cycle)
          fail($sformatf("%s takes the handle of %s, which is still stored", message.name(), other.name()));
      end
      if (!last_by_handle.exists(message.handle) || last_by_handle[message.handle].allocation < message.allocation)
        last_by_handle[message.handle] = message;

      // Head chunks of two stored messages can't be equal while spill is off and neither was commanded
      if (!spill_possible)
        foreach (messages[i]) begin
          other = messages[i];
          if (other != message && other.announced && other.stored && !other.lost && other.fate == FATE_NONE &&
              other.commands_sent == 0 && other.head == message.head)
            fail($sformatf("%s and %s share head chunk %0d", message.name(), other.name(), message.head));
        end

      arrival.message = message;
      arrival.repeat_announcement = 0;
      arrivals.push_back(arrival);
      if (pick_order_check)
        check_picks();
    endfunction

    function void finish(umb_message message);
      message.done = 1;
      message.done_cycle = cycle;
      message.done_time = $realtime;
    endfunction

    function void moved(logic [127:0] bits);
      umb_command command;
      umb_message message;
      bit discard;
      bit tail_lost;

      discard = bits[73];
      tail_lost = bits[74];
      if (!by_context.exists(bits[72:32])) begin
        fail($sformatf("MOVED with the context of no command: %h", bits));
        return;
      end
      command = by_context[bits[72:32]];
      message = command.target;
      if (command.in_wait)
        fail($sformatf("%s accepted before the reset acknowledge, but answered MOVED", command.name()));
      if (command.answered)
        fail($sformatf("%s answered twice (MOVED %h)", command.name(), bits));
      command.answered = 1;
      command.response = 0;
      command.answer_cycle = cycle;
      if (!command.allowed[0])
        fail($sformatf("%s claimed its handle, expected ERROR", command.name()));
      if (message == null) begin
        fail($sformatf("MOVED for %s, which names no message", command.name()));
        return;
      end
      if (bits != moved_notice(message.handle, message.generation, message.length[15:0], command.user_context(), discard,
                               tail_lost))
        fail($sformatf("%s: MOVED notice %h has wrong fields", message.name(), bits));
      if (discard != (command.opcode() == CMD_DISCARD))
        fail($sformatf("%s: MOVED discard flag %0d for %s", message.name(), discard, command.name()));
      if (!message.announced && !lossy(message.classify_cycle))
        fail($sformatf("%s: MOVED before ARRIVED", message.name()));
      if (message.done)
        fail($sformatf("%s: a second MOVED or SPILLED", message.name()));
      if (tail_lost)
        expired(message);

      if (discard) begin
        if (message.fate != FATE_NONE)
          fail($sformatf("%s discarded, but it was already claimed", message.name()));
        else
          claim(message, FATE_DISCARD, command);
        if (message.beats_delivered != 0)
          fail($sformatf("%s discarded after %0d beats were sent", message.name(), message.beats_delivered));
        if (!message.arrival_complete && !tail_lost)
          fail($sformatf("%s: MOVED (discard) before the message's last beat arrived", message.name()));
      end else begin
        if (message.fate != FATE_MOVE || message.owner != command)
          fail($sformatf("%s: MOVED for %s, but its beats were not moved by it", message.name(), command.name()));
        if (message.beats_delivered != (tail_lost ? message.beats_received : message.total_beats()))
          fail($sformatf("%s: MOVED after %0d of %0d beats (%0d arrived)", message.name(), message.beats_delivered,
                         message.total_beats(), message.beats_received));
      end
      finish(message);
    endfunction

    function void spilled(logic [127:0] bits);
      umb_message message;
      logic [11:0] key;
      logic [127:0] expected;
      int unsigned written;

      key = {bits[15:12], bits[11:4]};
      message = null;
      if (live_by_handle.exists(key) && !live_by_handle[key].done)
        message = live_by_handle[key];
      if (message == null || message.fate != FATE_SPILL)
        foreach (messages[i])
          if (messages[i].fate == FATE_SPILL && !messages[i].done && !messages[i].lost &&
              messages[i].ring_start == bits[63:32] && (!messages[i].announced || messages[i].handle == bits[11:4]))
            message = messages[i];
      if (message == null) begin
        fail($sformatf("SPILLED for no spilled message: %h", bits));
        return;
      end
      if (!message.announced && !lossy(message.classify_cycle))
        fail($sformatf("%s: SPILLED before ARRIVED", message.name()));
      if (message.fate != FATE_SPILL) begin
        fail($sformatf("%s: SPILLED, but no beat went to the ring", message.name()));
        return;
      end
      if (message.done)
        fail($sformatf("%s: a second MOVED or SPILLED", message.name()));

      // SPILLED is made at the transfer of the last stored beat, and its length gives the bytes written. A
      // shorter length than the message's says that the rest follows as tagged beats from there on.
      written = message.beats_delivered == message.total_beats() ? message.length : message.beats_delivered * BEAT_BYTES;
      expected = spilled_notice(message.handle, message.generation, 16'(written), message.ring_start, message.source,
                                message.sequence_number);
      if (!message.announced)
        expected[15:4] = bits[15:4];
      if (bits != expected)
        fail($sformatf("%s: SPILLED notice %h has wrong fields, expected %h", message.name(), bits, expected));
      // Every stored beat was reserved before the first was read, so all of them had to fit behind the read
      // pointer of that time. The host's releases are counted when sent, which can only make the bound looser.
      if (ring_size < 32 && message.ring_start_pointer + message.beats_delivered * BEAT_BYTES -
          message.ring_read_at_start > ring_bytes())
        fail($sformatf("%s: %0d stored beats from ring pointer %h did not fit behind the read pointer %h of its first beat",
                       message.name(), message.beats_delivered, message.ring_start_pointer,
                       message.ring_read_at_start));
      if (message.tail_known && message.tail_start != message.beats_delivered)
        fail($sformatf("%s: SPILLED after %0d ring beats, but its tagged beats began at offset %0d", message.name(),
                       message.beats_delivered, message.tail_start * BEAT_BYTES));
      else if (message.beats_delivered < message.total_beats() && !message.tail_known)
        tail_begins(message);
      finish(message);
    endfunction

    function void dropped(logic [127:0] bits);
      foreach (dropped_expected[i])
        if (dropped_expected[i].notice == bits) begin
          dropped_expected.delete(i);
          return;
        end
      fail($sformatf("unexpected DROPPED: reason %0d source %0d sequence %0d offset %0d length %0d (%h)", bits[35:32],
                     bits[47:36], bits[63:48], bits[79:64], bits[31:16], bits));
    endfunction

    function void refused(logic [127:0] bits);
      umb_command command;
      int reason;

      reason = bits[35:32];
      if (!by_bits.exists(bits[99:36])) begin
        fail($sformatf("ERROR for a command never sent: %h", bits));
        return;
      end
      command = by_bits[bits[99:36]];
      if (bits[127:100] != 0 || bits[31:16] != 0 || bits[11:4] != command.bits[9:2] ||
          bits[15:12] != command.bits[13:10])
        fail($sformatf("%s: ERROR notice %h has wrong fields", command.name(), bits));
      if (command.answered)
        fail($sformatf("%s answered twice (ERROR reason %0d)", command.name(), reason));
      command.answered = 1;
      command.response = reason;
      command.answer_cycle = cycle;
      if (command.may_claim) begin
        command.may_claim = 0;
        command.target.commands_open--;
      end

      if (command.silent)
        fail($sformatf("%s refused with reason %0d, where no notice was due", command.name(), reason));
      else if (reason < 2 || reason > 6 || !command.allowed[reason])
        fail($sformatf("%s refused with reason %0d, allowed %b", command.name(), reason, command.allowed));
    endfunction

    function void tagged_arrived(logic [127:0] bits);
      foreach (tagged_expected[i])
        if (tagged_expected[i].notice == bits) begin
          tagged_expected[i].message.tag_notice_seen = 1;
          tagged_done(tagged_expected[i].message);
          tagged_expected.delete(i);
          return;
        end
      fail($sformatf("unexpected TAGGED: source %0d sequence %0d length %0d (%h)", bits[47:36], bits[63:48],
                     bits[31:16], bits));
    endfunction

    // Resets, as the bench drives them
    function void core_reset_asserted();
      core_reset_pending = 1;
      expect_reset_notice = 1;
      reset_notice_taken = 0;
      awaiting_ack = 1;
    endfunction

    // Notices still in the crossing are lost, so counter reads of before the reset can't be judged
    function void core_reset_released();
      run_spill_checks(1);
      deferred.delete();
      foreach (messages[i])
        if (messages[i].stored && (!messages[i].done || (messages[i].tail_known &&
            messages[i].beats_delivered + messages[i].tail_delivered < messages[i].total_beats())))
          messages[i].lost = 1;
      foreach (commands[i])
        if (commands[i].accepted && !commands[i].answered)
          commands[i].lost = 1;
      reset_state();
      core_reset_pending = 0;
    endfunction

    // A matcher reset flushes a RESET notice still waiting in the crossing and ends the wait for it, so the
    // notice may come again or not at all
    function void match_reset_asserted();
      match_reset_asserts.push_back(cycle);
      match_reset_since_core_reset = 1;
      if (expect_reset_notice && !core_reset_pending) begin
        expect_reset_notice = 0;
        reset_notice_optional = 1;
      end
    endfunction

    // A matcher reset that ends while the core runs also ends the wait for the reset acknowledge
    function void match_reset_released();
      match_reset_releases.push_back(cycle);
      if (!core_reset_pending)
        awaiting_ack = 0;
    endfunction

    function void settle_deferred();
      foreach (deferred[i])
        if (match_reset_asserts.size() == 0 && deferred[i].value > seen[deferred[i].counter])
          fail($sformatf("register %h read %0d, but only %0d such notices were issued", deferred[i].address,
                         deferred[i].value, seen[deferred[i].counter]));
      deferred.delete();
    endfunction

    // Work still owed by the block
    function int unsigned outstanding();
      int unsigned count;
      count = dropped_expected.size() + tagged_expected.size() + tagged_beats.size() + reads.size() +
              (run_open ? 1 : 0) + (expect_reset_notice ? 1 : 0);
      // A claim of a message still arriving is answered only after its last beat, which the bench may hold back
      foreach (commands[i])
        if (commands[i].accepted && !commands[i].answered && !commands[i].lost && !commands[i].silent &&
            !lossy(commands[i].accept_cycle) && !(commands[i].target != null && !commands[i].target.arrival_complete))
          count++;
      foreach (messages[i]) begin
        umb_message message;
        message = messages[i];
        if (!message.stored || message.lost)
          continue;
        if (message.done) begin
          count += message.tail_known && message.beats_delivered + message.tail_delivered < message.beats_received;
          continue;
        end
        if (!message.announced)
          count += !(lossy(message.classify_cycle) && (message.fate != FATE_NONE || unseen_claim(message)));
        else if (message.fate == FATE_MOVE || message.fate == FATE_SPILL)
          count += message.beats_delivered + message.tail_delivered < message.beats_received ||
                   (message.arrival_complete && !lossy(message.last_dma_cycle));
      end
      return count;
    endfunction

    function void describe_outstanding();
      int unsigned shown;
      shown = 0;
      if (expect_reset_notice)
        $display("  RESET notice not seen");
      if (run_open)
        $display("  a DMA run is open (last beat of %s)", run_message == null ? "?" : run_message.name());
      foreach (dropped_expected[i])
        if (shown < 8) begin
          shown++;
          $display("  DROPPED not seen: %h", dropped_expected[i].notice);
        end
      foreach (tagged_expected[i])
        if (shown < 12) begin
          shown++;
          $display("  TAGGED not seen: %h", tagged_expected[i].notice);
        end
      if (tagged_beats.size() > 0)
        $display("  %0d tagged beats not seen, the first of source %0d sequence %0d offset %0d", tagged_beats.size(),
                 tagged_beats[0].source, tagged_beats[0].sequence_number, tagged_beats[0].offset);
      if (ring_write != ring_read)
        $display("  ring pointers: write %h, read %h as released, %0d slots reserved and not written", ring_write,
                 ring_read, ring_reserved_unwritten());
      foreach (reads[i])
        if (shown < 16) begin
          shown++;
          $display("  read-back of %h not seen", reads[i].address);
        end
      foreach (commands[i])
        if (commands[i].accepted && !commands[i].answered && !commands[i].lost && !commands[i].silent &&
            shown < 24) begin
          shown++;
          $display("  %s not answered", commands[i].name());
        end
      foreach (messages[i]) begin
        umb_message message;
        message = messages[i];
        if (!message.stored || message.lost || message.done || shown >= 40)
          continue;
        if (!message.announced || message.fate != FATE_NONE) begin
          shown++;
          $display("  %s: announced %0d, fate %s, %0d of %0d beats in, %0d out", message.name(), message.announced,
                   message.fate.name(), message.beats_received, message.total_beats(), message.beats_delivered);
        end
      end
    endfunction

    // Final account, after the bench has stopped traffic and drained the block
    function void final_check(bit drained);
      run_spill_checks(1);
      if (spills_checked != 0)
        note($sformatf("spill order: %0d spills checked, %0d allocator wraps, %0d of them merged and %0d undecided, at most %0d epoch histories at once",
                       spills_checked, wraps_seen, wraps_merged, wraps_undecided, traces_most));
      settle_deferred();
      if (reads.size() != 0)
        fail($sformatf("%0d read-backs never came", reads.size()));
      foreach (dropped_expected[i])
        if (!lossy(dropped_expected[i].cycle))
          fail($sformatf("DROPPED never came: %h", dropped_expected[i].notice));
      foreach (tagged_expected[i])
        if (!lossy(tagged_expected[i].cycle))
          fail($sformatf("TAGGED never came: %h", tagged_expected[i].notice));
      if (tagged_beats.size() != 0)
        fail($sformatf("%0d tagged beats never left, the first of source %0d sequence %0d offset %0d",
                       tagged_beats.size(), tagged_beats[0].source, tagged_beats[0].sequence_number,
                       tagged_beats[0].offset));
      if (ring_reserved_unwritten() != 0)
        fail($sformatf("%0d ring slots reserved and never written", ring_reserved_unwritten()));
      if (run_open)
        fail("the DMA stream ends inside a run");
      if (expect_reset_notice)
        fail("no RESET notice after the core reset");

      foreach (messages[i]) begin
        umb_message message;
        message = messages[i];
        if (!message.stored || message.lost)
          continue;
        if (!message.announced &&
            !(lossy(message.classify_cycle) && (message.fate != FATE_NONE || unseen_claim(message))))
          fail($sformatf("%s never announced", message.name()));
        if (message.fate == FATE_NONE) begin
          if (drained && !unseen_claim(message))
            fail($sformatf("%s still stored after the drain", message.name()));
          continue;
        end
        if (message.fate != FATE_DISCARD && message.beats_delivered + message.tail_delivered != message.beats_received)
          fail($sformatf("%s: %0d beats arrived, %0d left", message.name(), message.beats_received,
                         message.beats_delivered + message.tail_delivered));
        if (message.arrival_complete && !message.done &&
            !lossy(message.fate == FATE_DISCARD ? message.arrival_cycle : message.last_dma_cycle))
          fail($sformatf("%s: no MOVED or SPILLED", message.name()));
      end

      foreach (commands[i]) begin
        umb_command command;
        command = commands[i];
        if (!command.accepted || command.lost)
          continue;
        if (command.silent)
          continue;
        if (!command.answered) begin
          if (!lossy(command.accept_cycle))
            fail($sformatf("%s never answered", command.name()));
          continue;
        end
        if (command.target == null || command.in_wait)
          continue;
        check_outcome(command);
        if (command.response == 0) begin
          if (command.target.owner != command)
            fail($sformatf("%s answered MOVED, but %s was claimed elsewhere", command.name(), command.target.name()));
        end else if (!command.directed) begin
          if (command.target.fate == FATE_NONE || command.target.owner == command)
            fail($sformatf("%s refused with reason %0d, but %s was never claimed elsewhere", command.name(),
                           command.response, command.target.name()));
          else if (drain_seen && command.target.fate == FATE_SPILL && command.target.claim_cycle >= drain_cycle &&
                   command.answer_cycle < drain_cycle)
            fail($sformatf("%s refused with reason %0d, but %s stayed stored until the drain", command.name(),
                           command.response, command.target.name()));
        end
      end
    endfunction

    // Once a core cycle, after the bench has counted it
    function void core_cycle();
      if (core_reset_pending) begin
        release_pending = 1;
        return;
      end
      if (release_pending) begin
        release_pending = 0;
        release_cycle = cycle;
        pick_occupant_clear();
      end
      if (claimed_arriving.size() != 0)
        watch_tails();
    endfunction

    // Lost tails: a move or discard that claims a message still arriving opens its entry to USER or DROP. The
    // entry expires at the prescaler's second tick from the later of the last beat classified and that kind
    // write, a beat or write in a tick's own cycle counting before the tick. Its handle is then freed and MOVED
    // follows with bit 74 set. A packet that comes later finds no entry and leaves tagged, with no notice.
    function void watch_claim(umb_message message);
      if (message.arrival_complete)
        return;
      if (!message.claim_seen) begin
        message.claim_seen = 1;
        message.claim_accept_first = cycle;
      end
      message.claim_accept_last = cycle;
      if (!message.claim_watched) begin
        message.claim_watched = 1;
        claimed_arriving.push_back(message);
      end
    endfunction

    function bit tail_claimed(umb_message message);
      return message.stored && !message.lost && !message.done && !message.arrival_complete && !message.is_tagged &&
             message.claim_seen && message.fate != FATE_SPILL &&
             (message.fate == FATE_MOVE || message.commands_open != 0);
    endfunction

    function longint unsigned tick_from(longint unsigned event_cycle, longint unsigned phase);
      longint unsigned tick;
      tick = phase + TICK_CYCLES;
      if (event_cycle > tick)
        tick += (event_cycle - tick + TICK_CYCLES - 1) / TICK_CYCLES * TICK_CYCLES;
      return tick;
    endfunction

    // Earliest and latest cycle of the expiry. A move opens USER once its stored beats are in egress, which the
    // last DMA beat bounds; a discard opens DROP once they have been read, within DISCARD_LAG of its command.
    function void expiry_bounds(umb_message message, output longint unsigned earliest, output longint unsigned latest);
      longint unsigned open_low;
      longint unsigned open_high;
      longint unsigned event_low;
      longint unsigned event_high;
      longint unsigned tick;
      if (message.fate == FATE_MOVE && message.owner != null) begin
        open_low = message.owner.accept_cycle;
        open_high = message.last_dma_cycle + OPEN_LAG;
        if (message.owner.accept_cycle + DISCARD_LAG > open_high)
          open_high = message.owner.accept_cycle + DISCARD_LAG;
      end else begin
        open_low = message.claim_accept_first;
        open_high = message.claim_accept_last + DISCARD_LAG;
      end
      event_low = open_low > message.last_beat_cycle ? open_low : message.last_beat_cycle;
      event_high = open_high > message.last_beat_cycle + BEAT_LAG ? open_high : message.last_beat_cycle + BEAT_LAG;
      earliest = NEVER;
      latest = 0;
      for (longint unsigned phase = release_cycle; phase <= release_cycle + TICK_PHASE_MAX; phase++) begin
        tick = tick_from(event_low, phase) + TICK_CYCLES;
        if (tick < earliest)
          earliest = tick;
        tick = tick_from(event_high, phase) + TICK_CYCLES;
        if (tick > latest)
          latest = tick;
      end
    endfunction

    function void release_entry(umb_message message);
      logic [27:0] key;
      key = {message.sequence_number, message.source};
      if (!message.entry_released && cam.exists(key) && cam[key].message == message)
        cam.delete(key);
      message.entry_released = 1;
    endfunction

    // The entry of a claimed message still arriving, as a packet that starts now finds it. Where the ports do
    // not tell whether the entry has expired, the outcome is not judged and the bench is at fault.
    function void settle_tail_entry(umb_message message, bit for_packet);
      longint unsigned earliest;
      longint unsigned latest;
      if (!tail_claimed(message))
        return;
      expiry_bounds(message, earliest, latest);
      if (cycle > latest)
        release_entry(message);
      else if (cycle + BEAT_LAG >= earliest && for_packet)
        fail($sformatf("bench fault: a packet of %s starts at core cycle %0d, inside its expiry window %0d to %0d",
                       message.name(), cycle, earliest, latest));
    endfunction

    function void settle_tail_entries();
      int unsigned open;
      longint unsigned earliest;
      longint unsigned latest;
      open = 0;
      foreach (claimed_arriving[i])
        if (tail_claimed(claimed_arriving[i])) begin
          settle_tail_entry(claimed_arriving[i], 0);
          expiry_bounds(claimed_arriving[i], earliest, latest);
          open += !claimed_arriving[i].entry_released && cycle + BEAT_LAG >= earliest;
        end
      if (open != 0 && cam.num() >= CAM_ENTRIES)
        fail($sformatf("bench fault: a first beat at core cycle %0d meets a full CAM with %0d entries inside their expiry windows",
                       cycle, open));
    endfunction

    function void watch_tails();
      umb_message kept[$];
      longint unsigned earliest;
      longint unsigned latest;
      foreach (claimed_arriving[i]) begin
        umb_message message;
        message = claimed_arriving[i];
        if (!message.stored || message.lost || message.done || message.arrival_complete || message.is_tagged ||
            message.fate == FATE_SPILL) begin
          message.claim_watched = 0;
          continue;
        end
        kept.push_back(message);
        if (!tail_claimed(message))
          continue;
        expiry_bounds(message, earliest, latest);
        if (cycle > latest)
          release_entry(message);
        // The release waits for every beat queued for dma_* ahead of it and for a notice slot, so each cycle of
        // the window in which either output holds a transfer back may delay the MOVED by one
        if (cycle >= earliest && outputs_stalled)
          message.expiry_held++;
        // A forwarded beat that dma_tready holds in egress keeps the MOVED back until it has left. Its transfer
        // then moves the window out, since a move's last DMA beat bounds the opening.
        if (cycle > latest + EXPIRY_NOTICE_LAG + message.expiry_held && !message.expiry_overdue &&
            !(message.fate == FATE_MOVE && message.beats_delivered < message.beats_received)) begin
          message.expiry_overdue = 1;
          fail($sformatf("%s: no MOVED with the tail-lost bit by core cycle %0d, its entry due to expire from %0d to %0d (last beat at %0d, claimed by a command accepted at %0d)",
                         message.name(), cycle, earliest, latest, message.last_beat_cycle, message.claim_accept_first));
        end
      end
      claimed_arriving = kept;
    endfunction

    // MOVED with the tail-lost bit
    function void expired(umb_message message);
      longint unsigned earliest;
      longint unsigned latest;
      if (message.arrival_complete)
        fail($sformatf("%s: MOVED with the tail-lost bit, but its last beat arrived at core cycle %0d", message.name(),
                       message.arrival_cycle));
      else if (!tail_claimed(message))
        fail($sformatf("%s: MOVED with the tail-lost bit, but no claim of it while arriving is known", message.name()));
      else begin
        expiry_bounds(message, earliest, latest);
        if (cycle < earliest)
          fail($sformatf("%s: MOVED with the tail-lost bit at core cycle %0d, but its entry may expire only from %0d (last beat at %0d, claim accepted at %0d)",
                         message.name(), cycle, earliest, message.last_beat_cycle, message.claim_accept_first));
        else if (cycle > latest + EXPIRY_NOTICE_LAG + message.expiry_held)
          fail($sformatf("%s: MOVED with the tail-lost bit at core cycle %0d, but its entry was due to expire by %0d (outputs stalled for %0d cycles of the window)",
                         message.name(), cycle, latest, message.expiry_held));
      end
      release_entry(message);
      message.tail_lost = 1;
      tails_lost++;
    endfunction

    // Command outcome table, for a move or discard that names its message's handle, generation and head. A
    // refusal needs another claim of the message, ERROR 2 needs the message gone from its handle by the answer,
    // and ERROR 4 a newer message on the same handle, allocated before the answer.
    function void check_outcome(umb_command command);
      umb_message message;
      message = command.target;
      if (message.lost || command.response == 0 || command.response > ERROR_STALE ||
          (command.opcode() != CMD_MOVE && command.opcode() != CMD_DISCARD))
        return;
      if (message.fate == FATE_NONE || message.owner == command) begin
        fail($sformatf("%s refused with reason %0d, but no other claim ever took %s", command.name(), command.response,
                       message.name()));
        return;
      end
      if (command.response == ERROR_NOT_STORED && message.beats_delivered != 0 &&
          message.first_dma_cycle > command.answer_cycle + FREE_SLACK)
        fail($sformatf("%s refused with reason 2 at core cycle %0d, but %s left its handle only from core cycle %0d",
                       command.name(), command.answer_cycle, message.name(), message.first_dma_cycle));
      if (command.response == ERROR_STALE && !newer_on_handle(message, command.answer_cycle))
        fail($sformatf("%s refused with reason 4 at core cycle %0d, but no newer message took handle %0d from %s before then",
                       command.name(), command.answer_cycle, message.handle, message.name()));
    endfunction

    function bit newer_on_handle(umb_message message, longint unsigned by_cycle);
      foreach (messages[i])
        if (messages[i] != message && messages[i].stored && handle_known(messages[i]) &&
            handle_of(messages[i]) == int'(message.handle) && messages[i].classify_cycle > message.classify_cycle &&
            messages[i].classify_cycle < by_cycle)
          return 1;
      return 0;
    endfunction

    // Allocator pick order, in allocation order as the handles become known. The pick for an allocation is made
    // no earlier than the allocation PICK_AHEAD before it, so every handle whose last message was finished
    // PICK_MARGIN cycles before that was free for the pick. Above the previous pick, no such handle may lie below
    // the one taken; a wrap needs none above the previous pick and none below the one taken.
    function void pick_occupant_clear();
      pick_next = 0;
      foreach (pick_occupant[h])
        pick_occupant[h] = -1;
    endfunction

    function bit surely_free(int handle, longint unsigned floor_cycle);
      umb_message occupant;
      if (pick_occupant[handle] < 0)
        return 1;
      occupant = allocated[pick_occupant[handle]];
      return occupant.done && occupant.done_cycle + PICK_MARGIN <= floor_cycle;
    endfunction

    function void check_picks();
      while (pick_next < allocated.size() && handle_known(allocated[pick_next]) && !allocated[pick_next].lost) begin
        umb_message message;
        longint unsigned floor_cycle;
        int previous;
        int taken;
        int lowest;
        int lowest_above;
        message = allocated[pick_next];
        taken = handle_of(message);
        previous = pick_next == 0 ? HANDLES - 1 : handle_of(allocated[pick_next - 1]);
        floor_cycle = pick_next >= PICK_AHEAD ? allocated[pick_next - PICK_AHEAD].classify_cycle : 0;
        lowest = -1;
        lowest_above = -1;
        for (int h = 0; h < HANDLES; h++)
          if (h != previous && surely_free(h, floor_cycle)) begin
            if (lowest < 0)
              lowest = h;
            if (h > previous && lowest_above < 0)
              lowest_above = h;
          end
        if (taken > previous && lowest_above >= 0 && lowest_above < taken)
          fail($sformatf("%s took handle %0d after handle %0d, while handle %0d above that was free",
                         message.name(), taken, previous, lowest_above));
        else if (taken <= previous && lowest_above >= 0)
          fail($sformatf("%s took handle %0d, a wrap from handle %0d, while handle %0d above that was free",
                         message.name(), taken, previous, lowest_above));
        else if (taken <= previous && lowest >= 0 && lowest < taken)
          fail($sformatf("%s took handle %0d in a wrap from handle %0d, while the lower handle %0d was free",
                         message.name(), taken, previous, lowest));
        pick_occupant[taken] = pick_next;
        pick_next++;
        picks_checked++;
      end
    endfunction

  endclass

endpackage
