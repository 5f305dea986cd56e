name,figure,value
sealane_tmu,bench_cycles,5137
sealane_tmu,bench_samples_per_cycle,8
sealane_tmu,bench_window_end_ns,4618.8
sealane_tmu,bench_window_start_ns,846.8
sealane_tmu,cell_area_um2,10253
sealane_tmu,core_area_um2,53916.8
sealane_tmu,die_area_um2,54924.6
sealane_tmu,excepted_endpoints,0
sealane_tmu,exceptions,2
sealane_tmu,hold_slack_ns,0.007607
sealane_tmu,period_ns,0.943
sealane_tmu,power_mw,105.848
sealane_tmu,setup_slack_ns,0.003542
sealane_tmu,synth_cells,60559
sealane_tmu,timed_endpoints,48246
sealane_tmu,wire_length_um,591709
