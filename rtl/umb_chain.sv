// Link table and UMT macros with their access ports. Writes come registered
// from classify and always win the macro. Classify only issues a write when no
// engine read is waiting for that macro, so a read waits at most one cycle.
// Read data is the macro output in the cycle after the grant.
module umb_chain
  import umb_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  // Classify writes
  output logic [1:0]  link_write_ready,
  input  logic        link_write_valid,
  input  chunk_t      link_write_chunk,
  input  link_t       link_write_word,
  output logic        umt_write_ready,
  input  logic        umt_write_valid,
  input  handle_t     umt_write_handle,
  input  logic [63:0] umt_write_match,
  input  umt_word_t   umt_write_word,

  // Link reads
  input  logic        mover_link_request,
  input  chunk_t      mover_link_chunk,
  output logic        mover_link_grant,
  output logic        mover_link_return,
  output link_t       mover_link_data,
  input  logic        spill_link_request,
  input  chunk_t      spill_link_chunk,
  output logic        spill_link_grant,
  output logic        spill_link_return,
  output link_t       spill_link_data,

  // UMT reads
  input  logic        mover_umt_request,
  input  handle_t     mover_umt_handle,
  output logic        mover_umt_grant,
  output logic        mover_umt_return,
  input  logic        spill_umt_request,
  input  handle_t     spill_umt_handle,
  output logic        spill_umt_grant,
  output logic        spill_umt_return,
  input  logic        expiry_umt_request,
  input  handle_t     expiry_umt_handle,
  output logic        expiry_umt_grant,
  output logic        expiry_umt_return,
  input  logic        announce_umt_request,
  input  handle_t     announce_umt_handle,
  output logic        announce_umt_grant,
  output logic        announce_umt_return,
  output logic [63:0] umt_read_match,
  output umt_word_t   umt_read_word
);

  // Writes arrive registered from classify and win their macro
  logic        link_pending;
  chunk_t      link_pending_chunk;
  link_t       link_pending_word;
  logic        umt_pending;
  handle_t     umt_pending_handle;
  logic [63:0] umt_pending_match;
  umt_word_t   umt_pending_word;

  assign link_pending = link_write_valid;
  assign link_pending_chunk = link_write_chunk;
  assign link_pending_word = link_write_word;
  assign umt_pending = umt_write_valid;
  assign umt_pending_handle = umt_write_handle;
  assign umt_pending_match = umt_write_match;
  assign umt_pending_word = umt_write_word;

  // Link arbitration per macro: pending write, then mover, then spill
  logic [1:0] link_write_now;
  logic [1:0] mover_link_wants;
  logic [1:0] spill_link_wants;
  logic [1:0] link_enable;
  logic [1:0] link_write;
  logic [7:0] link_address [2];
  logic [31:0] link_read_data [2];
  logic       mover_link_parity;
  logic       spill_link_parity;

  for (genvar p = 0; p < 2; p++) begin : gen_link_port
    assign link_write_now[p] = link_pending && (link_pending_chunk[0] == 1'(p));
    assign mover_link_wants[p] = mover_link_request && (mover_link_chunk[0] == 1'(p));
    assign spill_link_wants[p] = spill_link_request && (spill_link_chunk[0] == 1'(p));
    assign link_write_ready[p] = !mover_link_wants[p] && !spill_link_wants[p];
  end

  assign mover_link_grant = mover_link_request && !link_write_now[mover_link_chunk[0]];
  assign spill_link_grant = spill_link_request && !link_write_now[spill_link_chunk[0]]
                         && !(mover_link_grant && (mover_link_chunk[0] == spill_link_chunk[0]));

  for (genvar p = 0; p < 2; p++) begin : gen_link_select
    always_comb begin
      link_enable[p] = 1'b0;
      link_write[p] = 1'b0;
      link_address[p] = spill_link_chunk[8:1];
      if (link_write_now[p]) begin
        link_enable[p] = 1'b1;
        link_write[p] = 1'b1;
        link_address[p] = link_pending_chunk[8:1];
      end else if (mover_link_grant && (mover_link_chunk[0] == 1'(p))) begin
        link_enable[p] = 1'b1;
        link_address[p] = mover_link_chunk[8:1];
      end else if (spill_link_grant && (spill_link_chunk[0] == 1'(p))) begin
        link_enable[p] = 1'b1;
      end
    end
  end

  umb_sram_256x32 u_link_even (
    .clk        (clk),
    .enable     (link_enable[0]),
    .write      (link_write[0]),
    .addr       (link_address[0]),
    .write_data (link_pending_word),
    .read_data  (link_read_data[0])
  );

  umb_sram_256x32 u_link_odd (
    .clk        (clk),
    .enable     (link_enable[1]),
    .write      (link_write[1]),
    .addr       (link_address[1]),
    .write_data (link_pending_word),
    .read_data  (link_read_data[1])
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mover_link_return <= 1'b0;
      spill_link_return <= 1'b0;
    end else begin
      mover_link_return <= mover_link_grant;
      spill_link_return <= spill_link_grant;
    end
  end

  always_ff @(posedge clk) begin
    if (mover_link_grant) begin
      mover_link_parity <= mover_link_chunk[0];
    end
    if (spill_link_grant) begin
      spill_link_parity <= spill_link_chunk[0];
    end
  end

  assign mover_link_data = link_t'(link_read_data[mover_link_parity]);
  assign spill_link_data = link_t'(link_read_data[spill_link_parity]);

  // UMT arbitration: pending write, then mover, spill, expiry and
  // announcement
  logic       umt_enable;
  logic       umt_write;
  handle_t    umt_address;

  assign umt_write_ready = !mover_umt_request && !spill_umt_request && !expiry_umt_request
                        && !announce_umt_request;
  assign mover_umt_grant = mover_umt_request && !umt_pending;
  assign spill_umt_grant = spill_umt_request && !umt_pending && !mover_umt_request;
  assign expiry_umt_grant = expiry_umt_request && !umt_pending && !mover_umt_request
                         && !spill_umt_request;
  assign announce_umt_grant = announce_umt_request && !umt_pending && !mover_umt_request
                           && !spill_umt_request && !expiry_umt_request;

  always_comb begin
    umt_enable = umt_pending || mover_umt_request || spill_umt_request || expiry_umt_request
              || announce_umt_request;
    umt_write = umt_pending;
    if (umt_pending) begin
      umt_address = umt_pending_handle;
    end else if (mover_umt_request) begin
      umt_address = mover_umt_handle;
    end else if (spill_umt_request) begin
      umt_address = spill_umt_handle;
    end else if (expiry_umt_request) begin
      umt_address = expiry_umt_handle;
    end else begin
      umt_address = announce_umt_handle;
    end
  end

  umb_sram_256x64 u_umt_a (
    .clk        (clk),
    .enable     (umt_enable),
    .write      (umt_write),
    .addr       (umt_address),
    .write_data (umt_pending_match),
    .read_data  (umt_read_match)
  );

  logic [63:0] umt_read_raw;

  umb_sram_256x64 u_umt_b (
    .clk        (clk),
    .enable     (umt_enable),
    .write      (umt_write),
    .addr       (umt_address),
    .write_data (umt_pending_word),
    .read_data  (umt_read_raw)
  );

  assign umt_read_word = umt_word_t'(umt_read_raw);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mover_umt_return <= 1'b0;
      spill_umt_return <= 1'b0;
      expiry_umt_return <= 1'b0;
      announce_umt_return <= 1'b0;
    end else begin
      mover_umt_return <= mover_umt_grant;
      spill_umt_return <= spill_umt_grant;
      expiry_umt_return <= expiry_umt_grant;
      announce_umt_return <= announce_umt_grant;
    end
  end

endmodule
