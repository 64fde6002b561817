{
  "top": "umb_bank",
  "files": ["build/eco/src/rtl/umb_sram_256x128.sv", "build/eco/src/rtl/umb_clock_gate.sv", "build/eco/src/rtl/umb_bank_wq.sv", "build/eco/src/rtl/umb_bank_arb.sv", "build/eco/src/rtl/umb_bank.sv"],
  "inc": [],
  "clocks": [{"port": "core_clk", "period_ns": 0.952, "target_ns": 0.952}],
  "reset": {"port": "core_rst_n", "active": "low", "sync": true},
  "bench": {"top": "umb_tb", "instance": "dut.u_bank0", "files": ["build/eco/src/rtl/umb_pkg.sv", "build/eco/src/rtl/umb_sram_256x64.sv", "build/eco/src/rtl/umb_sram_256x32.sv", "build/eco/src/rtl/umb_sync.sv", "build/eco/src/rtl/umb_reset_sync.sv", "build/eco/src/rtl/umb_cdc_fifo.sv", "build/eco/src/rtl/umb_ingress.sv", "build/eco/src/rtl/umb_classify.sv", "build/eco/src/rtl/umb_chunk_alloc.sv", "build/eco/src/rtl/umb_chain.sv", "build/eco/src/rtl/umb_mover.sv", "build/eco/src/rtl/umb_spill.sv", "build/eco/src/rtl/umb_read_sched.sv", "build/eco/src/rtl/umb_egress.sv", "build/eco/src/rtl/umb_notice.sv", "build/eco/src/rtl/umb_cfg.sv", "build/eco/src/rtl/umb.sv", "build/eco/src/tb/umb_tb_pkg.sv", "build/eco/src/tb/umb_ref_model.sv", "build/eco/src/tb/umb_tb.sv"], "inc": ["build/eco/src/tb"], "timescale": "1ns/1ps", "plusargs": ["+test=workload", "+test=small_msgs", "+test=close_race", "+test=move_spill_race", "+test=stale_cmd", "+test=mixed_forward", "+test=reset_core", "+test=reset_match", "+test=reset_notice_flush", "+test=model_cases", "+test=spill_fill", "+test=errors"]},
  "spec": "doc/plan.rst",
  "model": null,
  "macros": ["fakeram_256x128"],
  "platform": "asap7",
  "flow": {"config": "flow/umb_bank/settings.tcl", "sdc": ["constraints/umb_bank.sdc"]},
  "goal": {"figure": null, "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
