name,figure,value
dormer,bench_busy_end_ns,563699
dormer,bench_busy_start_ns,24573
dormer,bench_idle_end_ns,569952
dormer,bench_idle_start_ns,565952
dormer,bench_region_cycles,2231
dormer,cell_area_um2,694389
dormer,core_area_um2,1.83583e+06
dormer,die_area_um2,2.00707e+06
dormer,excepted_endpoints,3686
dormer,exceptions,16
dormer,hold_slack_ns,0.038051
dormer,max_delays_ns,8
dormer,period_ns,8.333
dormer,power_mw,38.5684
dormer,setup_slack_ns,0.006474
dormer,synth_cells,28579
dormer,timed_endpoints,44999
dormer,wire_length_um,2.36885e+06
dormer_revb,bench_busy_end_ns,563699
dormer_revb,bench_busy_start_ns,24573
dormer_revb,bench_idle_end_ns,569952
dormer_revb,bench_idle_start_ns,565952
dormer_revb,bench_region_cycles,2231
dormer_revb,cell_area_um2,708465
dormer_revb,core_area_um2,1.83583e+06
dormer_revb,die_area_um2,2.00707e+06
dormer_revb,excepted_endpoints,3738
dormer_revb,exceptions,16
dormer_revb,hold_slack_ns,0.035198
dormer_revb,max_delays_ns,8
dormer_revb,period_ns,8.333
dormer_revb,power_mw,39.7578
dormer_revb,setup_slack_ns,0.090809
dormer_revb,synth_cells,29491
dormer_revb,timed_endpoints,45149
dormer_revb,wire_length_um,2.41051e+06
