// Classify: redirect CAM, handle allocation and handle states, and the store,
// hold, forward and drop decision for every beat. The CAM is compared against
// the ingress head and the result registered with the beat (stage L), with a
// bypass for the entry that L itself changes in that cycle. Stage L decides
// and issues one beat per cycle into the write bus register W, which drives
// the banks and, for forwarded beats and configuration read-back, egress.
// Every message longer than one beat takes a CAM entry at its first beat,
// because a packet's end is not known until its last beat. A message that
// finds the CAM full, and any later packet without an entry, is forwarded to
// the overflow ring as tagged beats, each reserving its 64 bytes of ring. A
// USER or DROP entry that sees no beat between two prescaler ticks expires,
// and is released as its last beat would release it, once egress has sent
// the forwarded beats that were issued before it.
module umb_classify
  import umb_pkg::*;
(
  input  logic          clk,
  input  logic          rst_n,
  input  logic          scan_en,

  // Ingress head
  input  logic          beat_valid,
  output logic          beat_ready,
  output logic          expiry_hold,
  input  logic [511:0]  beat_data,
  input  logic          beat_last,
  input  in_user_t      beat_user,
  input  logic          beat_first,
  input  logic          beat_config,
  input  logic          beat_bad_type,
  input  logic          beat_bad_length,
  input  logic          beat_message_last,
  input  logic          beat_multi,

  // Write bus
  output logic [3:0]    wr_valid,
  output logic [8:0]    wr_addr,
  output logic [511:0]  wr_data,
  input  logic [3:0]    wr_credit,
  output logic          fwd_valid,
  input  logic          fwd_ready,
  output dma_user_t     fwd_user,
  output logic          expiry_mark,
  input  logic          expiry_mark_clear,

  // Chunk allocator
  output logic [3:0]    bank_ready,
  input  logic          alloc_valid,
  input  chunk_t        alloc_chunk,
  output logic          alloc_take,

  // Table writes
  input  logic [1:0]    link_write_ready,
  output logic          link_write_valid,
  output chunk_t        link_write_chunk,
  output link_t         link_write_word,
  input  logic          umt_write_ready,
  output logic          umt_write_valid,
  output handle_t       umt_write_handle,
  output logic [63:0]   umt_write_match,
  output umt_word_t     umt_write_word,
  output logic          expiry_umt_request,
  output handle_t       expiry_umt_handle,
  input  logic          expiry_umt_grant,
  input  logic          expiry_umt_return,
  input  logic [15:0]   expiry_umt_length,

  // Notices
  output logic          notice_valid,
  input  logic          notice_ready,
  output notice_t       notice,
  output logic          stored_pulse,
  output handle_t       stored_handle,
  output logic          dropped_pulse,

  // Configuration access
  output logic          cfg_valid,
  output logic          cfg_write,
  output logic [15:0]   cfg_address,
  output logic [31:0]   cfg_write_data,
  input  logic [31:0]   cfg_read_data,
  input  logic [31:0]   ring_offset_mask,

  // Ring space for tagged beats
  input  logic          ring_space_one,
  input  logic          ring_space_two,
  input  logic [31:0]   ring_pointer,
  output logic          ring_tag,

  // Handle states
  output handle_state_t handle_state [HANDLES],
  output logic [3:0]    handle_epoch [HANDLES],
  output logic [3:0]    last_epoch,
  output logic [15:0]   epoch_stored,
  input  logic          spill_searching,
  input  logic [3:0]    spill_search_epoch,
  output logic [8:0]    used_handles,
  output logic [4:0]    busy_entries,
  input  logic          mover_claim_valid,
  input  handle_t       mover_claim_handle,
  input  logic          mover_claim_take,
  input  logic [3:0]    mover_claim_epoch,
  output logic          mover_claim_done,
  output handle_state_t mover_claim_state,
  input  logic          spill_claim_valid,
  input  handle_t       spill_claim_handle,
  output logic          spill_claim_done,
  output logic          spill_claim_won,
  input  logic          mover_free_valid,
  input  handle_t       mover_free_handle,
  input  logic          spill_free_valid,
  input  handle_t       spill_free_handle,

  // Close and open
  input  logic          mover_close_valid,
  input  handle_t       mover_close_handle,
  output logic          mover_close_grant,
  output logic          mover_close_done,
  input  logic          spill_close_valid,
  input  handle_t       spill_close_handle,
  output logic          spill_close_grant,
  output logic          spill_close_done,
  output logic          close_arriving,
  output beat_t         close_stored,
  output logic [3:0]    close_entry,
  input  logic          mover_open_valid,
  input  logic [3:0]    mover_open_entry,
  input  logic          mover_open_discard,
  input  logic [40:0]   mover_open_context,
  input  logic          spill_remove_valid,
  input  logic [3:0]    spill_remove_entry
);

  // One-hot of a 4-bit field, zero when not valid
  function automatic logic [15:0] decode16(input logic valid, input logic [3:0] value);
    decode16 = '0;
    decode16[value] = valid;
  endfunction

  function automatic logic [3:0] encode16(input logic [15:0] onehot);
    encode16 = 4'd0;
    for (int i = 0; i < 16; i++) begin
      if (onehot[i]) begin
        encode16 = encode16 | 4'(i);
      end
    end
  endfunction

  // ---------------------------------------------------------------------------
  // CAM entries

  logic [15:0]   entry_valid;
  cam_kind_t     entry_kind [CAM_ENTRIES];
  logic [27:0]   entry_key [CAM_ENTRIES];
  handle_t       entry_handle [CAM_ENTRIES];
  generation_t   entry_generation [CAM_ENTRIES];
  chunk_t        entry_tail [CAM_ENTRIES];
  beat_t         entry_next [CAM_ENTRIES];
  logic [40:0]   entry_destination [CAM_ENTRIES];
  logic          entry_discard [CAM_ENTRIES];
  logic [15:0]   entry_recent;
  logic          recent_clear;

  // Expiry sweep
  logic          sweeping;
  logic          sweep_done;
  logic          tick;
  logic [15:0]   expiring;
  logic          expiry_any;
  logic [3:0]    expiry_entry;
  logic [15:0]   expiry_select;
  logic          expiry_fire;

  // ---------------------------------------------------------------------------
  // Stage L registers

  logic          l_valid;
  logic [511:0]  l_data;
  // verilator lint_off UNUSEDSIGNAL
  in_user_t      l_user;
  // verilator lint_on UNUSEDSIGNAL
  logic          l_last;
  logic          l_first;
  logic          l_config;
  logic          l_bad_type;
  logic          l_bad_length;
  logic          l_message_last;
  logic          l_multi;
  logic [15:0]   l_hit;
  logic [15:0]   l_order;
  logic          l_active;
  logic          l_drop;
  logic [15:0]   l_follow;
  logic [15:0]   l_use;
  logic          l_use_free;
  logic          l_hit_any;
  logic          l_order_ok;
  logic          l_load;
  logic          l_clock;

  // Packet state
  logic          packet_active;
  logic          packet_drop;
  logic          packet_tag;
  logic [15:0]   packet_entry;

  // Packet state that the beat entering L will see
  logic          next_changes;
  logic          next_active;
  logic          next_drop;
  logic [15:0]   next_entry;

  // Issue decision and its registered effects
  logic          go;
  logic          ring_ready;
  logic          new_go;
  logic          store_go;
  logic          chunk_go;
  logic          settled;
  logic [1:0]    recent_issue;
  logic          allocated;
  handle_t       allocated_handle;
  generation_t   allocated_generation;
  logic [3:0]    allocated_epoch;
  logic [15:0]   touch_entry;
  logic          touch_removes;

  // ---------------------------------------------------------------------------
  // Lookup on the ingress head

  logic [27:0]   head_key;
  beat_t         head_beat;
  logic          head_key_same;
  logic          head_order_same;
  logic [15:0]   head_hit;
  logic [15:0]   head_order;

  assign head_key = {beat_user.source, beat_user.sequence_number};
  assign head_beat = beat_user.offset[15:6];
  assign head_key_same = (head_key == {l_user.source, l_user.sequence_number});
  assign head_order_same = (head_beat == (l_user.offset[15:6] + 10'd1));

  always_comb begin
    for (int e = 0; e < CAM_ENTRIES; e++) begin
      if (l_valid && touch_entry[e]) begin
        head_hit[e] = head_key_same && !touch_removes;
        head_order[e] = head_order_same;
      end else begin
        head_hit[e] = entry_valid[e] && (entry_key[e] == head_key);
        head_order[e] = (entry_next[e] == head_beat);
      end
    end
  end

  assign beat_ready = !l_valid || go;
  assign l_load = beat_valid && beat_ready;

  // L's gate opens on the offer alone, and a beat that is not taken is held
  // by a select on these flops, so the issue decision has the whole cycle to
  // reach them rather than the part left ahead of a gate's early clock.
  // Synthesis leaves this select as a mux (the top's clock-gate exclusions).
  umb_clock_gate u_l_gate (
    .clk         (clk),
    .enable      (beat_valid),
    .test_enable (scan_en),
    .gated_clk   (l_clock)
  );

  always_ff @(posedge l_clock) begin
    if (beat_ready) begin
      l_data <= beat_data;
      l_user <= beat_user;
      l_last <= beat_last;
      l_first <= beat_first;
      l_config <= beat_config;
      l_bad_type <= beat_bad_type;
      l_bad_length <= beat_bad_length;
      l_message_last <= beat_message_last;
      l_multi <= beat_multi;
      l_active <= next_active;
      l_drop <= next_drop;
      l_use_free <= !next_active && beat_first && beat_multi;
      l_order <= head_order;
    end
  end

  // A spill removes the entry of a message whose beat may already wait in
  // L with a hit, so the hit is cleared there too. An expiry shares the
  // decoder and waits for a cycle without a spill removal.
  logic [15:0]   remove_mask;

  assign remove_mask = decode16(spill_remove_valid || expiry_fire,
                                spill_remove_valid ? spill_remove_entry : expiry_entry);

  always_ff @(posedge clk) begin
    l_hit <= (l_load ? head_hit : l_hit) & ~remove_mask;
  end

  // The entries that L's beat follows and uses, and the lookup's two
  // results, are registered in the same way. A packet's own entry is not
  // cleared by a removal, which tags the packet instead. They load on
  // beat_ready rather than l_load, which leaves only L's gate and the
  // ingress pop on l_load, and whatever they take without a beat is never
  // read, since L is then empty.
  logic          hold_active;
  logic [15:0]   follow_mask;

  assign hold_active = beat_ready ? next_active : l_active;
  assign follow_mask = hold_active ? 16'hffff : ~remove_mask;

  always_ff @(posedge clk) begin
    if (beat_ready) begin
      l_follow <= (next_active ? next_entry : head_hit) & follow_mask;
      l_use <= (next_active ? next_entry : (beat_first ? 16'd0 : head_hit)) & follow_mask;
    end else begin
      l_follow <= l_follow & follow_mask;
      l_use <= l_use & follow_mask;
    end
    l_hit_any <= (((beat_ready ? head_hit : l_hit) & ~remove_mask) != 16'd0);
    l_order_ok <= (((beat_ready ? (head_hit & head_order) : (l_hit & l_order)) & ~remove_mask) != 16'd0);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      l_valid <= 1'b0;
    end else if (beat_ready) begin
      l_valid <= beat_valid;
    end
  end

  // Generation of each handle's next message: zero after reset, one more
  // after every use, which is the specification's advance at each free
  generation_t   handle_generation [HANDLES];

  // ---------------------------------------------------------------------------
  // Handle prefetch. The scanner picks free handles in rising order from the
  // last one it picked, and wraps to the lowest free handle, starting a new
  // epoch, only when nothing is free above its last pick, so within one epoch
  // handles are allocated in handle order, and the spill engine finds the
  // oldest message from its epoch and handle (a wrap into an epoch still in
  // use is merged, see below). A handle's generation counts its own
  // allocations, so a reused handle always differs from its last message.
  //
  // In every cycle, the queue full or not, the scanner copies the free flags
  // of one group and picks from that copy in the next cycle. The group is
  // the last pick's own while it may hold a free handle above that pick,
  // else the first group above with a free handle by the registered group
  // summary, else the lowest one as a wrap. A pick therefore rests on free
  // flags at most two cycles old, and a wrap needs no cycle of its own.

  logic          prefetch_valid [2];
  handle_t       prefetch_handle [2];
  logic [3:0]    prefetch_epoch [2];
  logic [1:0]    prefetch_count;
  logic          prefetch_read;
  logic          prefetch_write;
  logic          prefetch_pop;
  logic          prefetch_push;
  logic [3:0]    scan_group;
  logic [15:0]   scan_bits;
  logic          scan_away;
  logic          scan_wrapping;
  logic [3:0]    scan_epoch;
  logic [3:0]    push_epoch;
  logic [3:0]    picked_group;
  logic [3:0]    picked_index;
  logic [15:0]   scan_remaining;
  logic [3:0]    scan_pick;
  logic          scan_enable;
  logic          handle_take;
  logic [255:0]  free_handles;
  logic [15:0]   group_free;
  logic [15:0]   group_ahead;
  logic [3:0]    first_ahead;
  logic [3:0]    first_any;
  logic [3:0]    next_group;
  logic [3:0]    next_index;
  logic [15:0]   next_above;
  logic          above_freed;
  logic [3:0]    above_index;
  logic          away_freed;
  logic [3:0]    away_index;
  logic          scan_stay;
  logic          scan_wrap;
  logic [3:0]    load_group;
  logic [15:0]   load_mask;
  logic [15:0]   load_bits;

  // The copy holds only handles that are still free, so the queue's room is
  // the scanner's only gate
  assign scan_enable = (prefetch_count != 2'd2);
  assign scan_pick = first_set16(scan_bits);
  assign prefetch_push = scan_enable && (scan_bits != 16'd0);
  assign prefetch_pop = handle_take;

  // A picked handle leaves the free set a cycle after its pick and stays
  // picked until its allocation stores it
  always_comb begin
    for (int h = 0; h < HANDLES; h++) begin
      free_handles[h] = (handle_state[h] == HANDLE_FREE);
    end
  end

  always_ff @(posedge clk) begin
    for (int g = 0; g < 16; g++) begin
      group_free[g] <= |free_handles[16*g +: 16];
    end
  end

  // Last pick as it stands after this cycle
  always_comb begin
    next_group = prefetch_push ? scan_group : picked_group;
    next_index = prefetch_push ? scan_pick : picked_index;
    next_above = ~((16'd2 << next_index) - 16'd1);
    for (int g = 0; g < 16; g++) begin
      group_ahead[g] = group_free[g] && (4'(g) > next_group);
    end
    first_ahead = first_set16(group_ahead);
    first_any = first_set16(group_free);
    scan_remaining = scan_bits;
    if (prefetch_push) begin
      scan_remaining[scan_pick] = 1'b0;
    end
  end

  // The copy covers the last pick's group only while it is that group's
  // own, or in the cycle that picks from it. Frees that the copy cannot show
  // yet are caught from the free ports, and count only if they lie above
  // this cycle's pick. A free above the last pick no longer counts once the
  // pick moves to another group. With no group free, the scanner stays on
  // its own group, so that a handle freed then is never taken as a wrap.
  logic          scan_moves;
  logic          above_open;
  logic          away_open;

  assign scan_moves = prefetch_push && scan_away;
  assign above_open = above_freed && (above_index > next_index) && !(scan_moves && (scan_group != picked_group));
  assign away_open = scan_moves && away_freed && (away_index > next_index);
  assign scan_stay = ((!scan_away || prefetch_push) && (scan_remaining != 16'd0)) || above_open || away_open
                  || (group_free == 16'd0);
  assign scan_wrap = !scan_stay && (group_ahead == 16'd0);

  // A wrap into the last pick's group takes only the handles up to that
  // pick. The pick of this cycle still reads as free, so it is masked too.
  always_comb begin
    if (scan_stay) begin
      load_group = next_group;
      load_mask = next_above;
    end else if (!scan_wrap) begin
      load_group = first_ahead;
      load_mask = '1;
    end else begin
      load_group = first_any;
      if (first_any != next_group) begin
        load_mask = '1;
      end else begin
        load_mask = ~next_above & ~decode16(prefetch_push, scan_pick);
      end
    end
    load_bits = free_handles[16*load_group +: 16] & load_mask;
  end

  // A wrap never starts an epoch that still has a stored message, since the
  // epoch number would then stand for two ages. Nor does it start the epoch
  // that the spill engine is searching, whose count may have just reached
  // zero. Such a wrap stays in the current epoch instead: the wrapped handles
  // join the newest epoch, whose messages the spill engine then takes in
  // handle order rather than in exact allocation order. The allocator never
  // waits for the spill engine, which runs on its thresholds alone. The
  // choice is made at the wrap's first pick.
  logic          wrap_merged;
  assign wrap_merged = epoch_stored[4'(scan_epoch + 4'd1)]
                    || (spill_searching && (spill_search_epoch == 4'(scan_epoch + 4'd1)));
  assign push_epoch = (scan_wrapping && !wrap_merged) ? (scan_epoch + 4'd1) : scan_epoch;

  // After reset the last pick stands at handle 255, so the first pick wraps
  // to handle 0 and opens epoch 0
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      scan_bits <= '0;
      scan_away <= 1'b1;
      scan_wrapping <= 1'b0;
      picked_group <= 4'd15;
      picked_index <= 4'd15;
      scan_epoch <= 4'd15;
    end else begin
      scan_bits <= load_bits;
      scan_away <= !scan_stay;
      scan_wrapping <= scan_wrap;
      if (prefetch_push) begin
        picked_group <= scan_group;
        picked_index <= scan_pick;
        scan_epoch <= push_epoch;
      end
    end
  end

  always_ff @(posedge clk) begin
    scan_group <= load_group;
  end

  // Two-entry queue of free handles
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      prefetch_valid[0] <= 1'b0;
      prefetch_valid[1] <= 1'b0;
      prefetch_count <= '0;
      prefetch_read <= 1'b0;
      prefetch_write <= 1'b0;
    end else begin
      if (prefetch_push) begin
        prefetch_valid[prefetch_write] <= 1'b1;
        prefetch_write <= !prefetch_write;
      end
      if (prefetch_pop) begin
        prefetch_valid[prefetch_read] <= 1'b0;
        prefetch_read <= !prefetch_read;
      end
      prefetch_count <= prefetch_count + 2'(prefetch_push) - 2'(prefetch_pop);
    end
  end

  always_ff @(posedge clk) begin
    if (prefetch_push) begin
      prefetch_handle[prefetch_write] <= {scan_group, scan_pick};
      prefetch_epoch[prefetch_write] <= push_epoch;
    end
  end

  handle_t       new_handle;
  generation_t   new_generation;
  logic [3:0]    new_epoch;
  logic          handle_available;

  assign handle_available = prefetch_valid[prefetch_read];
  assign new_handle = prefetch_handle[prefetch_read];

  // The generation is read as two one-hot AND-ORs, by group and by handle
  // within it, which map to fewer cells than a 256-way mux
  always_comb begin
    logic [15:0]  group_select;
    logic [15:0]  handle_select;
    generation_t  by_low [16];
    group_select = decode16(1'b1, new_handle[7:4]);
    handle_select = decode16(1'b1, new_handle[3:0]);
    new_generation = '0;
    for (int l = 0; l < 16; l++) begin
      by_low[l] = '0;
      for (int g = 0; g < 16; g++) begin
        by_low[l] = by_low[l] | (handle_generation[16 * g + l] & {4{group_select[g]}});
      end
      new_generation = new_generation | (by_low[l] & {4{handle_select[l]}});
    end
  end
  assign new_epoch = prefetch_epoch[prefetch_read];

  // ---------------------------------------------------------------------------
  // Write credits

  logic [CREDIT_BITS-1:0] credit [BANKS];
  logic [3:0]    credit_return;
  logic [3:0]    credit_spend;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_return <= '0;
    end else begin
      credit_return <= wr_credit;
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

  for (genvar b = 0; b < BANKS; b++) begin : gen_credit
    logic [CREDIT_BITS-1:0] credit_next;

    assign credit_next = credit[b] + CREDIT_BITS'(credit_return[b]) - CREDIT_BITS'(credit_spend[b]);

    // The ready flag is registered beside the count, which keeps the
    // count's compare off the issue decision
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        credit[b] <= CREDIT_BITS'(WQ_DEPTH);
        bank_ready[b] <= 1'b1;
      end else begin
        credit[b] <= credit_next;
        bank_ready[b] <= (credit_next != '0);
      end
    end

    always_ff @(posedge clk) begin
      if (checks_armed && rst_n) begin
        assert (!(credit_spend[b] && (credit[b] == '0)))
          else $error("write to bank %0d without a credit", b);
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Decision

  typedef enum logic [2:0] {
    ACT_NONE,
    ACT_NEW,
    ACT_STORE,
    ACT_FORWARD,
    ACT_DISCARD,
    ACT_DROP,
    ACT_TAG,
    ACT_CONFIG
  } action_t;

  action_t       action;
  logic [3:0]    drop_reason;
  logic          drop_notice;
  logic          tag_notice;
  logic [15:0]   use_entry;
  logic          hit_any;
  logic          order_ok;
  logic          cam_full;
  logic [15:0]   free_entry;
  beat_t         l_beat;
  logic          need_chunk;
  chunk_t        store_chunk;
  logic [1:0]    store_bank;
  logic          w_free;
  logic          resources;
  logic [7:0]    config_opcode;
  logic          config_read;
  logic          config_bad;
  logic          config_written;

  // Fields of the entry that the beat follows
  cam_kind_t     use_kind;
  handle_t       use_handle;
  generation_t   use_generation;
  chunk_t        use_tail;
  logic [40:0]   use_destination;
  logic          use_discard;

  // The issue decision reads the kind, the discard flag and the tail bank's
  // credit through its own small select, apart from the wide field select
  // that only feeds data, so that it does not wait for that select's fanout
  logic [15:0]   follow_entry;
  logic [15:0]   tail_credit;
  logic          follow_discard;
  logic          tail_ready;

  assign follow_entry = l_follow;

  always_comb begin
    use_kind = '0;
    follow_discard = 1'b0;
    tail_ready = 1'b0;
    for (int e = 0; e < CAM_ENTRIES; e++) begin
      tail_credit[e] = bank_ready[entry_tail[e][1:0]];
      if (follow_entry[e]) begin
        use_kind = use_kind | entry_kind[e];
        follow_discard = follow_discard | entry_discard[e];
        tail_ready = tail_ready | tail_credit[e];
      end
    end
  end

  // The wide field select takes the registered entry alone, without the
  // candidate of a first beat, so that the candidate's flops stay off the
  // forward descriptor. Only a store, a forward or a discard reads these
  // fields, and none of them comes from a first beat. While L is empty, all
  // but the tail select the entry that a sweep expires.
  logic [15:0]   field_select;

  assign field_select = l_valid ? l_use : expiry_select;

  always_comb begin
    use_handle = '0;
    use_generation = '0;
    use_tail = '0;
    use_destination = '0;
    use_discard = 1'b0;
    for (int e = 0; e < CAM_ENTRIES; e++) begin
      if (l_use[e]) begin
        use_tail = use_tail | entry_tail[e];
      end
      if (field_select[e]) begin
        use_handle = use_handle | entry_handle[e];
        use_generation = use_generation | entry_generation[e];
        use_destination = use_destination | entry_destination[e];
        use_discard = use_discard | entry_discard[e];
      end
    end
  end

  assign l_beat = l_user.offset[15:6];
  assign hit_any = l_hit_any;
  assign order_ok = l_order_ok;
  // The next entry to allocate is held in a register and replaced by another
  // free entry once it is taken, so the search never sits behind the issue
  // decision. An entry freed while the CAM is full is offered a cycle later.
  logic [15:0]   free_others;
  logic          candidate_ok;

  assign free_others = ~entry_valid & ~free_entry;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      free_entry <= '0;
      candidate_ok <= 1'b0;
    end else if (!candidate_ok || (new_go && l_multi)) begin
      free_entry <= '0;
      free_entry[first_set16(free_others)] <= (free_others != 16'd0);
      candidate_ok <= (free_others != 16'd0);
    end
  end

  assign cam_full = !candidate_ok;

  // The allocation gates rely on the candidate never being valid
  always_ff @(posedge clk) begin
    if (checks_armed && rst_n) begin
      assert ((free_entry & entry_valid) == 16'd0)
        else $error("candidate CAM entry %0d is valid", encode16(free_entry));
    end
  end

  assign config_opcode = l_data[7:0];
  assign config_read = (config_opcode == CONFIG_READ);
  assign config_bad = (config_opcode != CONFIG_READ) && (config_opcode != CONFIG_WRITE);
  assign w_free = !fwd_valid || fwd_ready;

  // A chunk's link write waits while an engine reads either link macro, which
  // keeps the macro's parity off the issue decision
  logic          link_ready;

  assign link_ready = (link_write_ready == 2'b11);

  // Entry that the beat follows. A first beat of several takes the
  // candidate as it stands when the beat issues.
  assign use_entry = l_use | (free_entry & {16{l_use_free}});

  always_ff @(posedge clk) begin
    if (checks_armed && rst_n && l_valid) begin
      assert ((l_active == packet_active)
              && (!packet_active || ((l_drop == packet_drop) && (l_follow == packet_entry)
                                     && (l_use == packet_entry) && !l_use_free))
              && (packet_active || ((l_follow == l_hit) && (l_hit_any == (l_hit != 16'd0))
                                    && (l_order_ok == ((l_hit & l_order) != 16'd0))
                                    && (l_use == (l_first ? 16'd0 : l_hit)))))
        else $error("packet state registered in L differs from the packet's");
      assert (!(((action == ACT_STORE) || (action == ACT_FORWARD) || (action == ACT_DISCARD)) && l_use_free))
        else $error("first beat stores or forwards through an existing entry");
    end
  end

  // Action of the beat in stage L
  always_comb begin
    logic tag_start;
    action = ACT_NONE;
    drop_reason = '0;
    drop_notice = 1'b0;
    tag_notice = 1'b0;
    tag_start = 1'b0;
    if (l_config) begin
      action = ACT_CONFIG;
      drop_reason = DROP_CONFIG;
      drop_notice = config_bad;
    end else if (l_active) begin
      if (l_drop) begin
        action = ACT_DROP;
      end else if (packet_tag) begin
        action = ACT_TAG;
      end
    end else begin
      drop_notice = 1'b1;
      if (l_bad_type) begin
        drop_reason = DROP_TYPE;
      end else if (l_bad_length) begin
        drop_reason = DROP_LENGTH;
      end else if (l_first) begin
        if (hit_any) begin
          drop_reason = DROP_DUPLICATE;
        end else begin
          drop_notice = 1'b0;
          tag_notice = l_multi && cam_full;
          tag_start = tag_notice;
        end
      end else if (!hit_any) begin
        drop_notice = 1'b0;
        tag_start = 1'b1;
      end else if (!order_ok) begin
        drop_reason = DROP_ORDER;
      end else begin
        drop_notice = 1'b0;
      end
      if (drop_notice) begin
        action = ACT_DROP;
      end else if (tag_start) begin
        action = ACT_TAG;
      end else if (l_first) begin
        action = ACT_NEW;
      end
    end
    if (action == ACT_NONE) begin
      case (use_kind)
        KIND_STORE: action = ACT_STORE;
        KIND_USER: action = follow_discard ? ACT_DISCARD : ACT_FORWARD;
        default: action = ACT_NONE;
      endcase
    end
  end

  // Chunk and bank of a stored beat
  assign need_chunk = (action == ACT_NEW) || (l_beat[1:0] == 2'd0);
  assign store_chunk = need_chunk ? alloc_chunk : use_tail;
  assign store_bank = store_chunk[1:0];

  // The spill engine's space flags leave out the tagged beat that ring_tag
  // still holds, so that beat takes the first of two free beats
  assign ring_ready = ring_tag ? ring_space_two : ring_space_one;

  // Resources of the action
  always_comb begin
    resources = 1'b0;
    case (action)
      ACT_NEW: resources = handle_available && alloc_valid && umt_write_ready
                        && link_ready && notice_ready && w_free;
      ACT_STORE: resources = w_free && (need_chunk ? (alloc_valid && link_ready)
                                                   : tail_ready);
      ACT_FORWARD: resources = w_free;
      ACT_DISCARD: resources = !l_message_last || notice_ready;
      ACT_DROP: resources = !drop_notice || notice_ready;
      ACT_TAG: resources = w_free && ring_ready && (!tag_notice || notice_ready);
      ACT_CONFIG: resources = config_bad ? notice_ready : (config_read ? (w_free && settled) : config_written);
      default: resources = 1'b0;
    endcase
  end

  assign go = l_valid && resources;

  // Counters and occupancy show an issued beat two cycles later, so a register
  // read waits until no data beat or dropped configuration beat has issued in
  // the last two cycles
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      recent_issue <= '0;
    end else begin
      recent_issue <= {recent_issue[0], go && (!l_config || config_bad)};
    end
  end

  assign settled = (recent_issue == 2'd0);

  // Entry that this beat appends to, allocates or forwards through
  always_comb begin
    touch_entry = '0;
    if ((action == ACT_NEW) || (action == ACT_STORE) || (action == ACT_FORWARD)
        || (action == ACT_DISCARD)) begin
      touch_entry = use_entry;
    end
  end

  assign touch_removes = l_message_last;

  // Packet state
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      packet_active <= 1'b0;
      packet_drop <= 1'b0;
      packet_tag <= 1'b0;
      packet_entry <= '0;
    end else begin
      if (go && !l_config) begin
        packet_active <= !l_last;
        if (!packet_active) begin
          packet_drop <= (action == ACT_DROP);
          packet_tag <= (action == ACT_TAG);
          packet_entry <= use_entry;
        end
      end

      // A packet that stalls part-way on HOLD is tagged from its next beat
      // once a spill removes its entry
      if (packet_active && ((packet_entry & remove_mask) != 16'd0)) begin
        packet_tag <= 1'b1;
      end
    end
  end

  // Packet state for the beat that enters L. A beat enters only when L is
  // empty or its beat issues, and the packet's activity, drop flag and entry
  // change only when L's beat issues, so the values that the new beat will
  // see are known without the issue decision. L registers them with the
  // entry that the beat follows and the lookup's two results, which keeps
  // the packet state and the lookup's reductions off the decision and the
  // wide selects. The tag flag stays live, since a removal can set it.

  assign next_changes = l_valid && !l_config && !packet_active;
  assign next_active = (l_valid && !l_config) ? !l_last : packet_active;
  assign next_drop = next_changes ? (action == ACT_DROP) : packet_drop;
  assign next_entry = next_changes ? use_entry : packet_entry;

  // ---------------------------------------------------------------------------
  // Allocation and table writes


  assign new_go = go && (action == ACT_NEW);
  assign store_go = go && ((action == ACT_NEW) || (action == ACT_STORE));
  assign chunk_go = store_go && need_chunk;
  assign alloc_take = chunk_go;
  assign handle_take = new_go;

  always_comb begin
    credit_spend = '0;
    if (store_go) begin
      credit_spend[store_bank] = 1'b1;
    end
  end

  // A new chunk completes the previous one; a new message writes its head
  chunk_t        link_chunk_next;
  link_t         link_word_next;
  umt_word_t     umt_word_next;

  always_comb begin
    link_word_next = '0;
    if (action == ACT_NEW) begin
      link_chunk_next = alloc_chunk;
      link_word_next.head = 1'b1;
      link_word_next.owner = new_handle;
      link_word_next.generation = new_generation;
      if (l_user.length <= 16'd256) begin
        link_word_next.last = 1'b1;
        link_word_next.count = l_user.length[8:0];
      end else begin
        link_word_next.count = 9'd256;
      end
    end else begin
      link_chunk_next = use_tail;
      link_word_next.next = alloc_chunk;
      link_word_next.head = (l_beat == 10'd4);
      link_word_next.owner = use_handle;
      link_word_next.generation = use_generation;
      link_word_next.count = 9'd256;
    end
  end

  always_comb begin
    umt_word_next = '0;
    umt_word_next.epoch = new_epoch;
    umt_word_next.generation = new_generation;
    umt_word_next.head = alloc_chunk;
    umt_word_next.length = l_user.length;
    umt_word_next.sequence_number = l_user.sequence_number;
    umt_word_next.source = l_user.source;
  end

  // The table writes and the allocation take effect a cycle after the issue,
  // so that the issue decision only drives single flops. Data registers load
  // in every cycle and count only with their valid.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      link_write_valid <= 1'b0;
      umt_write_valid <= 1'b0;
      allocated <= 1'b0;
      ring_tag <= 1'b0;
    end else begin
      link_write_valid <= chunk_go;
      umt_write_valid <= new_go;
      allocated <= new_go;
      ring_tag <= go && (action == ACT_TAG);
    end
  end

  // The flops that synthesis may use have only an inverted output, so the
  // registers that drive macro and partition pins hold their value inverted
  // and drive the pins without an inverter per bit
  link_t         link_word_inverted;
  logic [63:0]   umt_match_inverted;
  umt_word_t     umt_word_inverted;

  always_ff @(posedge clk) begin
    link_write_chunk <= link_chunk_next;
    link_word_inverted <= ~link_word_next;
    umt_write_handle <= new_handle;
    umt_match_inverted <= ~l_user.match;
    umt_word_inverted <= ~umt_word_next;
    allocated_handle <= new_handle;
    allocated_generation <= new_generation;
    allocated_epoch <= new_epoch;
  end

  assign link_write_word = ~link_word_inverted;
  assign umt_write_match = ~umt_match_inverted;
  assign umt_write_word = ~umt_word_inverted;
  assign stored_pulse = allocated;
  assign stored_handle = allocated_handle;

  // ---------------------------------------------------------------------------
  // Notices

  // An expiry sends its MOVED through the discard's branch, with the length
  // from the UMT and the tail-lost bit. It comes only while L is empty, so
  // no notice of a beat meets it.
  action_t       notice_action;

  assign notice_action = expiry_fire ? ACT_DISCARD : action;

  always_comb begin
    notice = '0;
    notice_valid = 1'b0;
    notice.length = expiry_fire ? expiry_umt_length : l_user.length;
    if (notice_action == ACT_NEW) begin
      notice_valid = go;
      notice.notice_type = NOTICE_ARRIVED;
      notice.handle = new_handle;
      notice.generation = new_generation;
      notice.body[8:0] = alloc_chunk;
      notice.body[20:9] = l_user.source;
      notice.body[95:32] = l_user.match;
    end else if (notice_action == ACT_TAG) begin
      notice_valid = go && tag_notice;
      notice.notice_type = NOTICE_TAGGED;
      notice.body[15:4] = l_user.source;
      notice.body[31:16] = l_user.sequence_number;
      notice.body[95:32] = l_user.match;
    end else if (notice_action == ACT_DISCARD) begin
      notice_valid = (go && l_message_last) || expiry_fire;
      notice.notice_type = NOTICE_MOVED;
      notice.handle = use_handle;
      notice.generation = use_generation;
      notice.body[40:0] = use_destination;
      notice.body[41] = use_discard;
      notice.body[42] = expiry_fire;
    end else begin
      notice_valid = go && drop_notice;
      notice.notice_type = NOTICE_DROPPED;
      notice.body[3:0] = drop_reason;
      notice.body[15:4] = l_user.source;
      notice.body[31:16] = l_user.sequence_number;
      notice.body[47:32] = l_user.offset;
    end
  end

  // DROPPED is counted at its issue, in ingress order, as a stored message is
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dropped_pulse <= 1'b0;
    end else begin
      dropped_pulse <= go && drop_notice;
    end
  end

  // ---------------------------------------------------------------------------
  // Configuration access

  // A write acts in its first cycle in L and issues in the next. The spill
  // engine's ring pointers and the ring mask take it a cycle after it acts,
  // so the beat behind it is classified only once they hold the new values.
  // The registers act only on writes, so cfg_valid need not wait for a
  // read's issue.
  assign cfg_valid = l_valid && l_config && !config_bad && !config_written;
  assign cfg_write = !config_read;
  assign cfg_address = l_data[31:16];
  assign cfg_write_data = l_data[63:32];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      config_written <= 1'b0;
    end else begin
      config_written <= cfg_valid && cfg_write;
    end
  end

  // ---------------------------------------------------------------------------
  // Write bus register W

  logic          w_load;
  logic          w_clock;
  logic          forward_go;
  dma_user_t     forward_user;
  logic [511:0]  w_data_next;

  assign forward_go = go && ((action == ACT_FORWARD) || (action == ACT_TAG)
                             || ((action == ACT_CONFIG) && config_read && !config_bad));
  // W loads whenever it is free to, and its valids say whether it holds a beat
  assign w_load = l_valid && w_free;

  always_comb begin
    forward_user = '0;
    w_data_next = l_data;
    if (l_config) begin
      forward_user.kind = DMA_CONFIG;
      w_data_next = '0;
      w_data_next[31:0] = cfg_read_data;
      w_data_next[47:32] = l_data[31:16];
    end else if (action == ACT_TAG) begin
      forward_user.kind = DMA_TAGGED;
      forward_user.destination = {9'd0, ring_pointer & ring_offset_mask};
      forward_user.offset = l_user.offset;
      forward_user.length = l_user.length;
      forward_user.source = l_user.source;
      forward_user.sequence_number = l_user.sequence_number;
      forward_user.final_beat = l_message_last;
    end else begin
      forward_user.kind = DMA_USER;
      forward_user.destination = use_destination;
      forward_user.offset = l_user.offset;
      forward_user.length = l_user.length;
      forward_user.handle = use_handle;
      forward_user.generation = use_generation;
      forward_user.source = l_user.source;
      forward_user.sequence_number = l_user.sequence_number;
      forward_user.final_beat = l_message_last;
    end
  end

  umb_clock_gate u_w_gate (
    .clk         (clk),
    .enable      (w_load),
    .test_enable (scan_en),
    .gated_clk   (w_clock)
  );

  // Held inverted, like the table write registers, for the partition pins
  logic [511:0]  wr_data_inverted;
  logic [8:0]    wr_addr_inverted;

  always_ff @(posedge w_clock) begin
    wr_data_inverted <= ~w_data_next;
    wr_addr_inverted <= ~{store_chunk[8:2], l_beat[1:0]};
    fwd_user <= forward_user;
  end

  assign wr_data = ~wr_data_inverted;
  assign wr_addr = ~wr_addr_inverted;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wr_valid <= '0;
      fwd_valid <= 1'b0;
    end else begin
      wr_valid <= credit_spend;
      if (forward_go) begin
        fwd_valid <= 1'b1;
      end else if (fwd_ready) begin
        fwd_valid <= 1'b0;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // CAM updates

  logic          close_take;
  handle_t       close_handle;
  logic [15:0]   close_match;
  logic [15:0]   close_match_held;
  logic          close_for_mover;
  logic          close_for_spill;

  assign mover_close_grant = mover_close_valid;
  assign spill_close_grant = spill_close_valid && !mover_close_valid;
  assign close_take = mover_close_valid || spill_close_valid;
  assign close_handle = mover_close_valid ? mover_close_handle : spill_close_handle;

  always_comb begin
    for (int e = 0; e < CAM_ENTRIES; e++) begin
      close_match[e] = close_take && entry_valid[e] && (entry_kind[e] == KIND_STORE)
                    && (entry_handle[e] == close_handle);
    end
  end

  // Only the mover opens entries, and every entry loads one shared value
  logic [40:0]   open_destination;
  logic          open_discard;

  assign open_destination = mover_open_context;
  assign open_discard = mover_open_discard;

  for (genvar e = 0; e < CAM_ENTRIES; e++) begin : gen_entry
    logic allocate;
    logic append;
    logic new_chunk;

    assign allocate = new_go && use_entry[e];
    assign append = go && touch_entry[e] && (action != ACT_NEW);
    assign new_chunk = chunk_go && (action == ACT_STORE);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        entry_valid[e] <= 1'b0;
      end else if (allocate) begin
        entry_valid[e] <= 1'b1;
      end else if ((append && l_message_last) || remove_mask[e]) begin
        entry_valid[e] <= 1'b0;
      end
    end

    // Fields written once per message or once per open sit on gated clocks
    logic        opens;
    logic        allocate_clock;
    logic        open_clock;
    logic [27:0] key;
    handle_t     owner;
    generation_t generation;
    logic [40:0] destination;
    logic        discard;

    assign opens = mover_open_valid && (mover_open_entry == 4'(e));

    // The candidate entry loads the new message's fields in every cycle, so
    // that the issue decision stays off this gate. The candidate is never
    // valid, and it is replaced in the cycle that allocates it, so its last
    // load is the allocating beat's.
    umb_clock_gate u_allocate_gate (
      .clk         (clk),
      .enable      (free_entry[e]),
      .test_enable (scan_en),
      .gated_clk   (allocate_clock)
    );

    umb_clock_gate u_open_gate (
      .clk         (clk),
      .enable      (opens),
      .test_enable (scan_en),
      .gated_clk   (open_clock)
    );

    always_ff @(posedge allocate_clock) begin
      key <= {l_user.source, l_user.sequence_number};
      owner <= new_handle;
      generation <= new_generation;
    end

    always_ff @(posedge open_clock) begin
      destination <= open_destination;
      discard <= open_discard;
    end

    assign entry_key[e] = key;
    assign entry_handle[e] = owner;
    assign entry_generation[e] = generation;
    assign entry_destination[e] = destination;
    assign entry_discard[e] = discard;

    always_ff @(posedge clk) begin
      if (allocate) begin
        entry_kind[e] <= KIND_STORE;
        entry_tail[e] <= alloc_chunk;
        entry_next[e] <= 10'd1;
      end else begin
        if (append) begin
          entry_next[e] <= l_beat + 10'd1;
          if (new_chunk) begin
            entry_tail[e] <= alloc_chunk;
          end
        end
        if (close_match[e]) begin
          entry_kind[e] <= KIND_HOLD;
        end
        if (opens) begin
          entry_kind[e] <= KIND_USER;
        end
      end
    end

    // Recent flag: a beat that appends to or goes through the entry, or an
    // open. STORE and HOLD never expire, and the open sets the flag again,
    // so the kind writes of an allocation or a close are left out. The end
    // of a sweep clears only the flags set before its tick: one set in the
    // tick's cycle or during the sweep is also held in a second flag and
    // survives the clear, since a tick skipped in a long sweep lets the next
    // tick follow the sweep's end at once.
    logic        late_recent;

    always_ff @(posedge clk) begin
      late_recent <= (sweeping || tick) && !sweep_done && (late_recent || append || opens);
    end

    always_ff @(posedge clk) begin
      entry_recent[e] <= (entry_recent[e] && !recent_clear) || late_recent || append || opens;
    end

    assign expiring[e] = entry_valid[e] && (entry_kind[e] == KIND_USER) && !entry_recent[e];
  end

  // Close response, one cycle after the close: no beat is stored after HOLD
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      close_for_mover <= 1'b0;
      close_for_spill <= 1'b0;
    end else begin
      close_for_mover <= mover_close_grant;
      close_for_spill <= spill_close_grant;
    end
  end

  always_ff @(posedge clk) begin
    if (close_take) begin
      close_match_held <= close_match;
    end
  end

  assign mover_close_done = close_for_mover;
  assign spill_close_done = close_for_spill;
  assign close_arriving = ((close_match_held & entry_valid) != 16'd0);
  assign close_entry = encode16(close_match_held);

  always_comb begin
    close_stored = '0;
    for (int e = 0; e < CAM_ENTRIES; e++) begin
      if (close_match_held[e]) begin
        close_stored = close_stored | entry_next[e];
      end
    end
  end

  // Busy entries
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy_entries <= '0;
    end else begin
      busy_entries <= 5'($countones(entry_valid));
    end
  end

  // ---------------------------------------------------------------------------
  // Expiry

  // Prescaler, a tick in every 32,768th cycle from the end of reset. It is
  // a 15-bit LFSR with the all-zero state added, which runs through every
  // state in fewer cells than an incrementer. The tick is registered from
  // the state before the last one (0x6000, then 0x4000 and 0).
  logic [14:0]   prescaler;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      prescaler <= '0;
      tick <= 1'b0;
    end else begin
      prescaler <= {prescaler[13:0], prescaler[14] ^ prescaler[13] ^ (prescaler[13:0] == 14'd0)};
      tick <= (prescaler == 15'h6000);
    end
  end

  // A tick that finds a USER or DROP entry with its flag clear starts a
  // sweep, which holds ingress from the next cycle. The hold is a register,
  // to keep the flags' reduction off L's gate. A beat that enters L by then
  // is classified first and counts as after the tick. With L empty, the
  // sweep then releases the expiring entries one at a time through the
  // field select, the notice path and the tail free of a last beat. The
  // flags set before the tick clear when the sweep ends, or at once at a
  // tick with nothing to expire.
  logic          expiry_reading;
  logic          expiry_start;
  logic          mark_passed;

  assign expiry_any = (expiring != 16'd0);
  assign expiry_entry = first_set16(expiring);
  assign expiry_select = decode16(expiry_any, expiry_entry);
  assign expiry_start = sweeping && expiry_any && !l_valid && !expiry_reading && (mark_passed || use_discard);
  assign sweep_done = sweeping && !expiry_any && !l_valid && !expiry_reading;
  assign recent_clear = (tick && !sweeping && !expiry_any) || sweep_done;
  assign expiry_hold = sweeping;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sweeping <= 1'b0;
    end else if (tick && expiry_any) begin
      sweeping <= 1'b1;
    end else if (sweep_done) begin
      sweeping <= 1'b0;
    end
  end

  // A moved message's last forwarded beats may still wait for dma_tready in
  // W or in egress, and its MOVED must not pass them. So once L and W are
  // empty, the sweep marks the stream in egress, and a move's expiry waits
  // until the beats ahead of the mark have left. A discard has no DMA beats.
  logic          mark_sent;

  assign expiry_mark = sweeping && !mark_sent && !l_valid && !fwd_valid;
  assign mark_passed = mark_sent && expiry_mark_clear;

  always_ff @(posedge clk) begin
    mark_sent <= sweeping && !sweep_done && (mark_sent || expiry_mark);
  end

  // Each expiry reads the message's length from UMT word B. A read that
  // returns while the notice queue is full, or in a cycle with a spill
  // removal, is made again.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      expiry_umt_request <= 1'b0;
      expiry_reading <= 1'b0;
    end else if (expiry_start) begin
      expiry_umt_request <= 1'b1;
      expiry_reading <= 1'b1;
    end else begin
      if (expiry_umt_grant) begin
        expiry_umt_request <= 1'b0;
      end
      if (expiry_umt_return) begin
        expiry_reading <= 1'b0;
      end
    end
  end

  assign expiry_fire = expiry_umt_return && notice_ready && !spill_remove_valid;

  always_ff @(posedge clk) begin
    if (checks_armed && rst_n) begin
      assert (!(expiry_fire && l_valid))
        else $error("CAM entry %0d expires with a beat in L", expiry_entry);
    end
  end

  // ---------------------------------------------------------------------------
  // Handle states, claims and frees

  // Each handle port is decoded once into two 16-bit halves
  logic [15:0]   pick_high;
  logic [15:0]   pick_low;
  logic [15:0]   set_high;
  logic [15:0]   set_low;
  logic [15:0]   mover_claim_upper;
  logic [15:0]   mover_claim_lower;
  logic [15:0]   spill_claim_upper;
  logic [15:0]   spill_claim_lower;
  logic [15:0]   free_high;
  logic [15:0]   free_low;
  logic [15:0]   tail_free_high;
  logic [15:0]   tail_free_low;

  // A message that the mover opened while it was still arriving keeps its
  // handle claimed until its last beat issues here and removes its entry,
  // or until the entry expires. Freeing it any earlier lets the handle come
  // round to the same generation before the MOVED of that last beat.
  logic          tail_free_valid;
  handle_t       tail_free_handle;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tail_free_valid <= 1'b0;
    end else begin
      tail_free_valid <= (go && l_message_last && ((action == ACT_FORWARD) || (action == ACT_DISCARD)))
                      || expiry_fire;
    end
  end

  always_ff @(posedge clk) begin
    tail_free_handle <= use_handle;
  end

  // While L is empty in a sweep, this register holds the handle of the
  // entry that expires next, so its UMT read takes the handle from here
  assign expiry_umt_handle = tail_free_handle;

  // The mover and the spill engine free a handle a cycle after their last
  // stored beat leaves the return buffer, one beat per cycle, so their frees
  // share one decoder
  logic          free_valid;
  handle_t       free_handle;

  assign free_valid = mover_free_valid || spill_free_valid;
  assign free_handle = mover_free_valid ? mover_free_handle : spill_free_handle;

  always_ff @(posedge clk) begin
    if (checks_armed && rst_n) begin
      assert (!(mover_free_valid && spill_free_valid))
        else $error("mover and spill engine free handles in one cycle");
    end
  end

  // Frees that the scanner's copy shows only a cycle late: above the last
  // pick in its group, or in the group copied as the next one. Each flag
  // keeps the freed handle's place in its group for the compare with the
  // next pick. Two frees in one cycle keep the OR of their places, which is
  // at least the higher one.
  logic          free_above;
  logic          tail_free_above;
  logic          free_away;
  logic          tail_free_away;

  assign free_above = free_valid && (free_handle[7:4] == next_group) && next_above[free_handle[3:0]];
  assign tail_free_above = tail_free_valid && (tail_free_handle[7:4] == next_group)
                        && next_above[tail_free_handle[3:0]];
  assign free_away = free_valid && !scan_stay && (free_handle[7:4] == load_group);
  assign tail_free_away = tail_free_valid && !scan_stay && (tail_free_handle[7:4] == load_group);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      above_freed <= 1'b0;
      away_freed <= 1'b0;
    end else begin
      above_freed <= free_above || tail_free_above;
      away_freed <= free_away || tail_free_away;
    end
  end

  always_ff @(posedge clk) begin
    above_index <= (free_handle[3:0] & {4{free_above}}) | (tail_free_handle[3:0] & {4{tail_free_above}});
    away_index <= (free_handle[3:0] & {4{free_away}}) | (tail_free_handle[3:0] & {4{tail_free_away}});
  end

  // The reset acts through the decoders: it frees and sets every handle,
  // which clears its state, zeroes its generation and opens its clock gate,
  // and it holds the other ports off
  assign pick_high = decode16(prefetch_push && rst_n, scan_group);
  assign pick_low = decode16(1'b1, scan_pick);
  assign set_high = decode16(allocated, allocated_handle[7:4]) | {16{!rst_n}};
  assign set_low = decode16(1'b1, allocated_handle[3:0]) | {16{!rst_n}};
  assign mover_claim_upper = decode16(mover_claim_valid && mover_claim_take && rst_n, mover_claim_handle[7:4]);
  assign mover_claim_lower = decode16(1'b1, mover_claim_handle[3:0]);
  assign spill_claim_upper = decode16(spill_claim_valid && rst_n, spill_claim_handle[7:4]);
  assign spill_claim_lower = decode16(1'b1, spill_claim_handle[3:0]);
  assign free_high = decode16(free_valid, free_handle[7:4]) | {16{!rst_n}};
  assign free_low = decode16(1'b1, free_handle[3:0]) | {16{!rst_n}};
  assign tail_free_high = decode16(tail_free_valid, tail_free_handle[7:4]);
  assign tail_free_low = decode16(1'b1, tail_free_handle[3:0]);

  for (genvar h = 0; h < HANDLES; h++) begin : gen_handle
    logic picks;
    logic set_stored;
    logic claims;
    logic frees;

    // Epoch and generation change only at an allocation, or at reset
    logic        stored;
    logic        allocation_clock;
    logic [3:0]  epoch;
    generation_t generation;

    umb_clock_gate u_allocation_gate (
      .clk         (clk),
      .enable      (set_stored),
      .test_enable (scan_en),
      .gated_clk   (allocation_clock)
    );

    always_ff @(posedge allocation_clock) begin
      epoch <= allocated_epoch;
      generation <= rst_n ? (allocated_generation + 4'd1) : '0;
    end

    assign handle_epoch[h] = epoch;
    assign handle_generation[h] = generation;

    // Only a free handle is picked, only a picked one stored, and only a
    // busy one freed, so the events of one cycle never meet on a handle and
    // each state bit follows from the events alone: free 00 goes to picked
    // 01, picked to stored 11, stored to busy 10 and busy to free
    assign stored = (handle_state[h] == HANDLE_STORED);
    assign picks = pick_high[h / 16] && pick_low[h % 16];
    assign set_stored = set_high[h / 16] && set_low[h % 16];
    assign claims = ((mover_claim_upper[h / 16] && mover_claim_lower[h % 16])
                     || (spill_claim_upper[h / 16] && spill_claim_lower[h % 16])) && stored;
    assign frees = (free_high[h / 16] && free_low[h % 16])
                || (tail_free_high[h / 16] && tail_free_low[h % 16]);

    always_ff @(posedge clk) begin
      handle_state[h][1] <= (set_stored || handle_state[h][1]) && !frees;
      handle_state[h][0] <= picks || (handle_state[h][0] && !claims && !frees);
    end

    always_ff @(posedge clk) begin
      if (checks_armed && rst_n) begin
        assert (!(picks && (handle_state[h] != HANDLE_FREE)))
          else $error("handle %0d picked while not free", h);
        assert (!(set_stored && (handle_state[h] != HANDLE_PICKED)))
          else $error("handle %0d stored while not picked", h);
        assert (!(frees && (handle_state[h] != HANDLE_BUSY)))
          else $error("handle %0d freed while not busy", h);
      end
    end
  end

  // Claim results. The mover's claim reads the state that it met in two
  // steps, and a picked handle reads as free. A claim wins when it met a
  // stored handle.
  //
  // The spill engine claims the handle that its search found stored in the
  // cycle before, and in between only a move could claim it, so its claim
  // wins unless the mover claimed the same handle in that cycle or in the
  // claim's own cycle, where the mover wins the tie.
  handle_state_t mover_claim_group [16];
  handle_state_t mover_claim_met;
  logic [3:0]    mover_claim_index;
  logic          mover_claim_step;
  logic          spill_claim_step;
  logic          spill_claim_tie;
  logic          spill_claim_preempted;
  logic          mover_claim_before;
  handle_t       mover_claim_before_handle;
  logic          mover_claim_took;
  logic          mover_claim_won;
  logic          spill_claim_wins;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mover_claim_step <= 1'b0;
      spill_claim_step <= 1'b0;
      mover_claim_done <= 1'b0;
      spill_claim_done <= 1'b0;
    end else begin
      mover_claim_step <= mover_claim_valid;
      spill_claim_step <= spill_claim_valid;
      mover_claim_done <= mover_claim_step;
      spill_claim_done <= spill_claim_step;
    end
  end

  // The first step reads the claimed handle's column of every group through
  // a one-hot AND-OR
  handle_state_t claim_column [16];

  always_comb begin
    for (int g = 0; g < 16; g++) begin
      claim_column[g] = '0;
      for (int l = 0; l < 16; l++) begin
        claim_column[g] = claim_column[g] | (handle_state[16 * g + l] & {2{mover_claim_lower[l]}});
      end
    end
  end

  always_ff @(posedge clk) begin
    mover_claim_group <= claim_column;
    mover_claim_index <= mover_claim_handle[7:4];
    mover_claim_took <= mover_claim_take;
    mover_claim_before <= mover_claim_valid && mover_claim_take;
    mover_claim_before_handle <= mover_claim_handle;
    spill_claim_tie <= mover_claim_valid && mover_claim_take && (mover_claim_handle == spill_claim_handle);
    spill_claim_preempted <= mover_claim_before && (mover_claim_before_handle == spill_claim_handle);
    mover_claim_state <= (mover_claim_met == HANDLE_PICKED) ? HANDLE_FREE : mover_claim_met;
    spill_claim_won <= spill_claim_wins;
  end

  assign mover_claim_met = mover_claim_group[mover_claim_index];
  assign mover_claim_won = mover_claim_step && mover_claim_took && (mover_claim_met == HANDLE_STORED);
  assign spill_claim_wins = !spill_claim_tie && !spill_claim_preempted;

  always_ff @(posedge clk) begin
    if (checks_armed && rst_n && spill_claim_valid) begin
      assert ((handle_state[spill_claim_handle] == HANDLE_STORED)
              == !(mover_claim_before && (mover_claim_before_handle == spill_claim_handle)))
        else $error("spill claim of handle %0d not one cycle after its search", spill_claim_handle);
    end
  end

  // Stored messages per epoch, for the spill engine's age order. Each claim
  // brings its handle's epoch: the mover's from the message's UMT word, the
  // spill engine's from the epoch that it searched. A claim leaves the count
  // one cycle late, which only costs the spill engine a search that finds
  // nothing.
  logic [3:0]    mover_claimed_epoch;
  logic [3:0]    spill_claimed_epoch;
  logic [8:0]    stored_count [16];

  always_ff @(posedge clk) begin
    mover_claimed_epoch <= mover_claim_epoch;
    spill_claimed_epoch <= spill_search_epoch;
  end

  always_ff @(posedge clk) begin
    if (checks_armed && rst_n && mover_claim_valid && mover_claim_take && (handle_state[mover_claim_handle] == HANDLE_STORED)) begin
      assert (handle_epoch[mover_claim_handle] == mover_claim_epoch)
        else $error("move claims handle %0d with epoch %0d, not %0d", mover_claim_handle, mover_claim_epoch,
                    handle_epoch[mover_claim_handle]);
    end
    if (checks_armed && rst_n && spill_claim_valid && (handle_state[spill_claim_handle] == HANDLE_STORED)) begin
      assert (handle_epoch[spill_claim_handle] == spill_search_epoch)
        else $error("spill claims handle %0d outside the epoch it searched", spill_claim_handle);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last_epoch <= '0;
    end else if (allocated) begin
      last_epoch <= allocated_epoch;
    end
  end

  // One adder per count, for a step of +1 to -2
  for (genvar g = 0; g < 16; g++) begin : gen_generation
    logic       opened;
    logic       mover_left;
    logic       spill_left;
    logic [1:0] step;

    assign opened = allocated && (allocated_epoch == 4'(g));
    assign mover_left = mover_claim_won && (mover_claimed_epoch == 4'(g));
    assign spill_left = spill_claim_step && spill_claim_wins && (spill_claimed_epoch == 4'(g));
    assign step = 2'(opened) - 2'(mover_left) - 2'(spill_left);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        stored_count[g] <= '0;
      end else begin
        stored_count[g] <= stored_count[g] + {{7{step[1]}}, step};
      end
    end

    assign epoch_stored[g] = (stored_count[g] != 9'd0);
  end
  // Handle occupancy. A handle leaves the count when its stored beats have
  // been read, at the free or at the open, because a handle kept only for a
  // forwarded tail holds no chunk and spilling cannot release it.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      used_handles <= '0;
    end else begin
      used_handles <= used_handles + 9'(allocated)
                    - 9'(mover_free_valid || mover_open_valid)
                    - 9'(spill_free_valid);
    end
  end

endmodule
