name,figure,value
umb,bench_cycles,20794
umb,bench_ingress_4k_cycles,64
umb,bench_line_rate_wrap_ready_low_cycles,0
umb,bench_line_rate_wrap_stall_cycles,0
umb,bench_move_4k_cycles,64
umb,bench_small_msg_full_rate_stall_cycles,58
umb,bench_small_msg_line_rate_stall_cycles,0
umb,bench_small_msg_moves_per_kcycle,741
umb,bench_workload_end_ns,18404
umb,bench_workload_start_ns,254
umb,cell_area_um2,16157.4
umb,core_area_um2,188917
umb,die_area_um2,193284
umb,excepted_endpoints,1380
umb,exceptions,8
umb,hold_slack_ns,-0.033092
umb,max_delays_ns,10.952
umb,period_ns,0.952
umb,power_mw,250.601
umb,setup_slack_ns,-0.400129
umb,synth_cells,58158
umb,timed_endpoints,93848
umb,wire_length_um,1.95273e+06
umb_bank,bench_cycles,20794
umb_bank,bench_ingress_4k_cycles,64
umb_bank,bench_line_rate_wrap_ready_low_cycles,0
umb_bank,bench_line_rate_wrap_stall_cycles,0
umb_bank,bench_move_4k_cycles,64
umb_bank,bench_small_msg_full_rate_stall_cycles,58
umb_bank,bench_small_msg_line_rate_stall_cycles,0
umb_bank,bench_small_msg_moves_per_kcycle,741
umb_bank,bench_workload_end_ns,18404
umb_bank,bench_workload_start_ns,254
umb_bank,cell_area_um2,3685.77
umb_bank,core_area_um2,27084.2
umb_bank,die_area_um2,28528
umb_bank,excepted_endpoints,0
umb_bank,exceptions,2
umb_bank,hold_slack_ns,0.008656
umb_bank,period_ns,0.952
umb_bank,power_mw,49.5964
umb_bank,setup_slack_ns,0.010202
umb_bank,synth_cells,10501
umb_bank,timed_endpoints,24344
umb_bank,wire_length_um,217149
umb_bank_eco,bench_cycles,20794
umb_bank_eco,bench_ingress_4k_cycles,64
umb_bank_eco,bench_line_rate_wrap_ready_low_cycles,0
umb_bank_eco,bench_line_rate_wrap_stall_cycles,0
umb_bank_eco,bench_move_4k_cycles,64
umb_bank_eco,bench_small_msg_full_rate_stall_cycles,58
umb_bank_eco,bench_small_msg_line_rate_stall_cycles,0
umb_bank_eco,bench_small_msg_moves_per_kcycle,741
umb_bank_eco,bench_workload_end_ns,18404
umb_bank_eco,bench_workload_start_ns,254
umb_bank_eco,bench_write_priority_beats_in_during_moves,267
umb_bank_eco,bench_write_priority_ingress_stall_cycles,372
umb_bank_eco,bench_write_priority_move_gap_cycles,240
umb_bank_eco,cell_area_um2,3688.35
umb_bank_eco,core_area_um2,27084.2
umb_bank_eco,die_area_um2,28528
umb_bank_eco,eco_cells,23
umb_bank_eco,excepted_endpoints,0
umb_bank_eco,exceptions,2
umb_bank_eco,hold_slack_ns,0.008677
umb_bank_eco,period_ns,0.952
umb_bank_eco,power_mw,49.5981
umb_bank_eco,setup_slack_ns,0.010833
umb_bank_eco,synth_cells,10511
umb_bank_eco,timed_endpoints,24348
umb_bank_eco,wire_length_um,217282
