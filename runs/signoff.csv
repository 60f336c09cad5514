name,figure,value
prach,bench_busy_end_ns,59825.3
prach,bench_busy_start_ns,5427.06
prach,bench_cycles,65669
prach,bench_idle_end_ns,5394.5
prach,bench_idle_start_ns,1630.5
prach,bench_ifft_busy_pct,99.2
prach,bench_short_latency_cycles,1343
prach,cell_area_um2,15513.3
prach,core_area_um2,41571.5
prach,die_area_um2,43400.7
prach,excepted_endpoints,41057
prach,exceptions,9
prach,hold_slack_ns,0.007427
prach,max_delays_ns,20.351
prach,period_ns,0.941
prach,power_mw,186.459
prach,setup_slack_ns,0.009986
prach,synth_cells,106938
prach,timed_endpoints,70647
prach,wire_length_um,655939
