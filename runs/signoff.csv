name,figure,value
moab_pbuf,bench_cycles,9078
moab_pbuf,bench_idle_read_latency,13
moab_pbuf,bench_window_end_ns,8395
moab_pbuf,bench_window_start_ns,2395
moab_pbuf,bench_write_read_pct,100
moab_pbuf,cell_area_um2,4630.56
moab_pbuf,core_area_um2,292381
moab_pbuf,die_area_um2,292381
moab_pbuf,excepted_endpoints,1782
moab_pbuf,exceptions,11
moab_pbuf,hold_slack_ns,0.003375
moab_pbuf,max_delays_ns,1
moab_pbuf,period_ns,1
moab_pbuf,power_mw,586.47
moab_pbuf,setup_slack_ns,0.004967
moab_pbuf,synth_cells,18524
moab_pbuf,timed_endpoints,63954
moab_pbuf,wire_length_um,908216
pbuf_partition,bench_cycles,9078
pbuf_partition,bench_idle_read_latency,13
pbuf_partition,bench_window_end_ns,8395
pbuf_partition,bench_window_start_ns,2395
pbuf_partition,bench_write_read_pct,100
pbuf_partition,cell_area_um2,1876.34
pbuf_partition,core_area_um2,21828.3
pbuf_partition,die_area_um2,22500
pbuf_partition,excepted_endpoints,0
pbuf_partition,exceptions,5
pbuf_partition,hold_slack_ns,0.008105
pbuf_partition,period_ns,1
pbuf_partition,power_mw,70.0919
pbuf_partition,setup_slack_ns,0.125867
pbuf_partition,synth_cells,7935
pbuf_partition,timed_endpoints,25962
pbuf_partition,wire_length_um,326862
