name,figure,value
dormer,bench_busy_end_ns,563699
dormer,bench_busy_start_ns,24573
dormer,bench_idle_end_ns,569952
dormer,bench_idle_start_ns,565952
dormer,bench_region_cycles,2231
dormer,cell_area_um2,810395
dormer,core_area_um2,2.02874e+06
dormer,die_area_um2,2.20855e+06
dormer,excepted_endpoints,3570
dormer,exceptions,14
dormer,hold_slack_ns,-0.048388
dormer,max_delays_ns,8
dormer,period_ns,8.333
dormer,power_mw,49.6939
dormer,setup_slack_ns,-1.27019
dormer,synth_cells,27867
dormer,timed_endpoints,45122
dormer,wire_length_um,2.27548e+06
