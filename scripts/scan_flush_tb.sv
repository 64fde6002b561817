// Scan shift bench for a placed netlist of umb or umb_bank
`timescale 1ns/1ps

module scan_flush_tb;

// The top's own 17 chains and four for each partition
`ifdef SCAN_LEVEL_UMB
  localparam int CHAINS = 33;
`else
  localparam int CHAINS = 4;
`endif

  logic              core_clk = 1'b0;
  logic              match_clk = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;

  // Functional inputs stay open, because scan_en selects SI at every flop
  // verilator lint_off PINMISSING
`ifdef SCAN_LEVEL_UMB
  umb dut (
    .core_clk    (core_clk),
    .core_rst_n  (1'b1),
    .match_clk   (match_clk),
    .match_rst_n (1'b1),
    .scan_en     (1'b1),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );
`else
  umb_bank dut (
    .core_clk   (core_clk),
    .core_rst_n (1'b1),
    .scan_en    (1'b1),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );
`endif
  // verilator lint_on PINMISSING

  int unsigned cycles;
  int unsigned core_only = 0;
  string       dump_name;
  int          dump;

  // One shift per line: the bits at scan_in, then at scan_out before the
  // shift edge. The core_clk chains shift first and the match_clk chains
  // after them, so a flop on the wrong clock changes its chain's length.
  // In the last core_only shifts match_clk stays low, and its chains must hold.
  initial begin
    if (!$value$plusargs("cycles=%d", cycles) || !$value$plusargs("dump=%s", dump_name)) begin
      $display("SCAN BENCH ERROR: +cycles and +dump are required");
      $finish;
    end
    void'($value$plusargs("core_only=%d", core_only));
    dump = $fopen(dump_name, "w");
    if (dump == 0) begin
      $display("SCAN BENCH ERROR: cannot write %s", dump_name);
      $finish;
    end

    #5;
    for (int unsigned cycle = 0; cycle < cycles; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        scan_in[chain] = 1'($urandom);
      end
      #1;
      $fwrite(dump, "%b %b\n", scan_in, scan_out);
      #1 core_clk = 1'b1;
      #1 core_clk = 1'b0;
      #1 match_clk = (cycle < cycles - core_only);
      #1 match_clk = 1'b0;
    end

    $fclose(dump);
    $display("SCAN BENCH DONE %0d cycles", cycles);
    $finish;
  end

endmodule
