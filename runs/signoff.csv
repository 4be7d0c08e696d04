name,figure,value
ofdr_chan,bench_cycles,88747
ofdr_chan,bench_idle_end_ns,497677
ofdr_chan,bench_idle_start_ns,351677
ofdr_chan,bench_sweep_cycles,20480
ofdr_chan,cell_area_um2,426092
ofdr_chan,core_area_um2,1.03097e+06
ofdr_chan,die_area_um2,1.0429e+06
ofdr_chan,excepted_endpoints,0
ofdr_chan,exceptions,4
ofdr_chan,hold_slack_ns,0.05223
ofdr_chan,period_ns,7.3
ofdr_chan,power_mw,25.1831
ofdr_chan,setup_slack_ns,0.161461
ofdr_chan,synth_cells,24251
ofdr_chan,timed_endpoints,15838
ofdr_chan,wire_length_um,1.28711e+06
ofdr_top,bench_cycles,88747
ofdr_top,bench_idle_end_ns,497677
ofdr_top,bench_idle_start_ns,351677
ofdr_top,bench_sweep_cycles,20480
ofdr_top,cell_area_um2,918847
ofdr_top,core_area_um2,5.72779e+06
ofdr_top,die_area_um2,5.75457e+06
ofdr_top,excepted_endpoints,13058
ofdr_top,exceptions,12
ofdr_top,hold_slack_ns,0.058664
ofdr_top,max_delays_ns,22.3
ofdr_top,period_ns,7.3
ofdr_top,power_mw,132.341
ofdr_top,setup_slack_ns,0.052445
ofdr_top,synth_cells,44381
ofdr_top,timed_endpoints,39389
ofdr_top,wire_length_um,2.48119e+06
ofdr_top_eco1,bench_cycles,88747
ofdr_top_eco1,bench_idle_end_ns,497677
ofdr_top_eco1,bench_idle_start_ns,351677
ofdr_top_eco1,bench_sweep_cycles,20480
ofdr_top_eco1,cell_area_um2,918598
ofdr_top_eco1,core_area_um2,5.72779e+06
ofdr_top_eco1,die_area_um2,5.75457e+06
ofdr_top_eco1,excepted_endpoints,13036
ofdr_top_eco1,exceptions,12
ofdr_top_eco1,hold_slack_ns,0.057152
ofdr_top_eco1,max_delays_ns,22.3
ofdr_top_eco1,period_ns,7.3
ofdr_top_eco1,power_mw,132.19
ofdr_top_eco1,setup_slack_ns,0.079813
ofdr_top_eco1,synth_cells,44550
ofdr_top_eco1,timed_endpoints,39318
ofdr_top_eco1,wire_length_um,2.52651e+06
