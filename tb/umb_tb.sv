// Self-checking top-level testbench of umb

// The bench's variables are kept public. Verilator's lifetime optimization does not see that other processes
// read them between two writes in one class method, and would drop the first write.
`verilator_config
public -module "umb_tb" -var "*"
`verilog

module umb_tb;

  import umb_tb_pkg::*;
  import umb_ref_model_pkg::*;

  // Clocks
  localparam real MATCH_PERIOD_NS = 1.111;

  // A reset shows at the ports at most twelve cycles of their clock after the reset input falls, so the bench
  // judges the ports behind it only from then on.
  localparam int RESET_GRACE = 12;

  real core_period_ns;
  logic core_clk;
  logic match_clk;
  logic core_rst_n;
  logic match_rst_n;

  initial begin
    core_clk = 1'b0;
    if (!$value$plusargs("period_ns=%f", core_period_ns))
      core_period_ns = 0.952;
    forever #(core_period_ns / 2.0) core_clk = ~core_clk;
  end

  // The match clock starts a third of a period late so that the two clocks drift through every phase
  initial begin
    match_clk = 1'b0;
    #(0.37);
    forever #(MATCH_PERIOD_NS / 2.0) match_clk = ~match_clk;
  end

  // Ports
  logic in_tvalid;
  logic in_tready;
  logic [511:0] in_tdata;
  logic [63:0] in_tkeep;
  logic in_tlast;
  logic [127:0] in_tuser;
  logic dma_tvalid;
  logic dma_tready;
  logic [511:0] dma_tdata;
  logic [63:0] dma_tkeep;
  logic dma_tlast;
  logic [127:0] dma_tuser;
  logic mcmd_valid;
  logic mcmd_ready;
  logic [63:0] mcmd_data;
  logic cpl_valid;
  logic cpl_ready;
  logic [255:0] cpl_data;
  logic scan_en;
  logic [32:0] scan_in;
  logic [32:0] scan_out;

  umb dut (
    .core_clk    (core_clk),
    .core_rst_n  (core_rst_n),
    .match_clk   (match_clk),
    .match_rst_n (match_rst_n),
    .in_tvalid   (in_tvalid),
    .in_tready   (in_tready),
    .in_tdata    (in_tdata),
    .in_tkeep    (in_tkeep),
    .in_tlast    (in_tlast),
    .in_tuser    (in_tuser),
    .dma_tvalid  (dma_tvalid),
    .dma_tready  (dma_tready),
    .dma_tdata   (dma_tdata),
    .dma_tkeep   (dma_tkeep),
    .dma_tlast   (dma_tlast),
    .dma_tuser   (dma_tuser),
    .mcmd_valid  (mcmd_valid),
    .mcmd_ready  (mcmd_ready),
    .mcmd_data   (mcmd_data),
    .cpl_valid   (cpl_valid),
    .cpl_ready   (cpl_ready),
    .cpl_data    (cpl_data),
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // Bench-side items
  class ingress_item;
    logic [511:0] data;
    logic [127:0] user;
    bit last;
    umb_message message;
    int unsigned packet_end;
    int unsigned gap;
  endclass

  // Run state
  string test_name;
  int unsigned earlier_errors;
  umb_ref_model model;
  longint unsigned cycle;
  longint unsigned match_cycle;
  longint unsigned cycle_limit;
  longint unsigned last_activity;
  logic [63:0] random_state;
  bit drained;

  // Ingress driver
  ingress_item ingress_queue[$];
  ingress_item ingress_head;
  int unsigned ingress_rate;
  int unsigned ingress_credit;
  bit count_stalls;
  longint unsigned stall_cycles;
  int unsigned next_sequence[int unsigned];

  // Output readies
  int unsigned dma_ready_percent;
  int unsigned cpl_ready_percent;
  int dma_ready_force;
  int cpl_ready_force;

  // Matcher
  umb_command mcmd_queue[$];
  umb_command mcmd_head;
  bit matcher_enabled;
  int unsigned move_percent;
  int unsigned discard_percent;
  int unsigned command_delay_max;
  umb_message unmatched[$];
  bit auto_ack;

  // Host side of the overflow ring
  bit ring_auto_release;
  umb_command ring_release_command;

  // Named phases of a run
  string phase_name;
  int unsigned phase_errors;

  // Output stability
  bit dma_waiting;
  logic [511:0] dma_held_data;
  logic [63:0] dma_held_keep;
  logic dma_held_last;
  logic [127:0] dma_held_user;
  bit cpl_waiting;
  logic [255:0] cpl_held_data;

  // Transfers on each port
  longint unsigned ingress_beats;
  longint unsigned dma_beats;
  longint unsigned commands_taken;
  longint unsigned completions;
  longint unsigned notices_taken;

  // Port trace for diagnosis, core cycles trace_from to trace_to
  longint unsigned trace_from;
  longint unsigned trace_to;

  function automatic bit tracing();
    return cycle >= trace_from && cycle <= trace_to;
  endfunction

  // Reset windows, counted in each domain
  int unsigned core_reset_core_edges;
  int unsigned core_reset_match_edges;
  int unsigned match_reset_match_edges;
  bit mcmd_gated;

  // Waits
  // A wait fails after limit core cycles with no transfer on any port. The run's watchdog bounds the whole run.
  // A test names what it waits for, and the two watcher processes below check it when the wait starts and at
  // every core clock edge.
  string wait_what;
  int unsigned wait_limit;
  bit waiting;
  event wait_request;
  umb_message watched;
  umb_command watched_command;

  // Match clock edges, for the reset runs that place a reset fall against them
  realtime last_match_edge;

  // The bench's functions and tasks are methods of one class, which Verilator compiles to a C++ function each.
  // It inlines a module's tasks at every call instead, and the runs would then make one function too large to
  // compile in reasonable time.
  class umb_tb_procedures;

    // Random numbers
    function automatic int unsigned random_below(int unsigned limit);
      random_state ^= random_state << 13;
      random_state ^= random_state >> 7;
      random_state ^= random_state << 17;
      if (limit == 0)
        return 0;
      return 32'(random_state % 64'(limit));
    endfunction

    function automatic int unsigned random_range(int unsigned low, int unsigned high);
      return low + random_below(high - low + 1);
    endfunction

    // The bench's matcher: each announced message is moved, discarded or left stored
    function automatic bit command_queued(umb_message message);
      if (mcmd_head != null && mcmd_head.target == message)
        return 1;
      foreach (mcmd_queue[i])
        if (mcmd_queue[i].target == message)
          return 1;
      return 0;
    endfunction

    function automatic void decide(umb_message message);
      int unsigned choice;
      umb_command command;
      choice = random_below(100);
      if (choice >= move_percent + discard_percent) begin
        unmatched.push_back(message);
        return;
      end
      command = model.new_command(choice < move_percent ? CMD_MOVE : CMD_DISCARD, message.handle, message.generation,
                                  message.head, 21'(random_below(1 << 21)), message);
      command.send_after = match_cycle + random_below(command_delay_max + 1);
      mcmd_queue.push_back(command);
    endfunction

    function automatic void matcher();
      arrival_t arrival;
      while (model.arrivals.size() > 0) begin
        arrival = model.arrivals.pop_front();
        if (arrival.message.lost || arrival.message.fate != FATE_NONE)
          continue;
        if (arrival.repeat_announcement && command_queued(arrival.message))
          continue;
        if (!matcher_enabled) begin
          if (!arrival.repeat_announcement)
            unmatched.push_back(arrival.message);
          continue;
        end
        decide(arrival.message);
      end
    endfunction

    // Ring releases. The host releases what it has received without a gap, in steps of a quarter ring or after
    // 32 cycles without a ring beat, one release at a time. A core reset clears the ring, so releases still
    // queued then are dropped.
    function automatic umb_command ring_release(logic [31:0] pointer, bit [6:0] allowed = '0);
      umb_command command;
      command = model.new_raw_command(release_word(pointer, 9'(model.next_command_id)), null);
      command.directed = 1;
      command.allowed = allowed;
      command.send_after = 0;
      if (allowed == 0)
        model.ring_release_sent(pointer & ~32'h3F);
      mcmd_queue.push_back(command);
      return command;
    endfunction

    function automatic umb_command reset_ack();
      umb_command command;
      command = model.new_raw_command({62'd0, CMD_RESET_ACK}, null);
      command.directed = 1;
      command.allowed = '0;
      command.send_after = 0;
      return command;
    endfunction

    function automatic bit release_waiting();
      return ring_release_command != null && !ring_release_command.accepted;
    endfunction

    function automatic void ring_host();
      logic [31:0] releasable;
      if (model.core_reset_pending) begin
        foreach (mcmd_queue[i])
          if (mcmd_queue[i].opcode() == CMD_RING_RELEASE) begin
            mcmd_queue.delete(i);
            break;
          end
        ring_release_command = null;
        return;
      end
      if (!ring_auto_release || model.awaiting_ack || model.expect_reset_notice || release_waiting())
        return;
      releasable = model.ring_releasable();
      if (releasable == model.ring_read)
        return;
      if (releasable - model.ring_read < model.ring_bytes() / 4 && cycle - model.ring_last_cycle < 32)
        return;
      ring_release_command = ring_release(releasable);
    endfunction

    function automatic bit ring_owed();
      return ring_auto_release && (release_waiting() || model.ring_releasable() != model.ring_read);
    endfunction

    // Phases: a run reports each named phase with the errors found in it
    function automatic void phase(string name);
      if (phase_name != "")
        $display("PHASE %s %s", phase_name, model.errors == phase_errors ? "pass" :
                 $sformatf("FAIL, %0d errors", model.errors - phase_errors));
      phase_name = name;
      phase_errors = model.errors;
      if (name != "")
        model.note($sformatf("phase %s", name));
    endfunction

    // Message and packet builders
    function automatic umb_message make_message(int unsigned length, int unsigned max_packet_beats,
                                               int source = -1);
      logic [11:0] source_id;
      umb_message message;
      int unsigned beats;
      int unsigned position;
      source_id = source < 0 ? 12'(random_below(4096)) : 12'(source);
      if (!next_sequence.exists(source_id))
        next_sequence[source_id] = random_below(65536);
      message = model.new_message(TYPE_DATA, source_id, 16'(next_sequence[source_id]), length);
      next_sequence[source_id] = (next_sequence[source_id] + 1) % 65536;
      beats = beats_of(length);
      position = 0;
      while (position < beats) begin
        position += random_range(1, max_packet_beats);
        if (position > beats)
          position = beats;
        message.packet_ends.push_back(position * BEAT_BYTES);
      end
      return message;
    endfunction

    function automatic void queue_packet(umb_message message, int unsigned index, int unsigned gap);
      int unsigned first;
      int unsigned stop;
      ingress_item item;
      first = index == 0 ? 0 : message.packet_ends[index - 1];
      stop = message.packet_ends[index];
      for (int unsigned offset = first; offset < stop; offset += BEAT_BYTES) begin
        item = new;
        item.data = payload_beat(message.data_key, offset);
        item.user = ingress_user(message.kind, message.source, message.sequence_number, 16'(offset), 16'(message.length),
                                 offset == 0 ? message.match : {random_below(1 << 30), random_below(1 << 30)});
        item.last = offset + BEAT_BYTES >= stop;
        item.message = message;
        item.packet_end = stop;
        item.gap = offset == first ? gap : 0;
        ingress_queue.push_back(item);
      end
    endfunction

    function automatic void queue_message(umb_message message, int unsigned gap = 0);
      foreach (message.packet_ends[i])
        queue_packet(message, i, i == 0 ? gap : 0);
    endfunction

    // Packets of several messages, interleaved at packet boundaries, at most max_open multi-packet messages open
    function automatic void queue_mix(umb_message list[$], int unsigned max_open, int unsigned max_gap);
      umb_message open[$];
      int unsigned sent[int unsigned];
      int unsigned pick;
      umb_message message;
      while (list.size() > 0 || open.size() > 0) begin
        if (list.size() > 0 && (open.size() < max_open || list[0].packet_ends.size() == 1) &&
            (open.size() == 0 || random_below(3) == 0)) begin
          message = list.pop_front();
          queue_packet(message, 0, random_below(max_gap + 1));
          if (message.packet_ends.size() > 1) begin
            sent[message.id] = 1;
            open.push_back(message);
          end
          continue;
        end
        if (open.size() == 0)
          continue;
        pick = random_below(open.size());
        message = open[pick];
        queue_packet(message, sent[message.id], random_below(max_gap + 1));
        sent[message.id]++;
        if (sent[message.id] == message.packet_ends.size())
          open.delete(pick);
      end
    endfunction

    // Mixed message sizes from 64 B to 8 KB, most of them small
    function automatic int unsigned workload_length();
      int unsigned choice;
      choice = random_below(100);
      if (choice < 45)
        return random_range(1, 256);
      if (choice < 80)
        return random_range(257, 2048);
      return random_range(2049, 8192);
    endfunction

    // Configuration accesses
    function automatic void queue_config(logic [7:0] opcode, logic [15:0] address, logic [31:0] value,
                                         int unsigned gap = 0);
      ingress_item item;
      item = new;
      item.data = config_beat(opcode, address, value);
      item.user = ingress_user(TYPE_CONFIG, 12'd0, 16'd0, 16'd0, 16'd64, 64'd0);
      item.last = 1;
      item.message = null;
      item.packet_end = BEAT_BYTES;
      item.gap = gap;
      ingress_queue.push_back(item);
    endfunction

    function automatic void config_write(logic [15:0] address, logic [31:0] value);
      queue_config(CFG_WRITE, address, value);
    endfunction

    function automatic void config_read(logic [15:0] address);
      queue_config(CFG_READ, address, 32'd0);
    endfunction

    // Commands chosen by a test
    function automatic umb_command send_command(logic [1:0] opcode, umb_message message, bit [6:0] allowed,
                                               int generation_delta = 0, int head_delta = 0);
      umb_command command;
      command = model.new_command(opcode, message.handle, 4'(message.generation + generation_delta),
                                  9'(message.head + head_delta), 21'(random_below(1 << 21)),
                                  generation_delta == 0 && head_delta == 0 ? message : null);
      command.directed = 1;
      command.allowed = allowed;
      command.send_after = 0;
      mcmd_queue.push_back(command);
      return command;
    endfunction

    function automatic umb_command send_raw_command(logic [63:0] bits, bit [6:0] allowed);
      umb_command command;
      command = model.new_command(bits[1:0], bits[9:2], bits[13:10], bits[22:14], 21'(random_below(1 << 21)), null);
      command.bits[22:0] = bits[22:0];
      command.directed = 1;
      command.allowed = allowed;
      command.send_after = 0;
      mcmd_queue.push_back(command);
      return command;
    endfunction

    // Waits
    task automatic wait_core(int unsigned cycles);
      repeat (cycles) @(posedge core_clk);
    endtask

    task automatic wait_for(string what, int unsigned limit);
      wait_what = what;
      wait_limit = limit;
      waiting = 1;
      ->wait_request;
      wait (!waiting);
    endtask

    function automatic bit condition_met(string what);
      case (what)
        "ingress": return ingress_queue.size() == 0 && ingress_head == null;
        "commands": return mcmd_queue.size() == 0 && mcmd_head == null;
        "reset notice": return !model.expect_reset_notice;
        "in_tready": return in_tready;
        "mcmd_ready": return mcmd_ready;
        "announcement": return watched.announced;
        "announcement again": return watched.announce_count > 1;
        "arrival": return watched.arrival_complete;
        "message done": return watched.done;
        "first beat out": return watched.beats_delivered > 0;
        "answer": return watched_command.answered;
        "read-backs": return model.reads.size() == 0;
        "drops": return model.dropped_expected.size() == 0;
        "quiet": return ingress_queue.size() == 0 && ingress_head == null && mcmd_queue.size() == 0 &&
                        mcmd_head == null && model.arrivals.size() == 0 && cycle - last_activity >= 64 &&
                        model.outstanding() == 0 && !ring_owed();
        default: return 1;
      endcase
    endfunction

    // Nothing owed by the block and no transfer for a while
    task automatic wait_quiet(int unsigned limit);
      wait_for("quiet", limit);
    endtask

    // Configuration read-backs taken at a quiet point are exact
    task automatic read_exact(logic [15:0] addresses[$]);
      model.exact_state = 1;
      foreach (addresses[i])
        config_read(addresses[i]);
      wait_for("ingress", 2000);
      model.exact_state = 0;
      wait_for("read-backs", 4000);
    endtask

    task automatic read_counters();
      read_exact('{REG_STORED_COUNT, REG_MOVED_COUNT, REG_SPILLED_COUNT, REG_DROPPED_COUNT, REG_ERROR_COUNT,
                   REG_OCCUPANCY, REG_RING_POINTER, REG_RING_READ_POINTER});
    endtask

    // Drain every stored message to the ring, then settle
    task automatic drain_and_finish(int unsigned limit);
      wait_for("ingress", limit);
      wait_for("commands", limit);
      wait_quiet(limit);
      config_write(REG_CONTROL, CONTROL_DRAIN | model.control[0]);
      wait_quiet(limit);
      read_counters();
      drained = 1;
    endtask

    task automatic end_test();
      model.final_check(drained);
      phase("");
      model.note($sformatf("%0d ingress beats, %0d DMA beats (%0d to the ring, %0d of them tagged), %0d commands, %0d notices in %0d completion transfers",
                           ingress_beats, dma_beats, model.ring_beats, model.tagged_count, commands_taken, notices_taken,
                           completions));
      $display("FIGURE cycles %0d", cycle);
      if (earlier_errors + model.errors != 0)
        $display("BENCH FAIL: %0d errors in %s", earlier_errors + model.errors, test_name);
      else
        $display("BENCH PASS");
      $finish;
    endtask

    // Resets. No output is judged and no transfer taken until the power-up reset has acted, because a gate-level
    // run starts every flop at a random value.
    task automatic power_up();
      core_rst_n = 1'b0;
      match_rst_n = 1'b0;
      dma_ready_force = 0;
      cpl_ready_force = 0;
      model.core_reset_asserted();
      repeat (24) @(posedge match_clk);
      #(0.13);
      core_rst_n = 1'b1;
      match_rst_n = 1'b1;
      model.core_reset_released();
      dma_ready_force = -1;
      cpl_ready_force = -1;
      wait_for("reset notice", 2000);
      wait_for("in_tready", 2000);
    endtask

    task automatic core_reset(int unsigned match_cycles);
      #(0.21);
      core_rst_n = 1'b0;
      model.core_reset_asserted();
      repeat (match_cycles) @(posedge match_clk);
      #(0.17);
      core_rst_n = 1'b1;
      model.core_reset_released();
    endtask

    task automatic match_reset(int unsigned match_cycles);
      #(0.29);
      match_rst_n = 1'b0;
      model.match_reset_asserted();
      repeat (match_cycles) @(posedge match_clk);
      #(0.11);
      match_rst_n = 1'b1;
      model.match_reset_released();
    endtask

    // Bench defaults for a run
    task automatic defaults();
      ingress_rate = 1000;
      ingress_credit = 0;
      dma_ready_percent = 100;
      cpl_ready_percent = 100;
      dma_ready_force = -1;
      cpl_ready_force = -1;
      matcher_enabled = 1;
      move_percent = 100;
      discard_percent = 0;
      command_delay_max = 0;
      count_stalls = 0;
      stall_cycles = 0;
      auto_ack = 1;
      ring_auto_release = 1;
    endtask

    // Matcher choices that a test applies to the messages it left alone
    function automatic void command_unmatched();
      while (unmatched.size() > 0) begin
        umb_message message;
        message = unmatched.pop_front();
        if (!message.lost && message.fate == FATE_NONE && !command_queued(message))
          decide(message);
      end
    endfunction

    `include "umb_tb_tests.svh"

    // A run may chain several tests. Each later test gets a fresh reference model and starts from its own
    // power-up reset, once the one before has had its final check.
    task automatic next_test(string name);
      model.final_check(drained);
      earlier_errors += model.errors;
      $display("NOTE %0.3f ns, core cycle %0d: %s ends with %0d errors, %s follows", $realtime, cycle, model.test_name,
               model.errors, name);
      model = new(name);
      defaults();
    endtask

  endclass

  umb_tb_procedures bench;

  // Core clock domain: ingress, DMA stream and the reset rules behind them
  always @(posedge core_clk) begin
    cycle++;
    model.cycle = cycle;
    model.outputs_stalled = (dma_tvalid && !dma_tready) || (cpl_valid && !cpl_ready);
    model.core_cycle();

    if (!core_rst_n)
      core_reset_core_edges++;
    else
      core_reset_core_edges = 0;

    if (core_reset_core_edges >= RESET_GRACE && core_reset_match_edges >= RESET_GRACE) begin
      if (in_tready)
        model.fail("in_tready high while the core is in reset");
      if (dma_tvalid)
        model.fail("dma_tvalid high while the core is in reset");
    end

    if (tracing())
      $display("trace %0d core: in %0b%0b user %h | dma %0b%0b last %0b user %h | resets %0b%0b", cycle, in_tvalid,
               in_tready, in_tuser[63:0], dma_tvalid, dma_tready, dma_tlast, dma_tuser, core_rst_n, match_rst_n);

    // Ingress transfer
    if (in_tvalid && in_tready) begin
      model.ingress_beat(in_tdata, in_tuser, in_tlast, ingress_head.message, ingress_head.packet_end);
      ingress_head = null;
      ingress_beats++;
      last_activity = cycle;
    end else if (in_tvalid && count_stalls) begin
      stall_cycles++;
    end

    // DMA transfer and the stream rule
    if (dma_waiting && core_rst_n) begin
      if (!dma_tvalid)
        model.fail("dma_tvalid fell before its transfer");
      else if (dma_tdata != dma_held_data || dma_tkeep != dma_held_keep || dma_tlast != dma_held_last ||
               dma_tuser != dma_held_user)
        model.fail("DMA beat changed while dma_tready was low");
    end
    if (dma_tvalid && dma_tready) begin
      model.dma_beat(dma_tdata, dma_tkeep, dma_tlast, dma_tuser);
      dma_beats++;
      last_activity = cycle;
    end
    dma_waiting = dma_tvalid && !dma_tready;
    dma_held_data = dma_tdata;
    dma_held_keep = dma_tkeep;
    dma_held_last = dma_tlast;
    dma_held_user = dma_tuser;

    // Next ingress beat
    if (ingress_credit < 1000)
      ingress_credit += ingress_rate;
    if (ingress_head == null && ingress_queue.size() > 0) begin
      ingress_item next;
      next = ingress_queue[0];
      if (next.gap > 0)
        next.gap = next.gap - 1;
      else if (ingress_credit >= 1000) begin
        ingress_head = ingress_queue.pop_front();
        ingress_credit -= 1000;
      end
    end
    in_tvalid <= ingress_head != null;
    if (ingress_head != null) begin
      in_tdata <= ingress_head.data;
      in_tuser <= ingress_head.user;
      in_tlast <= ingress_head.last;
      in_tkeep <= ingress_head.last ? keep_mask(ingress_head.user[63:48], ingress_head.user[47:32]) : '1;
    end

    if (dma_ready_force >= 0)
      dma_tready <= dma_ready_force[0];
    else
      dma_tready <= bench.random_below(100) < dma_ready_percent;

    if (model.errors > 40 || cycle > cycle_limit) begin
      if (cycle > cycle_limit) begin
        model.fail($sformatf("watchdog: the run passed its limit of %0d core cycles", cycle_limit));
        model.describe_outstanding();
      end
      bench.end_test();
    end
  end

  // Match clock domain: commands, completions and the matcher's own choices
  always @(posedge match_clk) begin
    match_cycle++;
    model.cycle = cycle;

    if (!core_rst_n)
      core_reset_match_edges++;
    else
      core_reset_match_edges = 0;
    if (!match_rst_n)
      match_reset_match_edges++;
    else
      match_reset_match_edges = 0;

    if (core_reset_core_edges >= RESET_GRACE && core_reset_match_edges >= RESET_GRACE) begin
      mcmd_gated = 1;
      if (cpl_valid)
        model.fail("cpl_valid high while the core is in reset");
    end
    if (match_reset_match_edges >= RESET_GRACE) begin
      if (!core_reset_core_edges && !model.expect_reset_notice)
        mcmd_gated = 0;
      if (mcmd_ready)
        model.fail("mcmd_ready high while the match logic is in reset");
      if (cpl_valid)
        model.fail("cpl_valid high while the match logic is in reset");
    end
    if (mcmd_gated && mcmd_ready)
      model.fail("mcmd_ready high after a core reset before the RESET notice was taken");

    if (tracing())
      $display("trace %0d match: mcmd %0b%0b %h | cpl %0b%0b %h", cycle, mcmd_valid, mcmd_ready, mcmd_data, cpl_valid,
               cpl_ready, cpl_data);

    // Command transfer
    if (mcmd_valid && mcmd_ready) begin
      model.command_accepted(mcmd_head);
      mcmd_head = null;
      commands_taken++;
    end

    // Completion transfer and the stream rule
    if (cpl_waiting && core_rst_n && match_rst_n) begin
      if (!cpl_valid)
        model.fail("cpl_valid fell before its transfer");
      else if (cpl_data != cpl_held_data)
        model.fail("completion changed while cpl_ready was low");
    end
    if (cpl_valid && cpl_ready) begin
      if (cpl_data[3:0] == NOTICE_EMPTY && cpl_data[131:128] != NOTICE_EMPTY)
        model.fail($sformatf("completion with slot 1 used and slot 0 empty: %h", cpl_data));
      if (cpl_data[3:0] == NOTICE_EMPTY && cpl_data != 0)
        model.fail($sformatf("empty slot 0 with bits set: %h", cpl_data));
      if (cpl_data[131:128] == NOTICE_EMPTY && cpl_data[255:128] != 0)
        model.fail($sformatf("empty slot 1 with bits set: %h", cpl_data));
      model.notice(cpl_data[127:0]);
      model.notice(cpl_data[255:128]);
      completions++;
      notices_taken += (cpl_data[3:0] != NOTICE_EMPTY) + (cpl_data[131:128] != NOTICE_EMPTY);

      // Once it has taken RESET and forgotten every handle, the matcher acknowledges the reset ahead of its new
      // commands. A command that it presented across the reset stays presented and is refused.
      if (model.reset_notice_taken) begin
        model.reset_notice_taken = 0;
        if (auto_ack)
          mcmd_queue.push_front(bench.reset_ack());
      end
      if (!model.expect_reset_notice)
        mcmd_gated = 0;
      last_activity = cycle;
    end
    cpl_waiting = cpl_valid && !cpl_ready;
    cpl_held_data = cpl_data;

    bench.matcher();
    bench.ring_host();

    // Next command. Until RESET is taken after a core reset, only a test's own commands are presented.
    if (mcmd_head == null && mcmd_queue.size() > 0 && mcmd_queue[0].send_after <= match_cycle &&
        (!model.expect_reset_notice || mcmd_queue[0].directed))
      mcmd_head = mcmd_queue.pop_front();
    mcmd_valid <= mcmd_head != null;
    if (mcmd_head != null) begin
      mcmd_head.sent = 1;
      mcmd_data <= mcmd_head.bits;
    end

    if (cpl_ready_force >= 0)
      cpl_ready <= cpl_ready_force[0];
    else
      cpl_ready <= bench.random_below(100) < cpl_ready_percent;
  end


  always @(wait_request)
    if (waiting && bench.condition_met(wait_what))
      waiting = 0;

  always @(posedge core_clk)
    if (waiting) begin
      if (bench.condition_met(wait_what))
        waiting = 0;
      else if (cycle - last_activity > wait_limit) begin
        if (wait_what == "quiet")
          model.fail($sformatf("no transfer for %0d core cycles and work still owed", wait_limit));
        else
          model.fail($sformatf("no transfer for %0d core cycles while waiting for %s (ingress: %0d queued, %s, in_tready %0b)",
                               wait_limit, wait_what, ingress_queue.size(), ingress_queue.size() > 0 ?
                               $sformatf("gap %0d credit %0d", ingress_queue[0].gap, ingress_credit) : "", in_tready));
        model.describe_outstanding();
        bench.end_test();
      end
    end


  always @(posedge match_clk)
    last_match_edge = $realtime;

  initial begin
    int unsigned seed;
    bench = new;
    in_tvalid = 1'b0;
    in_tdata = '0;
    in_tkeep = '0;
    in_tlast = 1'b0;
    in_tuser = '0;
    dma_tready = 1'b0;
    mcmd_valid = 1'b0;
    mcmd_data = '0;
    cpl_ready = 1'b0;

    // scan_en stays low in every run. The chains are stitched only in the netlist, where a raised scan_en shifts
    // them, while in the RTL it would only open the clock gates and let gated flops take their functional
    // inputs. The gates' test enables are exercised by the scan flush of the netlist.
    scan_en = 1'b0;
    scan_in = '0;
    core_rst_n = 1'b0;
    match_rst_n = 1'b0;
    cycle = 0;
    match_cycle = 0;
    ingress_beats = 0;
    dma_beats = 0;
    commands_taken = 0;
    completions = 0;
    notices_taken = 0;
    last_activity = 0;
    drained = 0;
    ingress_head = null;
    mcmd_head = null;
    dma_waiting = 0;
    cpl_waiting = 0;
    core_reset_core_edges = 0;
    core_reset_match_edges = 0;
    match_reset_match_edges = 0;
    mcmd_gated = 0;
    cycle_limit = 200000;
    ring_release_command = null;
    phase_name = "";
    phase_errors = 0;

    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("trace_from=%d", trace_from))
      trace_from = '1;
    if (!$value$plusargs("trace_to=%d", trace_to))
      trace_to = trace_from + 200;
    random_state = mix64(64'(seed) ^ 64'h5A5A_0000_1234_0000);
    model = new(test_name);
    bench.defaults();
    $display("umb_tb: seed %0d, core clock %0.3f ns, match clock %0.3f ns", seed, core_period_ns, MATCH_PERIOD_NS);

    // Runs, each named after its first test
    case (test_name)
      "workload": bench.test_workload();
      "small_msgs": begin
        bench.test_small_msgs();
        bench.next_test("alloc_order");
        bench.test_alloc_order();
      end
      "close_race": bench.test_close_race();
      "move_spill_race": bench.test_move_spill_race();
      "stale_cmd": begin
        bench.test_stale_cmd();
        bench.next_test("lagging_matcher");
        bench.test_lagging_matcher();
      end
      "mixed_forward": begin
        bench.test_mixed_forward();
        bench.next_test("lost_tail");
        bench.test_lost_tail();
        bench.next_test("expiry_backpressure");
        bench.test_expiry_backpressure();
        bench.next_test("expiry_open_in_release");
        bench.test_expiry_open_in_release(0);
        bench.next_test("expiry_open_in_notice_wait");
        bench.test_expiry_open_in_release(1);
        bench.next_test("expiry_stored_stall");
        bench.test_expiry_stored_stall();
      end
      "reset_core": begin
        bench.test_reset_core();
        bench.next_test("reset_overlap");
        bench.test_reset_overlap();
      end
      "reset_match": begin
        bench.test_reset_match();
        bench.next_test("reset_replay");
        bench.test_reset_replay();
      end
      "reset_notice_flush": bench.test_reset_notice_flush();
      "model_cases": bench.test_model_cases();
      "spill_fill": bench.test_spill_fill();
      "errors": begin
        bench.test_errors();
        bench.next_test("drop_count_read");
        bench.test_drop_count_read();
        bench.next_test("ring_size_write");
        bench.test_ring_size_write();
      end

      // Tests that also run alone
      "alloc_order": bench.test_alloc_order();
      "lagging_matcher": bench.test_lagging_matcher();
      "lost_tail": bench.test_lost_tail();
      "reset_overlap": bench.test_reset_overlap();
      "reset_replay": bench.test_reset_replay();
      "drop_count_read": bench.test_drop_count_read();
      "ring_size_write": bench.test_ring_size_write();
      "expiry_backpressure": bench.test_expiry_backpressure();
      "expiry_open_in_release": bench.test_expiry_open_in_release(0);
      "expiry_open_in_notice_wait": bench.test_expiry_open_in_release(1);
      "expiry_stored_stall": bench.test_expiry_stored_stall();
      default: model.fail($sformatf("unknown test %s", test_name));
    endcase
    bench.end_test();
  end

endmodule