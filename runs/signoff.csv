name,figure,value
dormer,bench_busy_end_ns,563699
dormer,bench_busy_start_ns,24573
dormer,bench_idle_end_ns,569952
dormer,bench_idle_start_ns,565952
dormer,bench_region_cycles,2231
dormer,cell_area_um2,744358
dormer,core_area_um2,1.91194e+06
dormer,die_area_um2,2.08662e+06
dormer,excepted_endpoints,4006
dormer,exceptions,16
dormer,hold_slack_ns,0.0506
dormer,max_delays_ns,8
dormer,period_ns,8.333
dormer,power_mw,50.7591
dormer,setup_slack_ns,0.082373
dormer,synth_cells,28729
dormer,timed_endpoints,45062
dormer,wire_length_um,2.3774e+06
dormer_revb,bench_busy_end_ns,563699
dormer_revb,bench_busy_start_ns,24573
dormer_revb,bench_idle_end_ns,569952
dormer_revb,bench_idle_start_ns,565952
dormer_revb,bench_region_cycles,2231
dormer_revb,cell_area_um2,756959
dormer_revb,core_area_um2,1.91194e+06
dormer_revb,die_area_um2,2.08662e+06
dormer_revb,excepted_endpoints,4054
dormer_revb,exceptions,16
dormer_revb,hold_slack_ns,0.0509
dormer_revb,max_delays_ns,8
dormer_revb,period_ns,8.333
dormer_revb,power_mw,51.889
dormer_revb,setup_slack_ns,0.056086
dormer_revb,synth_cells,29567
dormer_revb,timed_endpoints,45189
dormer_revb,wire_length_um,2.39647e+06
