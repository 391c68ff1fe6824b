name,figure,value
sched,bench_column_fill_pct,96
sched,bench_idle_latency_cycles,5
sched,cell_area_um2,8664.05
sched,core_area_um2,20886.7
sched,die_area_um2,21723.6
sched,excepted_endpoints,2
sched,exceptions,5
sched,hold_slack_ns,0.010458
sched,max_delays_ns,1.25
sched,period_ns,1.25
sched,power_mw,133.751
sched,setup_slack_ns,0.119097
sched,synth_cells,50700
sched,timed_endpoints,46186
sched,wire_length_um,357716
sched_1000,bench_column_fill_pct,96
sched_1000,bench_idle_latency_cycles,5
sched_1000,cell_area_um2,9119.6
sched_1000,core_area_um2,20886.7
sched_1000,die_area_um2,21723.6
sched_1000,excepted_endpoints,2
sched_1000,exceptions,5
sched_1000,hold_slack_ns,0.013036
sched_1000,max_delays_ns,1
sched_1000,period_ns,1
sched_1000,power_mw,167.513
sched_1000,setup_slack_ns,0.046706
sched_1000,synth_cells,55269
sched_1000,timed_endpoints,47142
sched_1000,wire_length_um,382988
sched_1000_eco2,bench_column_fill_pct,96
sched_1000_eco2,bench_idle_latency_cycles,5
sched_1000_eco2,cell_area_um2,9136.25
sched_1000_eco2,core_area_um2,20886.7
sched_1000_eco2,die_area_um2,21723.6
sched_1000_eco2,excepted_endpoints,2
sched_1000_eco2,exceptions,5
sched_1000_eco2,hold_slack_ns,0.010317
sched_1000_eco2,max_delays_ns,1
sched_1000_eco2,period_ns,1
sched_1000_eco2,power_mw,167.612
sched_1000_eco2,setup_slack_ns,0.044077
sched_1000_eco2,synth_cells,55465
sched_1000_eco2,timed_endpoints,47148
sched_1000_eco2,wire_length_um,382460
sched_compact,bench_column_fill_pct,96
sched_compact,bench_idle_latency_cycles,5
sched_compact,cell_area_um2,9090.09
sched_compact,core_area_um2,16606.6
sched_compact,die_area_um2,17353.8
sched_compact,excepted_endpoints,2
sched_compact,exceptions,5
sched_compact,hold_slack_ns,0.010087
sched_compact,max_delays_ns,1.25
sched_compact,period_ns,1.25
sched_compact,power_mw,133.984
sched_compact,setup_slack_ns,0.146644
sched_compact,synth_cells,52350
sched_compact,timed_endpoints,47306
sched_compact,wire_length_um,349760
sched_compact_meco,bench_column_fill_pct,96
sched_compact_meco,bench_idle_latency_cycles,5
sched_compact_meco,cell_area_um2,9090.09
sched_compact_meco,core_area_um2,16606.6
sched_compact_meco,die_area_um2,17353.8
sched_compact_meco,excepted_endpoints,2
sched_compact_meco,exceptions,5
sched_compact_meco,hold_slack_ns,0.010335
sched_compact_meco,max_delays_ns,1.25
sched_compact_meco,period_ns,1.25
sched_compact_meco,power_mw,133.99
sched_compact_meco,setup_slack_ns,0.139278
sched_compact_meco,synth_cells,52553
sched_compact_meco,timed_endpoints,47356
sched_compact_meco,wire_length_um,354130
sched_eco,bench_column_fill_pct,96
sched_eco,bench_idle_latency_cycles,5
sched_eco,cell_area_um2,8677.78
sched_eco,core_area_um2,20886.7
sched_eco,die_area_um2,21723.6
sched_eco,excepted_endpoints,2
sched_eco,exceptions,5
sched_eco,hold_slack_ns,0.007138
sched_eco,max_delays_ns,1.25
sched_eco,period_ns,1.25
sched_eco,power_mw,133.761
sched_eco,setup_slack_ns,0.119754
sched_eco,synth_cells,50764
sched_eco,timed_endpoints,46218
sched_eco,wire_length_um,358696
sched_eco2,bench_column_fill_pct,96
sched_eco2,bench_idle_latency_cycles,5
sched_eco2,cell_area_um2,8910.19
sched_eco2,core_area_um2,20886.7
sched_eco2,die_area_um2,21723.6
sched_eco2,excepted_endpoints,2
sched_eco2,exceptions,5
sched_eco2,hold_slack_ns,0.011573
sched_eco2,max_delays_ns,1.25
sched_eco2,period_ns,1.25
sched_eco2,power_mw,134.273
sched_eco2,setup_slack_ns,0.135228
sched_eco2,synth_cells,52350
sched_eco2,timed_endpoints,47068
sched_eco2,wire_length_um,364031
