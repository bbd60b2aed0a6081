name,figure,value
tnr,bench_b2b_stall_cycles_1,99
tnr,bench_b2b_stall_cycles_2,105
tnr,bench_busy_end_ns,71303.1
tnr,bench_busy_start_ns,35486.5
tnr,bench_cycles,53698
tnr,bench_idle_end_ns,73446.8
tnr,bench_idle_start_ns,71346.4
tnr,bench_samples_per_lane_cycle,0.9153
tnr,bench_wide_samples_per_lane_cycle,0.8875
tnr,cell_area_um2,24163.1
tnr,core_area_um2,63318
tnr,die_area_um2,64475.1
tnr,excepted_endpoints,4244
tnr,exceptions,18
tnr,hold_slack_ns,0.009441
tnr,max_delays_ns,15.6667
tnr,period_ns,0.6667
tnr,power_mw,224.998
tnr,setup_slack_ns,0.010212
tnr,synth_cells,110243
tnr,timed_endpoints,146696
tnr,wire_length_um,1.13798e+06
