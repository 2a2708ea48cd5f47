name,figure,value
fogbow_iqc,bench_lanes,12
fogbow_iqc,bench_solve_cycles,1550
fogbow_iqc,bench_window_cycles,43073
fogbow_iqc,cell_area_um2,7145.85
fogbow_iqc,core_area_um2,25841.7
fogbow_iqc,die_area_um2,27333.6
fogbow_iqc,excepted_endpoints,8
fogbow_iqc,exceptions,4
fogbow_iqc,hold_slack_ns,0.00522
fogbow_iqc,max_delays_ns,1
fogbow_iqc,period_ns,1
fogbow_iqc,power_mw,45.4635
fogbow_iqc,setup_slack_ns,0.005307
fogbow_iqc,synth_cells,51849
fogbow_iqc,timed_endpoints,30068
fogbow_iqc,wire_length_um,530694
