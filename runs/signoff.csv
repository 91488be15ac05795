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
