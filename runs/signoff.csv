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
tnr,cell_area_um2,24539.5
tnr,core_area_um2,63318
tnr,die_area_um2,64475.1
tnr,excepted_endpoints,4244
tnr,exceptions,18
tnr,hold_slack_ns,0.008719
tnr,max_delays_ns,15.6667
tnr,period_ns,0.6667
tnr,power_mw,225.87
tnr,setup_slack_ns,0.013686
tnr,synth_cells,108849
tnr,timed_endpoints,146944
tnr,wire_length_um,1.15857e+06
tnr_eco1,bench_b2b_stall_cycles_1,99
tnr_eco1,bench_b2b_stall_cycles_2,105
tnr_eco1,bench_busy_end_ns,71303.1
tnr_eco1,bench_busy_start_ns,35486.5
tnr_eco1,bench_cycles,53698
tnr_eco1,bench_idle_end_ns,73446.8
tnr_eco1,bench_idle_start_ns,71346.4
tnr_eco1,bench_samples_per_lane_cycle,0.9153
tnr_eco1,bench_wide_samples_per_lane_cycle,0.8875
tnr_eco1,cell_area_um2,24548.8
tnr_eco1,core_area_um2,63318
tnr_eco1,die_area_um2,64475.1
tnr_eco1,excepted_endpoints,4244
tnr_eco1,exceptions,18
tnr_eco1,hold_slack_ns,0.008726
tnr_eco1,max_delays_ns,15.6667
tnr_eco1,period_ns,0.6667
tnr_eco1,power_mw,225.895
tnr_eco1,setup_slack_ns,0.014603
tnr_eco1,synth_cells,108655
tnr_eco1,timed_endpoints,146952
tnr_eco1,wire_length_um,1.16165e+06
tnr_rev,bench_b2b_stall_cycles_1,99
tnr_rev,bench_b2b_stall_cycles_2,105
tnr_rev,bench_busy_end_ns,71303.1
tnr_rev,bench_busy_start_ns,35486.5
tnr_rev,bench_cycles,53698
tnr_rev,bench_idle_end_ns,73446.8
tnr_rev,bench_idle_start_ns,71346.4
tnr_rev,bench_samples_per_lane_cycle,0.9153
tnr_rev,bench_wide_samples_per_lane_cycle,0.8875
tnr_rev,cell_area_um2,24571.6
tnr_rev,core_area_um2,63318
tnr_rev,die_area_um2,64475.1
tnr_rev,excepted_endpoints,4324
tnr_rev,exceptions,18
tnr_rev,hold_slack_ns,0.005336
tnr_rev,max_delays_ns,15.6667
tnr_rev,period_ns,0.6667
tnr_rev,power_mw,225.931
tnr_rev,setup_slack_ns,0.014603
tnr_rev,synth_cells,109094
tnr_rev,timed_endpoints,147112
tnr_rev,wire_length_um,1.17459e+06
