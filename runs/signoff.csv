name,figure,value
tnr,bench_b2b_stall_cycles_1,99
tnr,bench_b2b_stall_cycles_2,105
tnr,bench_busy_end_ns,71283.7
tnr,bench_busy_start_ns,35466.5
tnr,bench_cycles,53699
tnr,bench_idle_end_ns,73427.5
tnr,bench_idle_start_ns,71327.1
tnr,bench_samples_per_lane_cycle,0.9153
tnr,bench_wide_samples_per_lane_cycle,0.8934
tnr,cell_area_um2,24054.8
tnr,core_area_um2,63318
tnr,die_area_um2,64475.1
tnr,excepted_endpoints,4084
tnr,exceptions,18
tnr,hold_slack_ns,0.009096
tnr,max_delays_ns,15.6667
tnr,period_ns,0.6667
tnr,power_mw,226.133
tnr,setup_slack_ns,0.01224
tnr,synth_cells,108025
tnr,timed_endpoints,145638
tnr,wire_length_um,1.10295e+06
