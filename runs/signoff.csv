name,figure,value
eqm_slice,bench_bank_five_cqs_with_arms,0.9786
eqm_slice,bench_bank_five_cqs_with_fires,0.9964
eqm_slice,bench_bank_five_cqs_with_queued_arms,0.985
eqm_slice,bench_bank_mixed,1
eqm_slice,bench_bank_one_cq,1
eqm_slice,bench_bank_ring_write_on_busy_cq,1
eqm_slice,bench_bank_rotation_four_to_seven,1
eqm_slice,bench_bank_rotation_one_bank,1
eqm_slice,bench_bank_rotation_three_banks,1
eqm_slice,bench_bank_two_busy_with_fires,1
eqm_slice,bench_completions_per_slice_cycle,1
eqm_slice,bench_dma_cycles_per_eqe,1.9994
eqm_slice,bench_first_arm_edge_after_reset,133
eqm_slice,bench_first_completion_edge_after_reset,263
eqm_slice,bench_idle_end_ns,10714.5
eqm_slice,bench_idle_start_ns,714.5
eqm_slice,bench_workload_end_ns,60318.1
eqm_slice,bench_workload_start_ns,46817.5
eqm_slice,cell_area_um2,2739.01
eqm_slice,core_area_um2,9349.69
eqm_slice,die_area_um2,9777.87
eqm_slice,excepted_endpoints,0
eqm_slice,exceptions,2
eqm_slice,hold_slack_ns,0.012293
eqm_slice,period_ns,1
eqm_slice,power_mw,26.2224
eqm_slice,setup_slack_ns,0.013733
eqm_slice,synth_cells,19511
eqm_slice,timed_endpoints,12596
eqm_slice,wire_length_um,137929
eqm_top,bench_bank_five_cqs_with_arms,0.9786
eqm_top,bench_bank_five_cqs_with_fires,0.9964
eqm_top,bench_bank_five_cqs_with_queued_arms,0.985
eqm_top,bench_bank_mixed,1
eqm_top,bench_bank_one_cq,1
eqm_top,bench_bank_ring_write_on_busy_cq,1
eqm_top,bench_bank_rotation_four_to_seven,1
eqm_top,bench_bank_rotation_one_bank,1
eqm_top,bench_bank_rotation_three_banks,1
eqm_top,bench_bank_two_busy_with_fires,1
eqm_top,bench_completions_per_slice_cycle,1
eqm_top,bench_dma_cycles_per_eqe,1.9994
eqm_top,bench_first_arm_edge_after_reset,133
eqm_top,bench_first_completion_edge_after_reset,263
eqm_top,bench_idle_end_ns,10714.5
eqm_top,bench_idle_start_ns,714.5
eqm_top,bench_workload_end_ns,60318.1
eqm_top,bench_workload_start_ns,46817.5
eqm_top,cell_area_um2,4635.62
eqm_top,core_area_um2,98509.1
eqm_top,die_area_um2,98992
eqm_top,excepted_endpoints,1142
eqm_top,exceptions,13
eqm_top,hold_slack_ns,0.001052
eqm_top,max_delays_ns,1
eqm_top,period_ns,1
eqm_top,power_mw,264.864
eqm_top,setup_slack_ns,0.028984
eqm_top,synth_cells,25528
eqm_top,timed_endpoints,26470
eqm_top,wire_length_um,310318
