name,figure,value
dormer,bench_busy_end_ns,563699
dormer,bench_busy_start_ns,24573
dormer,bench_idle_end_ns,569952
dormer,bench_idle_start_ns,565952
dormer,bench_region_cycles,2231
dormer,cell_area_um2,783982
dormer,core_area_um2,2.02874e+06
dormer,die_area_um2,2.20855e+06
dormer,excepted_endpoints,3986
dormer,exceptions,16
dormer,hold_slack_ns,0.040495
dormer,max_delays_ns,8
dormer,period_ns,8.333
dormer,power_mw,51.2697
dormer,setup_slack_ns,0.037924
dormer,synth_cells,28729
dormer,timed_endpoints,45054
dormer,wire_length_um,2.27083e+06
dormer_revb,bench_busy_end_ns,563699
dormer_revb,bench_busy_start_ns,24573
dormer_revb,bench_idle_end_ns,569952
dormer_revb,bench_idle_start_ns,565952
dormer_revb,bench_region_cycles,2231
dormer_revb,cell_area_um2,795212
dormer_revb,core_area_um2,2.02874e+06
dormer_revb,die_area_um2,2.20855e+06
dormer_revb,excepted_endpoints,4046
dormer_revb,exceptions,16
dormer_revb,hold_slack_ns,0.050693
dormer_revb,max_delays_ns,8
dormer_revb,period_ns,8.333
dormer_revb,power_mw,51.1235
dormer_revb,setup_slack_ns,0.059408
dormer_revb,synth_cells,29567
dormer_revb,timed_endpoints,45189
dormer_revb,wire_length_um,2.31648e+06
