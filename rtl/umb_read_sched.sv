// Read scheduler: one beat read per cycle for the mover and the spill engine,
// a return buffer of TAGS slots addressed by tag, replay of refused reads and
// in-order release to egress. The tag is the slot, taken in issue order, so a
// read can only issue while its slot is empty. Once an engine starts a run it
// owns the scheduler until the run's last read has issued, so runs of the two
// engines never interleave on the DMA stream.
module umb_read_sched
  import umb_pkg::*;
(
  input  logic          clk,
  input  logic          rst_n,
  input  logic          scan_en,

  // Requests
  input  logic          mover_read_valid,
  input  read_request_t mover_read,
  output logic          mover_read_ready,
  input  logic          spill_read_valid,
  input  read_request_t spill_read,
  output logic          spill_read_ready,
  input  logic [7:0]    mover_discard,

  // Bank read ports
  output logic [3:0]    rd_valid,
  output logic [8:0]    rd_addr [BANKS],
  output logic [2:0]    rd_tag [BANKS],
  input  logic [3:0]    rt_valid,
  input  logic [3:0]    rt_nack,
  input  logic [2:0]    rt_tag [BANKS],
  input  logic [511:0]  rt_data [BANKS],

  // Release to egress
  output logic          release_valid,
  input  logic          release_ready,
  output logic [511:0]  release_data,
  output logic          release_spill,
  output read_request_t release_info,

  // Release events
  output logic          mover_stored_done,
  output logic [2:0]    mover_stored_slot,
  output logic          spill_stored_done,
  output logic          free_valid,
  output chunk_t        free_chunk
);

  // Slot number a given count of slots after another, round the buffer
  function automatic logic [2:0] slot_after(input logic [2:0] slot, input logic [2:0] count);
    logic [3:0] sum;
    sum = 4'(slot) + 4'(count);
    slot_after = (sum >= 4'(TAGS)) ? 3'(sum - 4'(TAGS)) : 3'(sum);
  endfunction

  // Slots
  logic [TAGS-1:0] slot_busy;
  logic [TAGS-1:0] slot_ready;
  logic [TAGS-1:0] slot_replay;
  logic            slot_spill [TAGS];
  read_request_t   slot_info [TAGS];
  logic [511:0]    slot_data [TAGS];
  logic [TAGS-1:0] slot_clock;
  logic [2:0]      issue_pointer;
  logic [2:0]      head_pointer;
  logic [TAGS-1:0] head_select;

  // Run ownership
  logic          run_open;
  logic          run_spill;

  // Returns, merged
  logic          return_valid;
  logic          return_nack;
  logic [2:0]    return_tag;
  logic [511:0]  return_data;

  always_comb begin
    return_valid = |rt_valid;
    return_nack = |(rt_valid & rt_nack);
    return_tag = rt_tag[0] | rt_tag[1] | rt_tag[2] | rt_tag[3];
  end

  // The return data merge in two OR stages from the west, so that the strip
  // carries one return bus from partition to partition (plan, Floorplan):
  // the first joins u_bank1's return to u_bank0's above u_bank1, the second
  // joins u_bank2's and u_bank3's to that bus. Each stage is a module of its
  // own, which synthesis keeps whole through logic mapping: mapped flat,
  // the four buses met in one four-input OR at the strip's centre, and the
  // strip carried all four of them. A stage for each partition would cost
  // 512 more cells than two.
  logic [511:0] return_west;

  umb_return_stage #(.BANKS_IN(1)) u_return_west (
    .west   (rt_data[0]),
    .bank   (rt_data[1:1]),
    .merged (return_west)
  );

  umb_return_stage #(.BANKS_IN(2)) u_return_east (
    .west   (return_west),
    .bank   (rt_data[2:3]),
    .merged (return_data)
  );

  // Replay of the oldest refused read
  logic          replay_any;
  logic [2:0]    replay_tag;

  always_comb begin
    replay_any = (slot_replay != '0);
    replay_tag = head_pointer;
    for (int step = TAGS - 1; step >= 0; step--) begin
      if (slot_replay[slot_after(head_pointer, 3'(step))]) begin
        replay_tag = slot_after(head_pointer, 3'(step));
      end
    end
  end

  // New read: the run owner, else the mover, else the spill engine
  logic          slot_free;
  logic          take_mover;
  logic          take_spill;
  logic          issue_new;
  read_request_t new_info;

  assign slot_free = !slot_busy[issue_pointer] && !replay_any;
  assign take_mover = slot_free && mover_read_valid && (!run_open || !run_spill);
  assign take_spill = slot_free && spill_read_valid && (run_open ? run_spill : !mover_read_valid);
  assign mover_read_ready = take_mover;
  assign spill_read_ready = take_spill;
  assign issue_new = take_mover || take_spill;
  assign new_info = take_spill ? spill_read : mover_read;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      run_open <= 1'b0;
      run_spill <= 1'b0;
    end else if (issue_new) begin
      run_open <= !new_info.run_last;
      run_spill <= take_spill;
    end
  end

  // Issue register, one copy per bank
  logic          issue_valid;
  logic [1:0]    issue_bank;
  logic [8:0]    issue_row;
  logic [2:0]    issue_tag;

  always_comb begin
    issue_valid = replay_any || issue_new;
    if (replay_any) begin
      issue_bank = slot_info[replay_tag].bank;
      issue_row = slot_info[replay_tag].row;
      issue_tag = replay_tag;
    end else begin
      issue_bank = new_info.bank;
      issue_row = new_info.row;
      issue_tag = issue_pointer;
    end
  end

  for (genvar b = 0; b < BANKS; b++) begin : gen_issue
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        rd_valid[b] <= 1'b0;
      end else begin
        rd_valid[b] <= issue_valid && (issue_bank == 2'(b));
      end
    end

    // The flops that synthesis may use have only an inverted output, so the
    // address and tag are held inverted and drive the partition pins without
    // inverters
    logic [8:0] address_inverted;
    logic [2:0] tag_inverted;

    always_ff @(posedge clk) begin
      if (issue_valid && (issue_bank == 2'(b))) begin
        address_inverted <= ~issue_row;
        tag_inverted <= ~issue_tag;
      end
    end

    assign rd_addr[b] = ~address_inverted;
    assign rd_tag[b] = ~tag_inverted;
  end

  // Release
  logic          head_ready;
  logic          head_discard;
  logic          head_release;
  read_request_t head_info;

  // The head slot is read through a one-hot AND-OR, which maps to fewer
  // cells than a six-way mux on the binary pointer
  always_comb begin
    head_info = '0;
    release_data = '0;
    release_spill = 1'b0;
    for (int t = 0; t < TAGS; t++) begin
      head_info = head_info | (slot_info[t] & {$bits(read_request_t){head_select[t]}});
      release_data = release_data | (slot_data[t] & {512{head_select[t]}});
      release_spill = release_spill | (slot_spill[t] && head_select[t]);
    end
  end

  assign head_ready = slot_ready[head_pointer];
  assign head_discard = !release_spill && mover_discard[head_info.message];
  assign release_valid = head_ready && !head_discard;
  assign release_info = head_info;
  assign head_release = head_ready && (head_discard || release_ready);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mover_stored_done <= 1'b0;
      spill_stored_done <= 1'b0;
      free_valid <= 1'b0;
    end else begin
      mover_stored_done <= head_release && head_info.stored_last && !release_spill;
      spill_stored_done <= head_release && head_info.stored_last && release_spill;
      free_valid <= head_release && head_info.chunk_last;
    end
  end

  always_ff @(posedge clk) begin
    free_chunk <= {head_info.row[8:2], head_info.bank};
    mover_stored_slot <= head_info.message;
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
    if (checks_armed && rst_n && return_valid) begin
      assert (slot_busy[return_tag] && !slot_ready[return_tag])
        else $error("return for tag %0d, which has no read waiting", return_tag);
    end
  end

  // Slot state
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_busy <= '0;
      slot_ready <= '0;
      slot_replay <= '0;
      issue_pointer <= '0;
      head_pointer <= '0;
      head_select <= TAGS'(1);
    end else begin
      if (issue_new) begin
        slot_busy[issue_pointer] <= 1'b1;
        issue_pointer <= slot_after(issue_pointer, 3'd1);
      end
      if (replay_any) begin
        slot_replay[replay_tag] <= 1'b0;
      end
      if (return_valid) begin
        if (return_nack) begin
          slot_replay[return_tag] <= 1'b1;
        end else begin
          slot_ready[return_tag] <= 1'b1;
        end
      end
      if (head_release) begin
        slot_busy[head_pointer] <= 1'b0;
        slot_ready[head_pointer] <= 1'b0;
        head_pointer <= slot_after(head_pointer, 3'd1);
        head_select <= {head_select[TAGS-2:0], head_select[TAGS-1]};
      end
    end
  end


  // Slot contents on gated clocks: the request at issue, the data at return
  for (genvar s = 0; s < TAGS; s++) begin : gen_slot
    logic          info_clock;
    read_request_t info;
    logic          spill;

    umb_clock_gate u_info_gate (
      .clk         (clk),
      .enable      (issue_new && (issue_pointer == 3'(s))),
      .test_enable (scan_en),
      .gated_clk   (info_clock)
    );

    always_ff @(posedge info_clock) begin
      info <= new_info;
      spill <= take_spill;
    end

    assign slot_info[s] = info;
    assign slot_spill[s] = spill;

    // A slot waiting for its return takes the merged return bus in every
    // cycle, so the last value that it takes before it turns ready is its own
    // return. The returns reach the slot state flops alone, because they
    // arrive from the partitions' pins late in the cycle.
    umb_clock_gate u_gate (
      .clk         (clk),
      .enable      (slot_busy[s] && !slot_ready[s]),
      .test_enable (scan_en),
      .gated_clk   (slot_clock[s])
    );

    logic [511:0] data;

    always_ff @(posedge slot_clock[s]) begin
      data <= return_data;
    end

    assign slot_data[s] = data;
  end

endmodule

// One OR stage of the return merge: the returns of BANKS_IN partitions join
// the bus that comes from the partitions to their west. A partition holds
// its return at zero in every cycle without a return.
module umb_return_stage #(
  parameter int BANKS_IN = 1
) (
  input  logic [511:0] west,
  input  logic [511:0] bank [BANKS_IN],
  output logic [511:0] merged
);

  always_comb begin
    merged = west;
    for (int b = 0; b < BANKS_IN; b++) begin
      merged = merged | bank[b];
    end
  end

endmodule
