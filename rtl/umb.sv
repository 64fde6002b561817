// Pauri-UMB top level: shared protocol logic and tables, four payload banks
module umb
  import umb_pkg::*;
(
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         match_clk,
  input  logic         match_rst_n,

  input  logic         in_tvalid,
  output logic         in_tready,
  input  logic [511:0] in_tdata,
  // Byte enables come from the message length
  // verilator lint_off UNUSEDSIGNAL
  input  logic [63:0]  in_tkeep,
  // verilator lint_on UNUSEDSIGNAL
  input  logic         in_tlast,
  input  logic [127:0] in_tuser,

  output logic         dma_tvalid,
  input  logic         dma_tready,
  output logic [511:0] dma_tdata,
  output logic [63:0]  dma_tkeep,
  output logic         dma_tlast,
  output logic [127:0] dma_tuser,

  input  logic         mcmd_valid,
  output logic         mcmd_ready,
  input  logic [63:0]  mcmd_data,

  output logic         cpl_valid,
  input  logic         cpl_ready,
  output logic [255:0] cpl_data,

  input  logic         scan_en,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [32:0]  scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [32:0]  scan_out
);

  // ---------------------------------------------------------------------------
  // Resets

  logic core_rst_sync;
  logic match_rst_sync;
  logic core_reset_in_match;
  logic match_reset_in_core;
  logic core_rst_early;

  // The core's own synchronizer is the longest, so the match side stops
  // taking commands before the core logic enters reset.
  umb_reset_sync #(
    .STAGES (8)
  ) u_core_reset (
    .clk       (core_clk),
    .raw_rst_n (core_rst_n),
    .rst_n     (core_rst_sync)
  );

  umb_reset_sync #(
    .STAGES (2)
  ) u_core_reset_to_match (
    .clk       (match_clk),
    .raw_rst_n (core_rst_n),
    .rst_n     (core_reset_in_match)
  );

  umb_reset_sync #(
    .STAGES (2)
  ) u_match_reset (
    .clk       (match_clk),
    .raw_rst_n (match_rst_n),
    .rst_n     (match_rst_sync)
  );

  umb_reset_sync #(
    .STAGES (2)
  ) u_match_reset_to_core (
    .clk       (core_clk),
    .raw_rst_n (match_rst_n),
    .rst_n     (match_reset_in_core)
  );

  // The FIFOs take every reset through two stages on both sides, so a side
  // goes quiet before the other side's cleared pointer can reach it
  umb_reset_sync #(
    .STAGES (2)
  ) u_core_reset_early (
    .clk       (core_clk),
    .raw_rst_n (core_rst_n),
    .rst_n     (core_rst_early)
  );

  // ---------------------------------------------------------------------------
  // Match command and completion crossings

  logic         command_valid;
  logic         command_ready;
  logic [64:0]  command_data;
  logic         command_write_ready;
  logic         reset_wait;
  logic         acknowledge_wait;
  logic         cpl_write_valid;
  logic         cpl_write_ready;
  logic [255:0] cpl_write_data;

  // Commands stay blocked after a core reset until its RESET notice is taken,
  // or until a matcher reset that starts while the core runs, which may flush
  // the notice and leaves the matcher nothing to forget. A matcher reset that
  // overlaps the core reset does not end the wait, and the notice unit then
  // keeps RESET.
  //
  // Both sides judge the overlap from their own synchronizers, so each sets
  // its boundary apart. Here a matcher reset counts only when it shows two
  // cycles after the core reset has ended, which is never for one that starts
  // before core_rst_n rises and always from 4 x 1.111 = 4.44 ns after it. The
  // notice unit drops RESET only for a start that it sees after its own reset
  // has ended plus one cycle, which is never within 6 x 0.952 = 5.71 ns of
  // the rise. Between the two the wait may end while RESET is still sent.
  logic       match_was_reset;
  logic [1:0] core_running;
  logic       match_reset_start;

  assign match_reset_start = match_was_reset && !match_rst_sync && core_running[1];

  always_ff @(posedge match_clk) begin
    match_was_reset <= match_rst_sync;
    core_running <= {core_running[0], core_reset_in_match};
    if (!core_reset_in_match) begin
      reset_wait <= 1'b1;
    end else if (match_reset_start) begin
      reset_wait <= 1'b0;
    end else if (cpl_valid && cpl_ready && (cpl_data[3:0] == NOTICE_RESET)) begin
      reset_wait <= 1'b0;
    end
  end

  assign mcmd_ready = command_write_ready && !reset_wait;

  // After a core reset, commands are marked as sent before the reset
  // acknowledge until the matcher sends one, and the mover refuses them. A
  // command that the matcher kept presented across the reset is then refused
  // instead of acting on whatever message now holds its handle. The
  // acknowledge itself is taken here and never enters the FIFO.
  logic command_acknowledge;

  assign command_acknowledge = (mcmd_data[1:0] == COMMAND_ACKNOWLEDGE);

  always_ff @(posedge match_clk) begin
    if (!core_reset_in_match) begin
      acknowledge_wait <= 1'b1;
    end else if (match_reset_start) begin
      acknowledge_wait <= 1'b0;
    end else if (mcmd_valid && mcmd_ready && command_acknowledge) begin
      acknowledge_wait <= 1'b0;
    end
  end

  umb_cdc_fifo #(
    .WIDTH (65),
    .DEPTH (8)
  ) u_command_fifo (
    .write_clk        (match_clk),
    .write_rst_n      (match_rst_sync),
    .write_peer_rst_n (core_reset_in_match),
    .write_valid      (mcmd_valid && !reset_wait && !command_acknowledge),
    .write_ready      (command_write_ready),
    .write_data       ({acknowledge_wait, mcmd_data}),
    .read_clk         (core_clk),
    .read_rst_n       (core_rst_early),
    .read_peer_rst_n  (match_reset_in_core),
    .read_valid       (command_valid),
    .read_ready       (command_ready),
    .read_data        (command_data)
  );

  umb_cdc_fifo #(
    .WIDTH (256),
    .DEPTH (8)
  ) u_completion_fifo (
    .write_clk        (core_clk),
    .write_rst_n      (core_rst_early),
    .write_peer_rst_n (match_reset_in_core),
    .write_valid      (cpl_write_valid),
    .write_ready      (cpl_write_ready),
    .write_data       (cpl_write_data),
    .read_clk         (match_clk),
    .read_rst_n       (match_rst_sync),
    .read_peer_rst_n  (core_reset_in_match),
    .read_valid       (cpl_valid),
    .read_ready       (cpl_ready),
    .read_data        (cpl_data)
  );

  // ---------------------------------------------------------------------------
  // Ingress

  logic         beat_valid;
  logic         beat_ready;
  logic         expiry_hold;
  logic [511:0] beat_data;
  logic         beat_last;
  in_user_t     beat_user;
  logic         beat_first;
  logic         beat_config;
  logic         beat_bad_type;
  logic         beat_bad_length;
  logic         beat_message_last;
  logic         beat_multi;

  umb_ingress u_ingress (
    .clk               (core_clk),
    .rst_n             (core_rst_sync),
    .scan_en           (scan_en),
    .in_tvalid         (in_tvalid),
    .in_tready         (in_tready),
    .in_tdata          (in_tdata),
    .in_tlast          (in_tlast),
    .in_tuser          (in_tuser),
    .beat_valid        (beat_valid),
    .beat_ready        (beat_ready),
    .hold              (expiry_hold),
    .beat_data         (beat_data),
    .beat_last         (beat_last),
    .beat_user         (beat_user),
    .beat_first        (beat_first),
    .beat_config       (beat_config),
    .beat_bad_type     (beat_bad_type),
    .beat_bad_length   (beat_bad_length),
    .beat_message_last (beat_message_last),
    .beat_multi        (beat_multi)
  );

  // ---------------------------------------------------------------------------
  // Classify

  logic [3:0]    wr_valid;
  logic [8:0]    wr_addr;
  logic [511:0]  wr_data;
  logic [3:0]    wr_credit;
  logic          fwd_valid;
  logic          fwd_ready;
  dma_user_t     fwd_user;
  logic          expiry_mark;
  logic          expiry_mark_clear;
  logic [3:0]    bank_ready;
  logic          alloc_valid;
  chunk_t        alloc_chunk;
  logic          alloc_take;
  logic [1:0]    link_write_ready;
  logic          link_write_valid;
  chunk_t        link_write_chunk;
  link_t         link_write_word;
  logic          umt_write_ready;
  logic          umt_write_valid;
  handle_t       umt_write_handle;
  logic [63:0]   umt_write_match;
  umt_word_t     umt_write_word;
  logic          classify_notice_valid;
  logic          classify_notice_ready;
  notice_t       classify_notice;
  logic          stored_pulse;
  handle_t       stored_handle;
  logic          dropped_pulse;
  logic          cfg_valid;
  logic          cfg_write;
  logic [15:0]   cfg_address;
  logic [31:0]   cfg_write_data;
  logic [31:0]   cfg_read_data;
  logic [31:0]   ring_offset_mask;
  logic          ring_space_one;
  logic          ring_space_two;
  logic          ring_tag;
  logic [31:0]   ring_pointer;
  logic [31:0]   ring_read;
  handle_state_t handle_state [HANDLES];
  logic [3:0]    handle_epoch [HANDLES];
  logic [3:0]    last_epoch;
  logic [15:0]   epoch_stored;
  logic          spill_searching;
  logic [3:0]    spill_search_epoch;
  logic [8:0]    used_handles;
  logic [4:0]    busy_entries;
  logic          mover_claim_valid;
  handle_t       mover_claim_handle;
  logic          mover_claim_take;
  logic [3:0]    mover_claim_epoch;
  logic          mover_claim_done;
  handle_state_t mover_claim_state;
  logic          spill_claim_valid;
  handle_t       spill_claim_handle;
  logic          spill_claim_done;
  logic          spill_claim_won;
  logic          mover_free_valid;
  handle_t       mover_free_handle;
  logic          spill_free_valid;
  handle_t       spill_free_handle;
  logic          mover_close_valid;
  handle_t       mover_close_handle;
  logic          mover_close_grant;
  logic          mover_close_done;
  logic          spill_close_valid;
  handle_t       spill_close_handle;
  logic          spill_close_grant;
  logic          spill_close_done;
  logic          close_arriving;
  beat_t         close_stored;
  logic [3:0]    close_entry;
  logic          mover_open_valid;
  logic [3:0]    mover_open_entry;
  logic          mover_open_discard;
  logic [40:0]   mover_open_context;
  logic          spill_remove_valid;
  logic [3:0]    spill_remove_entry;
  logic          expiry_umt_request;
  handle_t       expiry_umt_handle;
  logic          expiry_umt_grant;
  logic          expiry_umt_return;
  logic [15:0]   expiry_umt_length;


  umb_classify u_classify (
    .clk                (core_clk),
    .rst_n              (core_rst_sync),
    .scan_en            (scan_en),
    .beat_valid         (beat_valid),
    .beat_ready         (beat_ready),
    .expiry_hold        (expiry_hold),
    .beat_data          (beat_data),
    .beat_last          (beat_last),
    .beat_user          (beat_user),
    .beat_first         (beat_first),
    .beat_config        (beat_config),
    .beat_bad_type      (beat_bad_type),
    .beat_bad_length    (beat_bad_length),
    .beat_message_last  (beat_message_last),
    .beat_multi         (beat_multi),
    .wr_valid           (wr_valid),
    .wr_addr            (wr_addr),
    .wr_data            (wr_data),
    .wr_credit          (wr_credit),
    .fwd_valid          (fwd_valid),
    .fwd_ready          (fwd_ready),
    .fwd_user           (fwd_user),
    .expiry_mark        (expiry_mark),
    .expiry_mark_clear  (expiry_mark_clear),
    .bank_ready         (bank_ready),
    .alloc_valid        (alloc_valid),
    .alloc_chunk        (alloc_chunk),
    .alloc_take         (alloc_take),
    .link_write_ready   (link_write_ready),
    .link_write_valid   (link_write_valid),
    .link_write_chunk   (link_write_chunk),
    .link_write_word    (link_write_word),
    .umt_write_ready    (umt_write_ready),
    .umt_write_valid    (umt_write_valid),
    .umt_write_handle   (umt_write_handle),
    .umt_write_match    (umt_write_match),
    .umt_write_word     (umt_write_word),
    .expiry_umt_request (expiry_umt_request),
    .expiry_umt_handle  (expiry_umt_handle),
    .expiry_umt_grant   (expiry_umt_grant),
    .expiry_umt_return  (expiry_umt_return),
    .expiry_umt_length  (expiry_umt_length),
    .notice_valid       (classify_notice_valid),
    .notice_ready       (classify_notice_ready),
    .notice             (classify_notice),
    .stored_pulse       (stored_pulse),
    .stored_handle      (stored_handle),
    .dropped_pulse      (dropped_pulse),
    .cfg_valid          (cfg_valid),
    .cfg_write          (cfg_write),
    .cfg_address        (cfg_address),
    .cfg_write_data     (cfg_write_data),
    .cfg_read_data      (cfg_read_data),
    .ring_offset_mask   (ring_offset_mask),
    .ring_space_one     (ring_space_one),
    .ring_space_two     (ring_space_two),
    .ring_pointer       (ring_pointer),
    .ring_tag           (ring_tag),
    .handle_state       (handle_state),
    .handle_epoch       (handle_epoch),
    .last_epoch         (last_epoch),
    .epoch_stored       (epoch_stored),
    .spill_searching    (spill_searching),
    .spill_search_epoch (spill_search_epoch),
    .used_handles       (used_handles),
    .busy_entries       (busy_entries),
    .mover_claim_valid  (mover_claim_valid),
    .mover_claim_handle (mover_claim_handle),
    .mover_claim_take   (mover_claim_take),
    .mover_claim_epoch  (mover_claim_epoch),
    .mover_claim_done   (mover_claim_done),
    .mover_claim_state  (mover_claim_state),
    .spill_claim_valid  (spill_claim_valid),
    .spill_claim_handle (spill_claim_handle),
    .spill_claim_done   (spill_claim_done),
    .spill_claim_won    (spill_claim_won),
    .mover_free_valid   (mover_free_valid),
    .mover_free_handle  (mover_free_handle),
    .spill_free_valid   (spill_free_valid),
    .spill_free_handle  (spill_free_handle),
    .mover_close_valid  (mover_close_valid),
    .mover_close_handle (mover_close_handle),
    .mover_close_grant  (mover_close_grant),
    .mover_close_done   (mover_close_done),
    .spill_close_valid  (spill_close_valid),
    .spill_close_handle (spill_close_handle),
    .spill_close_grant  (spill_close_grant),
    .spill_close_done   (spill_close_done),
    .close_arriving     (close_arriving),
    .close_stored       (close_stored),
    .close_entry        (close_entry),
    .mover_open_valid   (mover_open_valid),
    .mover_open_entry   (mover_open_entry),
    .mover_open_discard (mover_open_discard),
    .mover_open_context (mover_open_context),
    .spill_remove_valid (spill_remove_valid),
    .spill_remove_entry (spill_remove_entry)
  );

  // ---------------------------------------------------------------------------
  // Chunk allocator

  logic       free_valid;
  chunk_t     free_chunk;
  logic [9:0] used_chunks;

  umb_chunk_alloc u_chunk_alloc (
    .clk         (core_clk),
    .rst_n       (core_rst_sync),
    .bank_ready  (bank_ready),
    .alloc_valid (alloc_valid),
    .alloc_chunk (alloc_chunk),
    .alloc_take  (alloc_take),
    .free_valid  (free_valid),
    .free_chunk  (free_chunk),
    .used_chunks (used_chunks)
  );

  // ---------------------------------------------------------------------------
  // Link table and UMT

  logic        mover_link_request;
  chunk_t      mover_link_chunk;
  logic        mover_link_grant;
  logic        mover_link_return;
  // The walk reads only the next pointer of a link word
  // verilator lint_off UNUSEDSIGNAL
  link_t       mover_link_data;
  link_t       spill_link_data;
  // verilator lint_on UNUSEDSIGNAL
  logic        spill_link_request;
  chunk_t      spill_link_chunk;
  logic        spill_link_grant;
  logic        spill_link_return;
  logic        mover_umt_request;
  handle_t     mover_umt_handle;
  logic        mover_umt_grant;
  logic        mover_umt_return;
  logic        spill_umt_request;
  handle_t     spill_umt_handle;
  logic        spill_umt_grant;
  logic        spill_umt_return;
  logic        announce_umt_request;
  handle_t     announce_umt_handle;
  logic        announce_umt_grant;
  logic        announce_umt_return;
  logic [63:0] umt_read_match;
  umt_word_t   umt_read_word;

  assign expiry_umt_length = umt_read_word.length;

  umb_chain u_chain (
    .clk                  (core_clk),
    .rst_n                (core_rst_sync),
    .link_write_ready     (link_write_ready),
    .link_write_valid     (link_write_valid),
    .link_write_chunk     (link_write_chunk),
    .link_write_word      (link_write_word),
    .umt_write_ready      (umt_write_ready),
    .umt_write_valid      (umt_write_valid),
    .umt_write_handle     (umt_write_handle),
    .umt_write_match      (umt_write_match),
    .umt_write_word       (umt_write_word),
    .mover_link_request   (mover_link_request),
    .mover_link_chunk     (mover_link_chunk),
    .mover_link_grant     (mover_link_grant),
    .mover_link_return    (mover_link_return),
    .mover_link_data      (mover_link_data),
    .spill_link_request   (spill_link_request),
    .spill_link_chunk     (spill_link_chunk),
    .spill_link_grant     (spill_link_grant),
    .spill_link_return    (spill_link_return),
    .spill_link_data      (spill_link_data),
    .mover_umt_request    (mover_umt_request),
    .mover_umt_handle     (mover_umt_handle),
    .mover_umt_grant      (mover_umt_grant),
    .mover_umt_return     (mover_umt_return),
    .spill_umt_request    (spill_umt_request),
    .spill_umt_handle     (spill_umt_handle),
    .spill_umt_grant      (spill_umt_grant),
    .spill_umt_return     (spill_umt_return),
    .expiry_umt_request   (expiry_umt_request),
    .expiry_umt_handle    (expiry_umt_handle),
    .expiry_umt_grant     (expiry_umt_grant),
    .expiry_umt_return    (expiry_umt_return),
    .announce_umt_request (announce_umt_request),
    .announce_umt_handle  (announce_umt_handle),
    .announce_umt_grant   (announce_umt_grant),
    .announce_umt_return  (announce_umt_return),
    .umt_read_match       (umt_read_match),
    .umt_read_word        (umt_read_word)
  );

  // ---------------------------------------------------------------------------
  // Mover and spill engine

  logic          mover_read_valid;
  read_request_t mover_read;
  logic          mover_read_ready;
  logic          mover_stored_done;
  logic [2:0]    mover_stored_slot;
  message_t      mover_messages [MOVES];
  logic [7:0]    mover_discards;
  logic          mover_notice_valid;
  logic          mover_notice_ready;
  notice_t       mover_notice;
  logic          spill_read_valid;
  read_request_t spill_read;
  logic          spill_read_ready;
  logic          spill_stored_done;
  message_t      spill_message;
  logic          spill_enable;
  logic          drain;
  logic [9:0]    chunk_threshold;
  logic [8:0]    handle_threshold;
  logic          ring_reset;
  logic          ring_release_valid;
  ring_beat_t    ring_release_pointer;
  logic          ring_release_done;
  logic          ring_release_accepted;

  for (genvar s = 0; s < MOVES; s++) begin : gen_discard
    assign mover_discards[s] = mover_messages[s].discard;
  end

  umb_mover u_mover (
    .clk            (core_clk),
    .rst_n          (core_rst_sync),
    .scan_en        (scan_en),
    .command_valid  (command_valid),
    .command_ready  (command_ready),
    .command_data   (command_data),
    .stored_pulse   (stored_pulse),
    .stored_handle  (stored_handle),
    .stored_word    (umt_write_word),
    .claim_valid    (mover_claim_valid),
    .claim_handle   (mover_claim_handle),
    .claim_take     (mover_claim_take),
    .claim_epoch    (mover_claim_epoch),
    .claim_done     (mover_claim_done),
    .claim_state    (mover_claim_state),
    .free_valid     (mover_free_valid),
    .free_handle    (mover_free_handle),
    .ring_release_valid    (ring_release_valid),
    .ring_release_pointer  (ring_release_pointer),
    .ring_release_done     (ring_release_done),
    .ring_release_accepted (ring_release_accepted),
    .umt_request    (mover_umt_request),
    .umt_handle     (mover_umt_handle),
    .umt_grant      (mover_umt_grant),
    .umt_return     (mover_umt_return),
    .umt_word       (umt_read_word),
    .link_request   (mover_link_request),
    .link_chunk     (mover_link_chunk),
    .link_grant     (mover_link_grant),
    .link_return    (mover_link_return),
    .link_next      (mover_link_data.next),
    .close_valid    (mover_close_valid),
    .close_handle   (mover_close_handle),
    .close_grant    (mover_close_grant),
    .close_done     (mover_close_done),
    .close_arriving (close_arriving),
    .close_stored   (close_stored),
    .close_entry    (close_entry),
    .open_valid     (mover_open_valid),
    .open_entry     (mover_open_entry),
    .open_discard   (mover_open_discard),
    .open_context   (mover_open_context),
    .read_valid     (mover_read_valid),
    .read           (mover_read),
    .read_ready     (mover_read_ready),
    .stored_done    (mover_stored_done),
    .stored_slot    (mover_stored_slot),
    .messages       (mover_messages),
    .notice_valid   (mover_notice_valid),
    .notice_ready   (mover_notice_ready),
    .notice         (mover_notice)
  );

  umb_spill u_spill (
    .clk              (core_clk),
    .rst_n            (core_rst_sync),
    .spill_enable     (spill_enable),
    .drain            (drain),
    .chunk_threshold  (chunk_threshold),
    .handle_threshold (handle_threshold),
    .ring_offset_mask (ring_offset_mask),
    .ring_reset       (ring_reset),
    .ring_pointer     (ring_pointer),
    .ring_read        (ring_read),
    .ring_space_one   (ring_space_one),
    .ring_space_two   (ring_space_two),
    .ring_tag         (ring_tag),
    .ring_release_valid    (ring_release_valid),
    .ring_release_pointer  (ring_release_pointer),
    .ring_release_done     (ring_release_done),
    .ring_release_accepted (ring_release_accepted),
    .used_chunks      (used_chunks),
    .used_handles     (used_handles),
    .handle_state     (handle_state),
    .handle_epoch     (handle_epoch),
    .last_epoch       (last_epoch),
    .epoch_stored     (epoch_stored),
    .searching        (spill_searching),
    .search_epoch     (spill_search_epoch),
    .claim_valid      (spill_claim_valid),
    .claim_handle     (spill_claim_handle),
    .claim_done       (spill_claim_done),
    .claim_won        (spill_claim_won),
    .free_valid       (spill_free_valid),
    .free_handle      (spill_free_handle),
    .umt_request      (spill_umt_request),
    .umt_handle       (spill_umt_handle),
    .umt_grant        (spill_umt_grant),
    .umt_return       (spill_umt_return),
    .umt_word         (umt_read_word),
    .link_request     (spill_link_request),
    .link_chunk       (spill_link_chunk),
    .link_grant       (spill_link_grant),
    .link_return      (spill_link_return),
    .link_next        (spill_link_data.next),
    .close_valid      (spill_close_valid),
    .close_handle     (spill_close_handle),
    .close_grant      (spill_close_grant),
    .close_done       (spill_close_done),
    .close_arriving   (close_arriving),
    .close_stored     (close_stored),
    .close_entry      (close_entry),
    .remove_valid     (spill_remove_valid),
    .remove_entry     (spill_remove_entry),
    .read_valid       (spill_read_valid),
    .read             (spill_read),
    .read_ready       (spill_read_ready),
    .stored_done      (spill_stored_done),
    .message          (spill_message)
  );

  // ---------------------------------------------------------------------------
  // Read scheduler and banks

  logic [3:0]    rd_valid;
  logic [8:0]    rd_addr [BANKS];
  logic [2:0]    rd_tag [BANKS];
  logic [3:0]    rt_valid;
  logic [3:0]    rt_nack;
  logic [2:0]    rt_tag [BANKS];
  logic [511:0]  rt_data [BANKS];
  logic          release_valid;
  logic          release_ready;
  logic [511:0]  release_data;
  logic          release_spill;
  read_request_t release_info;

  umb_read_sched u_read_sched (
    .clk               (core_clk),
    .rst_n             (core_rst_sync),
    .scan_en           (scan_en),
    .mover_read_valid  (mover_read_valid),
    .mover_read        (mover_read),
    .mover_read_ready  (mover_read_ready),
    .spill_read_valid  (spill_read_valid),
    .spill_read        (spill_read),
    .spill_read_ready  (spill_read_ready),
    .mover_discard     (mover_discards),
    .rd_valid          (rd_valid),
    .rd_addr           (rd_addr),
    .rd_tag            (rd_tag),
    .rt_valid          (rt_valid),
    .rt_nack           (rt_nack),
    .rt_tag            (rt_tag),
    .rt_data           (rt_data),
    .release_valid     (release_valid),
    .release_ready     (release_ready),
    .release_data      (release_data),
    .release_spill     (release_spill),
    .release_info      (release_info),
    .mover_stored_done (mover_stored_done),
    .mover_stored_slot (mover_stored_slot),
    .spill_stored_done (spill_stored_done),
    .free_valid        (free_valid),
    .free_chunk        (free_chunk)
  );

  // Bank b holds the chunks whose two low bits are b
  umb_bank u_bank0 (
    .core_clk   (core_clk),
    .core_rst_n (core_rst_sync),
    .wr_valid   (wr_valid[0]),
    .wr_addr    (wr_addr),
    .wr_data    (wr_data),
    .wr_credit  (wr_credit[0]),
    .rd_valid   (rd_valid[0]),
    .rd_addr    (rd_addr[0]),
    .rd_tag     (rd_tag[0]),
    .rt_valid   (rt_valid[0]),
    .rt_nack    (rt_nack[0]),
    .rt_tag     (rt_tag[0]),
    .rt_data    (rt_data[0]),
    .scan_en    (scan_en),
    .scan_in    (scan_in[20:17]),
    .scan_out   (scan_out[20:17])
  );

  umb_bank u_bank1 (
    .core_clk   (core_clk),
    .core_rst_n (core_rst_sync),
    .wr_valid   (wr_valid[1]),
    .wr_addr    (wr_addr),
    .wr_data    (wr_data),
    .wr_credit  (wr_credit[1]),
    .rd_valid   (rd_valid[1]),
    .rd_addr    (rd_addr[1]),
    .rd_tag     (rd_tag[1]),
    .rt_valid   (rt_valid[1]),
    .rt_nack    (rt_nack[1]),
    .rt_tag     (rt_tag[1]),
    .rt_data    (rt_data[1]),
    .scan_en    (scan_en),
    .scan_in    (scan_in[24:21]),
    .scan_out   (scan_out[24:21])
  );

  umb_bank u_bank2 (
    .core_clk   (core_clk),
    .core_rst_n (core_rst_sync),
    .wr_valid   (wr_valid[2]),
    .wr_addr    (wr_addr),
    .wr_data    (wr_data),
    .wr_credit  (wr_credit[2]),
    .rd_valid   (rd_valid[2]),
    .rd_addr    (rd_addr[2]),
    .rd_tag     (rd_tag[2]),
    .rt_valid   (rt_valid[2]),
    .rt_nack    (rt_nack[2]),
    .rt_tag     (rt_tag[2]),
    .rt_data    (rt_data[2]),
    .scan_en    (scan_en),
    .scan_in    (scan_in[28:25]),
    .scan_out   (scan_out[28:25])
  );

  umb_bank u_bank3 (
    .core_clk   (core_clk),
    .core_rst_n (core_rst_sync),
    .wr_valid   (wr_valid[3]),
    .wr_addr    (wr_addr),
    .wr_data    (wr_data),
    .wr_credit  (wr_credit[3]),
    .rd_valid   (rd_valid[3]),
    .rd_addr    (rd_addr[3]),
    .rd_tag     (rd_tag[3]),
    .rt_valid   (rt_valid[3]),
    .rt_nack    (rt_nack[3]),
    .rt_tag     (rt_tag[3]),
    .rt_data    (rt_data[3]),
    .scan_en    (scan_en),
    .scan_in    (scan_in[32:29]),
    .scan_out   (scan_out[32:29])
  );

  // The flow stitches the top's own chains
  assign scan_out[16:0] = '0;

  // ---------------------------------------------------------------------------
  // Egress

  logic    egress_notice_valid;
  logic    egress_notice_ready;
  notice_t egress_notice;

  umb_egress u_egress (
    .clk               (core_clk),
    .rst_n             (core_rst_sync),
    .scan_en           (scan_en),
    .release_valid     (release_valid),
    .release_ready     (release_ready),
    .release_data      (release_data),
    .release_spill     (release_spill),
    .release_info      (release_info),
    .mover_message     (mover_messages),
    .spill_message     (spill_message),
    .fwd_valid         (fwd_valid),
    .fwd_ready         (fwd_ready),
    .fwd_data          (wr_data),
    .fwd_user          (fwd_user),
    .ring_offset_mask  (ring_offset_mask),
    .expiry_mark       (expiry_mark),
    .expiry_mark_clear (expiry_mark_clear),
    .dma_tvalid        (dma_tvalid),
    .dma_tready        (dma_tready),
    .dma_tdata         (dma_tdata),
    .dma_tkeep         (dma_tkeep),
    .dma_tlast         (dma_tlast),
    .dma_tuser         (dma_tuser),
    .notice_valid      (egress_notice_valid),
    .notice_ready      (egress_notice_ready),
    .notice            (egress_notice)
  );

  // ---------------------------------------------------------------------------
  // Notices

  logic [1:0] moved_issued;
  logic [1:0] spilled_issued;
  logic [1:0] error_issued;

  umb_notice u_notice (
    .clk               (core_clk),
    .rst_n             (core_rst_sync),
    .match_in_reset    (!match_reset_in_core),
    .classify_valid    (classify_notice_valid),
    .classify_ready    (classify_notice_ready),
    .classify_notice   (classify_notice),
    .mover_valid       (mover_notice_valid),
    .mover_ready       (mover_notice_ready),
    .mover_notice      (mover_notice),
    .egress_valid      (egress_notice_valid),
    .egress_ready      (egress_notice_ready),
    .egress_notice     (egress_notice),
    .handle_state      (handle_state),
    .stored_pulse      (stored_pulse),
    .stored_handle     (stored_handle),
    .mover_free_valid  (mover_free_valid),
    .mover_free_handle (mover_free_handle),
    .spill_free_valid  (spill_free_valid),
    .spill_free_handle (spill_free_handle),
    .umt_request       (announce_umt_request),
    .umt_handle        (announce_umt_handle),
    .umt_grant         (announce_umt_grant),
    .umt_return        (announce_umt_return),
    .umt_match         (umt_read_match),
    .umt_word          (umt_read_word),
    .cpl_write_valid   (cpl_write_valid),
    .cpl_write_ready   (cpl_write_ready),
    .cpl_write_data    (cpl_write_data),
    .moved_issued      (moved_issued),
    .spilled_issued    (spilled_issued),
    .error_issued      (error_issued)
  );

  // ---------------------------------------------------------------------------
  // Configuration

  umb_cfg u_cfg (
    .clk              (core_clk),
    .rst_n            (core_rst_sync),
    .access_valid     (cfg_valid),
    .access_write     (cfg_write),
    .address          (cfg_address),
    .write_data       (cfg_write_data),
    .read_data        (cfg_read_data),
    .spill_enable     (spill_enable),
    .drain            (drain),
    .chunk_threshold  (chunk_threshold),
    .handle_threshold (handle_threshold),
    .ring_offset_mask (ring_offset_mask),
    .ring_reset       (ring_reset),
    .ring_pointer     (ring_pointer),
    .ring_read        (ring_read),
    .used_chunks      (used_chunks),
    .used_handles     (used_handles),
    .busy_entries     (busy_entries),
    .stored_pulse     (stored_pulse),
    .moved_issued     (moved_issued),
    .spilled_issued   (spilled_issued),
    .dropped_pulse    (dropped_pulse),
    .error_issued     (error_issued)
  );

endmodule
