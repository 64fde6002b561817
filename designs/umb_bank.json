{
  "top": "umb_bank",
  "files": ["rtl/umb_sram_256x128.sv", "rtl/umb_clock_gate.sv", "rtl/umb_bank_wq.sv", "rtl/umb_bank_arb.sv", "rtl/umb_bank.sv"],
  "inc": [],
  "clocks": [{"port": "core_clk", "period_ns": 0.952, "target_ns": 0.952}],
  "reset": {"port": "core_rst_n", "active": "low", "sync": true},
  "bench": {"top": "umb_tb", "instance": "dut.u_bank0", "files": ["rtl/umb_pkg.sv", "rtl/umb_sram_256x64.sv", "rtl/umb_sram_256x32.sv", "rtl/umb_sync.sv", "rtl/umb_reset_sync.sv", "rtl/umb_cdc_fifo.sv", "rtl/umb_ingress.sv", "rtl/umb_classify.sv", "rtl/umb_chunk_alloc.sv", "rtl/umb_chain.sv", "rtl/umb_mover.sv", "rtl/umb_spill.sv", "rtl/umb_read_sched.sv", "rtl/umb_egress.sv", "rtl/umb_notice.sv", "rtl/umb_cfg.sv", "rtl/umb.sv", "tb/umb_tb_pkg.sv", "tb/umb_ref_model.sv", "tb/umb_tb.sv"], "inc": ["tb"], "timescale": "1ns/1ps", "plusargs": ["+test=workload", "+test=small_msgs", "+test=close_race", "+test=move_spill_race", "+test=stale_cmd", "+test=mixed_forward", "+test=reset_core", "+test=reset_match", "+test=reset_notice_flush", "+test=model_cases", "+test=spill_fill", "+test=errors"]},
  "spec": "doc/plan.rst",
  "model": null,
  "macros": ["fakeram_256x128"],
  "platform": "asap7",
  "flow": {"config": "flow/umb_bank/settings.tcl", "sdc": ["constraints/umb_bank.sdc"]},
  "goal": {"figure": null, "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
