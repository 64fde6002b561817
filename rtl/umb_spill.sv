// Spill engine: while an occupancy threshold is passed, or the drain bit is set,
// it takes the oldest stored message and sends it to the overflow ring. The
// oldest message belongs to the oldest allocator epoch that still has a stored
// message, and within an epoch handles were allocated in handle order (except
// after a wrap that the allocator merged into its newest epoch), so the engine
// searches that epoch from handle 0, 16 handles per cycle.
// The handle is claimed like a move (the mover wins a tie) and a message still
// arriving is closed at once, ring space is reserved for the stored beats, and
// these are then read exactly as the mover does, with each beat's ring offset.
// The closed CAM entry is removed with the free, so the rest of the message
// leaves as tagged beats. The engine also keeps the ring's write and read
// pointers, which tagged beats from classify and the host's ring releases move
// as well.
module umb_spill
  import umb_pkg::*;
(
  input  logic          clk,
  input  logic          rst_n,

  // Configuration and ring pointers
  input  logic          spill_enable,
  input  logic          drain,
  input  logic [9:0]    chunk_threshold,
  input  logic [8:0]    handle_threshold,
  input  logic [31:0]   ring_offset_mask,
  input  logic          ring_reset,
  output logic [31:0]   ring_pointer,
  output logic [31:0]   ring_read,

  // Ring space for tagged beats, and ring releases from the mover
  output logic          ring_space_one,
  output logic          ring_space_two,
  input  logic          ring_tag,
  input  logic          ring_release_valid,
  input  ring_beat_t    ring_release_pointer,
  output logic          ring_release_done,
  output logic          ring_release_accepted,

  // Occupancy
  input  logic [9:0]    used_chunks,
  input  logic [8:0]    used_handles,

  // Handle states and claims
  input  handle_state_t handle_state [HANDLES],
  input  logic [3:0]    handle_epoch [HANDLES],
  input  logic [3:0]    last_epoch,
  input  logic [15:0]   epoch_stored,
  output logic          searching,
  output logic [3:0]    search_epoch,
  output logic          claim_valid,
  output handle_t       claim_handle,
  input  logic          claim_done,
  input  logic          claim_won,
  output logic          free_valid,
  output handle_t       free_handle,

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

  // Close and removal
  output logic          close_valid,
  output handle_t       close_handle,
  input  logic          close_grant,
  input  logic          close_done,
  input  logic          close_arriving,
  input  beat_t         close_stored,
  input  logic [3:0]    close_entry,
  output logic          remove_valid,
  output logic [3:0]    remove_entry,

  // Reads
  output logic          read_valid,
  output read_request_t read,
  input  logic          read_ready,
  input  logic          stored_done,

  output message_t      message
);

  typedef enum logic [3:0] {
    IDLE,
    SEARCH,
    CLAIM_WAIT,
    FETCH,
    FETCH_WAIT,
    CLOSE_WAIT,
    RESERVE,
    WALK,
    FINISH
  } phase_t;

  phase_t        phase;
  logic          wanted;
  logic [1:0]    settle;
  logic [3:0]    oldest;
  logic          oldest_valid;
  logic [3:0]    search_step;
  logic [3:0]    search_group;
  logic [15:0]   search_bits;
  handle_t       handle;
  // verilator lint_off UNUSEDSIGNAL
  umt_word_t     word;
  // verilator lint_on UNUSEDSIGNAL
  logic [31:0]   ring_beat;
  logic          arriving;
  logic [3:0]    entry;
  beat_t         final_index;
  beat_t         stored_index;
  beat_t         walk_beat;
  chunk_t        walk_chunk;
  chunk_t        walk_next;
  logic          walk_next_valid;

  // Trigger. After a message the occupancy needs two cycles to show its
  // free, so the engine waits that long before it looks at the trigger again.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wanted <= 1'b0;
    end else begin
      wanted <= (spill_enable && ((used_chunks > chunk_threshold)
                                  || ({1'b0, used_handles} > {1'b0, handle_threshold})))
             || (drain && (used_handles != 9'd0));
    end
  end

  // Oldest epoch with a stored message: the one after the last allocation's
  // epoch comes first, so the flags are rotated to start there and searched
  // for their first set bit
  logic [3:0]    oldest_start;
  logic [31:0]   epoch_doubled;
  logic [15:0]   epoch_rotated;

  assign oldest_start = last_epoch + 4'd1;
  assign epoch_doubled = {epoch_stored, epoch_stored};
  assign epoch_rotated = epoch_doubled[{1'b0, oldest_start} +: 16];
  assign oldest = oldest_start + first_set16(epoch_rotated);
  assign oldest_valid = (epoch_stored != 16'd0);

  // One group of the search
  assign search_group = search_step;

  // The search reads one stored flag per handle, not the two state bits,
  // and selects the group through a one-hot AND-OR, which maps to fewer
  // cells than a mux on the group number
  logic [HANDLES-1:0] handle_stored;
  logic [15:0]        group_select;

  always_comb begin
    logic       stored;
    logic [3:0] epoch;
    group_select = '0;
    group_select[search_group] = 1'b1;
    for (int h = 0; h < HANDLES; h++) begin
      handle_stored[h] = (handle_state[h] == HANDLE_STORED);
    end
    for (int j = 0; j < 16; j++) begin
      stored = 1'b0;
      epoch = '0;
      for (int g = 0; g < 16; g++) begin
        stored = stored | (handle_stored[16 * g + j] && group_select[g]);
        epoch = epoch | (handle_epoch[16 * g + j] & {4{group_select[g]}});
      end
      search_bits[j] = stored && (epoch == search_epoch);
    end
  end

  // ---------------------------------------------------------------------------
  // Overflow ring. The pointers and the space in use count beats. ring_tag
  // comes from a register in classify and marks a tagged beat issued in the
  // cycle before. That beat enters write_pointer and ring_used only now, so
  // every reader adds it back in and sees the same values as if it had been
  // counted at once.
  //
  // The space flags are registered. They leave out a tagged beat issued in
  // this cycle, so classify takes ring_space_two while ring_tag is high and
  // ring_space_one otherwise. The spill engine's reservation waits two
  // cycles in RESERVE first: both flags are already low then, and the tagged
  // beat that they may still have let through is in ring_tag or ring_used.

  ring_beat_t    write_pointer;
  ring_beat_t    read_pointer;
  ring_beat_t    ring_used;
  ring_beat_t    size_mask;
  ring_beat_t    used_base;
  ring_beat_t    used_known;
  logic          fits;
  logic [1:0]    reserve_wait;
  logic          grant;
  logic          release_check;
  ring_beat_t    release_target;
  ring_beat_t    release_delta;
  logic          release_apply;
  logic          release_fits;

  // The RING_SIZE write holds classification in the cycle of the ring reset
  // and the one before, so no tagged beat is in flight across the reset. A
  // reservation waits out the reset's cycle, in which it would still take
  // the old pointer and mask.
  assign size_mask = ring_offset_mask[31:6];
  assign ring_pointer = {write_pointer + ring_beat_t'(ring_tag), 6'd0};
  assign ring_read = {read_pointer, 6'd0};
  assign grant = (phase == RESERVE) && (reserve_wait == 2'd0) && fits && !ring_reset;
  assign release_fits = ring_tag ? (release_delta <= ring_used + 26'd1) : (release_delta <= ring_used);

  always_comb begin
    used_base = ring_used;
    if (grant) begin
      used_base = used_base + ring_beat_t'(stored_index) + 26'd1;
    end
    if (release_apply) begin
      used_base = used_base - release_delta;
    end
    used_known = used_base + ring_beat_t'(ring_tag);
  end

  always_ff @(posedge clk) begin
    fits <= ((ring_used + ring_beat_t'(stored_index) + ring_beat_t'(ring_tag)) & ~size_mask) == '0;
  end

  // The space flags are low in RESERVE, so they can leave out a reservation
  // granted now, and the tagged beat only picks between sums formed without
  // it. Both keep the adders off the paths from stored_index and ring_tag.
  ring_beat_t    used_released;
  logic [2:0]    released_fits;

  assign used_released = release_apply ? (ring_used - release_delta) : ring_used;
  assign released_fits[0] = (used_released & ~size_mask) == '0;
  assign released_fits[1] = ((used_released + 26'd1) & ~size_mask) == '0;
  assign released_fits[2] = ((used_released + 26'd2) & ~size_mask) == '0;

  always_ff @(posedge clk) begin
    if (!rst_n || ring_reset) begin
      write_pointer <= '0;
      read_pointer <= '0;
      ring_used <= '0;
      release_apply <= 1'b0;
    end else begin
      if (grant) begin
        write_pointer <= write_pointer + ring_beat_t'(stored_index) + 26'd1;
      end else if (ring_tag) begin
        write_pointer <= write_pointer + 26'd1;
      end
      ring_used <= used_known;
      release_apply <= release_check && release_fits;
      if (release_check && release_fits) begin
        read_pointer <= release_target;
      end
    end
  end

  // After a ring reset the ring is empty and no tagged beat is in flight, so
  // classify reads ring_space_one, which is then high unless the engine
  // reserves
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ring_space_one <= 1'b1;
      ring_space_two <= 1'b1;
    end else begin
      ring_space_one <= (ring_reset || (ring_tag ? released_fits[1] : released_fits[0])) && (phase != RESERVE);
      ring_space_two <= (ring_reset || (ring_tag ? released_fits[2] : released_fits[1])) && (phase != RESERVE);
    end
  end

  // Release: the distance to the new pointer, then the check against the
  // space in use, then the update
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      release_check <= 1'b0;
      ring_release_done <= 1'b0;
    end else begin
      release_check <= ring_release_valid;
      ring_release_done <= release_check;
    end
  end

  always_ff @(posedge clk) begin
    if (ring_release_valid) begin
      release_target <= ring_release_pointer;
      release_delta <= ring_release_pointer - read_pointer;
    end
    if (release_check) begin
      ring_release_accepted <= release_fits;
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

  always_ff @(posedge clk) begin
    if (checks_armed && rst_n) begin
      assert (!(grant && ring_tag))
        else $error("tagged beat reserved while the spill engine reserves");
    end
  end

  // ---------------------------------------------------------------------------
  // Walk

  // Walk
  logic          walk_enter;
  chunk_t        walk_use_chunk;
  logic          walk_load;
  read_request_t walk_request;

  assign walk_enter = (walk_beat[1:0] == 2'd0) && (walk_beat != '0);
  assign walk_use_chunk = walk_enter ? walk_next : walk_chunk;
  assign walk_load = (phase == WALK) && !(walk_enter && !walk_next_valid)
                  && (!read_valid || read_ready);

  always_comb begin
    walk_request = '0;
    walk_request.bank = walk_use_chunk[1:0];
    walk_request.row = {walk_use_chunk[8:2], walk_beat[1:0]};
    walk_request.beat = walk_beat;
    walk_request.ring_offset = ring_beat;
    walk_request.final_beat = (walk_beat == final_index);
    walk_request.stored_last = (walk_beat == stored_index);
    walk_request.run_last = walk_request.stored_last;
    walk_request.chunk_last = (walk_beat[1:0] == 2'd3) || walk_request.stored_last;
  end

  // Control
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase <= IDLE;
      claim_valid <= 1'b0;
      umt_request <= 1'b0;
      close_valid <= 1'b0;
      remove_valid <= 1'b0;
      free_valid <= 1'b0;
      link_request <= 1'b0;
      read_valid <= 1'b0;
      walk_next_valid <= 1'b0;
      settle <= '0;
    end else begin
      claim_valid <= 1'b0;
      if (settle != 2'd0) begin
        settle <= settle - 2'd1;
      end
      remove_valid <= 1'b0;
      free_valid <= 1'b0;
      if (umt_grant) begin
        umt_request <= 1'b0;
      end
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
      if (read_valid && read_ready) begin
        read_valid <= 1'b0;
      end

      case (phase)
        // A walk can end with a link read still outstanding, and its word
        // must be back before the next walk clears walk_next_valid
        IDLE: begin
          if (wanted && (settle == 2'd0) && oldest_valid && !link_request) begin
            search_epoch <= oldest;
            search_step <= '0;
            phase <= SEARCH;
          end
        end

        SEARCH: begin
          if (search_bits != 16'd0) begin
            handle <= {search_group, first_set16(search_bits)};
            claim_valid <= 1'b1;
            claim_handle <= {search_group, first_set16(search_bits)};
            phase <= CLAIM_WAIT;
          end else if (search_step == 4'd15) begin
            phase <= IDLE;
          end else begin
            search_step <= search_step + 4'd1;
          end
        end

        // A lost claim means the mover took the handle: look again
        CLAIM_WAIT: begin
          if (claim_done) begin
            if (claim_won) begin
              umt_request <= 1'b1;
              umt_handle <= handle;
              phase <= FETCH;
            end else begin
              phase <= IDLE;
            end
          end
        end

        FETCH: begin
          if (umt_grant) begin
            phase <= FETCH_WAIT;
          end
        end

        FETCH_WAIT: begin
          if (umt_return) begin
            word <= umt_word;
            final_index <= beat_t'((umt_word.length - 16'd1) >> 6);
            close_valid <= 1'b1;
            close_handle <= handle;
            phase <= CLOSE_WAIT;
          end
        end

        // A message still arriving is closed before its space is reserved,
        // so that no space waits for a beat that has not been accepted
        CLOSE_WAIT: begin
          if (close_done) begin
            arriving <= close_arriving;
            entry <= close_entry;
            stored_index <= close_arriving ? (close_stored - 10'd1) : final_index;
            reserve_wait <= 2'd2;
            phase <= RESERVE;
          end
        end

        // The claimed message waits here for its ring space
        RESERVE: begin
          if (reserve_wait != 2'd0) begin
            reserve_wait <= reserve_wait - 2'd1;
          end
          if (grant) begin
            ring_beat <= ring_pointer & ring_offset_mask;
            walk_chunk <= word.head;
            walk_beat <= '0;
            walk_next_valid <= 1'b0;
            link_request <= 1'b1;
            link_chunk <= word.head;
            phase <= WALK;
          end
        end

        WALK: begin
          if (walk_load) begin
            read_valid <= 1'b1;
            read <= walk_request;
            walk_beat <= walk_beat + 10'd1;
            ring_beat <= (ring_beat + 32'd64) & ring_offset_mask;
            if (walk_enter) begin
              walk_chunk <= walk_next;
              walk_next_valid <= 1'b0;
              link_request <= 1'b1;
              link_chunk <= walk_next;
            end
            if (walk_request.stored_last) begin
              phase <= FINISH;
            end
          end
        end

        FINISH: begin
          if (stored_done) begin
            free_valid <= 1'b1;
            free_handle <= handle;
            remove_valid <= arriving;
            remove_entry <= entry;
            settle <= 2'd3;
            phase <= IDLE;
          end
        end

        default: phase <= IDLE;
      endcase
    end
  end

  assign searching = (phase == SEARCH) || (phase == CLAIM_WAIT);

  always_comb begin
    message = '0;
    message.kind = DMA_RING;
    message.length = word.length;
    message.handle = handle;
    message.generation = word.generation;
    message.source = word.source;
    message.sequence_number = word.sequence_number;
  end

endmodule
