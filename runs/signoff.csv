name,figure,value
trf_part,bench_backpressure_store_rate_x1000,1000
trf_part,bench_backpressure_store_rename_rate_x1000,1000
trf_part,bench_copy_wait_operand_latency_cycles,10
trf_part,bench_cow_operand_latency_cycles,7
trf_part,bench_cow_rename_rate_x1000,1000
trf_part,bench_cycles,1059
trf_part,bench_first_op_after_release_cycles,4
trf_part,bench_load_rate_x1000,1000
trf_part,bench_load_rename_rate_x1000,1000
trf_part,bench_operand_latency_cycles,7
trf_part,bench_steady_operand_latency_cycles,7
trf_part,bench_store_rate_x1000,1000
trf_part,bench_store_rename_rate_x1000,1000
trf_part,bench_sustained_cycles,512
trf_part,bench_sustained_renames,512
trf_part,bench_sustained_row_reads,1024
trf_part,bench_sustained_row_writes,512
trf_part,bench_tracked_pairs,656
trf_part,bench_trim_write_spacing_cycles,56
trf_part,bench_zero_load_rate_x1000,1000
trf_part,bench_zero_load_rename_rate_x1000,1000
trf_part,cell_area_um2,3537.56
trf_part,core_area_um2,13040.4
trf_part,die_area_um2,13557.7
trf_part,excepted_endpoints,0
trf_part,exceptions,4
trf_part,hold_slack_ns,0.007603
trf_part,period_ns,1.111
trf_part,power_mw,109.479
trf_part,setup_slack_ns,0.010417
trf_part,synth_cells,21919
trf_part,timed_endpoints,22928
trf_part,wire_length_um,218675
trf_top,bench_backpressure_store_rate_x1000,1000
trf_top,bench_backpressure_store_rename_rate_x1000,1000
trf_top,bench_copy_wait_operand_latency_cycles,10
trf_top,bench_cow_operand_latency_cycles,7
trf_top,bench_cow_rename_rate_x1000,1000
trf_top,bench_cycles,1059
trf_top,bench_first_op_after_release_cycles,4
trf_top,bench_load_rate_x1000,1000
trf_top,bench_load_rename_rate_x1000,1000
trf_top,bench_operand_latency_cycles,7
trf_top,bench_steady_operand_latency_cycles,7
trf_top,bench_store_rate_x1000,1000
trf_top,bench_store_rename_rate_x1000,1000
trf_top,bench_sustained_cycles,512
trf_top,bench_sustained_renames,512
trf_top,bench_sustained_row_reads,1024
trf_top,bench_sustained_row_writes,512
trf_top,bench_tracked_pairs,656
trf_top,bench_trim_write_spacing_cycles,56
trf_top,bench_zero_load_rate_x1000,1000
trf_top,bench_zero_load_rename_rate_x1000,1000
trf_top,cell_area_um2,5903.49
trf_top,core_area_um2,138971
trf_top,die_area_um2,140873
trf_top,excepted_endpoints,124
trf_top,exceptions,20
trf_top,hold_slack_ns,0.004076
trf_top,max_delays_ns,1.111
trf_top,period_ns,1.111
trf_top,power_mw,450.448
trf_top,rename_rate,1
trf_top,row_read_rate,2
trf_top,row_write_rate,1
trf_top,setup_slack_ns,0.017369
trf_top,synth_cells,26343
trf_top,timed_endpoints,31676
trf_top,wire_length_um,619548
