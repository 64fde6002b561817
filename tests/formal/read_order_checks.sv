// Read scheduler: spill_stored_done answers an owed stored_last read
module read_order_checks
  import umb_pkg::*;
(
  input logic            clk,
  input logic            rst_n,
  input logic            scan_en,
  input logic            spill_read_valid,
  input read_request_t   spill_read,
  input logic            spill_read_ready,
  input logic            spill_stored_done,
  input logic [3:0]      rd_valid,
  input logic [2:0]      rd_tag [BANKS],
  input logic [3:0]      rt_valid,
  input logic [3:0]      rt_nack,
  input logic [2:0]      rt_tag [BANKS],
  input logic [TAGS-1:0] slot_busy,
  input logic [TAGS-1:0] slot_ready,
  input logic [TAGS-1:0] slot_replay,
  input logic            slot_spill [TAGS],
  input read_request_t   slot_info [TAGS],
  input logic [2:0]      head_pointer,
  input logic [TAGS-1:0] head_select
);

  // Reads in flight at the partitions
  logic [TAGS-1:0] waiting = '0;
  logic [TAGS-1:0] issued;
  logic [TAGS-1:0] answered;

  always_comb begin
    issued = '0;
    answered = '0;
    for (int k = 0; k < BANKS; k++) begin
      if (rd_valid[k]) begin
        issued[rd_tag[k]] = 1'b1;
      end
      if (rt_valid[k]) begin
        answered[rt_tag[k]] = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      waiting <= '0;
    end else begin
      waiting <= (waiting & ~answered) | issued;
    end
  end

  // Partition returns
  // Each read is answered once, a cycle or more after the issue register,
  // by at most one partition in a cycle, and an idle return port is zero.
  // The clock gates are held open by scan_en alone, which stays low here.
  always_comb begin
    functional_mode : assume (!scan_en);
    one_return : assume ((rt_valid & (rt_valid - 4'd1)) == '0);
    return_contract : assume ((answered & ~waiting) == '0);
    for (int k = 0; k < BANKS; k++) begin
      assume (rt_valid[k] || (rt_tag[k] == '0 && !rt_nack[k]));
    end
  end

  // Owed stored_last reads, counted as in spill_removal_miter
  logic [3:0] owed = '0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      owed <= '0;
    end else begin
      owed <= owed + 4'(spill_read_valid && spill_read_ready && spill_read.stored_last) - 4'(spill_stored_done);
    end
  end

  logic [3:0] counted;

  always_comb begin
    counted = 4'(spill_stored_done);
    for (int t = 0; t < TAGS; t++) begin
      counted = counted + 4'(slot_busy[t] && slot_spill[t] && slot_info[t].stored_last);
    end
  end

  // Armed by the first reset, so the proof holds from any state after one
  logic armed = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      armed <= 1'b1;
    end
  end

  logic [TAGS-1:0] pending;

  assign pending = slot_busy & ~slot_ready & ~slot_replay;

  // Property and the invariants that make it inductive
  always_comb begin
    if (armed) begin
      read_order : assert (!rst_n || !spill_stored_done || (owed != '0));
      helper_count : assert (owed == counted);
      helper_ready : assert (((slot_ready | slot_replay) & ~slot_busy) == '0);
      helper_exclusive : assert ((slot_ready & slot_replay) == '0);
      helper_head : assert (head_select == (TAGS'(1) << head_pointer));
      helper_waiting : assert ((waiting & ~pending) == '0);
      helper_issue_one : assert ((rd_valid & (rd_valid - 4'd1)) == '0);
      helper_issue : assert ((issued & ~(pending & ~waiting)) == '0);
    end
  end

endmodule

bind umb_read_sched read_order_checks u_read_order_checks (.*);
