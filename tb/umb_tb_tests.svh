// Test sequences of umb_tb, included inside the bench's class of procedures

  // Packet helpers for the directed runs
  function automatic void single_packet(umb_message message);
    message.packet_ends.delete();
    message.packet_ends.push_back(beats_of(message.length) * BEAT_BYTES);
  endfunction

  function automatic void even_packets(umb_message message, int unsigned packet_beats);
    int unsigned beats;
    beats = beats_of(message.length);
    message.packet_ends.delete();
    for (int unsigned stop = packet_beats; ; stop += packet_beats) begin
      message.packet_ends.push_back((stop < beats ? stop : beats) * BEAT_BYTES);
      if (stop >= beats)
        break;
    end
  endfunction

  // A packet that the block must drop; message is null unless it belongs to a known message
  function automatic void queue_raw(logic [3:0] kind, logic [11:0] source, logic [15:0] sequence_number,
                                    int unsigned offset, int unsigned length, int unsigned beats,
                                    umb_message message = null);
    ingress_item item;
    for (int unsigned beat = 0; beat < beats; beat++) begin
      item = new;
      item.data = payload_beat(message != null ? message.data_key : 32'hDEAD_0000 + beat, offset + beat * BEAT_BYTES);
      item.user = ingress_user(kind, source, sequence_number, 16'(offset + beat * BEAT_BYTES), 16'(length),
                               {random_below(1 << 30), random_below(1 << 30)});
      item.last = beat == beats - 1;
      item.message = message;
      item.packet_end = offset + beats * BEAT_BYTES;
      item.gap = 0;
      ingress_queue.push_back(item);
    end
  endfunction

  // Several accesses in one configuration packet
  function automatic void queue_config_packet(logic [7:0] opcode, logic [15:0] addresses[$]);
    ingress_item item;
    foreach (addresses[i]) begin
      item = new;
      item.data = config_beat(opcode, addresses[i], 32'd0);
      item.user = ingress_user(TYPE_CONFIG, 12'd0, 16'd0, 16'(i * BEAT_BYTES), 16'(addresses.size() * BEAT_BYTES),
                               64'd0);
      item.last = i == addresses.size() - 1;
      item.message = null;
      item.packet_end = addresses.size() * BEAT_BYTES;
      item.gap = 0;
      ingress_queue.push_back(item);
    end
  endfunction

  function automatic umb_message stored_message(int unsigned length);
    umb_message message;
    message = make_message(length, 1);
    single_packet(message);
    queue_message(message);
    return message;
  endfunction

  task automatic wait_announced(umb_message message);
    watched = message;
    wait_for("announcement", 4000);
  endtask

  task automatic wait_done(umb_message message, int unsigned limit = 8000);
    watched = message;
    wait_for("message done", limit);
  endtask

  task automatic wait_answer(umb_command command);
    watched_command = command;
    wait_for("answer", 4000);
  endtask

  function automatic void figure(string name, longint value);
    $display("FIGURE %s %0d", name, value);
  endfunction

  // A handle that no stored message holds, at a quiet point
  function automatic int unsigned free_handle();
    bit [255:0] held;
    held = '0;
    foreach (model.messages[i])
      if (model.messages[i].stored && !model.messages[i].lost && model.messages[i].announced &&
          !model.messages[i].done)
        held[model.messages[i].handle] = 1;
    for (int unsigned handle = 255; handle > 0; handle--)
      if (!held[handle])
        return handle;
    return 0;
  endfunction

  // Counts for the reset notes
  function automatic int unsigned count_unfinished();
    int unsigned count;
    count = 0;
    foreach (model.messages[i])
      if (model.messages[i].stored && !model.messages[i].lost && !model.messages[i].done)
        count++;
    return count;
  endfunction

  function automatic int unsigned count_unanswered();
    int unsigned count;
    count = 0;
    foreach (model.commands[i])
      if (model.commands[i].accepted && !model.commands[i].answered && !model.commands[i].lost)
        count++;
    return count;
  endfunction

  function automatic int unsigned count_repeated(umb_message list[$], longint unsigned after);
    int unsigned count;
    count = 0;
    foreach (list[i])
      if (list[i].last_announce_cycle > after)
        count++;
    return count;
  endfunction

  function automatic int unsigned count_done(umb_message list[$]);
    int unsigned count;
    count = 0;
    foreach (list[i])
      count += list[i].done;
    return count;
  endfunction

  // Refusals: stale generation and head, free handle, a busy handle while moving, and ring releases; a reset
  // acknowledge outside the wait after a core reset changes nothing
  task automatic refusal_cases();
    umb_message message;
    umb_message big;
    umb_command command;
    umb_command second;
    umb_command third;
    logic [63:0] bits;

    matcher_enabled = 0;
    message = stored_message(320);
    wait_announced(message);

    bits = command_word(CMD_RESET_ACK, message.handle, message.generation, message.head, 41'h1);
    void'(send_raw_command(bits, '0));
    wait_answer(ring_release(model.ring_write + 32'h40, 7'b1000000));
    wait_answer(ring_release(model.ring_write + 32'h8000_0000, 7'b1000000));
    void'(ring_release(model.ring_read | 32'h3F, '0));
    wait_for("commands", 4000);
    read_exact('{REG_RING_POINTER, REG_RING_READ_POINTER});
    wait_answer(send_command(CMD_MOVE, message, 5'b10000, 1, 0));
    wait_answer(send_command(CMD_MOVE, message, 5'b10000, 0, 1));
    if (message.fate != FATE_NONE || message.beats_delivered != 0)
      model.fail($sformatf("%s touched by a refused command", message.name()));
    command = send_command(CMD_MOVE, message, 5'b00001);
    wait_done(message);

    // The handle is free now unless a new message took it
    wait_quiet(4000);
    bits = command_word(CMD_MOVE, 8'(free_handle()), 4'd3, 9'd77, 41'h2);
    wait_answer(send_raw_command(bits, 5'b00100));

    // A second move and a discard while the first move is held by the DMA stream. Commands are taken one at a
    // time, so the block may answer them only after the move ends and the handle is free again.
    big = stored_message(8192);
    watched = big;
    wait_for("arrival", 4000);
    wait_announced(big);
    dma_ready_force = 1;
    command = send_command(CMD_MOVE, big, 5'b00001);
    wait_for("first beat out", 4000);
    dma_ready_force = 0;
    second = send_command(CMD_MOVE, big, 5'b01100);
    third = send_command(CMD_DISCARD, big, 5'b01100);
    wait_core(400);
    dma_ready_force = -1;
    wait_done(big);
    wait_answer(second);
    wait_answer(third);
    model.note($sformatf("commands for a moving handle answered with reasons %0d and %0d", second.response,
                         third.response));
    unmatched.delete();
    matcher_enabled = 1;
  endtask

  // Sustained workload, after the 4 KB figures
  task automatic test_workload();
    umb_message big;
    umb_message list[$];
    int unsigned count;
    realtime start;

    cycle_limit = 400000;
    power_up();

    // A 4 KB message alone, in and out
    matcher_enabled = 0;
    big = make_message(4096, 1);
    single_packet(big);
    queue_message(big);
    watched = big;
    wait_for("arrival", 2000);
    wait_announced(big);
    figure("ingress_4k_cycles", big.arrival_cycle - big.classify_cycle + 1);
    void'(send_command(CMD_MOVE, big, 5'b00001));
    wait_done(big);
    figure("move_4k_cycles", big.last_dma_cycle - big.first_dma_cycle + 1);
    unmatched.delete();
    wait_quiet(4000);

    // Mixed traffic with moves, discards, spills and ready toggling
    if (!$value$plusargs("messages=%d", count))
      count = 400;
    config_write(REG_CHUNK_THRESHOLD, 32'd160);
    matcher_enabled = 1;
    move_percent = 75;
    discard_percent = 10;
    command_delay_max = 48;
    dma_ready_percent = 85;
    cpl_ready_percent = 85;
    ingress_rate = 920;
    start = $realtime;
    for (int unsigned block = 0; block < count; block += 50) begin
      list.delete();
      for (int unsigned i = block; i < block + 50 && i < count; i++)
        list.push_back(make_message(workload_length(), random_range(1, 16)));
      queue_mix(list, 8, 6);
      config_read(REG_STORED_COUNT);
      config_read(REG_OCCUPANCY);
      config_read(REG_MOVED_COUNT);
    end
    wait_for("ingress", 200000);
    wait_quiet(20000);
    figure("workload_start_ns", longint'(start));
    figure("workload_end_ns", longint'($realtime));
    drain_and_finish(40000);
  endtask

  // 64-byte messages at the line rate and then at one per cycle, each moved once announced
  task automatic test_small_msgs();
    umb_message first;
    umb_message last;
    int unsigned count;
    longint unsigned first_done;
    longint unsigned last_done;
    int unsigned moved;

    cycle_limit = 300000;
    power_up();
    if (!$value$plusargs("messages=%d", count))
      count = 1500;
    phase("line_rate");

    // 400 Gb/s of 64-byte messages is 0.744 per core cycle
    ingress_rate = 744;
    for (int unsigned i = 0; i < count; i++) begin
      last = make_message(64, 1);
      if (i == 0)
        first = last;
      queue_message(last);
    end
    count_stalls = 1;
    wait_for("ingress", 100000);
    count_stalls = 0;
    if (stall_cycles != 0)
      model.fail($sformatf("in_tready was low for %0d cycles at the line rate", stall_cycles));
    figure("small_msg_line_rate_stall_cycles", stall_cycles);
    wait_quiet(20000);

    first_done = '1;
    last_done = 0;
    moved = 0;
    foreach (model.messages[i])
      if (model.messages[i].fate == FATE_MOVE && model.messages[i].done &&
          model.messages[i].classify_cycle >= first.classify_cycle &&
          model.messages[i].classify_cycle <= last.classify_cycle) begin
        moved++;
        if (model.messages[i].done_cycle < first_done)
          first_done = model.messages[i].done_cycle;
        if (model.messages[i].done_cycle > last_done)
          last_done = model.messages[i].done_cycle;
      end
    if (moved != count)
      model.fail($sformatf("%0d of %0d small messages moved", moved, count));
    if (last_done > first_done)
      figure("small_msg_moves_per_kcycle", longint'((moved - 1) * 1000 / (last_done - first_done)));

    // One message per cycle, more notices than the completion port carries, so stalls are allowed
    ingress_rate = 1000;
    stall_cycles = 0;
    for (int unsigned i = 0; i < count / 4; i++)
      queue_message(make_message(64, 1));
    count_stalls = 1;
    wait_for("ingress", 100000);
    count_stalls = 0;
    figure("small_msg_full_rate_stall_cycles", stall_cycles);
    drain_and_finish(20000);

    phase("scarce_handles");
    scarce_handles();
    drain_and_finish(20000);
    phase("taken_handle");
    taken_handle();
    drain_and_finish(20000);
    phase("handles_downwards");
    handles_downwards();
    drain_and_finish(20000);
  endtask

  // Every handle in use. The handles of each group of sixteen are then freed two at a time, the second a little
  // after the allocator has taken the first, and two new messages must get the two handles once each.
  task automatic scarce_handles();
    umb_message first;
    umb_message second;

    matcher_enabled = 0;
    config_write(REG_CONTROL, 32'd0);
    fill_handles();
    if (!fill_ok)
      return;
    for (int h = 0; h < HANDLES; h += 2) begin
      void'(send_command(CMD_MOVE, holder[h], 7'b0000001));
      wait_done(holder[h]);
      wait_core(8);
      void'(send_command(CMD_MOVE, holder[h + 1], 7'b0000001));
      wait_done(holder[h + 1]);
      wait_core(8);
      first = stored_message(64);
      second = stored_message(64);
      wait_announced(first);
      wait_announced(second);
      if (first.handle == second.handle || (first.handle & 8'hFE) != h || (second.handle & 8'hFE) != h)
        model.fail($sformatf("handles %0d and %0d freed, new messages got %0d and %0d", h, h + 1, first.handle,
                             second.handle));
      holder[first.handle] = first;
      holder[second.handle] = second;
    end
    unmatched.delete();
    config_write(REG_CONTROL, CONTROL_SPILL);
  endtask

  // Every handle in use. In each group g from 1 to 15 a handle is freed and waits in the allocator's queue, a
  // handle of group g - 1 is freed so that the allocator wraps to it, and then the top handle of group g. The
  // allocator loads group g again in the cycle in which the first handle is taken, and must hand out the three
  // handles in that order, the first only once.
  task automatic taken_handle();
    umb_message taken[3];
    int unsigned freed[3];

    matcher_enabled = 0;
    config_write(REG_CONTROL, 32'd0);
    fill_handles();
    if (!fill_ok)
      return;
    for (int unsigned group = 1; group < 16; group++) begin
      freed[0] = 16 * group + (7 * group + 1) % 15;
      freed[1] = 16 * (group - 1) + (3 * group) % 16;
      freed[2] = 16 * group + 15;
      foreach (freed[i]) begin
        void'(send_command(CMD_MOVE, holder[freed[i]], 7'b0000001));
        wait_done(holder[freed[i]]);
        wait_core(16);
      end
      foreach (taken[i])
        taken[i] = stored_message(64);
      foreach (taken[i]) begin
        wait_announced(taken[i]);
        holder[taken[i].handle] = taken[i];
      end
      if (taken[0].handle != freed[0] || taken[1].handle != freed[1] || taken[2].handle != freed[2]) begin
        model.fail($sformatf("handles %0d, %0d and %0d freed in that order, new messages got %0d, %0d and %0d",
                             freed[0], freed[1], freed[2], taken[0].handle, taken[1].handle, taken[2].handle));
        break;
      end
    end
    unmatched.delete();
    config_write(REG_CONTROL, CONTROL_SPILL);
  endtask

  // Every handle in use, with spill enabled but both thresholds out of reach. The handles are freed one at a
  // time from 255 down, so that the allocator must go back for each, and every new message must take the one
  // free handle at once, with nothing spilled.
  task automatic handles_downwards();
    umb_message message;
    int unsigned spilled_before;

    matcher_enabled = 0;
    config_write(REG_CONTROL, CONTROL_SPILL);
    config_write(REG_CHUNK_THRESHOLD, 32'd1000);
    config_write(REG_HANDLE_THRESHOLD, 32'd500);
    fill_handles();
    if (!fill_ok)
      return;
    spilled_before = model.seen_total[NOTICE_SPILLED];
    for (int h = HANDLES - 1; h >= 0; h--) begin
      void'(send_command(CMD_MOVE, holder[h], 7'b0000001));
      wait_done(holder[h]);
      message = stored_message(64);
      watched = message;
      wait_for("announcement", 2000);
      if (model.seen_total[NOTICE_SPILLED] != spilled_before) begin
        model.fail($sformatf("%0d messages spilled with both thresholds out of reach and drain off, after handle %0d was freed and taken by a new message as handle %0d",
                             model.seen_total[NOTICE_SPILLED] - spilled_before, h, message.handle));
        break;
      end
      holder[message.handle] = message;
    end
    wait_quiet(8000);
    unmatched.delete();
    config_write(REG_CHUNK_THRESHOLD, 32'd448);
    config_write(REG_HANDLE_THRESHOLD, 32'd224);
  endtask

  // Fill every handle with a one-beat message and note the holder of each
  umb_message holder[HANDLES];
  bit fill_ok;

  task automatic fill_handles();
    umb_message message;
    for (int i = 0; i < HANDLES; i++)
      queue_message(make_message(64, 1));
    wait_for("ingress", 20000);
    wait_quiet(20000);
    foreach (holder[h])
      holder[h] = null;
    foreach (model.messages[i]) begin
      message = model.messages[i];
      if (message.announced && !message.done && !message.lost)
        holder[message.handle] = message;
    end
    foreach (holder[h])
      if (holder[h] == null) begin
        model.fail($sformatf("handle %0d holds no message with all handles in use", h));
        fill_ok = 0;
        return;
      end
    fill_ok = 1;
  endtask

  // The link word that a new message writes for its head chunk has no next chunk yet. Classify writes it again
  // with the next chunk before the fifth beat is stored, and that write goes ahead of every link read, while a
  // walk reads the head's link only after the close and follows it only past the fourth stored beat. A fault in
  // that first next field therefore cannot be seen at the ports.
  //
  // Messages matched while their later packets still arrive, with short messages moved at once around them
  task automatic test_close_race();
    umb_message message;
    int unsigned rounds;
    int unsigned catch_up_rates[4] = '{500, 667, 750, 850};

    cycle_limit = 300000;
    power_up();
    if (!$value$plusargs("messages=%d", rounds))
      rounds = 96;
    phase("catch_up");
    for (int unsigned round = 0; round < rounds; round++) begin
      message = make_message(random_range(300, 2000), 1);
      even_packets(message, random_range(1, 3));
      if (round == rounds / 2)
        dma_ready_percent = 80;
      foreach (message.packet_ends[i]) begin
        queue_packet(message, i, i == 0 || i > 4 ? 0 : round % 48);
        repeat (random_below(3))
          queue_message(make_message(random_range(1, 256), 4));
      end
    end
    wait_for("ingress", 20000);

    // Long packets with bubbles, moved at once, so that each move catches up with the beats still being written
    dma_ready_percent = 100;
    foreach (catch_up_rates[r]) begin
      ingress_rate = catch_up_rates[r];
      for (int unsigned round = 0; round < 12; round++) begin
        message = make_message(random_range(2048, 3072), 1);
        even_packets(message, 16);
        queue_message(message);
      end
      wait_for("ingress", 20000);
    end
    drain_and_finish(40000);

    phase("read_after_write");
    read_after_write();
    drain_and_finish(40000);
  endtask

  // Reads that meet their own writes in a bank. Every bank but bank 2 is filled, so that every new chunk is
  // taken from bank 2 and its reads hold its writes back in the write queue while the mover catches up with
  // messages that are still arriving. A chunk's bank is the low two bits of its number.
  task automatic read_after_write();
    umb_message placeholders[$];
    umb_message keepers[$];
    umb_message batch[$];
    umb_message message;
    int unsigned rounds;
    int unsigned sent;

    if (!$value$plusargs("read_after_write_rounds=%d", rounds))
      rounds = 200;
    matcher_enabled = 0;
    config_write(REG_CONTROL, 32'd0);
    config_write(REG_CHUNK_THRESHOLD, 32'd1000);
    config_write(REG_HANDLE_THRESHOLD, 32'd500);

    // One-beat messages until 128 of them hold every chunk of bank 2; the others are moved at once
    sent = 0;
    while (placeholders.size() < 128 && sent < 1200) begin
      batch.delete();
      for (int i = 0; i < 16; i++)
        batch.push_back(stored_message(64));
      sent += 16;
      foreach (batch[i]) begin
        wait_announced(batch[i]);
        if (batch[i].head % 4 == 2 && placeholders.size() < 128)
          placeholders.push_back(batch[i]);
        else
          void'(send_command(CMD_MOVE, batch[i], 7'b0000001));
      end
      wait_for("commands", 4000);
    end
    wait_quiet(8000);
    if (placeholders.size() < 128) begin
      model.fail($sformatf("only %0d of %0d one-beat messages took a chunk of bank 2", placeholders.size(), sent));
      return;
    end

    // Three-chunk messages fill banks 0, 1 and 3, then bank 2 is emptied
    for (int i = 0; i < 128; i++)
      keepers.push_back(stored_message(768));
    foreach (keepers[i])
      wait_announced(keepers[i]);
    wait_quiet(8000);
    read_exact('{REG_OCCUPANCY});
    foreach (placeholders[i])
      void'(send_command(CMD_MOVE, placeholders[i], 7'b0000001));
    wait_for("commands", 8000);
    wait_quiet(8000);
    unmatched.delete();

    // Messages moved while they arrive, with one-beat messages between their packets
    matcher_enabled = 1;
    move_percent = 100;
    discard_percent = 0;
    command_delay_max = 0;
    dma_ready_percent = 100;
    ingress_rate = 1000;
    for (int unsigned round = 0; round < rounds; round++) begin
      message = make_message(random_range(512, 1536), 1);
      even_packets(message, random_range(2, 4));
      foreach (message.packet_ends[i]) begin
        queue_packet(message, i, random_below(4));
        repeat (random_below(2))
          queue_message(make_message(64, 1));
      end
      if (round % 8 == 7)
        wait_for("ingress", 8000);
    end
    wait_for("ingress", 40000);
    wait_quiet(20000);

    // Put the keepers and thresholds back
    foreach (keepers[i])
      void'(send_command(CMD_MOVE, keepers[i], 7'b0000001));
    wait_quiet(20000);
    config_write(REG_CHUNK_THRESHOLD, 32'd448);
    config_write(REG_HANDLE_THRESHOLD, 32'd224);
    config_write(REG_CONTROL, CONTROL_SPILL);
  endtask

  // Moves timed against the spill engine's claim. Each trial stores an older and a younger one-beat message,
  // drops the handle threshold to zero with a configuration write, and sends a move for the older message a set
  // number of cycles before or after that write. The search reads one group of 16 handles per cycle from handle
  // 0, so the delay grows with the older handle's group and each offset meets the claim at the same point of the
  // search. Early moves claim first and late ones find the handle claimed by the spill engine. The offsets in
  // between put both claims in one cycle or the move's claim in the cycle of the search, and the move must win
  // there. The spill engine then takes the younger message, since the handle threshold is still exceeded.
  //
  // The ports do not show in which cycle each claim was made. A refused move must have lost to a spill claim
  // that won at once, so the older message's first ring beat then comes a fixed number of cycles after the
  // threshold write, less the handle's search group, as in the trials where the move came late. A tie that both
  // claims lose refuses the move as well, but the spill engine then searches and claims again, and its first ring
  // beat comes later. The default offsets, -3 to 4, were set on the RTL of 3ab6d17, where the spill engine lost
  // its claim in 8 of the 24 trials, at offsets -1 to 2, and the move won each of them (seen by a probe of the
  // engine in a scratch build). A change in the latency of either path needs them set again (+tie_first,
  // +tie_offsets, +tie_rounds), and the coverage of the spill engine's lost claim shows whether they reach it.
  task automatic claim_tie();
    umb_message older;
    umb_message younger;
    umb_command command;
    int first_offset;
    int unsigned offsets;
    int unsigned rounds;
    int offset;
    int delay;
    int unsigned moved;
    int unsigned refused;
    int last_moved;
    int first_refused;
    int spill_latency[$];
    int latency_offset[$];
    int latest;

    if (!$value$plusargs("tie_first=%d", first_offset))
      first_offset = -3;
    if (!$value$plusargs("tie_offsets=%d", offsets))
      offsets = 8;
    if (!$value$plusargs("tie_rounds=%d", rounds))
      rounds = 3;
    matcher_enabled = 0;
    dma_ready_percent = 100;
    config_write(REG_CONTROL, CONTROL_SPILL);
    config_write(REG_CHUNK_THRESHOLD, 32'd448);
    config_write(REG_HANDLE_THRESHOLD, 32'd224);
    wait_quiet(8000);
    moved = 0;
    refused = 0;
    last_moved = first_offset - 1;
    first_refused = first_offset + offsets;
    for (int unsigned trial = 0; trial < rounds * offsets; trial++) begin
      older = stored_message(64);
      younger = stored_message(64);
      wait_announced(older);
      wait_announced(younger);
      wait_quiet(4000);

      offset = first_offset + int'(trial % offsets);
      delay = offset + int'(older.handle / 16);
      if (delay < 0) begin
        command = send_command(CMD_MOVE, older, 7'b0001101);
        wait_core(-delay);
        config_write(REG_HANDLE_THRESHOLD, 32'd0);
      end else begin
        config_write(REG_HANDLE_THRESHOLD, 32'd0);
        wait_core(delay);
        command = send_command(CMD_MOVE, older, 7'b0001101);
      end
      wait_answer(command);
      wait_quiet(4000);

      if (command.response == 0) begin
        moved++;
        if (offset > last_moved)
          last_moved = offset;
      end else begin
        refused++;
        if (offset < first_refused)
          first_refused = offset;
        if (older.fate != FATE_SPILL) begin
          model.fail($sformatf("%s: move refused with reason %0d, but the message was not spilled", older.name(),
                               command.response));
        end else begin
          spill_latency.push_back(int'(older.first_dma_cycle - model.write_cycle) - int'(older.handle / 16));
          latency_offset.push_back(offset);
        end
      end
      if (younger.fate != FATE_SPILL || !younger.done)
        model.fail($sformatf("%s still stored with the handle threshold at zero, after the race for %s",
                             younger.name(), older.name()));
      config_write(REG_HANDLE_THRESHOLD, 32'd224);
    end
    model.note($sformatf("claim race at offsets %0d to %0d: %0d moved, %0d refused, latest move won at %0d, earliest refusal at %0d",
                         first_offset, first_offset + int'(offsets) - 1, moved, refused, last_moved, first_refused));
    if (moved == 0 || refused == 0)
      model.fail("the offsets did not span the race between a move and the spill engine's claim");

    // Spill latency of each refused move, against the one whose move came latest
    latest = 0;
    foreach (latency_offset[i])
      if (latency_offset[i] >= latency_offset[latest])
        latest = i;
    foreach (spill_latency[i])
      if (spill_latency[i] != spill_latency[latest])
        model.fail($sformatf("move refused at offset %0d, but the older message's first ring beat came %0d cycles after the threshold write (less the search group), against %0d at offset %0d: both claims lost and the spill engine claimed again",
                             latency_offset[i], spill_latency[i], spill_latency[latest], latency_offset[latest]));
    if (spill_latency.size() > 0)
      model.note($sformatf("spill latency after a refused move: %0d cycles in %0d trials", spill_latency[latest],
                           spill_latency.size()));
    wait_quiet(4000);
    unmatched.delete();
    matcher_enabled = 1;
  endtask

  // Moves that race the spill engine for the same handles
  task automatic test_move_spill_race();
    umb_message list[$];
    int unsigned count;
    int unsigned moved;
    int unsigned spilled;
    int unsigned refusals[5];

    cycle_limit = 300000;
    power_up();
    phase("random_race");
    if (!$value$plusargs("messages=%d", count))
      count = 250;
    config_write(REG_CHUNK_THRESHOLD, 32'd6);
    config_write(REG_HANDLE_THRESHOLD, 32'd3);
    command_delay_max = 24;
    dma_ready_percent = 75;
    for (int unsigned i = 0; i < count; i++)
      list.push_back(make_message(random_range(1, 1024), random_range(1, 4)));
    queue_mix(list, 4, 8);
    drain_and_finish(40000);

    moved = 0;
    spilled = 0;
    foreach (refusals[i])
      refusals[i] = 0;
    foreach (model.messages[i])
      if (model.messages[i].fate == FATE_MOVE)
        moved++;
      else if (model.messages[i].fate == FATE_SPILL)
        spilled++;
    foreach (model.commands[i])
      if (model.commands[i].answered && model.commands[i].response < 5)
        refusals[model.commands[i].response]++;
    model.note($sformatf("%0d moved, %0d spilled; refusals: %0d busy, %0d not stored, %0d stale", moved, spilled,
                         refusals[ERROR_BUSY], refusals[ERROR_NOT_STORED], refusals[ERROR_STALE]));
    if (refusals[ERROR_BUSY] == 0)
      model.fail("no command met a handle that the spill engine had claimed");

    phase("claim_tie");
    claim_tie();
    drain_and_finish(20000);
  endtask

  // ERROR_COUNT read exactly after each of eleven bursts of 200 stale commands, then on both sides of each carry
  // into bits 12 to 16 (4,095 and 4,096 up to 65,535 and 65,536). The block refuses about one command per match
  // clock cycle, so the counter passes 65,536 in some 78,000 core cycles. The carries into bits 17 to 31 are left
  // out: the first would take as long again, and the one into bit 25 that the group of bits 9 to 16 first decides
  // comes at 33,423,871 errors (bits 0 to 8 and 17 to 24 set), more than 16 million cycles.
  task automatic error_counter();
    umb_message message;
    int unsigned first;

    matcher_enabled = 0;
    message = stored_message(64);
    wait_announced(message);
    first = model.seen[NOTICE_ERROR];
    for (int burst = 0; burst < 11; burst++)
      errors_up_to(message, model.seen[NOTICE_ERROR] + 200);
    for (int carry = 12; carry <= 16; carry++) begin
      errors_up_to(message, (1 << carry) - 1);
      errors_up_to(message, 1 << carry);
    end
    model.note($sformatf("ERROR_COUNT read exactly 21 times from %0d errors to %0d", first + 200,
                         model.seen[NOTICE_ERROR]));
    void'(send_command(CMD_MOVE, message, 7'b0000001));
    wait_done(message);
    unmatched.delete();
    matcher_enabled = 1;
  endtask

  // Stale moves and discards of a stored message until ERROR_COUNT reaches total, then an exact read
  task automatic errors_up_to(umb_message message, int unsigned total);
    umb_command stale;
    for (int unsigned i = model.seen[NOTICE_ERROR]; i < total; i++) begin
      stale = send_command(i % 2 ? CMD_MOVE : CMD_DISCARD, message, 5'b10000, 1 + int'(i % 15), 0);
      stale.target = null;
    end
    wait_for("commands", 8000);
    wait_quiet(8000);
    read_exact('{REG_ERROR_COUNT});
  endtask

  // Commands after spill and reuse of their handle, and for free, moving and spilling handles
  task automatic test_stale_cmd();
    umb_message first;
    umb_message reused;
    umb_message sweep;
    umb_message big;
    umb_message batch[$];
    umb_message kept[$];
    umb_command command;
    umb_command discard;
    int unsigned sent;

    cycle_limit = 300000;
    power_up();
    config_write(REG_CONTROL, 32'd0);
    matcher_enabled = 0;

    // Store a message and spill it with the drain bit
    phase("stale_after_reuse");
    first = stored_message(192);
    wait_announced(first);
    config_write(REG_CONTROL, CONTROL_DRAIN);
    wait_done(first);
    config_write(REG_CONTROL, 32'd0);
    wait_for("ingress", 1000);

    // Its handle is free now
    command = send_command(CMD_MOVE, first, 5'b00100);
    command.target = null;
    wait_answer(command);

    // Forty messages stay stored while the handles go round, so the allocator must step over them
    for (int i = 0; i < 40; i++)
      kept.push_back(stored_message(64));
    foreach (kept[i])
      wait_announced(kept[i]);

    // Move short messages until one takes the same handle, and keep that one stored
    reused = null;
    sent = 0;
    while (reused == null && sent < 700) begin
      batch.delete();
      for (int i = 0; i < 16; i++)
        batch.push_back(stored_message(64));
      sent += 16;
      foreach (batch[i]) begin
        wait_announced(batch[i]);
        if (reused == null && batch[i].handle == first.handle)
          reused = batch[i];
        else
          void'(send_command(CMD_MOVE, batch[i], 5'b00001));
      end
      unmatched.delete();
    end
    if (reused == null) begin
      model.fail($sformatf("handle %0d not reused after %0d messages", first.handle, sent));
      end_test();
    end
    model.note($sformatf("handle %0d reused with generation %0d after %0d messages", reused.handle,
                         reused.generation, sent));
    if (reused.generation == first.generation)
      model.fail("reused handle came back with the same generation");

    // The old move and discard now name a reused handle, so they are stale
    command = send_command(CMD_MOVE, first, 5'b10000);
    command.target = null;
    discard = send_command(CMD_DISCARD, first, 5'b10000);
    discard.target = null;
    wait_answer(command);
    wait_answer(discard);
    if (reused.fate != FATE_NONE || reused.beats_delivered != 0)
      model.fail($sformatf("%s touched by a stale command", reused.name()));
    model.note($sformatf("old move and discard for handle %0d generation %0d answered with reasons %0d and %0d",
                         first.handle, first.generation, command.response, discard.response));
    void'(send_command(CMD_MOVE, reused, 5'b00001));
    wait_done(reused);
    foreach (kept[i])
      void'(send_command(CMD_MOVE, kept[i], 5'b00001));
    wait_quiet(8000);
    phase("head_generation_sweep");

    // Every head but the right one is stale, whatever link word that chunk holds, and so is every other generation
    matcher_enabled = 0;
    sweep = stored_message(2048);
    watched = sweep;
    wait_for("arrival", 4000);
    wait_announced(sweep);
    for (int head = 0; head < CHUNKS; head++)
      if (head != sweep.head)
        void'(send_command(CMD_MOVE, sweep, 5'b10000, 0, head - int'(sweep.head)));
    for (int generation = 1; generation < 16; generation++)
      void'(send_command(CMD_DISCARD, sweep, 5'b10000, generation, 0));
    wait_for("commands", 40000);
    wait_quiet(20000);
    if (sweep.fate != FATE_NONE)
      model.fail($sformatf("%s claimed by a command with a wrong head or generation", sweep.name()));
    void'(send_command(CMD_MOVE, sweep, 5'b00001));
    wait_done(sweep);
    unmatched.delete();

    // Stale, free and moving handles, reset acknowledge and ring releases
    phase("refusals");
    refusal_cases();

    // ERROR_COUNT read exactly as stale commands take it past 65,536
    phase("error_count");
    error_counter();

    // A command for a handle that the spill engine holds
    phase("spill_busy");
    matcher_enabled = 0;
    big = stored_message(8192);
    watched = big;
    wait_for("arrival", 4000);
    wait_announced(big);
    dma_ready_force = 1;
    config_write(REG_CONTROL, CONTROL_DRAIN);
    watched = big;
    wait_for("first beat out", 4000);
    dma_ready_force = 0;
    wait_answer(send_command(CMD_MOVE, big, 5'b01000));
    wait_answer(send_command(CMD_DISCARD, big, 5'b01000));
    dma_ready_force = -1;
    wait_done(big);
    config_write(REG_CONTROL, CONTROL_SPILL);
    unmatched.delete();
    matcher_enabled = 1;
    drain_and_finish(20000);
  endtask

  // Sixteen messages still arriving hold every CAM entry. A longer message then leaves as tagged ring beats
  // with a TAGGED notice, and so do its later packets after an entry has come free, since none is its own.
  task automatic cam_full_tagged();
    umb_message open[$];
    umb_message message;
    umb_message several;
    umb_message single;
    umb_message short_one;
    int unsigned dropped_before;
    int unsigned tagged_before;

    matcher_enabled = 0;
    dropped_before = model.seen_total[NOTICE_DROPPED];
    tagged_before = model.tagged_count;
    for (int i = 0; i < CAM_ENTRIES; i++) begin
      message = make_message(768, 1);
      even_packets(message, 4);
      queue_packet(message, 0, 0);
      open.push_back(message);
    end
    wait_for("ingress", 4000);
    wait_quiet(4000);
    read_exact('{REG_OCCUPANCY});

    // A message of four packets, one of three beats in a single packet, and one of a single beat
    several = make_message(1000, 1);
    even_packets(several, 5);
    queue_packet(several, 0, 0);
    single = make_message(150, 1);
    single_packet(single);
    queue_message(single);
    short_one = make_message(64, 1);
    queue_message(short_one);
    wait_for("ingress", 4000);

    // The first open message completes and frees its entry before the tagged one goes on
    queue_packet(open[0], 1, 0);
    queue_packet(open[0], 2, 0);
    for (int packet = 1; packet < 4; packet++) begin
      queue_packet(several, packet, 0);
      if (packet < 3)
        foreach (open[i])
          if (i > 0)
            queue_packet(open[i], packet, 0);
    end
    wait_for("ingress", 8000);
    wait_quiet(8000);

    if (!several.done || !single.done)
      model.fail($sformatf("tagged messages not delivered whole: %0d of %0d and %0d of %0d beats", several.tagged_delivered,
                           several.total_beats(), single.tagged_delivered, single.total_beats()));
    if (!short_one.announced)
      model.fail($sformatf("%s not stored while the CAM was full", short_one.name()));
    if (model.seen_total[NOTICE_DROPPED] != dropped_before)
      model.fail($sformatf("%0d DROPPED notices while the CAM was full", model.seen_total[NOTICE_DROPPED] - dropped_before));
    model.note($sformatf("%0d tagged beats for messages of %0d and %0d bytes", model.tagged_count - tagged_before,
                         several.length, single.length));
    read_counters();
    matcher_enabled = 1;
    command_unmatched();
    wait_quiet(8000);
  endtask

  // A discard that closes the entry of a message still arriving: the later beats are taken with no DMA beat,
  // and MOVED with the discard flag follows the last one, which also frees the entry
  task automatic discard_arriving();
    umb_message message;
    umb_message again;
    umb_command discard;
    int unsigned rates[3] = '{1000, 1000, 300};

    matcher_enabled = 0;
    foreach (rates[round]) begin
      // The second message has ten chunks stored when the discard closes it, so its entry holds first
      message = make_message(round == 1 ? 3500 : 1500, 1);
      message.packet_ends.delete();
      message.packet_ends.push_back(round == 1 ? 2560 : 256);
      message.packet_ends.push_back(round == 1 ? 3200 : 1024);
      message.packet_ends.push_back(round == 1 ? 3520 : 1536);
      queue_packet(message, 0, 0);
      wait_announced(message);
      discard = send_command(CMD_DISCARD, message, 7'b0000001);

      // First with the later packets held back, then sent at once, then arriving slowly
      if (round == 0) begin
        wait_for("commands", 4000);
        wait_core(200);
        queue_packet(message, 1, 0);
        wait_for("ingress", 4000);
        wait_core(200);
        if (discard.answered)
          model.fail($sformatf("%s: MOVED before its last packet", message.name()));
        queue_packet(message, 2, 0);
      end else begin
        ingress_rate = rates[round];
        queue_packet(message, 1, 0);
        queue_packet(message, 2, 0);
      end
      wait_done(message);
      ingress_rate = 1000;
      wait_quiet(8000);
      read_exact('{REG_OCCUPANCY});

      // With the entry gone, the same source and sequence start a message again
      again = model.new_message(TYPE_DATA, message.source, message.sequence_number, 320);
      even_packets(again, 2);
      queue_message(again);
      wait_announced(again);
      void'(send_command(CMD_MOVE, again, 7'b0000001));
      wait_done(again);
      model.note($sformatf("discard %0d: %s discarded, the command taken %0d cycles before its last beat and MOVED %0d cycles after it",
                           round, message.name(), longint'(message.arrival_cycle) - longint'(discard.accept_cycle),
                           message.done_cycle - message.arrival_cycle));
    end
    unmatched.delete();
    matcher_enabled = 1;
  endtask

  // Forwarded beats to user buffers and to the ring, mixed with stored beats of other messages
  task automatic test_mixed_forward();
    umb_message list[$];
    int unsigned count;

    cycle_limit = 300000;
    power_up();
    if (!$value$plusargs("messages=%d", count))
      count = 100;
    // Short messages moved at once first, so that handles come back with generations above three
    phase("warm_up");
    for (int unsigned i = 0; i < 1100; i++)
      queue_message(make_message(64, 1));
    wait_for("ingress", 20000);
    wait_quiet(20000);

    phase("cam_full_tagged");
    cam_full_tagged();
    phase("discard_arriving");
    discard_arriving();

    phase("random_mix");
    config_write(REG_HANDLE_THRESHOLD, 32'd8);
    move_percent = 55;
    discard_percent = 5;
    command_delay_max = 8;
    dma_ready_percent = 80;
    for (int unsigned i = 0; i < count; i++)
      if (i % 5 == 4)
        list.push_back(make_message(random_range(1, 128), 1));
      else
        list.push_back(make_message(random_range(1024, 6000), random_range(1, 6)));
    queue_mix(list, 12, 8);
    drain_and_finish(40000);
  endtask

  // Core reset in mid-traffic, with a beat and a command waiting for the first cycle after it
  task automatic test_reset_core();
    umb_message list[$];
    umb_message big;
    umb_message old;
    umb_message newer;
    umb_command stale;
    umb_command fresh;
    umb_command discard;
    umb_command ring_command;
    ingress_item keep[$];
    bit in_packet;

    cycle_limit = 300000;
    power_up();
    phase("mid_traffic");
    move_percent = 70;
    command_delay_max = 16;
    dma_ready_percent = 85;
    cpl_ready_percent = 90;
    for (int unsigned i = 0; i < 40; i++)
      list.push_back(make_message(workload_length(), random_range(1, 8)));
    queue_mix(list, 6, 4);
    big = make_message(8192, 1);
    even_packets(big, 16);
    for (int unsigned i = 0; i < 3; i++)
      queue_packet(big, i, 0);
    list.delete();
    for (int unsigned i = 0; i < 20; i++)
      list.push_back(make_message(workload_length(), random_range(1, 8)));
    queue_mix(list, 6, 4);

    // Cut the third packet of the big message
    while (big.beats_received < 40)
      @(posedge core_clk);
    model.note($sformatf("core reset with %0d messages stored and not finished, %0d commands unanswered",
                         count_unfinished(), count_unanswered()));
    #(0.21);
    core_rst_n = 1'b0;
    model.core_reset_asserted();
    matcher_enabled = 0;
    unmatched.delete();
    mcmd_queue.delete();
    cpl_ready_force = 0;
    in_packet = ingress_head != null ? !ingress_head.last : model.in_packet;
    foreach (ingress_queue[i])
      if (in_packet) begin
        keep.push_back(ingress_queue[i]);
        in_packet = !ingress_queue[i].last;
      end
    ingress_queue = keep;
    for (int unsigned i = 3; i < big.packet_ends.size(); i++)
      queue_packet(big, i, 0);

    // A command built before the reset stays presented, and is refused for want of a reset acknowledge
    repeat (16) @(posedge match_clk);
    old = null;
    foreach (model.messages[i])
      if (model.messages[i].announced && !model.messages[i].done)
        old = model.messages[i];
    if (old == null)
      old = big;
    if (mcmd_head != null && !mcmd_head.accepted) begin
      stale = mcmd_head;
    end else begin
      stale = model.new_command(CMD_MOVE, old.handle, old.generation, old.head, 21'h1234, null);
      mcmd_queue.push_back(stale);
    end
    stale.target = null;
    stale.directed = 1;
    stale.allowed = 7'b0100000;
    repeat (16) @(posedge match_clk);
    #(0.17);
    core_rst_n = 1'b1;
    model.core_reset_released();

    // A command built after the reset follows the acknowledge, and names the same handle, generation and head,
    // which nothing holds now
    fresh = model.new_command(CMD_MOVE, old.handle, old.generation, old.head, 21'h4321, null);
    fresh.directed = 1;
    fresh.allowed = 5'b00100;
    mcmd_queue.push_back(fresh);

    // The RESET notice waits, and mcmd_ready with it
    repeat (40) @(posedge match_clk);
    cpl_ready_force = 1;
    wait_for("reset notice", 4000);
    wait_answer(stale);
    wait_answer(fresh);
    model.note($sformatf("command presented across the reset answered with reason %0d, next command with reason %0d",
                         stale.response, fresh.response));
    wait_for("ingress", 4000);
    wait_for("drops", 4000);
    cpl_ready_force = -1;
    wait_quiet(8000);
    read_counters();

    // Traffic again after the reset
    matcher_enabled = 1;
    list.delete();
    for (int unsigned i = 0; i < 40; i++)
      list.push_back(make_message(workload_length(), random_range(1, 8)));
    queue_mix(list, 6, 4);
    drain_and_finish(40000);

    // A move held across a core reset, when the first message after each reset gets handle, generation and
    // head equal to the old one's. Until the acknowledge, a move, a discard and a ring release are refused with
    // reason 5 and the newer message is untouched.
    phase("held_command");
    matcher_enabled = 0;
    core_reset(32);
    wait_for("reset notice", 4000);
    wait_for("commands", 4000);
    read_exact('{REG_RING_POINTER, REG_RING_READ_POINTER});
    old = stored_message(64);
    wait_announced(old);
    auto_ack = 0;
    cpl_ready_force = 0;
    core_reset(32);
    stale = model.new_command(CMD_MOVE, old.handle, old.generation, old.head, 21'h0AB, null);
    stale.directed = 1;
    stale.allowed = 7'b0100000;
    mcmd_queue.push_back(stale);
    newer = stored_message(64);
    watched = newer;
    wait_for("arrival", 4000);
    repeat (40) @(posedge match_clk);
    cpl_ready_force = -1;
    wait_for("reset notice", 4000);
    wait_answer(stale);
    wait_announced(newer);
    discard = send_command(CMD_DISCARD, newer, 7'b0100000);
    ring_command = ring_release(32'd0, 7'b0100000);
    wait_answer(discard);
    wait_answer(ring_command);
    if (newer.fate != FATE_NONE || newer.beats_delivered != 0)
      model.fail($sformatf("%s touched by a command accepted before the reset acknowledge", newer.name()));
    model.note($sformatf("old message handle %0d generation %0d head %0d, newer message handle %0d generation %0d head %0d; move, discard and release before the acknowledge answered with reasons %0d, %0d and %0d",
                         old.handle, old.generation, old.head, newer.handle, newer.generation, newer.head,
                         stale.response, discard.response, ring_command.response));
    mcmd_queue.push_back(reset_ack());
    auto_ack = 1;
    void'(send_command(CMD_MOVE, newer, 7'b0000001));
    wait_done(newer);
    unmatched.delete();
    matcher_enabled = 1;
    drain_and_finish(20000);

    phase("tagged_tail");
    tail_reset(0);
    tail_reset(1);
    drain_and_finish(20000);
  endtask

  // A core reset while a spilled message's tail leaves as tagged beats. The message has packets of 16 beats and
  // is spilled after the first. In the first pass the reset cuts the third packet. In the second the host
  // releases nothing, so the tail fills a 4 KB ring and stalls ingress, and the reset comes during the stall. The
  // tail beats that were accepted before the reset are lost, the rest leave as tagged beats from ring pointer 0
  // with no notice, and the registers, counters and ring pointers start again from their reset values.
  task automatic tail_reset(bit ring_full);
    umb_message spilled;
    int unsigned tagged_before;
    int unsigned received_before;
    int unsigned tail_out;

    matcher_enabled = 0;
    config_write(REG_CONTROL, CONTROL_SPILL);
    config_write(REG_RING_SIZE, 32'd12);
    wait_quiet(8000);
    ring_auto_release = !ring_full;
    spilled = make_message(ring_full ? 8192 : 4096, 1);
    even_packets(spilled, 16);
    queue_packet(spilled, 0, 0);
    wait_announced(spilled);
    wait_quiet(4000);
    config_write(REG_HANDLE_THRESHOLD, 32'd0);
    wait_done(spilled);
    config_write(REG_HANDLE_THRESHOLD, 32'd224);
    wait_quiet(4000);
    if (spilled.fate != FATE_SPILL || spilled.beats_delivered != 16)
      model.fail($sformatf("%s: %0d ring beats after its first packet was spilled, expected 16", spilled.name(),
                           spilled.beats_delivered));

    // The tail at one beat every two cycles, cut part-way through the third packet or stalled on the full ring
    ingress_rate = 500;
    for (int unsigned i = 1; i < spilled.packet_ends.size(); i++)
      queue_packet(spilled, i, 0);
    if (ring_full) begin
      while (model.ring_write - model.ring_read < model.ring_bytes())
        wait_core(1);
      stall_cycles = 0;
      count_stalls = 1;
      wait_core(200);
      count_stalls = 0;
      if (stall_cycles < 190)
        model.fail($sformatf("%s: the tail filled the ring but stalled ingress for only %0d of 200 cycles",
                             spilled.name(), stall_cycles));
    end else begin
      while (spilled.beats_received < 36)
        wait_core(1);
    end
    tail_out = spilled.tail_delivered;
    core_reset(32);
    ring_auto_release = 1;
    received_before = spilled.beats_received;
    tagged_before = model.tagged_count;
    model.note($sformatf("core reset with the tail of %s open: %0d beats accepted, %0d tagged beats out",
                         spilled.name(), received_before, tail_out));
    if (tail_out == 0 || received_before >= (ring_full ? spilled.total_beats() : 48))
      model.fail($sformatf("the reset missed the tail of %s: %0d tagged beats out, %0d beats accepted",
                           spilled.name(), tail_out, received_before));

    // Once the rest of the tail has left, the registers and counters read their reset values, and the ring
    // pointer counts only the tagged beats after the reset. The model has matched each of these beats to one
    // accepted after the reset, so the exact RING_POINTER read also checks their number.
    wait_for("reset notice", 4000);
    wait_for("commands", 4000);
    wait_for("ingress", 4000);
    ingress_rate = 1000;
    wait_quiet(8000);
    read_exact('{REG_CONTROL, REG_HANDLE_THRESHOLD, REG_RING_SIZE, REG_OCCUPANCY, REG_SPILLED_COUNT,
                 REG_STORED_COUNT, REG_RING_POINTER, REG_RING_READ_POINTER});
    model.note($sformatf("%0d tagged beats after the reset, of %0d beats accepted after it, ring pointer %h",
                         model.tagged_count - tagged_before, spilled.total_beats() - received_before,
                         model.ring_write));
    unmatched.delete();
    matcher_enabled = 1;
  endtask

  // Matcher reset in mid-traffic: lost commands and notices, re-announcement, a command in the first cycle
  task automatic test_reset_match();
    umb_message list[$];
    umb_message waiting[$];
    umb_message candidate;
    umb_command first_command;
    longint unsigned release_cycle;

    cycle_limit = 300000;
    power_up();
    config_write(REG_CONTROL, 32'd0);
    move_percent = 60;
    discard_percent = 5;
    command_delay_max = 20;
    dma_ready_percent = 90;
    cpl_ready_percent = 80;
    for (int unsigned i = 0; i < 80; i++)
      list.push_back(make_message(workload_length(), random_range(1, 8)));
    queue_mix(list, 6, 4);

    while (model.stored_count < 50)
      @(posedge core_clk);
    model.note($sformatf("matcher reset with %0d messages stored and not finished, %0d commands unanswered",
                         count_unfinished(), count_unanswered()));
    #(0.29);
    match_rst_n = 1'b0;
    model.match_reset_asserted();
    matcher_enabled = 0;
    mcmd_queue.delete();

    // A command that waits for the first cycle of mcmd_ready
    repeat (16) @(posedge match_clk);
    first_command = null;
    if (mcmd_head == null) begin
      candidate = null;
      foreach (unmatched[i])
        if (candidate == null && unmatched[i].fate == FATE_NONE && unmatched[i].commands_sent == 0)
          candidate = unmatched[i];
      if (candidate != null)
        first_command = send_command(CMD_MOVE, candidate, 5'b00001);
    end
    repeat (16) @(posedge match_clk);
    #(0.11);
    match_rst_n = 1'b1;
    model.match_reset_released();
    release_cycle = cycle;

    // Every message still stored must be announced again
    foreach (model.messages[i])
      if (model.messages[i].stored && !model.messages[i].lost && model.messages[i].fate == FATE_NONE)
        waiting.push_back(model.messages[i]);
    unmatched.delete();
    move_percent = 100;
    discard_percent = 0;
    matcher_enabled = 1;

    // New messages at one per cycle while the announcement scan reads the table
    for (int unsigned i = 0; i < 64; i++)
      queue_message(make_message(64, 1));
    if (first_command != null)
      wait_answer(first_command);

    list.delete();
    for (int unsigned i = 0; i < 40; i++)
      list.push_back(make_message(workload_length(), random_range(1, 8)));
    queue_mix(list, 6, 4);
    wait_for("ingress", 100000);
    wait_quiet(40000);
    model.note($sformatf("%0d messages stored at the end of the matcher reset, %0d of them announced again",
                         waiting.size(), count_repeated(waiting, release_cycle)));
    foreach (waiting[i]) begin
      umb_message message;
      message = waiting[i];
      if (message.fate == FATE_NONE && !model.unseen_claim(message))
        model.fail($sformatf("%s still stored and not announced again after the matcher reset", message.name()));
      else if (message.last_announce_cycle <= release_cycle &&
               !(message.owner != null && message.owner.accept_cycle <= release_cycle))
        model.fail($sformatf("%s moved after the matcher reset without a new announcement", message.name()));
    end
    drain_and_finish(40000);

    // A matcher reset with every handle stored: the scan announces all 256 messages again, up to handle 255
    matcher_enabled = 0;
    config_write(REG_CONTROL, 32'd0);
    fill_handles();
    if (fill_ok) begin
      waiting.delete();
      foreach (holder[h])
        waiting.push_back(holder[h]);
      match_reset(16);
      release_cycle = cycle;
      watched = holder[HANDLES - 1];
      wait_for("announcement again", 8000);
      wait_quiet(20000);
      if (count_repeated(waiting, release_cycle) != HANDLES)
        model.fail($sformatf("%0d of %0d stored messages announced again after the matcher reset",
                             count_repeated(waiting, release_cycle), HANDLES));
    end
    unmatched.delete();
    matcher_enabled = 1;
    drain_and_finish(40000);
  endtask

  // A matcher reset that flushes the RESET notice of a core reset still ends the wait for it
  task automatic test_reset_notice_flush();
    umb_message list[$];

    cycle_limit = 200000;
    power_up();
    move_percent = 80;
    command_delay_max = 8;
    for (int unsigned i = 0; i < 20; i++)
      list.push_back(make_message(workload_length(), random_range(1, 8)));
    queue_mix(list, 4, 4);
    wait_for("ingress", 4000);
    wait_quiet(8000);

    // The RESET notice waits in the crossing while the completion port is held
    cpl_ready_force = 0;
    matcher_enabled = 0;
    core_reset(32);
    repeat (40) @(posedge match_clk);
    match_reset(32);
    repeat (8) @(posedge match_clk);
    cpl_ready_force = -1;
    watched_command = null;
    wait_for("mcmd_ready", 4000);
    model.note("case CE5_reset_notice_flushed: mcmd_ready rose after the matcher reset that flushed the RESET notice");
    unmatched.delete();
    matcher_enabled = 1;

    list.delete();
    for (int unsigned i = 0; i < 30; i++)
      list.push_back(make_message(workload_length(), random_range(1, 8)));
    queue_mix(list, 4, 4);
    drain_and_finish(20000);
  endtask

  // Waits of a fixed length that let a sweep go on after a failed case
  task automatic wait_bounded(string what, int unsigned limit, output int unsigned waited);
    waited = 0;
    while (!condition_met(what) && waited < limit) begin
      @(posedge core_clk);
      waited++;
    end
  endtask

  // One overlap of the two resets. The core reset is held for 36 cycles, the matcher reset falls 100 ps after
  // it (or 100 ps before it) and rises delay cycles and 100 ps after the core reset rises. A new message
  // follows at once, and its move is sent once RESET has been taken.
  task automatic overlap_case(bit core_first, int delay, output string fault, output int unsigned reset_latency);
    umb_message message;
    umb_command command;
    int unsigned waited;
    int last_rise;

    fault = "";
    reset_latency = 0;
    last_rise = delay > 0 ? 36 + delay : 36;
    @(posedge core_clk);
    #(0.21);
    if (core_first) begin
      core_rst_n = 1'b0;
      model.core_reset_asserted();
      #(0.1);
      match_rst_n = 1'b0;
      model.match_reset_asserted();
    end else begin
      match_rst_n = 1'b0;
      model.match_reset_asserted();
      #(0.1);
      core_rst_n = 1'b0;
      model.core_reset_asserted();
    end
    for (int step = 1; step <= last_rise; step++) begin
      @(posedge core_clk);
      #(0.21);
      if (step == 36) begin
        core_rst_n = 1'b1;
        model.core_reset_released();
      end
      if (step == 36 + delay) begin
        #(0.1);
        match_rst_n = 1'b1;
        model.match_reset_released();
      end
    end

    message = stored_message(64 * (1 + (delay + 8) % 4));
    watched = message;
    wait_bounded("reset notice", 400, waited);
    if (model.expect_reset_notice) begin
      fault = $sformatf("no RESET notice within %0d cycles of both resets ending, mcmd_ready %0b", waited, mcmd_ready);
      return;
    end
    reset_latency = waited;
    wait_bounded("mcmd_ready", 200, waited);
    if (!mcmd_ready) begin
      fault = "RESET taken, but mcmd_ready stayed low";
      return;
    end
    wait_bounded("announcement", 400, waited);
    if (!message.announced) begin
      fault = $sformatf("%s not announced", message.name());
      return;
    end
    command = send_command(CMD_MOVE, message, 7'b0000001);
    wait_bounded("message done", 600, waited);
    if (!message.done)
      fault = $sformatf("%s not moved: command accepted %0b, %0d beats out", message.name(), command.accepted,
                        message.beats_delivered);
  endtask

  // Overlapping resets, as at power-up: for every overlap RESET is the first notice once both resets have
  // ended, mcmd_ready stays low until it has been taken, and commands are taken after it
  task automatic test_reset_overlap();
    umb_message list[$];
    string fault;
    int unsigned latency;
    int unsigned latency_most[2];
    int unsigned failed[2];

    cycle_limit = 150000;
    power_up();
    matcher_enabled = 0;
    latency_most = '{0, 0};
    failed = '{0, 0};
    for (int delay = -8; delay <= 38; delay++)
      for (int order = 0; order < 2; order++) begin
        overlap_case(order == 0, delay, fault, latency);
        if (fault != "") begin
          failed[order]++;
          if (order == 0)
            model.fail($sformatf("core reset falling first, matcher reset rising %0d cycles after it: %s", delay, fault));
          else
            model.fail($sformatf("matcher reset falling first, matcher reset rising %0d cycles after the core reset: %s",
                                 delay, fault));
        end else if (latency > latency_most[order]) begin
          latency_most[order] = latency;
        end
        unmatched.delete();
      end
    model.note($sformatf("overlap sweep, d from -8 to 38: %0d and %0d cases failed with the core and the matcher reset falling first, RESET taken at most %0d and %0d cycles after the later reset ended",
                         failed[0], failed[1], latency_most[0], latency_most[1]));

    matcher_enabled = 1;
    for (int unsigned i = 0; i < 20; i++)
      list.push_back(make_message(workload_length(), random_range(1, 8)));
    queue_mix(list, 4, 4);
    drain_and_finish(20000);
  endtask

  // Completion FIFO pointers as the replay run counts them, and its drop sequence
  longint unsigned replay_base;
  int unsigned replay_drops;

  // Returns at a time before_core ns ahead of a core clock edge and from after_match to after_match + 0.2 ns
  // behind a match clock edge. The clocks slip by 0.159 ns a core cycle, so every such phase comes round
  // within seven cycles.
  task automatic align_reset_fall(real before_core, real after_match);
    realtime fall;
    realtime match_edge;
    forever begin
      @(posedge core_clk);
      fall = $realtime + core_period_ns - before_core;
      match_edge = last_match_edge;
      while (match_edge + MATCH_PERIOD_NS <= fall)
        match_edge += MATCH_PERIOD_NS;
      if (fall - match_edge >= after_match && fall - match_edge < after_match + 0.2) begin
        #(core_period_ns - before_core);
        return;
      end
    end
  endtask

  // A matcher reset while nothing is owed to the matcher: no completion may be transferred from the fall of
  // match_rst_n until well after it rises, with cpl_ready high throughout. The fall is placed at a chosen
  // phase of both clocks.
  task automatic quiet_match_reset(string what, real before_core = 0.05, real after_match = 0.0);
    int unsigned transfers;
    logic [255:0] first_data;

    cpl_ready_force = 1;
    transfers = 0;
    first_data = '0;
    @(posedge match_clk);
    align_reset_fall(before_core, after_match);
    match_rst_n = 1'b0;
    model.match_reset_asserted();
    for (int step = 0; step < 80; step++) begin
      @(posedge match_clk);
      if (cpl_valid && cpl_ready) begin
        if (transfers == 0)
          first_data = cpl_data;
        transfers++;
      end
      if (step == 20) begin
        #(0.11);
        match_rst_n = 1'b1;
        model.match_reset_released();
      end
    end
    if (transfers != 0)
      model.fail($sformatf("%s, reset falling %0.2f ns ahead of a core clock edge and %0.1f ns or more behind a match clock edge: %0d completion transfers around a matcher reset with nothing owed, the first %h",
                           what, before_core, after_match, transfers, first_data));
    cpl_ready_force = -1;
    replay_base = completions;
  endtask

  // DROPPED notices, one transfer each, until the completion FIFO's pointers stand at target (modulo 16)
  task automatic fifo_pointer_to(int unsigned target);
    while (32'(completions - replay_base) % 16 != target) begin
      queue_raw(4'd2, 12'd9, 16'(replay_drops), 0, 64, 1);
      replay_drops++;
      wait_for("drops", 2000);
      wait_core(8);
    end
    wait_quiet(4000);
  endtask

  // Move commands for stored messages flow through the command FIFO when the core is reset
  task automatic commands_at_reset(bit core, int unsigned taken_before);
    umb_message list[$];
    umb_message message;
    umb_command held;
    longint unsigned commands_before;

    matcher_enabled = 0;
    for (int unsigned i = 0; i < 24; i++)
      list.push_back(stored_message(64));
    wait_for("ingress", 4000);
    wait_announced(list[23]);
    commands_before = commands_taken;
    foreach (list[i])
      void'(send_command(CMD_MOVE, list[i], 7'b0000001));
    while (commands_taken < commands_before + taken_before)
      @(posedge match_clk);

    if (core) begin
      #(0.21);
      core_rst_n = 1'b0;
      model.core_reset_asserted();
      mcmd_queue.delete();
      repeat (16) @(posedge match_clk);
      held = null;
      if (mcmd_head != null && !mcmd_head.accepted) begin
        held = mcmd_head;
        held.target = null;
        held.allowed = 7'b0100000;
      end
      repeat (16) @(posedge match_clk);
      #(0.17);
      core_rst_n = 1'b1;
      model.core_reset_released();
      replay_base = completions;
      wait_for("reset notice", 4000);
      if (held != null)
        wait_answer(held);
      wait_for("commands", 4000);
    end else begin
      #(0.29);
      match_rst_n = 1'b0;
      model.match_reset_asserted();
      mcmd_queue.delete();
      repeat (32) @(posedge match_clk);
      #(0.11);
      match_rst_n = 1'b1;
      model.match_reset_released();
      replay_base = completions;
    end
    if (core)
      model.note($sformatf("core reset after %0d of 24 moves were taken", commands_taken - commands_before));
    else
      model.note($sformatf("matcher reset after %0d of 24 moves were taken", commands_taken - commands_before));

    message = stored_message(128);
    wait_announced(message);
    void'(send_command(CMD_MOVE, message, 7'b0000001));
    wait_done(message);
    matcher_enabled = 1;
    command_unmatched();
    wait_quiet(8000);
    unmatched.delete();
  endtask

  // Notices and commands that were already transferred must not come again after a reset. The completion
  // FIFO is left empty with its pointers at every value but zero, before a matcher reset with cpl_ready high,
  // and again after a core reset, when its storage still holds notices of before that reset. The command FIFO
  // is reset by the core and by the matcher while moves flow through it.
  task automatic test_reset_replay();
    umb_message message;

    cycle_limit = 150000;
    power_up();
    replay_base = 0;
    replay_drops = 0;

    phase("command_fifo");
    for (int unsigned trial = 0; trial < 6; trial++)
      commands_at_reset(1, 3 + 3 * trial);
    commands_at_reset(0, 5);
    commands_at_reset(0, 11);

    phase("empty_fifo");
    for (int unsigned target = 1; target < 16; target++) begin
      message = stored_message(64 * (1 + target % 3));
      wait_done(message);
      fifo_pointer_to(target);
      quiet_match_reset($sformatf("completion FIFO empty at pointer %0d", target));
      wait_quiet(4000);
    end

    // Fifteen phases of the fall against the two clocks, with the pointers at 7
    phase("fall_phases");
    for (int core_step = 0; core_step < 3; core_step++)
      for (int match_step = 0; match_step < 5; match_step++) begin
        message = stored_message(64);
        wait_done(message);
        fifo_pointer_to(7);
        quiet_match_reset("completion FIFO empty at pointer 7", 0.05 + 0.3 * core_step, 0.2 * match_step);
        wait_quiet(4000);
      end

    phase("after_core_reset");
    for (int unsigned trial = 0; trial < 3; trial++) begin
      for (int unsigned i = 0; i < 6; i++)
        void'(stored_message(64));
      wait_for("ingress", 4000);
      wait_quiet(8000);
      core_reset(32);
      replay_base = completions;
      wait_for("reset notice", 4000);
      wait_for("commands", 4000);
      fifo_pointer_to(1 + trial);
      quiet_match_reset($sformatf("completion FIFO empty at pointer %0d after a core reset", 1 + trial));
      wait_quiet(4000);
    end

    drain_and_finish(20000);
  endtask

  // DMA beats seen by the register runs
  logic [31:0] seen_ring_offsets[$];
  logic [31:0] seen_read_values[$];
  logic [15:0] seen_read_addresses[$];

  // Ring offsets of tagged beats and read-back values on the DMA stream, until enough of each or limit cycles
  task automatic watch_dma(int unsigned ring_beats, int unsigned read_backs, int unsigned limit, bit fresh = 1);
    if (fresh) begin
      seen_ring_offsets.delete();
      seen_read_values.delete();
      seen_read_addresses.delete();
    end
    for (int unsigned step = 0; step < limit; step++) begin
      if (seen_ring_offsets.size() >= ring_beats && seen_read_values.size() >= read_backs)
        break;
      @(posedge core_clk);
      if (dma_tvalid && dma_tready && dma_tuser[1:0] == KIND_TAGGED)
        seen_ring_offsets.push_back(dma_tuser[33:2]);
      if (dma_tvalid && dma_tready && dma_tuser[1:0] == KIND_CONFIG) begin
        seen_read_values.push_back(dma_tdata[31:0]);
        seen_read_addresses.push_back(dma_tdata[47:32]);
      end
    end
  endtask

  // A RING_SIZE write with the ring idle away from pointer zero and every CAM entry held, so that the beat
  // behind the write is tagged. That beat and the next two take ring offsets 0, 0x40 and 0x80, and RING_POINTER
  // then reads 0xC0.
  task automatic ring_write_then_tagged(logic [31:0] size, int unsigned gap);
    umb_message message;
    string offsets;

    config_write(REG_RING_SIZE, size);
    message = make_message(192, 1);
    single_packet(message);
    queue_message(message, gap);
    watch_dma(3, 0, 2000);
    offsets = "";
    foreach (seen_ring_offsets[i])
      offsets = {offsets, $sformatf(" %h", seen_ring_offsets[i])};
    if (seen_ring_offsets.size() != 3 || seen_ring_offsets[0] != 32'h0 || seen_ring_offsets[1] != 32'h40 ||
        seen_ring_offsets[2] != 32'h80)
      model.fail($sformatf("tagged beats %0d cycles behind a RING_SIZE write of %0d at ring offsets%s, expected 0 40 80",
                           gap, size, offsets));
    wait_quiet(8000);

    model.exact_state = 1;
    config_read(REG_RING_POINTER);
    watch_dma(0, 1, 2000);
    model.exact_state = 0;
    if (seen_read_values.size() != 1 || seen_read_values[0] != 32'hC0)
      model.fail($sformatf("RING_POINTER reads %h after three tagged beats behind a RING_SIZE write, expected c0",
                           seen_read_values.size() > 0 ? seen_read_values[0] : 32'hFFFF_FFFF));
  endtask

  // RING_READ_POINTER and RING_POINTER read right behind a RING_SIZE write, with fillers reads between
  task automatic ring_write_then_read(logic [31:0] size, int unsigned fillers);
    int unsigned reads;

    model.exact_state = 1;
    config_write(REG_RING_SIZE, size);
    for (int unsigned i = 0; i < fillers; i++)
      config_read(REG_ID);
    config_read(REG_RING_READ_POINTER);
    config_read(REG_RING_POINTER);
    reads = fillers + 2;
    watch_dma(0, reads, 2000);
    model.exact_state = 0;
    if (seen_read_values.size() != reads) begin
      model.fail($sformatf("%0d of %0d read-backs after a RING_SIZE write", seen_read_values.size(), reads));
      return;
    end
    for (int unsigned i = fillers; i < reads; i++)
      if (seen_read_values[i] != 0)
        model.fail($sformatf("register %h read %0d beat(s) behind a RING_SIZE write returns %h, expected 0",
                             seen_read_addresses[i], i + 1, seen_read_values[i]));
  endtask

  // Tagged beats that leave the ring idle at a given pointer
  task automatic ring_advance(int unsigned beats);
    umb_message message;

    message = make_message(64 * beats, 1);
    single_packet(message);
    queue_message(message);
    wait_for("ingress", 4000);
    wait_quiet(8000);
  endtask

  // A RING_SIZE write acts on the next beat on the ingress stream, whatever that beat is
  task automatic test_ring_size_write();
    umb_message open[$];
    umb_message message;

    cycle_limit = 100000;
    power_up();
    matcher_enabled = 0;
    config_write(REG_CONTROL, 32'd0);
    for (int i = 0; i < CAM_ENTRIES; i++) begin
      message = make_message(512, 1);
      even_packets(message, 2);
      queue_packet(message, 0, 0);
      open.push_back(message);
    end
    wait_for("ingress", 4000);
    wait_quiet(4000);
    read_exact('{REG_OCCUPANCY});

    // The ring idle at pointer 0x180
    phase("tagged_behind_write");
    ring_advance(6);
    read_exact('{REG_RING_POINTER, REG_RING_READ_POINTER});
    ring_write_then_tagged(32'd20, 0);
    ring_write_then_tagged(32'd12, 0);
    ring_write_then_tagged(32'd20, 1);
    ring_write_then_tagged(32'd16, 2);

    // The ring idle at pointer 0x500
    phase("read_behind_write");
    ring_advance(17);
    read_exact('{REG_RING_POINTER, REG_RING_READ_POINTER});
    ring_write_then_read(32'd20, 0);
    ring_advance(5);
    ring_write_then_read(32'd14, 1);
    ring_advance(9);
    ring_write_then_read(32'd20, 2);

    foreach (open[i])
      for (int packet = 1; packet < open[i].packet_ends.size(); packet++)
        queue_packet(open[i], packet, 0);
    wait_for("ingress", 8000);
    drain_and_finish(20000);
  endtask

  // Configuration beats of one packet, each with its own opcode
  function automatic void queue_config_beats(logic [7:0] opcodes[$], logic [15:0] addresses[$]);
    ingress_item item;
    foreach (opcodes[i]) begin
      item = new;
      item.data = config_beat(opcodes[i], addresses[i], 32'd0);
      item.user = ingress_user(TYPE_CONFIG, 12'd0, 16'd0, 16'(i * BEAT_BYTES), 16'(opcodes.size() * BEAT_BYTES),
                               64'd0);
      item.last = i == opcodes.size() - 1;
      item.message = null;
      item.packet_end = opcodes.size() * BEAT_BYTES;
      item.gap = 0;
      ingress_queue.push_back(item);
    end
  endfunction

  // The last of reads read-backs is DROPPED_COUNT and must count every drop classified before it
  task automatic expect_drop_count(string what, int unsigned reads, int unsigned expected, bit fresh = 1);
    watch_dma(0, reads, 4000, fresh);
    if (seen_read_values.size() != reads || seen_read_addresses[reads - 1] != REG_DROPPED_COUNT)
      model.fail($sformatf("%s: %0d of %0d read-backs, the last not of DROPPED_COUNT", what, seen_read_values.size(),
                           reads));
    else if (seen_read_values[reads - 1] != expected)
      model.fail($sformatf("%s: DROPPED_COUNT reads %0d, expected %0d", what, seen_read_values[reads - 1], expected));
    wait_for("drops", 4000);
  endtask

  // DROPPED_COUNT read right behind drops, in ingress order: in the packet of a bad configuration opcode, and
  // one and two beats behind dropped data packets, with the completion port running and held
  task automatic test_drop_count_read();
    umb_message open;
    umb_message duplicate;
    int unsigned drops;

    cycle_limit = 60000;
    power_up();
    matcher_enabled = 0;

    queue_config_beats('{8'h55, CFG_READ}, '{REG_CONTROL, REG_DROPPED_COUNT});
    expect_drop_count("read in the beat behind opcode 0x55 of its packet", 1, 1);

    queue_raw(4'd2, 12'd5, 16'd1, 0, 64, 1);
    config_read(REG_DROPPED_COUNT);
    expect_drop_count("read one beat behind a packet of bad type", 1, 2);

    queue_raw(4'd3, 12'd5, 16'd2, 0, 128, 2);
    config_read(REG_ID);
    config_read(REG_DROPPED_COUNT);
    expect_drop_count("read two beats behind a packet of bad type, a read between", 2, 3);

    queue_raw(TYPE_DATA, 12'd5, 16'd3, 0, 0, 1);
    void'(stored_message(64));
    config_read(REG_DROPPED_COUNT);
    expect_drop_count("read two beats behind a packet of bad length, a stored beat between", 1, 4);

    queue_config_beats('{8'h00, 8'h03, 8'hFF, CFG_READ}, '{REG_ID, REG_ID, REG_ID, REG_DROPPED_COUNT});
    expect_drop_count("read behind three bad opcodes of its packet", 1, 7);

    // A duplicate first packet and an out-of-order packet of a message with an entry
    open = make_message(512, 1);
    even_packets(open, 2);
    queue_packet(open, 0, 0);
    duplicate = model.new_message(TYPE_DATA, open.source, open.sequence_number, 512);
    even_packets(duplicate, 2);
    queue_packet(duplicate, 0, 0);
    queue_raw(TYPE_DATA, open.source, open.sequence_number, 320, 512, 1, open);
    config_read(REG_DROPPED_COUNT);
    expect_drop_count("read one beat behind a duplicate and an out-of-order packet", 1, 9);

    // Twenty drops while the completion port is held, so that their notices queue up and stall ingress
    cpl_ready_force = 0;
    for (int unsigned i = 0; i < 20; i++)
      queue_raw(4'd2, 12'd7, 16'(i), 0, 64, 1);
    config_read(REG_DROPPED_COUNT);
    watch_dma(0, 1, 300);
    cpl_ready_force = -1;
    expect_drop_count("read one beat behind twenty drops with the completion port held", 1, 29, 0);

    // The completion port held until the completion FIFO is full of ARRIVED notices, so that the notice of
    // the next drop has to wait while the read behind it is classified
    drops = 29;
    for (int unsigned filler = 0; filler < 2; filler++)
      for (int unsigned stored = 7; stored <= 9; stored++) begin
        cpl_ready_force = 0;
        for (int unsigned i = 0; i < stored; i++)
          queue_message(make_message(64, 1), 4);
        queue_raw(4'd2, 12'd8, 16'(drops), 0, 64, 1);
        drops++;
        if (filler != 0)
          config_read(REG_ID);
        config_read(REG_DROPPED_COUNT);
        watch_dma(0, 1 + filler, 200);
        cpl_ready_force = -1;
        expect_drop_count($sformatf("read %0d beat(s) behind a drop queued behind %0d ARRIVED notices, the completion port held",
                                    1 + filler, stored), 1 + filler, drops, 0);
      end

    for (int packet = 1; packet < open.packet_ends.size(); packet++)
      queue_packet(open, packet, 0);
    wait_for("ingress", 4000);
    drain_and_finish(20000);
  endtask

  // The protocol models' counterexamples, each under its own name
  task automatic test_model_cases();
    umb_message message;
    umb_message other;
    umb_message kept;
    umb_message late;
    umb_message reused;
    umb_message batch[$];
    umb_command stale;
    int unsigned reuses;
    int unsigned count;

    cycle_limit = 400000;
    power_up();
    matcher_enabled = 0;

    // CE2_reset_held_command: a command of before a core reset, presented until RESET is taken while a newer
    // message under the same handle, generation and head is stored, is refused for want of the acknowledge
    message = stored_message(64);
    wait_announced(message);
    cpl_ready_force = 0;
    core_reset(32);
    stale = model.new_command(CMD_MOVE, message.handle, message.generation, message.head, 21'h0CE2, null);
    stale.directed = 1;
    stale.allowed = 7'b0100000;
    mcmd_queue.push_back(stale);
    other = stored_message(64);
    watched = other;
    wait_for("arrival", 4000);
    repeat (40) @(posedge match_clk);
    cpl_ready_force = -1;
    wait_for("reset notice", 4000);
    wait_answer(stale);
    wait_announced(other);
    if (other.fate != FATE_NONE)
      model.fail($sformatf("case CE2_reset_held_command: %s touched by %s", other.name(), stale.name()));
    model.note($sformatf("case CE2_reset_held_command: old command for handle %0d generation %0d head %0d answered with reason %0d, newer message under handle %0d generation %0d head %0d",
                         message.handle, message.generation, message.head, stale.response, other.handle,
                         other.generation, other.head));
    void'(send_command(CMD_MOVE, other, 5'b00001));
    wait_done(other);
    unmatched.delete();

    // CE1_tail_freed_at_close: the stored part ends at a chunk boundary while the next packet arrives, moved in
    // the first half and spilled in the second, with the DMA stream mostly stalled
    matcher_enabled = 1;
    dma_ready_percent = 30;
    for (int unsigned round = 0; round < 24; round++) begin
      if (round == 12) begin
        wait_for("ingress", 20000);
        matcher_enabled = 0;
        config_write(REG_HANDLE_THRESHOLD, 32'd0);
      end
      message = make_message(512, 1);
      even_packets(message, 4);
      queue_packet(message, 0, 0);
      repeat (1 + random_below(2))
        queue_message(make_message(64, 1));
      queue_packet(message, 1, round % 32);
    end
    wait_for("ingress", 20000);
    wait_quiet(20000);
    config_write(REG_HANDLE_THRESHOLD, 32'd224);
    dma_ready_percent = 100;
    unmatched.delete();
    model.note("case CE1_tail_freed_at_close: 24 messages closed at a chunk boundary, 12 moved and 12 spilled");

    // CE6_notice_after_handle_reuse: a message matched while its last packet is held back, and kept so while
    // its handle could be reused sixteen times
    matcher_enabled = 0;
    late = make_message(640, 1);
    late.packet_ends.delete();
    late.packet_ends.push_back(64);
    late.packet_ends.push_back(640);
    queue_packet(late, 0, 0);
    wait_announced(late);
    void'(send_command(CMD_MOVE, late, 5'b00001));
    watched = late;
    wait_for("first beat out", 4000);

    // CE4_generation_after_one_reuse: one message stays stored while 4400 others pass, more than sixteen
    // rounds of the handles
    kept = stored_message(64);
    wait_announced(kept);
    unmatched.delete();
    matcher_enabled = 1;
    if (!$value$plusargs("messages=%d", count))
      count = 4400;
    for (int unsigned i = 0; i < count; i++)
      queue_message(make_message(64, 1));
    wait_for("ingress", 40000);
    wait_quiet(20000);

    queue_packet(late, 1, 0);
    wait_done(late);
    reuses = 0;
    foreach (model.messages[i])
      if (model.messages[i].announced && model.messages[i].handle == late.handle &&
          model.messages[i].allocation > late.allocation)
        reuses++;
    model.note($sformatf("case CE6_notice_after_handle_reuse: handle %0d taken %0d times while the last packet of %s was held back",
                         late.handle, reuses, late.name()));

    // Spill the kept message, wait for its handle to come back, and send its old command
    matcher_enabled = 0;
    config_write(REG_CONTROL, CONTROL_DRAIN);
    wait_done(kept);
    config_write(REG_CONTROL, CONTROL_SPILL);
    wait_for("ingress", 1000);
    reused = null;
    count = 0;
    while (reused == null && count < 700) begin
      batch.delete();
      for (int i = 0; i < 16; i++)
        batch.push_back(stored_message(64));
      count += 16;
      foreach (batch[i]) begin
        wait_announced(batch[i]);
        if (reused == null && batch[i].handle == kept.handle)
          reused = batch[i];
        else
          void'(send_command(CMD_MOVE, batch[i], 5'b00001));
      end
      unmatched.delete();
    end
    if (reused == null) begin
      model.fail($sformatf("case CE4_generation_after_one_reuse: handle %0d not reused after %0d messages",
                           kept.handle, count));
      end_test();
    end
    if (reused.generation == kept.generation)
      model.fail($sformatf("case CE4_generation_after_one_reuse: %s came back with the generation of %s",
                           reused.name(), kept.name()));
    model.note($sformatf("case CE4_generation_after_one_reuse: %s kept through %0d messages, handle back with generation %0d",
                         kept.name(), 4400, reused.generation));

    // CE3_stale_link_word: the old command of the spilled message names its reused handle and its old head
    stale = send_command(CMD_MOVE, kept, 5'b10000);
    stale.target = null;
    wait_answer(stale);
    if (reused.fate != FATE_NONE)
      model.fail($sformatf("case CE3_stale_link_word: %s touched by the old command", reused.name()));
    model.note($sformatf("case CE3_stale_link_word: old command answered with reason %0d", stale.response));
    void'(send_command(CMD_MOVE, reused, 5'b00001));
    wait_done(reused);
    unmatched.delete();
    matcher_enabled = 1;
    drain_and_finish(20000);
  endtask

  // About 300 short messages and no commands: handle threshold, spill order and a wrapping ring
  task automatic test_spill_fill();
    int unsigned count;
    int unsigned left;
    umb_message older[$];

    cycle_limit = 300000;
    power_up();
    if (!$value$plusargs("messages=%d", count))
      count = 300;
    phase("handle_threshold");
    config_write(REG_RING_SIZE, 32'd12);
    matcher_enabled = 0;
    for (int unsigned i = 0; i < count; i++)
      queue_message(make_message(random_range(1, 64), 1));
    wait_for("ingress", 100000);
    wait_quiet(20000);
    read_counters();
    left = model.used_handles();
    model.note($sformatf("%0d of %0d messages spilled, %0d left stored", count - left, count, left));
    if (left > 224 || left + 8 < 224)
      model.fail($sformatf("%0d handles left in use after the spill stopped; the threshold is 224", left));
    drain_and_finish(20000);

    // Free every third of forty stored messages and store twenty more. Whatever handles these get, the drain
    // must still take every message in allocation order.
    phase("spill_order");
    config_write(REG_CONTROL, 32'd0);
    for (int unsigned i = 0; i < 40; i++)
      older.push_back(stored_message(64));
    foreach (older[i]) begin
      wait_announced(older[i]);
      if (i % 3 == 0)
        void'(send_command(CMD_MOVE, older[i], 5'b00001));
    end
    wait_quiet(8000);
    for (int unsigned i = 0; i < 20; i++)
      queue_message(make_message(random_range(1, 64), 1));
    wait_for("ingress", 4000);
    wait_quiet(8000);
    unmatched.delete();
    drain_and_finish(20000);

    // Fill the payload memory past half, so every bank's upper macro group holds data, then drain it
    phase("half_full");
    config_write(REG_CONTROL, 32'd0);
    for (int unsigned i = 0; i < 110; i++)
      queue_message(make_message(1024, 1));
    wait_for("ingress", 20000);
    wait_quiet(20000);
    read_counters();
    drain_and_finish(20000);

    // Every chunk in use: 128 messages of 1,024 bytes take all 512 chunks, 128 in each bank
    phase("full_store");
    config_write(REG_CONTROL, 32'd0);
    for (int unsigned i = 0; i < 128; i++)
      queue_message(make_message(1024, 1));
    wait_for("ingress", 20000);
    wait_quiet(20000);
    read_counters();
    drain_and_finish(20000);

    phase("longest_messages");
    longest_messages();
    phase("ring_full");
    ring_full();
    drain_and_finish(20000);

    phase("ce7_ring_tail");
    ring_tail();
    drain_and_finish(20000);
  endtask

  // Messages of 65,472, 65,473 and 65,535 bytes (1,023 and 1,024 beats) are stored, moved, spilled and
  // announced again whole, and the last beat enables exactly the bytes that the length leaves
  task automatic longest_messages();
    umb_message message;

    matcher_enabled = 0;
    config_write(REG_CONTROL, 32'd0);
    config_write(REG_RING_SIZE, 32'd20);

    // 65,472 bytes in one packet, moved
    message = stored_message(65472);
    watched = message;
    wait_for("arrival", 8000);
    wait_announced(message);
    wait_quiet(8000);
    read_exact('{REG_OCCUPANCY});
    void'(send_command(CMD_MOVE, message, 7'b0000001));
    wait_done(message, 20000);
    model.note($sformatf("%s moved in %0d cycles", message.name(), message.last_dma_cycle - message.first_dma_cycle + 1));

    // 65,473 bytes in four packets, spilled while its last two are still arriving
    message = make_message(65473, 1);
    even_packets(message, 256);
    queue_packet(message, 0, 0);
    queue_packet(message, 1, 0);
    wait_announced(message);
    config_write(REG_CONTROL, CONTROL_DRAIN);
    queue_packet(message, 2, 0);
    queue_packet(message, 3, 0);
    wait_done(message, 20000);
    config_write(REG_CONTROL, 32'd0);
    wait_quiet(8000);
    model.note($sformatf("%s spilled at ring offset %h", message.name(), message.ring_start));

    // 65,535 bytes in one packet, stored whole and then spilled
    message = stored_message(65535);
    watched = message;
    wait_for("arrival", 8000);
    wait_announced(message);
    wait_quiet(8000);
    read_exact('{REG_OCCUPANCY});
    config_write(REG_CONTROL, CONTROL_DRAIN);
    wait_done(message, 20000);
    config_write(REG_CONTROL, 32'd0);
    wait_quiet(8000);
    read_exact('{REG_RING_POINTER, REG_RING_READ_POINTER});

    // 65,535 bytes in four packets: announced again after a matcher reset, then moved while still arriving
    message = make_message(65535, 1);
    even_packets(message, 300);
    queue_packet(message, 0, 0);
    wait_announced(message);
    wait_quiet(8000);
    match_reset(32);
    watched = message;
    wait_for("announcement again", 8000);
    void'(send_command(CMD_MOVE, message, 7'b0000001));
    for (int packet = 1; packet < 4; packet++)
      queue_packet(message, packet, 0);
    wait_done(message, 20000);
    wait_quiet(8000);
    read_counters();
    unmatched.delete();
    matcher_enabled = 1;
    config_write(REG_CONTROL, CONTROL_SPILL);
  endtask

  // A ring of 4 KB that the host does not read: the spill engine fills it and waits, a tagged beat stalls
  // ingress, releases beyond the write pointer or behind the read pointer are refused, and a release lets
  // both go on with nothing overwritten
  task automatic ring_full();
    umb_message stored[$];
    umb_message open[$];
    umb_message message;
    umb_message several;
    umb_message behind;
    int unsigned ring_beats_full;
    int unsigned spilled;

    matcher_enabled = 0;
    config_write(REG_CONTROL, 32'd0);
    wait_quiet(8000);
    config_write(REG_RING_SIZE, 32'd12);
    ring_auto_release = 0;
    for (int i = 0; i < 10; i++)
      stored.push_back(stored_message(1000));
    for (int i = 0; i < CAM_ENTRIES; i++) begin
      message = make_message(512, 1);
      even_packets(message, 4);
      queue_packet(message, 0, 0);
      open.push_back(message);
    end
    wait_for("ingress", 4000);
    wait_quiet(8000);

    // Four messages of 1,024 ring bytes each fill the ring, and the fifth waits
    config_write(REG_CONTROL, CONTROL_DRAIN);
    wait_core(800);
    spilled = count_done(stored);
    ring_beats_full = model.ring_beats;
    if (spilled != 4 || model.ring_write != 32'h1000)
      model.fail($sformatf("%0d messages spilled into a 4 KB ring with nothing released, ring pointer %h", spilled,
                           model.ring_write));

    // The tagged message's first beat needs ring space and holds ingress, with a short message behind it
    several = make_message(640, 1);
    even_packets(several, 5);
    queue_packet(several, 0, 0);
    behind = stored_message(64);
    stall_cycles = 0;
    count_stalls = 1;
    wait_core(600);
    count_stalls = 0;
    if (model.ring_beats != ring_beats_full || stall_cycles < 500 || behind.stored)
      model.fail($sformatf("full ring: %0d ring beats and %0d stall cycles in 600 cycles, the message behind %s",
                           model.ring_beats - ring_beats_full, stall_cycles, behind.stored ? "taken" : "held"));
    model.note($sformatf("ring full at pointer %h: ingress stalled for %0d of 600 cycles", model.ring_write,
                         stall_cycles));

    // Refused releases, then the host releases half of what it has read
    wait_answer(ring_release(model.ring_write + 32'h40, 7'b1000000));
    void'(ring_release(32'h0, '0));
    void'(ring_release(32'h800, '0));
    wait_core(600);

    // The spill engine waited first, so its message takes the released space before any tagged beat. What
    // comes next, the following message or the tagged beats, is free.
    if (!stored[4].done || stored[4].ring_start_pointer != 32'h1000 || model.ring_write < 32'h1400)
      model.fail($sformatf("after 2 KB were released: fifth message %s at pointer %h, ring pointer %h",
                           stored[4].done ? "spilled" : "not spilled", stored[4].ring_start_pointer, model.ring_write));
    model.note($sformatf("2 KB released: ring pointer %h, %0d messages spilled, %0d tagged beats", model.ring_write,
                         count_done(stored), model.tagged_count));
    wait_answer(ring_release(32'h400, 7'b1000000));

    // The host reads on, and everything left drains
    ring_auto_release = 1;
    for (int packet = 1; packet < 4; packet++) begin
      queue_packet(several, packet, 0);
      foreach (open[i])
        if (packet < 2)
          queue_packet(open[i], packet, 0);
    end
    wait_for("ingress", 8000);
    wait_quiet(20000);
    read_counters();
    model.note($sformatf("after the release: %0d ring beats, %0d of them tagged, ring pointer %h", model.ring_beats,
                         model.tagged_count, model.ring_write));
    config_write(REG_CONTROL, CONTROL_SPILL);
    wait_quiet(8000);
    config_write(REG_RING_SIZE, 32'd20);
  endtask

  // Ring space behind a tail (CE7). A spill takes one of sixteen open messages after its first beat, and
  // tagged beats fill a 4 KB ring while its next packet waits on the link. The spill may reserve only the
  // stored beat and issues SPILLED at once, so the host can release every beat it has received, and the held
  // packet then leaves as tagged ring beats behind the rest of the tagged traffic. A second spill then closes
  // a message while its next packet arrives.
  //
  // The spill engine loads the number of the entry to remove in its last phase, and classify reads it only
  // together with the removal's valid. The last stored beat is requested as that phase begins, and its release
  // to egress, which raises stored_done, comes several cycles later. The entry number, written at the close,
  // does not change in between. A fault that loads the number in the cycles without stored_done instead of the
  // cycle with it (the spill engine's stored_done inverted in the load of the number alone) therefore removes
  // the same entry at the same time and cannot be seen at the ports.
  task automatic ring_tail();
    umb_message open[$];
    umb_message tagged_messages[$];
    umb_message message;
    umb_message spilled;
    umb_message second;
    logic [31:0] releasable;
    longint unsigned start;
    int unsigned tagged_before;

    matcher_enabled = 0;
    drained = 0;
    tagged_before = model.tagged_count;
    config_write(REG_CONTROL, CONTROL_SPILL);
    wait_quiet(8000);
    config_write(REG_RING_SIZE, 32'd12);
    ring_auto_release = 0;

    // Sixteen open messages hold every entry, so five more are tagged from their first beat. The oldest open
    // message, which is spilled first, and the tagged ones have 1,024 bytes, the other open ones 4,096.
    for (int i = 0; i < CAM_ENTRIES + 5; i++) begin
      message = make_message(i > 0 && i < CAM_ENTRIES ? 4096 : 1024, 1);
      message.packet_ends = '{64, message.length};
      queue_packet(message, 0, 0);
      if (i < CAM_ENTRIES)
        open.push_back(message);
      else
        tagged_messages.push_back(message);
    end
    wait_for("ingress", 4000);
    wait_quiet(8000);
    read_exact('{REG_OCCUPANCY, REG_RING_POINTER});

    // One handle above the threshold: the spill engine takes the oldest open message after its first beat
    config_write(REG_HANDLE_THRESHOLD, 32'd15);
    wait_for("ingress", 4000);
    wait_quiet(8000);
    config_write(REG_HANDLE_THRESHOLD, 32'd224);
    spilled = null;
    foreach (open[i])
      if (open[i].fate == FATE_SPILL) begin
        if (spilled != null)
          model.fail($sformatf("%s and %s both spilled with one handle above the threshold", spilled.name(),
                               open[i].name()));
        spilled = open[i];
      end
    if (spilled == null) begin
      model.fail("no open message spilled with sixteen stored and the handle threshold at 15");
      end_test();
      return;
    end
    if (!spilled.done)
      model.fail($sformatf("%s: no SPILLED after its stored beat, while its next packet is held back",
                           spilled.name()));
    read_exact('{REG_OCCUPANCY, REG_RING_POINTER, REG_SPILLED_COUNT});
    model.note($sformatf("%s spilled after its first beat at ring pointer %h, ring pointer now %h",
                         spilled.name(), spilled.ring_start_pointer, model.ring_write));

    // The tagged messages' later packets fill the ring, and the last of them stall ingress
    foreach (tagged_messages[i])
      queue_packet(tagged_messages[i], 1, 0);
    wait_core(400);
    stall_cycles = 0;
    count_stalls = 1;
    wait_core(200);
    count_stalls = 0;
    if (model.ring_write - model.ring_read != model.ring_bytes() || stall_cycles < 190)
      model.fail($sformatf("tagged traffic did not fill the ring: pointers %h and %h, %0d stall cycles in 200",
                           model.ring_write, model.ring_read, stall_cycles));

    // The host releases every beat that it has received. Nothing may stay reserved for the held tail.
    releasable = model.ring_releasable();
    if (releasable != model.ring_write)
      model.fail($sformatf("the host can release only up to %h of %h, because the ring space there is reserved for the held tail of %s",
                           releasable, model.ring_write, spilled.name()));
    model.note($sformatf("ring full at pointer %h after %0d tagged beats, released to %h", model.ring_write,
                         model.tagged_count - tagged_before, releasable));
    void'(ring_release(releasable));
    ring_auto_release = 1;

    // The held packet must be taken within a bounded time, not only before the run's watchdog
    queue_packet(spilled, 1, 0);
    start = cycle;
    while (!spilled.arrival_complete && cycle - start < 4000)
      wait_core(1);
    if (!spilled.arrival_complete) begin
      model.fail($sformatf("ingress stalled for good: the held packet of %s not taken in 4000 cycles (%0d beats of it in, in_tready %0b, ring pointer %h, released %h)",
                           spilled.name(), spilled.beats_received, in_tready, model.ring_write, model.ring_read));
      model.describe_outstanding();
      end_test();
      return;
    end

    // The rest drains with the host reading on
    wait_for("ingress", 8000);
    wait_quiet(8000);
    if (spilled.beats_delivered != 1 || spilled.tail_delivered != spilled.total_beats() - 1)
      model.fail($sformatf("%s: %0d ring beats and %0d tagged beats, expected 1 and %0d", spilled.name(),
                           spilled.beats_delivered, spilled.tail_delivered, spilled.total_beats() - 1));
    foreach (tagged_messages[i])
      if (!tagged_messages[i].done)
        model.fail($sformatf("%s: tagged message not delivered whole", tagged_messages[i].name()));

    // The next oldest open message is spilled while its next packet arrives. Beats taken before the close are
    // stored, the packet then stalls part-way on HOLD, and its rest leaves as tagged beats.
    second = null;
    foreach (open[i])
      if (open[i] != spilled && (second == null || open[i].allocation < second.allocation))
        second = open[i];
    config_write(REG_HANDLE_THRESHOLD, 32'd14);
    queue_packet(second, 1, 0);
    wait_for("ingress", 8000);
    wait_quiet(8000);
    config_write(REG_HANDLE_THRESHOLD, 32'd224);
    if (second.fate != FATE_SPILL || !second.done)
      model.fail($sformatf("%s not spilled with fifteen open messages and the handle threshold at 14", second.name()));
    model.note($sformatf("%s spilled while arriving: %0d ring beats, then %0d tagged beats", second.name(),
                         second.beats_delivered, second.tail_delivered));

    foreach (open[i])
      if (open[i] != spilled && open[i] != second)
        queue_packet(open[i], 1, 0);
    wait_for("ingress", 8000);
    wait_quiet(8000);
    read_counters();
    unmatched.delete();
    matcher_enabled = 1;
    config_write(REG_RING_SIZE, 32'd20);
  endtask

  // Every DROPPED and ERROR reason, and every register
  task automatic test_errors();
    logic [15:0] all_registers[$];
    umb_message open[$];
    umb_message message;
    umb_message list[$];
    umb_message late;
    umb_message duplicate;

    cycle_limit = 300000;
    power_up();
    all_registers = '{REG_ID, REG_CONTROL, REG_CHUNK_THRESHOLD, REG_HANDLE_THRESHOLD, REG_RING_SIZE, REG_RING_POINTER,
                      REG_OCCUPANCY, REG_STORED_COUNT, REG_MOVED_COUNT, REG_SPILLED_COUNT, REG_DROPPED_COUNT,
                      REG_ERROR_COUNT, REG_RING_READ_POINTER, 16'h0034, 16'h0100, 16'hFFFC};

    // Reset values, read in one configuration packet
    model.exact_state = 1;
    queue_config_packet(CFG_READ, all_registers);
    wait_for("ingress", 2000);
    model.exact_state = 0;
    wait_for("read-backs", 4000);

    // Read-write registers, and writes to read-only and unmapped addresses
    config_write(REG_CONTROL, 32'd0);
    config_write(REG_CHUNK_THRESHOLD, 32'd300);
    config_write(REG_HANDLE_THRESHOLD, 32'd100);
    config_write(REG_RING_SIZE, 32'd16);
    config_write(REG_ID, 32'hFFFF_FFFF);
    config_write(REG_RING_POINTER, 32'h40);
    config_write(REG_OCCUPANCY, 32'h1234);
    config_write(REG_STORED_COUNT, 32'd77);
    config_write(REG_MOVED_COUNT, 32'd5);
    config_write(REG_SPILLED_COUNT, 32'd5);
    config_write(REG_DROPPED_COUNT, 32'd5);
    config_write(REG_ERROR_COUNT, 32'd5);
    config_write(REG_RING_READ_POINTER, 32'h80);
    config_write(16'h0034, 32'hABCD);
    read_exact(all_registers);

    // Bad configuration opcodes and data types
    queue_config(8'd0, REG_CONTROL, 32'd3);
    queue_config(8'd3, REG_CONTROL, 32'd3);
    queue_config(8'hFF, REG_ID, 32'd0);
    queue_raw(4'd2, 12'd5, 16'd1, 0, 128, 2);
    queue_raw(4'd15, 12'd5, 16'd2, 0, 64, 1);

    // Bad lengths, and a packet with no entry, which leaves as tagged beats
    queue_raw(TYPE_DATA, 12'd6, 16'd1, 0, 0, 1);
    queue_raw(TYPE_DATA, 12'd6, 16'd2, 65472, 65472, 1);
    queue_raw(TYPE_DATA, 12'd6, 16'd3, 128, 100, 1);
    queue_raw(TYPE_DATA, 12'd6, 16'd4, 256, 1024, 2);
    wait_for("drops", 4000);
    read_exact('{REG_DROPPED_COUNT, REG_CONTROL, REG_ID});

    // Sixteen open messages fill the redirect CAM
    matcher_enabled = 0;
    for (int i = 0; i < CAM_ENTRIES; i++) begin
      message = make_message(512, 1, 100);
      even_packets(message, 4);
      queue_packet(message, 0, 0);
      open.push_back(message);
    end
    wait_quiet(4000);
    read_exact('{REG_OCCUPANCY});

    // A seventeenth finds the CAM full and leaves as tagged beats
    late = make_message(512, 1, 101);
    even_packets(late, 4);
    queue_packet(late, 0, 0);
    queue_packet(late, 1, 0);
    queue_message(make_message(64, 1, 101));

    // Duplicate first packet and an out-of-order packet
    duplicate = model.new_message(TYPE_DATA, open[0].source, open[0].sequence_number, 512);
    even_packets(duplicate, 4);
    queue_packet(duplicate, 0, 0);
    queue_raw(TYPE_DATA, open[1].source, open[1].sequence_number, 320, 512, 1, open[1]);
    foreach (open[i])
      queue_packet(open[i], 1, 0);
    wait_for("drops", 4000);
    wait_quiet(8000);
    read_counters();
    matcher_enabled = 1;
    command_unmatched();
    wait_quiet(8000);

    // Refusals
    refusal_cases();

    // Writes and reads while traffic flows
    move_percent = 80;
    discard_percent = 10;
    command_delay_max = 12;
    for (int unsigned i = 0; i < 30; i++)
      list.push_back(make_message(workload_length(), random_range(1, 8)));
    queue_mix(list, 6, 2);
    config_write(REG_CHUNK_THRESHOLD, 32'd200);
    config_read(REG_CHUNK_THRESHOLD);
    config_write(REG_HANDLE_THRESHOLD, 32'd150);
    config_read(REG_HANDLE_THRESHOLD);
    config_read(REG_STORED_COUNT);
    config_read(REG_DROPPED_COUNT);
    config_read(REG_OCCUPANCY);
    config_read(REG_MOVED_COUNT);
    config_read(REG_ERROR_COUNT);
    config_write(REG_CONTROL, CONTROL_SPILL);
    config_read(REG_CONTROL);
    list.delete();
    for (int unsigned i = 0; i < 30; i++)
      list.push_back(make_message(workload_length(), random_range(1, 8)));
    queue_mix(list, 6, 2);
    wait_for("ingress", 40000);
    move_percent = 100;
    discard_percent = 0;
    command_unmatched();
    wait_quiet(20000);

    // A threshold written below the occupancy starts the spill engine
    matcher_enabled = 0;
    for (int unsigned i = 0; i < 20; i++)
      queue_message(make_message(random_range(1, 512), 1));
    wait_for("ingress", 4000);
    wait_quiet(8000);
    if (model.used_handles() != 20)
      model.fail($sformatf("%0d messages stored before the threshold write, expected 20", model.used_handles()));
    config_write(REG_HANDLE_THRESHOLD, 32'd4);
    wait_quiet(8000);
    read_counters();
    if (model.used_handles() > 4 || model.used_handles() < 2)
      model.fail($sformatf("%0d messages left stored after the handle threshold fell to 4", model.used_handles()));
    config_write(REG_HANDLE_THRESHOLD, 32'd224);

    // A ring size write clears the ring pointer
    config_write(REG_RING_SIZE, 32'd14);
    read_exact('{REG_RING_SIZE, REG_RING_POINTER});
    unmatched.delete();
    drain_and_finish(20000);

    // A ring size below 6 is taken as 6, a ring of one beat, so the drain spills one-beat messages one at a
    // time, each at ring offset 0 after the host has released the one before
    config_write(REG_CONTROL, 32'd0);
    config_write(REG_RING_SIZE, 32'd2);
    read_exact('{REG_RING_SIZE, REG_RING_POINTER, REG_RING_READ_POINTER});
    for (int unsigned i = 0; i < 6; i++)
      queue_message(make_message(random_range(1, 64), 1));
    wait_for("ingress", 4000);
    wait_quiet(8000);
    unmatched.delete();
    drain_and_finish(20000);
    config_write(REG_RING_SIZE, 32'd20);
  endtask

  // A matcher far behind the allocator, so that its commands miss the recent-message cache and wait for their
  // words from the table while handles are freed and taken again
  task automatic test_lagging_matcher();
    cycle_limit = 300000;
    power_up();
    phase("refetch_race");
    refetch_race();
    drain_and_finish(20000);
    phase("far_behind");
    far_behind();
    drain_and_finish(40000);
  endtask

  // Handles 16 to 239, whose messages are not in the cache after a fill, which holds the last allocation of
  // each low handle nibble (handles 240 to 255)
  function automatic int unsigned race_handle(int unsigned trial);
    return 16 + (trial * 97) % 224;
  endfunction

  // Every handle in use but one, the handle of a message just moved. A second move for that message is sent,
  // with a move of a stored message right behind it, and a new message's first beat follows the stale move's
  // acceptance by a set number of cycles, so that the new message takes the stale move's handle while the move
  // waits for its table word. The stale move must be refused with reason 2 or 4, the other move must claim its
  // message, and the new message must stay stored. The handle freed by that move is the next trial's.
  task automatic refetch_race();
    umb_message freed;
    umb_message target;
    umb_message reuser;
    umb_command stale;
    umb_command live;
    int unsigned offsets;
    int unsigned rounds;
    int unsigned answers[8];
    int unsigned reused;

    if (!$value$plusargs("race_offsets=%d", offsets))
      offsets = 20;
    if (!$value$plusargs("race_rounds=%d", rounds))
      rounds = 3;
    if (rounds == 0)
      return;
    matcher_enabled = 0;
    config_write(REG_CONTROL, 32'd0);
    fill_handles();
    if (!fill_ok)
      return;
    freed = holder[race_handle(0)];
    void'(send_command(CMD_MOVE, freed, 7'b0000001));
    wait_done(freed);
    wait_quiet(4000);
    foreach (answers[i])
      answers[i] = 0;
    reused = 0;

    for (int unsigned trial = 1; trial <= offsets * rounds; trial++) begin
      target = holder[race_handle(trial)];
      stale = send_command(CMD_MOVE, freed, 7'b0010100);
      stale.target = null;
      live = send_command(CMD_MOVE, target, 7'b0000001);
      while (!stale.accepted)
        wait_core(1);
      wait_core((trial - 1) % offsets);
      reuser = stored_message(64);
      wait_answer(stale);
      wait_answer(live);
      wait_done(target);
      wait_announced(reuser);
      reused += reuser.handle == freed.handle;
      answers[stale.response]++;
      if (reuser.fate != FATE_NONE || reuser.beats_delivered != 0)
        model.fail($sformatf("%s touched by the stale move for handle %0d generation %0d", reuser.name(),
                             freed.handle, freed.generation));
      holder[reuser.handle] = reuser;
      freed = target;
      wait_quiet(4000);
    end
    model.note($sformatf("stale moves at offsets 0 to %0d: %0d refused as not stored, %0d as stale, %0d claimed; the new message took the stale move's handle in %0d of %0d trials",
                         offsets - 1, answers[ERROR_NOT_STORED], answers[ERROR_STALE], answers[0], reused,
                         offsets * rounds));
    if (answers[ERROR_NOT_STORED] == 0 || answers[ERROR_STALE] == 0)
      model.fail("the offsets did not span the stale move's table read and the new message's allocation");
    unmatched.delete();
    matcher_enabled = 1;
  endtask

  // Short messages at 0.08 a cycle. Each is moved (80%), discarded (10%) or left to the spill engine about
  // 100 allocations after its ARRIVED, and a second move or discard for it follows 244 to 256 allocations
  // after, around the time when the allocator takes its handle again. An arrival sends the second command of
  // an older message first and the first command of a newer one right behind it, both missing the cache. The
  // handle threshold of 112 has the spill engine take the messages left stored soon after the others are
  // moved, so that few handles are held out of allocation order and each handle comes back about 256
  // allocations after it was taken. The model judges every answer by the command outcome table, and every
  // beat must leave once.
  task automatic far_behind();
    umb_message announced[$];
    umb_message message;
    umb_command command;
    int unsigned count;
    int unsigned live_next;
    int unsigned late_next;
    int unsigned late_low;
    int unsigned late_high;
    int unsigned late_lag;
    int unsigned live_lag;
    int unsigned threshold;
    int unsigned choice;
    int unsigned answers[8];
    int unsigned commands_sent;
    longint unsigned send_after;

    if (!$value$plusargs("messages=%d", count))
      count = 2400;
    if (!$value$plusargs("late_low=%d", late_low))
      late_low = 244;
    if (!$value$plusargs("late_high=%d", late_high))
      late_high = 256;
    if (!$value$plusargs("live_lag=%d", live_lag))
      live_lag = 100;
    if (!$value$plusargs("far_threshold=%d", threshold))
      threshold = 112;
    if (count == 0)
      return;
    matcher_enabled = 0;
    config_write(REG_CONTROL, CONTROL_SPILL);
    config_write(REG_HANDLE_THRESHOLD, threshold);
    wait_quiet(4000);
    ingress_rate = 80;
    for (int unsigned i = 0; i < count; i++)
      queue_message(make_message(random_range(1, 256), 1));
    commands_sent = model.commands.size();
    live_next = 0;
    late_next = 0;
    late_lag = random_range(late_low, late_high);
    while (late_next < count && cycle - last_activity < 8000) begin
      wait_core(1);
      while (unmatched.size() > 0)
        announced.push_back(unmatched.pop_front());
      if (announced.size() == count)
        late_lag = 0;
      send_after = match_cycle + random_below(8);
      while (late_next < live_next && (announced.size() > late_next + late_lag || late_lag == 0)) begin
        message = announced[late_next];
        command = model.new_command(random_below(2) ? CMD_MOVE : CMD_DISCARD, message.handle, message.generation,
                                    message.head, 21'(random_below(1 << 21)), message);
        command.send_after = send_after;
        mcmd_queue.push_back(command);
        late_next++;
        if (late_lag != 0)
          late_lag = random_range(late_low, late_high);
      end
      while (live_next < announced.size() && (announced.size() > live_next + live_lag || late_lag == 0)) begin
        message = announced[live_next];
        choice = random_below(10);
        if (choice < 9) begin
          command = model.new_command(choice < 8 ? CMD_MOVE : CMD_DISCARD, message.handle, message.generation,
                                      message.head, 21'(random_below(1 << 21)), message);
          command.send_after = send_after;
          mcmd_queue.push_back(command);
        end
        live_next++;
      end
    end
    if (announced.size() < count)
      model.fail($sformatf("only %0d of %0d messages announced", announced.size(), count));
    wait_for("ingress", 8000);
    wait_for("commands", 20000);
    wait_quiet(20000);
    ingress_rate = 1000;
    config_write(REG_HANDLE_THRESHOLD, 32'd224);

    foreach (answers[i])
      answers[i] = 0;
    for (int unsigned i = commands_sent; i < model.commands.size(); i++)
      if (model.commands[i].answered)
        answers[model.commands[i].response]++;
    model.note($sformatf("%0d commands from a matcher %0d and %0d to %0d allocations behind: %0d claimed, refused %0d not stored, %0d busy, %0d stale",
                         model.commands.size() - commands_sent, live_lag, late_low, late_high, answers[0], answers[ERROR_NOT_STORED],
                         answers[ERROR_BUSY], answers[ERROR_STALE]));
    unmatched.delete();
    matcher_enabled = 1;
  endtask

  // The allocator's order at the ports: the reported case, rounds of handles freed with every handle in use, and
  // one-beat messages at the line rate across the allocator's wraps
  task automatic test_alloc_order();
    cycle_limit = 300000;
    power_up();
    model.pick_order_check = 1;
    phase("reported_order");
    reported_order();
    phase("free_rounds");
    free_rounds();
    drain_and_finish(20000);
    phase("line_rate_wraps");
    line_rate_wraps();
    drain_and_finish(20000);
    model.note($sformatf("pick order checked for %0d allocations", model.picks_checked));
  endtask

  int unsigned last_pick;

  function automatic bit listed(int unsigned handles[$], int unsigned handle);
    foreach (handles[i])
      if (handles[i] == handle)
        return 1;
    return 0;
  endfunction

  function automatic string handle_list(int unsigned handles[$]);
    string text;
    text = "";
    foreach (handles[i])
      text = {text, i == 0 ? "" : " ", $sformatf("%0d", handles[i])};
    return text;
  endfunction

  // The handles that free would get, in order, from the last pick: rising, then the rest from the lowest
  function automatic void rising_from(int unsigned pick, int unsigned free[$], ref int unsigned order[$]);
    int unsigned sorted[$];
    sorted = free;
    sorted.sort();
    order.delete();
    foreach (sorted[i])
      if (sorted[i] > pick)
        order.push_back(sorted[i]);
    foreach (sorted[i])
      if (sorted[i] <= pick)
        order.push_back(sorted[i]);
  endfunction

  // With every handle in use, the handles in free are freed by moves, the first spaced of them one at a time
  // in the order that the allocator must hand them out and the rest at once in the given order. After idle
  // cycles, one-beat messages 50 cycles apart must take them in rising order from the last pick. The allocator
  // picks ahead of the messages, and with every handle in use its first picks are made as the handles are
  // freed, so the frees are spaced until its queue is full.
  task automatic free_and_take(int unsigned handles[$], int unsigned spaced, int unsigned idle);
    int unsigned free[$];
    int unsigned expected[$];
    int unsigned got[$];
    int unsigned sent[$];
    umb_message taken[$];
    umb_message message;

    foreach (handles[i])
      if (!listed(free, handles[i]))
        free.push_back(handles[i]);
    rising_from(last_pick, free, expected);
    for (int unsigned i = 0; i < spaced && i < expected.size(); i++) begin
      sent.push_back(expected[i]);
      void'(send_command(CMD_MOVE, holder[expected[i]], 7'b0000001));
      wait_done(holder[expected[i]]);
      wait_core(64);
    end
    foreach (free[i])
      if (!listed(sent, free[i])) begin
        sent.push_back(free[i]);
        void'(send_command(CMD_MOVE, holder[free[i]], 7'b0000001));
      end
    foreach (free[i])
      wait_done(holder[free[i]]);
    wait_quiet(4000);
    wait_core(idle);
    foreach (expected[i]) begin
      message = make_message(64, 1);
      queue_message(message, 50);
      taken.push_back(message);
    end
    foreach (taken[i]) begin
      wait_announced(taken[i]);
      got.push_back(taken[i].handle);
      holder[taken[i].handle] = taken[i];
    end
    if (got != expected)
      model.fail($sformatf("handles %s freed in that order after the pick of handle %0d, new messages got %s, expected %s",
                           handle_list(sent), last_pick, handle_list(got), handle_list(expected)));
    last_pick = taken[taken.size() - 1].handle;
    wait_quiet(4000);
  endtask

  // After reset, with spill off: 256 one-beat messages on handles 0 to 255, moves of handles 0 to 9 and 20,
  // 2,000 idle cycles and eleven one-beat messages, which must get handles 0 to 9 and then 20
  task automatic reported_order();
    matcher_enabled = 0;
    config_write(REG_CONTROL, 32'd0);
    fill_handles();
    if (!fill_ok)
      return;
    last_pick = HANDLES - 1;
    free_and_take('{0, 1, 2, 3, 4, 5, 6, 7, 8, 9, 20}, 0, 2000);
  endtask

  // Frees on both sides of the last pick and in its own group, a run inside two groups freed in random order
  // while the allocator has already picked the first three, a free of the last pick itself, frees below it
  // only, and random sets over every group
  task automatic free_rounds();
    int unsigned free[$];
    int unsigned handle;
    if (!fill_ok)
      return;
    free_and_take('{47, 21, 5, 46, 22, 19, 31, 25, 18, 45, 30}, 3, 500);
    free_and_take('{33, 34, 36, 42, 40, 44, 50, 43, 41}, 3, 500);
    free_and_take('{last_pick, 10, 200, (last_pick + HANDLES - 1) % HANDLES}, 3, 500);
    free_and_take('{(last_pick + HANDLES - 3) % HANDLES, 3, (last_pick + HANDLES - 7) % HANDLES, 0}, 3, 500);
    for (int round = 0; round < 6; round++) begin
      free.delete();
      repeat (random_range(6, 20)) begin
        handle = random_below(HANDLES);
        if (!listed(free, handle))
          free.push_back(handle);
      end
      free_and_take(free, 3, 300);
    end
    unmatched.delete();
  endtask

  // 3,000 one-beat messages at 0.744 a cycle, each moved once announced, with both outputs always ready.
  // Ingress must never stall, and in_tready must stay high, through about twelve wraps of the allocator.
  task automatic line_rate_wraps();
    umb_message first;
    umb_message message;
    int unsigned count;
    int unsigned wraps;
    int previous;
    int unsigned behind;
    int unsigned behind_most;
    int unsigned index;
    longint unsigned ready_low;

    if (!$value$plusargs("line_rate_messages=%d", count))
      count = 3000;
    config_write(REG_CONTROL, CONTROL_SPILL);
    matcher_enabled = 1;
    move_percent = 100;
    discard_percent = 0;
    command_delay_max = 0;
    dma_ready_percent = 100;
    cpl_ready_percent = 100;
    wait_quiet(8000);
    ingress_rate = 744;
    ingress_credit = 0;
    for (int unsigned i = 0; i < count; i++) begin
      message = make_message(64, 1);
      if (i == 0)
        first = message;
      queue_message(message);
    end
    stall_cycles = 0;
    count_stalls = 1;
    ready_low = 0;
    while (ingress_queue.size() > 0 || ingress_head != null) begin
      @(posedge core_clk);
      ready_low += !in_tready;
    end
    count_stalls = 0;
    ingress_rate = 1000;
    wait_quiet(20000);

    // Wraps, and how far behind its message each move came
    wraps = 0;
    previous = -1;
    behind_most = 0;
    index = first.allocation;
    for (int unsigned a = first.allocation; a < model.allocated.size() && a < first.allocation + count; a++) begin
      message = model.allocated[a];
      if (!message.announced)
        continue;
      wraps += int'(message.handle) <= previous;
      previous = message.handle;
      if (message.owner == null)
        continue;
      while (index + 1 < model.allocated.size() && model.allocated[index + 1].classify_cycle <= message.owner.accept_cycle)
        index++;
      behind = index > a ? index - a : 0;
      if (behind > behind_most)
        behind_most = behind;
    end
    model.note($sformatf("%0d one-beat messages at the line rate through %0d allocator wraps, each move accepted at most %0d allocations after its message",
                         count, wraps, behind_most));
    figure("line_rate_wrap_stall_cycles", stall_cycles);
    figure("line_rate_wrap_ready_low_cycles", ready_low);
    if (behind_most > 16)
      model.fail($sformatf("a move came %0d allocations after its message, where the line rate is specified for 16",
                           behind_most));
    if (stall_cycles != 0 || ready_low != 0)
      model.fail($sformatf("at the line rate through %0d allocator wraps, ingress stalled for %0d cycles and in_tready was low for %0d",
                           wraps, stall_cycles, ready_low));
  endtask

  // Claims of messages still arriving whose tails are lost, and tails that come after the expiry
  task automatic test_lost_tail();
    cycle_limit = 400000;
    power_up();
    phase("reported_case");
    lost_tails();
    drain_and_finish(20000);
    phase("late_tails");
    late_tails();
    drain_and_finish(20000);
    model.note($sformatf("%0d entries expired with their tails lost", model.tails_lost));
  endtask

  umb_message lost[CAM_ENTRIES];

  function automatic longint unsigned first_tick();
    return model.release_cycle + umb_ref_model::TICK_CYCLES;
  endfunction

  // An idle wait, after which the waits that time out on a quiet port count from its end
  task automatic wait_until(longint unsigned target_cycle);
    while (cycle < target_cycle)
      wait_core(1);
    last_activity = cycle;
  endtask

  // Sixteen messages of eight beats send their first three beats as one packet, and eight are moved and eight
  // discarded. Most are claimed at once. Near the first prescaler tick, two moves and two discards are claimed
  // and two of each of the others get a middle packet, so that their entries expire only at the second tick
  // with the rest. Then the CAM and every handle must be free again: OCCUPANCY reads zero, a 4-beat message is
  // stored and drained, and 256 one-beat messages take every handle.
  task automatic lost_tails();
    umb_message message;
    umb_message four;
    longint unsigned tick;
    longint unsigned deadline;
    longint unsigned first_notice;
    longint unsigned last_notice;
    int unsigned expired;

    matcher_enabled = 0;
    for (int i = 0; i < CAM_ENTRIES; i++) begin
      message = make_message(512, 1);
      message.packet_ends = '{192, 320, 512};
      queue_packet(message, 0, 0);
      lost[i] = message;
    end
    wait_for("ingress", 4000);
    foreach (lost[i])
      wait_announced(lost[i]);

    // Moves 0 to 5 and discards 8 to 13 at once
    for (int i = 0; i < 6; i++) begin
      void'(send_command(CMD_MOVE, lost[i], 7'b0000001));
      void'(send_command(CMD_DISCARD, lost[i + 8], 7'b0000001));
    end
    wait_for("commands", 4000);
    wait_quiet(4000);

    // Near the first tick: claims of 6, 7, 14 and 15, then middle packets of 4, 5, 12 and 13
    tick = first_tick();
    wait_until(tick - 1500);
    void'(send_command(CMD_MOVE, lost[6], 7'b0000001));
    void'(send_command(CMD_MOVE, lost[7], 7'b0000001));
    void'(send_command(CMD_DISCARD, lost[14], 7'b0000001));
    void'(send_command(CMD_DISCARD, lost[15], 7'b0000001));
    wait_until(tick - 800);
    foreach (lost[i])
      if (i % 8 == 4 || i % 8 == 5)
        queue_packet(lost[i], 1, 0);
    wait_for("ingress", 4000);
    wait_quiet(4000);
    if (!$value$plusargs("lost_tail_deadline=%d", deadline))
      deadline = tick + 2 * umb_ref_model::TICK_CYCLES;
    model.note($sformatf("sixteen tails lost; first tick from core cycle %0d, expiry due from core cycle %0d",
                         tick, tick + umb_ref_model::TICK_CYCLES));

    // Every entry expires at the second tick
    while (model.tails_lost < CAM_ENTRIES && cycle < deadline)
      wait_core(16);
    last_activity = cycle;
    expired = 0;
    first_notice = '1;
    last_notice = 0;
    foreach (lost[i])
      if (lost[i].tail_lost) begin
        expired++;
        if (lost[i].done_cycle < first_notice)
          first_notice = lost[i].done_cycle;
        if (lost[i].done_cycle > last_notice)
          last_notice = lost[i].done_cycle;
      end
    if (expired != 0)
      model.note($sformatf("%0d MOVED notices with the tail-lost bit from core cycle %0d to %0d, %0d to %0d after the first tick",
                           expired, first_notice, last_notice, first_notice - tick, last_notice - tick));
    if (expired != CAM_ENTRIES)
      model.fail($sformatf("only %0d of %0d entries with lost tails expired by core cycle %0d", expired, CAM_ENTRIES,
                           cycle));

    // The CAM and the handles are free again
    wait_quiet(4000);
    read_exact('{REG_OCCUPANCY, REG_MOVED_COUNT});
    config_write(REG_CONTROL, 32'd3);
    four = make_message(256, 1);
    single_packet(four);
    queue_message(four);
    wait_done(four);
    if (!four.stored || four.is_tagged || four.fate != FATE_SPILL)
      model.fail($sformatf("%s after the lost tails: %s", four.name(), four.is_tagged ? "tagged" :
                           four.fate == FATE_SPILL ? "spilled" : "not spilled"));
    config_write(REG_CONTROL, 32'd0);
    wait_quiet(4000);
    fill_handles();
    unmatched.delete();
    matcher_enabled = 1;
  endtask

  // Later packets of three expired messages leave as tagged ring beats with no notice. A move and a discard of
  // two new messages still arriving last past one tick, and their last packets, sent after it, go to the user
  // buffer or are thrown away as usual.
  task automatic late_tails();
    umb_message moving;
    umb_message discarded;
    longint unsigned tick;
    int unsigned tagged_before;
    counts_t notices_before;

    matcher_enabled = 0;
    config_write(REG_CONTROL, CONTROL_SPILL);
    tagged_before = model.tagged_count;
    notices_before = model.seen_total;
    foreach (lost[i])
      if (lost[i].tail_lost && (i == 0 || i == 4 || i == 8 || i == 12))
        for (int packet = lost[i].packets_received; packet < 3; packet++)
          queue_packet(lost[i], packet, 0);
    wait_for("ingress", 4000);
    wait_quiet(4000);
    if (model.seen_total[NOTICE_TAGGED] != notices_before[NOTICE_TAGGED] ||
        model.seen_total[NOTICE_DROPPED] != notices_before[NOTICE_DROPPED] ||
        model.seen_total[NOTICE_MOVED] != notices_before[NOTICE_MOVED])
      model.fail("a notice for the tails that came after their entries expired");
    model.note($sformatf("%0d tagged beats for tails after the expiry", model.tagged_count - tagged_before));

    // Claimed well before the next tick, so that the entries live until the tick after it
    tick = first_tick();
    while (tick < cycle + 3000)
      tick += umb_ref_model::TICK_CYCLES;
    moving = make_message(512, 1);
    moving.packet_ends = '{192, 512};
    discarded = make_message(512, 1);
    discarded.packet_ends = '{192, 512};
    queue_packet(moving, 0, 0);
    queue_packet(discarded, 0, 0);
    wait_announced(moving);
    wait_announced(discarded);
    void'(send_command(CMD_MOVE, moving, 7'b0000001));
    void'(send_command(CMD_DISCARD, discarded, 7'b0000001));
    wait_for("commands", 4000);
    wait_quiet(4000);
    if (cycle + 1000 > tick)
      model.fail($sformatf("bench fault: the claims of %s and %s ended at core cycle %0d, too close to the tick at %0d",
                           moving.name(), discarded.name(), cycle, tick));
    wait_until(tick + 1000);
    queue_packet(moving, 1, 0);
    queue_packet(discarded, 1, 0);
    wait_done(moving);
    wait_done(discarded);
    if (moving.tail_lost || discarded.tail_lost)
      model.fail("an entry expired at the first tick after its claim");
    unmatched.delete();
    matcher_enabled = 1;
  endtask

  // The message's beat at this offset stands at the head of the DMA stream, not yet taken
  function automatic bit beat_presented(umb_message message, int unsigned offset);
    return dma_tvalid && !dma_tready && dma_tuser[1:0] == KIND_USER && dma_tuser[58:43] == 16'(offset) &&
           dma_tuser[98:87] == message.source && dma_tuser[114:99] == message.sequence_number;
  endfunction

  task automatic wait_beats_out(umb_message message, int unsigned beats, int unsigned limit);
    longint unsigned start;
    start = cycle;
    while (message.beats_delivered < beats && cycle - start < limit)
      wait_core(1);
    if (message.beats_delivered < beats)
      model.fail($sformatf("%s: %0d of %0d beats left on the DMA stream within %0d core cycles", message.name(),
                           message.beats_delivered, beats, limit));
  endtask

  // A moved message forwards one beat while dma_tready is low, and its tail is lost. The beat waits in egress
  // from before the prescaler's first tick, which clears the entry's recent flag, until well after the second,
  // at which the entry expires. MOVED with the tail-lost bit may leave only after that beat has left.
  task automatic test_expiry_backpressure();
    umb_message message;
    longint unsigned tick;
    longint unsigned earliest;
    longint unsigned latest;
    longint unsigned held_from;
    longint unsigned hold_end;
    longint unsigned released;
    string fault;

    cycle_limit = cycle + 100000;
    power_up();
    phase("held_beat");
    matcher_enabled = 0;
    message = make_message(512, 1);
    message.packet_ends = '{192, 256, 512};
    queue_packet(message, 0, 0);
    wait_announced(message);

    // Stored beats leave with dma_tready high, and the move opens the entry to USER
    void'(send_command(CMD_MOVE, message, 7'b0000001));
    wait_for("commands", 4000);
    wait_beats_out(message, 3, 4000);
    wait_core(64);

    // The middle packet is forwarded into a stalled stream, and the last packet never comes
    dma_ready_force = 0;
    wait_core(2);
    queue_packet(message, 1, 0);
    wait_for("ingress", 4000);
    held_from = 0;
    for (int unsigned waited = 0; waited < 200 && held_from == 0; waited++) begin
      wait_core(1);
      if (beat_presented(message, 192))
        held_from = cycle;
    end
    if (held_from == 0)
      model.fail($sformatf("%s: its forwarded beat at offset 192 never reached the DMA stream", message.name()));

    tick = first_tick();
    model.expiry_bounds(message, earliest, latest);
    if (message.last_beat_cycle + umb_ref_model::BEAT_LAG >= tick)
      model.fail($sformatf("bench fault: the forwarded beat of %s came at core cycle %0d, too close to the tick at %0d",
                           message.name(), message.last_beat_cycle, tick));
    model.note($sformatf("%s: beat at offset 192 taken on ingress at core cycle %0d, held at the DMA port from %0d; ticks due from %0d and %0d (phase within %0d), expiry from %0d to %0d",
                         message.name(), message.last_beat_cycle, held_from, tick, tick + umb_ref_model::TICK_CYCLES,
                         umb_ref_model::TICK_PHASE_MAX, earliest, latest));

    // Hold the beat past the expiry and the MOVED that it owes
    hold_end = latest + umb_ref_model::EXPIRY_NOTICE_LAG + 1000;
    while (cycle < hold_end) begin
      wait_core(1);
      if (!beat_presented(message, 192))
        model.fail($sformatf("%s: the held beat left the head of the DMA stream at core cycle %0d", message.name(),
                             cycle));
    end
    last_activity = cycle;
    dma_ready_force = -1;
    released = cycle;
    model.note($sformatf("dma_tready held low until core cycle %0d, MOVED %s", released, message.done ?
                         $sformatf("taken at core cycle %0d during the hold", message.done_cycle) :
                         "not taken during the hold"));

    wait_beats_out(message, 4, 200);
    wait_done(message, 4000);
    if (!message.tail_lost)
      model.fail($sformatf("%s: MOVED without the tail-lost bit, so its entry did not expire", message.name()));
    model.note($sformatf("%s: last DMA beat taken at %0.3f ns (core cycle %0d), MOVED taken at %0.3f ns (core cycle %0d)",
                         message.name(), message.last_dma_time, message.last_dma_cycle, message.done_time,
                         message.done_cycle));
    fault = "";
    if (message.done && message.beats_delivered == 4 && message.done_time <= message.last_dma_time)
      fault = $sformatf("%s: MOVED with the tail-lost bit taken on cpl_* at %0.3f ns (core cycle %0d), before its last DMA beat (offset 192) was taken on dma_* at %0.3f ns (core cycle %0d)",
                        message.name(), message.done_time, message.done_cycle, message.last_dma_time,
                        message.last_dma_cycle);

    drain_and_finish(20000);
    unmatched.delete();
    matcher_enabled = 1;

    // $error stops the run, so the model's closing checks come first
    if (fault != "") begin
      model.final_check(drained);
      model.fail(fault);
      phase("");
      $error("%s", fault);
    end
  endtask

  // The message's beat at this offset is taken on dma_* in this cycle, whatever its kind
  function automatic bit beat_taken(umb_message message, int unsigned offset);
    return dma_tvalid && dma_tready && dma_tuser[1:0] != KIND_CONFIG && dma_tuser[58:43] == 16'(offset) &&
           dma_tuser[98:87] == message.source && dma_tuser[114:99] == message.sequence_number;
  endfunction

  // A moved message loses its tail, so its entry expires at the prescaler's second tick. An output is stalled
  // from shortly before that tick, dma_tready behind a configuration read-back or cpl_ready with the completion
  // path full of ARRIVED notices, so the release waits. Late in the release a second message is moved, which
  // opens its entry to USER, and the output is freed shortly before the third tick. That entry is then only
  // about 1,500 cycles old, so the second message's later packet, sent after the third tick, must still go to
  // the user buffer and end with MOVED without the tail-lost bit.
  task automatic test_expiry_open_in_release(bit notices_held);
    umb_message abandoned;
    umb_message opened;
    umb_message fillers[$];
    umb_command move;
    longint unsigned tick;
    longint unsigned held_from;
    longint unsigned freed;
    realtime freed_time;
    realtime read_back_time;
    bit packet_sent;
    bit beat_seen[2];
    logic [1:0] beat_kind[2];
    realtime beat_time[2];
    int unsigned taken;
    string outcome;

    cycle_limit = cycle + 120000;
    power_up();
    phase(notices_held ? "notices_held" : "read_back_held");
    matcher_enabled = 0;

    // Stored packets of both messages, and the first moved
    abandoned = make_message(512, 1);
    abandoned.packet_ends = '{192, 512};
    opened = make_message(192, 1);
    opened.packet_ends = '{64, 192};
    queue_packet(abandoned, 0, 0);
    queue_packet(opened, 0, 0);
    wait_announced(abandoned);
    wait_announced(opened);
    void'(send_command(CMD_MOVE, abandoned, 7'b0000001));
    wait_for("commands", 4000);
    wait_beats_out(abandoned, 3, 4000);
    wait_quiet(4000);

    // Stall an output 3,000 cycles ahead of the second tick
    tick = first_tick() + umb_ref_model::TICK_CYCLES;
    wait_until(tick - 3000);
    if (notices_held) begin
      cpl_ready_force = 0;
      for (int i = 0; i < 48; i++)
        fillers.push_back(stored_message(64));
      wait_core(1000);
      taken = 0;
      foreach (fillers[i])
        taken += fillers[i].stored;
      if (taken == fillers.size())
        model.fail($sformatf("all %0d one-beat messages were taken with cpl_ready low, so the notices never filled the completion path",
                             taken));
      model.note($sformatf("cpl_ready low from core cycle %0d, ingress stalled after %0d of %0d one-beat messages",
                           tick - 3000, taken, fillers.size()));
    end else begin
      dma_ready_force = 0;
      wait_core(2);
      config_read(REG_ID);
      wait_for("ingress", 4000);
      held_from = 0;
      for (int unsigned waited = 0; waited < 200 && held_from == 0; waited++) begin
        wait_core(1);
        if (dma_tvalid && !dma_tready && dma_tuser[1:0] == KIND_CONFIG)
          held_from = cycle;
      end
      if (held_from == 0)
        model.fail("the read-back beat never reached the DMA stream");
      model.note($sformatf("dma_tready low from core cycle %0d, read-back beat held at the DMA port from %0d",
                           tick - 3000, held_from));
    end

    // Through the second tick until 1,500 cycles ahead of the third, then the move of the second message
    tick += umb_ref_model::TICK_CYCLES;
    wait_until(tick - 1500);
    if (abandoned.done)
      model.fail($sformatf("%s: MOVED taken at core cycle %0d while its release was held", abandoned.name(),
                           abandoned.done_cycle));
    move = send_command(CMD_MOVE, opened, 7'b0000001);
    wait_for("commands", 4000);
    if (move.accept_cycle + 1000 > tick)
      model.fail($sformatf("bench fault: the move of %s was taken at core cycle %0d, too close to the tick at %0d",
                           opened.name(), move.accept_cycle, tick));

    // Free the output 600 cycles ahead of the third tick, and send the second packet 300 cycles after it
    wait_until(tick - 600);
    freed = cycle;
    freed_time = $realtime;
    if (notices_held)
      cpl_ready_force = -1;
    else
      dma_ready_force = -1;
    read_back_time = 0;
    packet_sent = 0;
    beat_seen = '{0, 0};
    while (cycle < tick + 3000 && !(beat_seen[0] && beat_seen[1] && opened.done)) begin
      wait_core(1);
      if (dma_tvalid && dma_tready && dma_tuser[1:0] == KIND_CONFIG && read_back_time == 0)
        read_back_time = $realtime;
      for (int i = 0; i < 2; i++)
        if (beat_taken(opened, 64 * (i + 1)) && !beat_seen[i]) begin
          beat_seen[i] = 1;
          beat_kind[i] = dma_tuser[1:0];
          beat_time[i] = $realtime;
        end
      if (!packet_sent && cycle >= tick + 300) begin
        queue_packet(opened, 1, 0);
        packet_sent = 1;
      end
    end
    last_activity = cycle;
    if (!opened.done)
      outcome = "not taken";
    else if (opened.tail_lost)
      outcome = $sformatf("taken at core cycle %0d with the tail-lost bit", opened.done_cycle);
    else
      outcome = $sformatf("taken at core cycle %0d", opened.done_cycle);
    model.note($sformatf("%s: move taken at core cycle %0d, output freed at %0d, third tick due from %0d; MOVED %s",
                         opened.name(), move.accept_cycle, freed, tick, outcome));

    // The first message's MOVED, after every beat ahead of its expiry
    if (!abandoned.done || !abandoned.tail_lost)
      model.fail($sformatf("%s: %s", abandoned.name(), abandoned.done ? "MOVED without the tail-lost bit" :
                           "no MOVED"));
    else begin
      model.note($sformatf("%s: MOVED with the tail-lost bit taken at %0.3f ns (core cycle %0d), output freed at %0.3f ns",
                           abandoned.name(), abandoned.done_time, abandoned.done_cycle, freed_time));
      if (abandoned.done_time <= freed_time)
        model.fail($sformatf("%s: MOVED taken at %0.3f ns, before the stalled output was freed at %0.3f ns",
                             abandoned.name(), abandoned.done_time, freed_time));

      // A MOVED long after the output was freed means that the expiry never waited on it, and the case was missed
      else if (abandoned.done_cycle > freed + umb_ref_model::EXPIRY_NOTICE_LAG)
        model.fail($sformatf("bench fault: %s: MOVED at core cycle %0d, %0d cycles after the output was freed, so its release did not wait on it",
                             abandoned.name(), abandoned.done_cycle, abandoned.done_cycle - freed));
      if (abandoned.done_time <= abandoned.last_dma_time)
        model.fail($sformatf("%s: MOVED taken at %0.3f ns, before its last DMA beat at %0.3f ns", abandoned.name(),
                             abandoned.done_time, abandoned.last_dma_time));
      if (!notices_held && read_back_time == 0)
        model.fail("the held read-back beat never left the DMA stream");
      else if (!notices_held && abandoned.done_time <= read_back_time)
        model.fail($sformatf("%s: MOVED taken at %0.3f ns, before the read-back beat queued ahead of its expiry left at %0.3f ns",
                             abandoned.name(), abandoned.done_time, read_back_time));
    end

    // The second message's later packet goes to the user buffer, then MOVED without the tail-lost bit
    for (int i = 0; i < 2; i++)
      if (!beat_seen[i])
        model.fail($sformatf("%s: its beat at offset %0d never left on the DMA stream", opened.name(), 64 * (i + 1)));
      else if (beat_kind[i] == KIND_TAGGED)
        model.fail($sformatf("%s: beat at offset %0d left at %0.3f ns as a tagged ring beat, expected a user-buffer beat",
                             opened.name(), 64 * (i + 1), beat_time[i]));
      else if (beat_kind[i] != KIND_USER)
        model.fail($sformatf("%s: beat at offset %0d left at %0.3f ns as kind %0d, expected a user-buffer beat",
                             opened.name(), 64 * (i + 1), beat_time[i], beat_kind[i]));
    if (!opened.done)
      model.fail($sformatf("%s: no MOVED by core cycle %0d", opened.name(), cycle));
    else if (opened.tail_lost)
      model.fail($sformatf("%s: MOVED with the tail-lost bit at core cycle %0d, %0d cycles after its move was taken",
                           opened.name(), opened.done_cycle, opened.done_cycle - move.accept_cycle));
    else if (beat_seen[1] && opened.done_time <= beat_time[1])
      model.fail($sformatf("%s: MOVED taken at %0.3f ns, before its last beat left at %0.3f ns", opened.name(),
                           opened.done_time, beat_time[1]));

    drain_and_finish(20000);
    unmatched.delete();
    matcher_enabled = 1;
    phase("");
  endtask

  // The message's beat at this offset stays at the head of the stalled DMA stream until the given cycle
  task automatic hold_beat(umb_message message, int unsigned offset, longint unsigned end_cycle);
    while (cycle < end_cycle) begin
      wait_core(1);
      if (!beat_presented(message, offset)) begin
        model.fail($sformatf("%s: its held beat at offset %0d left the head of the DMA stream at core cycle %0d",
                             message.name(), offset, cycle));
        break;
      end
    end
  endtask

  // Two moved messages lose their tails while dma_tready is low from before their moves, so their stored beats
  // wait for the DMA stream. The first has two stored beats, as many as egress holds, so its move opens the entry
  // in the stall and the entry expires in it. The second has four stored beats and is moved behind it, so its
  // last stored beats wait in the return buffer. Once the first expiry is due, dma_tready rises for one cycle and
  // the stall goes on with the first message's second beat at the port. Each message's stored beats must leave as
  // user-buffer beats in offset order before its MOVED with the tail-lost bit, and configuration writes sent after
  // the first expiry is due must wait while that release waits. Then a third message is moved while cpl_ready is
  // low, and its expiry and the second's are made during that stall and taken once it ends.
  task automatic test_expiry_stored_stall();
    umb_message short_stored;
    umb_message long_stored;
    umb_message notice_held;
    umb_message moved[$];
    longint unsigned earliest;
    longint unsigned latest;
    longint unsigned stall_from;
    longint unsigned held_from;
    longint unsigned probe_cycle;
    longint unsigned hold_end;
    longint unsigned pulse_cycle;
    longint unsigned released;
    realtime released_time;
    int unsigned probe_beats;
    longint unsigned probe_before;
    int unsigned probe_taken;
    int unsigned tagged_before;
    counts_t notices_before;

    cycle_limit = cycle + 200000;
    power_up();
    phase("stored_beats_held");
    matcher_enabled = 0;
    tagged_before = model.tagged_count;
    notices_before = model.seen_total;

    // First packets stored and announced, the tails never sent
    short_stored = make_message(512, 1);
    short_stored.packet_ends = '{128, 512};
    long_stored = make_message(512, 1);
    long_stored.packet_ends = '{256, 512};
    queue_packet(short_stored, 0, 0);
    queue_packet(long_stored, 0, 0);
    wait_announced(short_stored);
    wait_announced(long_stored);
    wait_for("ingress", 4000);

    // Both moves taken with dma_tready low
    dma_ready_force = 0;
    wait_core(2);
    stall_from = cycle;
    void'(send_command(CMD_MOVE, short_stored, 7'b0000001));
    void'(send_command(CMD_MOVE, long_stored, 7'b0000001));
    wait_for("commands", 4000);
    held_from = 0;
    for (int unsigned waited = 0; waited < 400 && held_from == 0; waited++) begin
      wait_core(1);
      if (beat_presented(short_stored, 0))
        held_from = cycle;
    end
    if (held_from == 0)
      model.fail($sformatf("%s: its stored beat at offset 0 never reached the DMA stream", short_stored.name()));
    model.expiry_bounds(short_stored, earliest, latest);
    model.note($sformatf("dma_tready low from core cycle %0d, %s held at the DMA port from %0d; its expiry due from %0d to %0d",
                         stall_from, short_stored.name(), held_from, earliest, latest));

    // Configuration writes after the expiry is due, which the held release must keep out
    wait_until(latest + 64);
    probe_cycle = cycle;
    probe_beats = 6;
    probe_before = ingress_beats;
    for (int unsigned i = 0; i < probe_beats; i++)
      config_write(REG_CHUNK_THRESHOLD, model.chunk_threshold);
    hold_beat(short_stored, 0, latest + umb_ref_model::EXPIRY_NOTICE_LAG + 1000);

    // One beat taken, then the stall again, so that the release still waits for the second beat.
    // dma_tready follows the force at each rising edge, so a force set between edges holds it high for exactly one
    // cycle.
    @(negedge core_clk);
    dma_ready_force = 1;
    @(negedge core_clk);
    dma_ready_force = 0;
    pulse_cycle = cycle;
    wait_core(4);
    if (short_stored.beats_delivered != 1)
      model.fail($sformatf("%s: %0d beats taken while dma_tready was high for one cycle at core cycle %0d",
                           short_stored.name(), short_stored.beats_delivered, pulse_cycle));
    hold_beat(short_stored, 64, cycle + umb_ref_model::EXPIRY_NOTICE_LAG + 500);
    probe_taken = 32'(ingress_beats - probe_before);
    if (short_stored.done)
      model.fail($sformatf("%s: MOVED taken at core cycle %0d while its stored beats waited for dma_tready",
                           short_stored.name(), short_stored.done_cycle));
    if (long_stored.done)
      model.fail($sformatf("%s: MOVED taken at core cycle %0d while its stored beats waited for dma_tready",
                           long_stored.name(), long_stored.done_cycle));
    model.note($sformatf("%0d of %0d configuration beats sent at core cycle %0d taken on ingress by core cycle %0d",
                         probe_taken, probe_beats, probe_cycle, cycle));

    // Ingress takes at most three beats into its skid buffer and classification while the release holds it
    if (probe_taken > 3)
      model.fail($sformatf("%s: %0d of %0d configuration beats sent at core cycle %0d were taken during the stall, so no expiry held ingress and the case is missed",
                           short_stored.name(), probe_taken, probe_beats, probe_cycle));
    last_activity = cycle;
    dma_ready_force = -1;
    released = cycle;
    released_time = $realtime;
    model.note($sformatf("dma_tready low from core cycle %0d to %0d, high in cycle %0d alone, then low again until %0d",
                         stall_from, pulse_cycle - 1, pulse_cycle, released));

    wait_beats_out(short_stored, 2, 200);
    wait_done(short_stored, 4000);
    wait_beats_out(long_stored, 4, 400);
    wait_for("ingress", 4000);
    if (!short_stored.done || !short_stored.tail_lost)
      model.fail($sformatf("%s: %s", short_stored.name(), short_stored.done ? "MOVED without the tail-lost bit" :
                           "no MOVED"));
    else begin
      model.note($sformatf("%s: last DMA beat taken at %0.3f ns (core cycle %0d), MOVED with the tail-lost bit taken at %0.3f ns (core cycle %0d)",
                           short_stored.name(), short_stored.last_dma_time, short_stored.last_dma_cycle,
                           short_stored.done_time, short_stored.done_cycle));
      if (short_stored.done_time <= short_stored.last_dma_time)
        model.fail($sformatf("%s: MOVED with the tail-lost bit taken at %0.3f ns, before its last stored beat left at %0.3f ns",
                             short_stored.name(), short_stored.done_time, short_stored.last_dma_time));

      // A MOVED long after dma_tready rose means that the entry did not expire during the stall
      if (short_stored.done_cycle > released + umb_ref_model::EXPIRY_NOTICE_LAG)
        model.fail($sformatf("bench fault: %s: MOVED at core cycle %0d, %0d cycles after dma_tready rose, so its expiry did not wait on the stall",
                             short_stored.name(), short_stored.done_cycle, short_stored.done_cycle - released));
    end
    if (short_stored.beats_delivered != 2)
      model.fail($sformatf("%s: %0d user-buffer beats, expected its 2 stored beats", short_stored.name(),
                           short_stored.beats_delivered));

    // Next, cpl_ready low from before the move of a third message
    phase("stored_notices_held");
    notice_held = make_message(512, 1);
    notice_held.packet_ends = '{256, 512};
    queue_packet(notice_held, 0, 0);
    wait_announced(notice_held);
    wait_for("ingress", 4000);
    cpl_ready_force = 0;
    wait_core(2);
    stall_from = cycle;
    void'(send_command(CMD_MOVE, notice_held, 7'b0000001));
    wait_for("commands", 4000);
    wait_beats_out(notice_held, 4, 400);
    hold_end = 0;
    moved = '{long_stored, notice_held};
    foreach (moved[i]) begin
      model.expiry_bounds(moved[i], earliest, latest);
      model.note($sformatf("%s: last stored beat taken at core cycle %0d; expiry due from %0d to %0d", moved[i].name(),
                           moved[i].last_dma_cycle, earliest, latest));
      if (latest + umb_ref_model::EXPIRY_NOTICE_LAG + 1000 > hold_end)
        hold_end = latest + umb_ref_model::EXPIRY_NOTICE_LAG + 1000;
    end
    wait_until(hold_end);
    if (!cpl_valid)
      model.fail($sformatf("no completion waiting at core cycle %0d, after both expiries were due", cycle));
    cpl_ready_force = -1;
    released = cycle;
    released_time = $realtime;
    model.note($sformatf("cpl_ready held low for %0d core cycles, until %0d", released - stall_from, released));
    foreach (moved[i])
      wait_done(moved[i], 4000);

    foreach (moved[i])
      if (!moved[i].done || !moved[i].tail_lost)
        model.fail($sformatf("%s: %s", moved[i].name(), moved[i].done ? "MOVED without the tail-lost bit" :
                             "no MOVED"));
      else begin
        model.note($sformatf("%s: last DMA beat taken at %0.3f ns (core cycle %0d), MOVED with the tail-lost bit taken at %0.3f ns (core cycle %0d)",
                             moved[i].name(), moved[i].last_dma_time, moved[i].last_dma_cycle, moved[i].done_time,
                             moved[i].done_cycle));
        if (moved[i].done_time <= moved[i].last_dma_time)
          model.fail($sformatf("%s: MOVED with the tail-lost bit taken at %0.3f ns, before its last stored beat left at %0.3f ns",
                               moved[i].name(), moved[i].done_time, moved[i].last_dma_time));
        if (moved[i].done_time <= released_time)
          model.fail($sformatf("%s: MOVED taken at %0.3f ns, before cpl_ready rose at %0.3f ns", moved[i].name(),
                               moved[i].done_time, released_time));
        else if (moved[i].done_cycle > released + umb_ref_model::EXPIRY_NOTICE_LAG)
          model.fail($sformatf("%s: MOVED taken at core cycle %0d, %0d cycles after cpl_ready rose, so it was not made during the stall",
                               moved[i].name(), moved[i].done_cycle, moved[i].done_cycle - released));
        if (moved[i].beats_delivered != 4)
          model.fail($sformatf("%s: %0d user-buffer beats, expected its 4 stored beats", moved[i].name(),
                               moved[i].beats_delivered));
      end

    // One notice each, and no tagged beats
    if (model.seen_total[NOTICE_MOVED] - notices_before[NOTICE_MOVED] != 3)
      model.fail($sformatf("%0d MOVED notices for three moved messages",
                           model.seen_total[NOTICE_MOVED] - notices_before[NOTICE_MOVED]));
    if (model.seen_total[NOTICE_TAGGED] != notices_before[NOTICE_TAGGED] || model.tagged_count != tagged_before)
      model.fail($sformatf("%0d TAGGED notices and %0d tagged beats for messages whose tails never came",
                           model.seen_total[NOTICE_TAGGED] - notices_before[NOTICE_TAGGED],
                           model.tagged_count - tagged_before));

    drain_and_finish(20000);
    unmatched.delete();
    matcher_enabled = 1;
    phase("");
  endtask
