// Notice unit: packs up to two notices per completion transfer, in a fixed
// order of sources (RESET, classify, re-announcement, mover, egress), so an
// ARRIVED always leaves ahead of a MOVED or SPILLED of the same message. After
// a core reset RESET goes first, unless a matcher reset starts after the core
// reset and before RESET is sent, which ends the matcher's wait for it. While
// the match domain is in reset the completion FIFO takes nothing, so notices
// wait and their sources stall. When the match domain leaves reset, every
// stored handle is announced again from the UMT, in handle order.
module umb_notice
  import umb_pkg::*;
(
  input  logic          clk,
  input  logic          rst_n,
  input  logic          match_in_reset,

  // Sources
  input  logic          classify_valid,
  output logic          classify_ready,
  input  notice_t       classify_notice,
  input  logic          mover_valid,
  output logic          mover_ready,
  input  notice_t       mover_notice,
  input  logic          egress_valid,
  output logic          egress_ready,
  input  notice_t       egress_notice,

  // Re-announcement
  input  handle_state_t handle_state [HANDLES],
  input  logic          stored_pulse,
  input  handle_t       stored_handle,
  input  logic          mover_free_valid,
  input  handle_t       mover_free_handle,
  input  logic          spill_free_valid,
  input  handle_t       spill_free_handle,
  output logic          umt_request,
  output handle_t       umt_handle,
  input  logic          umt_grant,
  input  logic          umt_return,
  input  logic [63:0]   umt_match,
  // verilator lint_off UNUSEDSIGNAL
  input  umt_word_t     umt_word,
  // verilator lint_on UNUSEDSIGNAL

  // Completion FIFO
  output logic          cpl_write_valid,
  input  logic          cpl_write_ready,
  output logic [255:0]  cpl_write_data,

  // Issued notices by type, zero to two per cycle
  output logic [1:0]    moved_issued,
  output logic [1:0]    spilled_issued,
  output logic [1:0]    error_issued
);

  // ---------------------------------------------------------------------------
  // Classify queue: two entries with a registered ready, so the classify's
  // issue decision neither waits for the packing below nor drives more than
  // the queue's pointers

  logic          classify_held;
  notice_t       classify_hold;
  logic          classify_sent;
  notice_t       classify_entry [2];
  logic [1:0]    classify_count;
  logic          classify_write;
  logic [1:0]    classify_read;
  logic          classify_push;
  logic [1:0]    classify_count_next;

  assign classify_push = classify_valid && classify_ready;
  assign classify_held = (classify_count != 2'd0);
  // The read side is one-hot, so the entry is read through an AND-OR
  assign classify_hold = (classify_entry[0] & {$bits(notice_t){classify_read[0]}})
                       | (classify_entry[1] & {$bits(notice_t){classify_read[1]}});

  always_comb begin
    classify_count_next = classify_count;
    if (classify_push && !classify_sent) begin
      classify_count_next = classify_count + 2'd1;
    end else if (classify_sent && !classify_push) begin
      classify_count_next = classify_count - 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      classify_count <= '0;
      classify_write <= 1'b0;
      classify_read <= 2'b01;
      classify_ready <= 1'b0;
    end else begin
      classify_count <= classify_count_next;
      classify_ready <= (classify_count_next != 2'd2);
      if (classify_push) begin
        classify_write <= !classify_write;
      end
      if (classify_sent) begin
        classify_read <= {classify_read[0], classify_read[1]};
      end
    end
  end

  // Each entry loads while it is the free one, whether or not a notice comes
  for (genvar i = 0; i < 2; i++) begin : gen_classify
    always_ff @(posedge clk) begin
      if ((classify_write == 1'(i)) && classify_ready) begin
        classify_entry[i] <= classify_notice;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Re-announcement after a matcher reset

  typedef enum logic [1:0] {
    SCAN_IDLE,
    SCAN_CHECK,
    SCAN_READ,
    SCAN_WAIT
  } scan_t;

  scan_t         scan;
  handle_t       scan_handle;
  logic          scan_stale;
  logic          match_was_in_reset;
  logic          announce_held;
  notice_t       announce_hold;
  logic          announce_sent;
  logic          scan_stored;

  // The scan reads one stored flag, not the two state bits
  logic [HANDLES-1:0] handle_stored;

  always_comb begin
    for (int h = 0; h < HANDLES; h++) begin
      handle_stored[h] = (handle_state[h] == HANDLE_STORED);
    end
  end

  // Two one-hot AND-ORs, by group and by handle within it
  always_comb begin
    logic [15:0] group_select;
    logic [15:0] low_select;
    logic [15:0] by_low;
    group_select = '0;
    group_select[scan_handle[7:4]] = 1'b1;
    low_select = '0;
    low_select[scan_handle[3:0]] = 1'b1;
    scan_stored = 1'b0;
    for (int l = 0; l < 16; l++) begin
      by_low[l] = 1'b0;
      for (int g = 0; g < 16; g++) begin
        by_low[l] = by_low[l] | (handle_stored[16 * g + l] && group_select[g]);
      end
      scan_stored = scan_stored | (by_low[l] && low_select[l]);
    end
  end
  assign umt_handle = scan_handle;

  // The edge detector runs through the core reset, so a matcher reset that
  // is still on when the core leaves reset shows no start
  always_ff @(posedge clk) begin
    match_was_in_reset <= match_in_reset;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      scan <= SCAN_IDLE;
      scan_handle <= '0;
      scan_stale <= 1'b0;
      umt_request <= 1'b0;
      announce_held <= 1'b0;
    end else begin
      if (announce_sent) begin
        announce_held <= 1'b0;
      end
      if (umt_grant) begin
        umt_request <= 1'b0;
      end
      if ((stored_pulse && (stored_handle == scan_handle))
          || (mover_free_valid && (mover_free_handle == scan_handle))
          || (spill_free_valid && (spill_free_handle == scan_handle))) begin
        scan_stale <= 1'b1;
      end

      case (scan)
        SCAN_IDLE: begin
          if (match_was_in_reset && !match_in_reset) begin
            scan_handle <= '0;
            scan <= SCAN_CHECK;
          end
        end

        SCAN_CHECK: begin
          if (!scan_stored) begin
            scan_handle <= scan_handle + 8'd1;
            if (scan_handle == 8'd255) begin
              scan <= SCAN_IDLE;
            end
          end else if (!announce_held) begin
            umt_request <= 1'b1;
            scan_stale <= 1'b0;
            scan <= SCAN_READ;
          end
        end

        SCAN_READ: begin
          if (umt_grant) begin
            scan <= SCAN_WAIT;
          end
        end

        // A handle freed or taken again since the check is not announced
        SCAN_WAIT: begin
          if (umt_return) begin
            announce_held <= !scan_stale;
            announce_hold <= '0;
            announce_hold.notice_type <= NOTICE_ARRIVED;
            announce_hold.handle <= scan_handle;
            announce_hold.generation <= umt_word.generation;
            announce_hold.length <= umt_word.length;
            announce_hold.body <= {umt_match, 11'd0, umt_word.source, umt_word.head};
            scan_handle <= scan_handle + 8'd1;
            scan <= (scan_handle == 8'd255) ? SCAN_IDLE : SCAN_CHECK;
          end
        end

        default: scan <= SCAN_IDLE;
      endcase

      // A new matcher reset restarts the scan
      if (match_in_reset) begin
        scan <= SCAN_IDLE;
        umt_request <= 1'b0;
        announce_held <= 1'b0;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Packing

  logic          reset_pending;
  notice_t       reset_notice;
  logic [4:0]    candidate_valid;
  notice_t       candidate [5];
  logic [4:0]    first;
  logic [4:0]    second;
  logic [4:0]    taken;
  logic          write;
  notice_t       slot [2];

  always_comb begin
    reset_notice = '0;
    reset_notice.notice_type = NOTICE_RESET;
  end

  // RESET goes alone, ahead of everything else
  assign candidate_valid[0] = reset_pending;
  assign candidate_valid[1] = classify_held && !reset_pending;
  assign candidate_valid[2] = announce_held && !reset_pending;
  assign candidate_valid[3] = mover_valid && !reset_pending;
  assign candidate_valid[4] = egress_valid && !reset_pending;
  assign candidate[0] = reset_notice;
  assign candidate[1] = classify_hold;
  assign candidate[2] = announce_hold;
  assign candidate[3] = mover_notice;
  assign candidate[4] = egress_notice;

  always_comb begin
    first = '0;
    second = '0;
    for (int i = 4; i >= 0; i--) begin
      if (candidate_valid[i]) begin
        second = first;
        first = '0;
        first[i] = 1'b1;
      end
    end
    slot[0] = '0;
    slot[1] = '0;
    for (int i = 0; i < 5; i++) begin
      if (first[i]) begin
        slot[0] = candidate[i];
      end
      if (second[i]) begin
        slot[1] = candidate[i];
      end
    end
  end

  assign write = (candidate_valid != 5'd0) && cpl_write_ready;
  assign taken = write ? (first | second) : 5'd0;
  assign cpl_write_valid = (candidate_valid != 5'd0);
  assign cpl_write_data = {slot[1], slot[0]};

  assign classify_sent = taken[1];
  assign announce_sent = taken[2];
  assign mover_ready = taken[3];
  assign egress_ready = taken[4];

  // A matcher reset drops RESET only when it starts at least a cycle after
  // the core reset has ended, which keeps it clear of the overlaps that the
  // match side still waits through (see the top's command crossing)
  logic          core_running;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      core_running <= 1'b0;
      reset_pending <= 1'b1;
    end else begin
      core_running <= 1'b1;
      if (core_running && !match_was_in_reset && match_in_reset) begin
        reset_pending <= 1'b0;
      end else if (taken[0]) begin
        reset_pending <= 1'b0;
      end
    end
  end

  // Issued counts, a cycle late
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      moved_issued <= '0;
      spilled_issued <= '0;
      error_issued <= '0;
    end else begin
      moved_issued <= '0;
      spilled_issued <= '0;
      error_issued <= '0;
      if (cpl_write_valid && cpl_write_ready) begin
        moved_issued <= 2'(slot[0].notice_type == NOTICE_MOVED) + 2'(slot[1].notice_type == NOTICE_MOVED);
        spilled_issued <= 2'(slot[0].notice_type == NOTICE_SPILLED) + 2'(slot[1].notice_type == NOTICE_SPILLED);
        error_issued <= 2'(slot[0].notice_type == NOTICE_ERROR) + 2'(slot[1].notice_type == NOTICE_ERROR);
      end
    end
  end

endmodule
