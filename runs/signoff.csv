name,figure,value
jilin_irx,bench_symbol_latency_cycles,6246
jilin_irx,bench_symbol_output_cycles,2048
jilin_irx,cell_area_um2,9304.43
jilin_irx,core_area_um2,61595.2
jilin_irx,die_area_um2,62672
jilin_irx,excepted_endpoints,320
jilin_irx,exceptions,6
jilin_irx,hold_slack_ns,0.009503
jilin_irx,max_delays_ns,0.941
jilin_irx,period_ns,0.941
jilin_irx,power_mw,90.7291
jilin_irx,setup_slack_ns,0.031259
jilin_irx,synth_cells,55035
jilin_irx,timed_endpoints,44498
jilin_irx,wire_length_um,530242
jilin_irx_1g25,bench_sco_error_mdeg,333
jilin_irx_1g25,bench_sco_wrong_points,0
jilin_irx_1g25,bench_symbol_latency_cycles,6246
jilin_irx_1g25,bench_symbol_output_cycles,2048
jilin_irx_1g25,cell_area_um2,9637.95
jilin_irx_1g25,core_area_um2,61595.2
jilin_irx_1g25,die_area_um2,62672
jilin_irx_1g25,excepted_endpoints,320
jilin_irx_1g25,exceptions,6
jilin_irx_1g25,hold_slack_ns,0.009557
jilin_irx_1g25,max_delays_ns,0.8
jilin_irx_1g25,period_ns,0.8
jilin_irx_1g25,power_mw,105.947
jilin_irx_1g25,setup_slack_ns,0.020439
jilin_irx_1g25,synth_cells,56701
jilin_irx_1g25,timed_endpoints,45598
jilin_irx_1g25,wire_length_um,545492
jilin_irx_1g25_accuracy,bench_sco_error_mdeg,184
jilin_irx_1g25_accuracy,bench_sco_wrong_points,21
jilin_irx_1g25_accuracy,bench_symbol_latency_cycles,6246
jilin_irx_1g25_accuracy,bench_symbol_output_cycles,2048
jilin_irx_1g25_accuracy,cell_area_um2,9669.03
jilin_irx_1g25_accuracy,core_area_um2,61595.2
jilin_irx_1g25_accuracy,die_area_um2,62672
jilin_irx_1g25_accuracy,excepted_endpoints,320
jilin_irx_1g25_accuracy,exceptions,6
jilin_irx_1g25_accuracy,hold_slack_ns,0.007547
jilin_irx_1g25_accuracy,max_delays_ns,0.8
jilin_irx_1g25_accuracy,period_ns,0.8
jilin_irx_1g25_accuracy,power_mw,106.035
jilin_irx_1g25_accuracy,setup_slack_ns,0.015277
jilin_irx_1g25_accuracy,synth_cells,56529
jilin_irx_1g25_accuracy,timed_endpoints,45656
jilin_irx_1g25_accuracy,wire_length_um,547649
jilin_irx_1g25_recovery,bench_sco_error_mdeg,333
jilin_irx_1g25_recovery,bench_sco_wrong_points,0
jilin_irx_1g25_recovery,bench_symbol_latency_cycles,6246
jilin_irx_1g25_recovery,bench_symbol_output_cycles,2048
jilin_irx_1g25_recovery,cell_area_um2,9622.09
jilin_irx_1g25_recovery,core_area_um2,61595.2
jilin_irx_1g25_recovery,die_area_um2,62672
jilin_irx_1g25_recovery,excepted_endpoints,320
jilin_irx_1g25_recovery,exceptions,6
jilin_irx_1g25_recovery,hold_slack_ns,0.009604
jilin_irx_1g25_recovery,max_delays_ns,0.8
jilin_irx_1g25_recovery,period_ns,0.8
jilin_irx_1g25_recovery,power_mw,105.994
jilin_irx_1g25_recovery,setup_slack_ns,0.011011
jilin_irx_1g25_recovery,synth_cells,56162
jilin_irx_1g25_recovery,timed_endpoints,45408
jilin_irx_1g25_recovery,wire_length_um,554703
jilin_irx_1g25_repair,bench_sco_error_mdeg,4199
jilin_irx_1g25_repair,bench_sco_wrong_points,5392
jilin_irx_1g25_repair,bench_symbol_latency_cycles,6246
jilin_irx_1g25_repair,bench_symbol_output_cycles,2048
jilin_irx_1g25_repair,cell_area_um2,9717.31
jilin_irx_1g25_repair,core_area_um2,61595.2
jilin_irx_1g25_repair,die_area_um2,62672
jilin_irx_1g25_repair,excepted_endpoints,320
jilin_irx_1g25_repair,exceptions,6
jilin_irx_1g25_repair,hold_slack_ns,0.010084
jilin_irx_1g25_repair,max_delays_ns,0.8
jilin_irx_1g25_repair,period_ns,0.8
jilin_irx_1g25_repair,power_mw,106.001
jilin_irx_1g25_repair,setup_slack_ns,0.024374
jilin_irx_1g25_repair,synth_cells,56655
jilin_irx_1g25_repair,timed_endpoints,45604
jilin_irx_1g25_repair,wire_length_um,561457
jilin_irx_sco,bench_sco_error_mdeg,333
jilin_irx_sco,bench_sco_wrong_points,0
jilin_irx_sco,bench_symbol_latency_cycles,6246
jilin_irx_sco,bench_symbol_output_cycles,2048
jilin_irx_sco,cell_area_um2,9660.29
jilin_irx_sco,core_area_um2,61595.2
jilin_irx_sco,die_area_um2,62672
jilin_irx_sco,excepted_endpoints,320
jilin_irx_sco,exceptions,6
jilin_irx_sco,hold_slack_ns,0.009171
jilin_irx_sco,max_delays_ns,0.941
jilin_irx_sco,period_ns,0.941
jilin_irx_sco,power_mw,90.743
jilin_irx_sco,setup_slack_ns,0.014702
jilin_irx_sco,synth_cells,56737
jilin_irx_sco,timed_endpoints,45598
jilin_irx_sco,wire_length_um,545564
