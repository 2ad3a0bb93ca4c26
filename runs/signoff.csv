name,figure,value
srp,bench_busy_end_ns,10298.5
srp,bench_busy_start_ns,4640.5
srp,bench_cycles,14140
srp,bench_idle_end_ns,13237.8
srp,bench_idle_start_ns,10408.8
srp,bench_latency_cycles,11
srp,bench_pass_rate_pct,100
srp,cell_area_um2,6138.66
srp,core_area_um2,38668.5
srp,die_area_um2,40422.8
srp,excepted_endpoints,0
srp,exceptions,1
srp,hold_slack_ns,0.007465
srp,period_ns,0.943
srp,power_mw,150.255
srp,setup_slack_ns,0.005789
srp,synth_cells,30352
srp,timed_endpoints,39793
srp,wire_length_um,605102
srp_1120,bench_busy_end_ns,9752.45
srp_1120,bench_busy_start_ns,4394.45
srp_1120,bench_cycles,14140
srp_1120,bench_idle_end_ns,12535.9
srp_1120,bench_idle_start_ns,9856.93
srp_1120,bench_latency_cycles,11
srp_1120,bench_pass_rate_pct,100
srp_1120,cell_area_um2,6174.6
srp_1120,core_area_um2,38668.5
srp_1120,die_area_um2,40422.8
srp_1120,excepted_endpoints,0
srp_1120,exceptions,1
srp_1120,hold_slack_ns,0.005835
srp_1120,period_ns,0.893
srp_1120,power_mw,159.432
srp_1120,setup_slack_ns,0.001487
srp_1120,synth_cells,30352
srp_1120,timed_endpoints,39793
srp_1120,wire_length_um,609787
srp_eco,bench_busy_end_ns,10298.5
srp_eco,bench_busy_start_ns,4640.5
srp_eco,bench_cycles,14140
srp_eco,bench_idle_end_ns,13237.8
srp_eco,bench_idle_start_ns,10408.8
srp_eco,bench_latency_cycles,11
srp_eco,bench_pass_rate_pct,100
srp_eco,cell_area_um2,6071.46
srp_eco,core_area_um2,38668.5
srp_eco,die_area_um2,40422.8
srp_eco,excepted_endpoints,0
srp_eco,exceptions,1
srp_eco,hold_slack_ns,0.007829
srp_eco,period_ns,0.943
srp_eco,power_mw,150.065
srp_eco,setup_slack_ns,0.005083
srp_eco,synth_cells,30275
srp_eco,timed_endpoints,39788
srp_eco,wire_length_um,606541
