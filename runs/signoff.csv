name,figure,value
gemm_engine,bench_cycles,6401
gemm_engine,bench_rows_per_cycle,1
gemm_engine,bench_window_end_ns,4446
gemm_engine,bench_window_start_ns,2009
gemm_engine,cell_area_um2,7998.95
gemm_engine,core_area_um2,114193
gemm_engine,die_area_um2,114354
gemm_engine,excepted_endpoints,4167
gemm_engine,exceptions,16
gemm_engine,hold_slack_ns,-0.003846
gemm_engine,max_delays_ns,5.8333
gemm_engine,period_ns,0.8333
gemm_engine,power_mw,280.433
gemm_engine,setup_slack_ns,-0.087858
gemm_engine,synth_cells,34666
gemm_engine,timed_endpoints,52284
gemm_engine,wire_length_um,898837
gemm_tile,bench_cycles,6401
gemm_tile,bench_rows_per_cycle,1
gemm_tile,bench_window_end_ns,4446
gemm_tile,bench_window_start_ns,2009
gemm_tile,cell_area_um2,3020.6
gemm_tile,core_area_um2,4384.73
gemm_tile,die_area_um2,4419.26
gemm_tile,excepted_endpoints,5868
gemm_tile,exceptions,6
gemm_tile,hold_slack_ns,0.006053
gemm_tile,max_delays_ns,5.9833
gemm_tile,period_ns,0.8333
gemm_tile,power_mw,2.27109
gemm_tile,setup_slack_ns,0.010443
gemm_tile,synth_cells,17161
gemm_tile,timed_endpoints,13052
gemm_tile,wire_length_um,98225.8
