// Asynchronous FIFO with Gray-coded pointers and flop storage. Each side passes
// its Gray pointer to the other through umb_sync, and the read side takes its
// data straight from the storage word that its own pointer selects. The FIFO
// is reset as a unit: while either reset is seen on a side, that side holds its
// pointers and its view of the other pointer at zero and its valid or ready low.
module umb_cdc_fifo #(
  parameter int WIDTH = 64,
  parameter int DEPTH = 8
) (
  input  logic             write_clk,
  input  logic             write_rst_n,
  input  logic             write_peer_rst_n,
  input  logic             write_valid,
  output logic             write_ready,
  input  logic [WIDTH-1:0] write_data,
  input  logic             read_clk,
  input  logic             read_rst_n,
  input  logic             read_peer_rst_n,
  output logic             read_valid,
  input  logic             read_ready,
  output logic [WIDTH-1:0] read_data
);

  localparam int ADDR_BITS = $clog2(DEPTH);

  // A side stays quiet for this many cycles after its resets end. A short
  // reset of one side reaches the other side through a reset synchronizer a
  // few cycles later, and the other side's cleared pointer must then pass our
  // own synchronizer before we may trust it. Sixteen cycles cover two-stage
  // reset synchronizers at a clock ratio of up to two.
  localparam int RELEASE_CYCLES = 16;

  // Gray full pattern: the two top bits inverted
  localparam logic [ADDR_BITS:0] FULL_MASK = (ADDR_BITS + 1)'(3) << (ADDR_BITS - 1);

  logic [WIDTH-1:0]          storage [DEPTH];

  logic                      write_quiet;
  logic [4:0]                write_hold;
  logic [ADDR_BITS:0]        write_bin;
  logic [ADDR_BITS:0]        write_bin_next;
  logic [ADDR_BITS:0]        write_gray;
  logic [ADDR_BITS:0]        synced_read_gray;
  logic [ADDR_BITS:0]        seen_read_gray;
  logic                      write_fire;

  logic                      read_quiet;
  logic [4:0]                read_hold;
  logic [ADDR_BITS:0]        read_bin;
  logic [ADDR_BITS:0]        read_bin_next;
  logic [DEPTH-1:0]          read_select;
  logic [ADDR_BITS:0]        read_gray;
  logic [ADDR_BITS:0]        synced_write_gray;
  logic [ADDR_BITS:0]        seen_write_gray;
  logic                      read_fire;

  // Write side reset
  // A side clears its pointer as soon as either reset is seen, so the other
  // side must be quiet on the same reset before that cleared pointer gets
  // through its synchronizer. Otherwise it sees the pointer jump back and
  // reads words that are no longer there. All four reset inputs must
  // therefore come through two-stage reset synchronizers, like the pointers,
  // and the clocks must be less than a factor of two apart. The other side is
  // then quiet from its second or third edge after the reset falls, while the
  // cleared pointer changes more than two of our cycles after the fall, so
  // after the other side's first edge, and leaves its synchronizer no earlier
  // than the third.
  always_ff @(posedge write_clk) begin
    if (!write_rst_n || !write_peer_rst_n) begin
      write_hold <= 5'(RELEASE_CYCLES);
    end else if (write_hold != '0) begin
      write_hold <= write_hold - 5'd1;
    end
  end

  assign write_quiet = !write_rst_n || !write_peer_rst_n || (write_hold != '0);

  // Write pointer
  assign seen_read_gray = write_quiet ? '0 : synced_read_gray;
  assign write_ready = !write_quiet && (write_gray != (seen_read_gray ^ FULL_MASK));
  assign write_fire = write_valid && write_ready;
  assign write_bin_next = write_bin + (ADDR_BITS + 1)'(1);

  always_ff @(posedge write_clk) begin
    if (write_quiet) begin
      write_bin <= '0;
      write_gray <= '0;
    end else if (write_fire) begin
      write_bin <= write_bin_next;
      write_gray <= write_bin_next ^ (write_bin_next >> 1);
    end
  end

  // Storage
  always_ff @(posedge write_clk) begin
    if (write_fire) begin
      storage[write_bin[ADDR_BITS-1:0]] <= write_data;
    end
  end

  // Pointer synchronizers
  for (genvar i = 0; i <= ADDR_BITS; i++) begin : gen_pointer_sync
    umb_sync #(
      .STAGES (2)
    ) u_read_to_write (
      .clk      (write_clk),
      .data_in  (read_gray[i]),
      .data_out (synced_read_gray[i])
    );

    umb_sync #(
      .STAGES (2)
    ) u_write_to_read (
      .clk      (read_clk),
      .data_in  (write_gray[i]),
      .data_out (synced_write_gray[i])
    );
  end

  // Read side reset
  always_ff @(posedge read_clk) begin
    if (!read_rst_n || !read_peer_rst_n) begin
      read_hold <= 5'(RELEASE_CYCLES);
    end else if (read_hold != '0) begin
      read_hold <= read_hold - 5'd1;
    end
  end

  assign read_quiet = !read_rst_n || !read_peer_rst_n || (read_hold != '0);

  // Read pointer
  assign seen_write_gray = read_quiet ? '0 : synced_write_gray;
  assign read_valid = !read_quiet && (read_gray != seen_write_gray);
  assign read_fire = read_valid && read_ready;
  assign read_bin_next = read_bin + (ADDR_BITS + 1)'(1);

  // The read pointer also runs one-hot, which selects the word through an
  // AND-OR with fewer cells than a mux on the binary pointer
  always_ff @(posedge read_clk) begin
    if (read_quiet) begin
      read_bin <= '0;
      read_gray <= '0;
      read_select <= DEPTH'(1);
    end else if (read_fire) begin
      read_bin <= read_bin_next;
      read_gray <= read_bin_next ^ (read_bin_next >> 1);
      read_select <= {read_select[DEPTH-2:0], read_select[DEPTH-1]};
    end
  end

  always_comb begin
    read_data = '0;
    for (int i = 0; i < DEPTH; i++) begin
      read_data = read_data | (storage[i] & {WIDTH{read_select[i]}});
    end
  end

endmodule
