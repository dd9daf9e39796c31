name,figure,value
sws,bench_mb_cycles,463
sws,bench_preload_cycles,726
sws,bench_read_latency_cycles,6
sws,bench_row_start_cycles,1087
sws,bench_steady_end_ns,40290
sws,bench_steady_start_ns,15998
sws,cell_area_um2,783151
sws,core_area_um2,2.93694e+06
sws,die_area_um2,2.98734e+06
sws,excepted_endpoints,364
sws,exceptions,38
sws,hold_slack_ns,-0.463254
sws,max_delays_ns,7.5
sws,multicycles,6
sws,period_ns,7.5
sws,power_mw,192.056
sws,row_mb_cycles,469.05
sws,setup_slack_ns,-4.14824
sws,synth_cells,29169
sws,timed_endpoints,57322
sws,wire_length_um,6.67763e+06
