name,figure,value
srp,bench_busy_end_ns,10298.5
srp,bench_busy_start_ns,4640.5
srp,bench_cycles,14140
srp,bench_idle_end_ns,13237.8
srp,bench_idle_start_ns,10408.8
srp,bench_latency_cycles,11
srp,bench_pass_rate_pct,100
srp,cell_area_um2,6064.93
srp,core_area_um2,38668.5
srp,die_area_um2,40422.8
srp,excepted_endpoints,0
srp,exceptions,1
srp,hold_slack_ns,0.00791
srp,period_ns,0.943
srp,power_mw,150.043
srp,setup_slack_ns,0.005199
srp,synth_cells,30219
srp,timed_endpoints,39788
srp,wire_length_um,603444
