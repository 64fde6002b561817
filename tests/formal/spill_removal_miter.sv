// The spill engine and its mutated copy side by side on the same inputs
module spill_removal_miter
  import umb_pkg::*;
#(
  parameter bit ASSUME_READ_ORDER = 1
) (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          spill_enable,
  input  logic          drain,
  input  logic [9:0]    chunk_threshold,
  input  logic [8:0]    handle_threshold,
  input  logic [31:0]   ring_offset_mask,
  input  logic          ring_reset,
  input  logic          ring_tag,
  input  logic          ring_release_valid,
  input  ring_beat_t    ring_release_pointer,
  input  logic [9:0]    used_chunks,
  input  logic [8:0]    used_handles,
  input  logic [511:0]  handle_state_flat,
  input  logic [1023:0] handle_epoch_flat,
  input  logic [3:0]    last_epoch,
  input  logic [15:0]   epoch_stored,
  input  logic          claim_done,
  input  logic          claim_won,
  input  logic          umt_grant,
  input  logic          umt_return,
  input  umt_word_t     umt_word,
  input  logic          link_grant,
  input  logic          link_return,
  input  chunk_t        link_next,
  input  logic          close_grant,
  input  logic          close_done,
  input  logic          close_arriving,
  input  beat_t         close_stored,
  input  logic [3:0]    close_entry,
  input  logic          read_ready,
  input  logic          stored_done
);

  handle_state_t handle_state [HANDLES];
  logic [3:0]    handle_epoch [HANDLES];

  for (genvar h = 0; h < HANDLES; h++) begin : gen_unpack
    assign handle_state[h] = handle_state_flat[2*h +: 2];
    assign handle_epoch[h] = handle_epoch_flat[4*h +: 4];
  end

  // Outputs of one copy
  typedef struct packed {
    logic [31:0]   ring_pointer;
    logic [31:0]   ring_read;
    logic          ring_space_one;
    logic          ring_space_two;
    logic          ring_release_done;
    logic          ring_release_accepted;
    logic          searching;
    logic [3:0]    search_epoch;
    logic          claim_valid;
    handle_t       claim_handle;
    logic          free_valid;
    handle_t       free_handle;
    logic          umt_request;
    handle_t       umt_handle;
    logic          link_request;
    chunk_t        link_chunk;
    logic          close_valid;
    handle_t       close_handle;
    logic          read_valid;
    read_request_t read;
    message_t      message;
  } outputs_t;

  outputs_t   original;
  outputs_t   mutant;
  logic       original_remove_valid;
  logic [3:0] original_remove_entry;
  logic       mutant_remove_valid;
  logic [3:0] mutant_remove_entry;

  umb_spill u_original (
    .clk, .rst_n, .spill_enable, .drain, .chunk_threshold, .handle_threshold, .ring_offset_mask, .ring_reset,
    .ring_pointer (original.ring_pointer), .ring_read (original.ring_read),
    .ring_space_one (original.ring_space_one), .ring_space_two (original.ring_space_two),
    .ring_tag, .ring_release_valid, .ring_release_pointer,
    .ring_release_done (original.ring_release_done), .ring_release_accepted (original.ring_release_accepted),
    .used_chunks, .used_handles, .handle_state, .handle_epoch, .last_epoch, .epoch_stored,
    .searching (original.searching), .search_epoch (original.search_epoch),
    .claim_valid (original.claim_valid), .claim_handle (original.claim_handle), .claim_done, .claim_won,
    .free_valid (original.free_valid), .free_handle (original.free_handle),
    .umt_request (original.umt_request), .umt_handle (original.umt_handle), .umt_grant, .umt_return, .umt_word,
    .link_request (original.link_request), .link_chunk (original.link_chunk), .link_grant, .link_return, .link_next,
    .close_valid (original.close_valid), .close_handle (original.close_handle), .close_grant, .close_done,
    .close_arriving, .close_stored, .close_entry,
    .remove_valid (original_remove_valid), .remove_entry (original_remove_entry),
    .read_valid (original.read_valid), .read (original.read), .read_ready, .stored_done,
    .message (original.message)
  );

  umb_spill_mutant u_mutant (
    .clk, .rst_n, .spill_enable, .drain, .chunk_threshold, .handle_threshold, .ring_offset_mask, .ring_reset,
    .ring_pointer (mutant.ring_pointer), .ring_read (mutant.ring_read),
    .ring_space_one (mutant.ring_space_one), .ring_space_two (mutant.ring_space_two),
    .ring_tag, .ring_release_valid, .ring_release_pointer,
    .ring_release_done (mutant.ring_release_done), .ring_release_accepted (mutant.ring_release_accepted),
    .used_chunks, .used_handles, .handle_state, .handle_epoch, .last_epoch, .epoch_stored,
    .searching (mutant.searching), .search_epoch (mutant.search_epoch),
    .claim_valid (mutant.claim_valid), .claim_handle (mutant.claim_handle), .claim_done, .claim_won,
    .free_valid (mutant.free_valid), .free_handle (mutant.free_handle),
    .umt_request (mutant.umt_request), .umt_handle (mutant.umt_handle), .umt_grant, .umt_return, .umt_word,
    .link_request (mutant.link_request), .link_chunk (mutant.link_chunk), .link_grant, .link_return, .link_next,
    .close_valid (mutant.close_valid), .close_handle (mutant.close_handle), .close_grant, .close_done,
    .close_arriving, .close_stored, .close_entry,
    .remove_valid (mutant_remove_valid), .remove_entry (mutant_remove_entry),
    .read_valid (mutant.read_valid), .read (mutant.read), .read_ready, .stored_done,
    .message (mutant.message)
  );

  // Read order
  // stored_done may rise only for a stored_last read that was handed over in
  // an earlier cycle and not yet answered. read_order_checks proves that the
  // read scheduler keeps to this, with the same count.
  logic [3:0] owed = '0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      owed <= '0;
    end else begin
      owed <= owed + 4'(original.read_valid && read_ready && original.read.stored_last) - 4'(stored_done);
    end
  end

  always_comb begin
    if (ASSUME_READ_ORDER) begin
      read_order : assume (!rst_n || !stored_done || (owed != '0));
    end
  end

  // Classify decodes the entry only together with remove_valid
  always_comb begin
    same_outputs : assert (original == mutant);
    same_remove_valid : assert (original_remove_valid == mutant_remove_valid);
    same_remove_entry : assert (!original_remove_valid || (original_remove_entry == mutant_remove_entry));
  end

endmodule
