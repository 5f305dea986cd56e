name,figure,value
sealane_tmu,bench_cycles,5137
sealane_tmu,bench_samples_per_cycle,8
sealane_tmu,bench_window_end_ns,4618.8
sealane_tmu,bench_window_start_ns,846.8
sealane_tmu,cell_area_um2,10160.9
sealane_tmu,core_area_um2,53916.8
sealane_tmu,die_area_um2,54924.6
sealane_tmu,excepted_endpoints,0
sealane_tmu,exceptions,1
sealane_tmu,hold_slack_ns,0.003182
sealane_tmu,period_ns,0.943
sealane_tmu,power_mw,108.35
sealane_tmu,setup_slack_ns,0.005674
sealane_tmu,synth_cells,60559
sealane_tmu,timed_endpoints,59467
sealane_tmu,wire_length_um,590363
sealane_tmu_eco,bench_cycles,5161
sealane_tmu_eco,bench_samples_per_cycle,8
sealane_tmu_eco,bench_window_end_ns,4641.4
sealane_tmu_eco,bench_window_start_ns,869.4
sealane_tmu_eco,cell_area_um2,10164.5
sealane_tmu_eco,core_area_um2,53916.8
sealane_tmu_eco,die_area_um2,54924.6
sealane_tmu_eco,excepted_endpoints,0
sealane_tmu_eco,exceptions,1
sealane_tmu_eco,hold_slack_ns,0.003182
sealane_tmu_eco,period_ns,0.943
sealane_tmu_eco,power_mw,108.25
sealane_tmu_eco,setup_slack_ns,0.005674
sealane_tmu_eco,synth_cells,52853
sealane_tmu_eco,timed_endpoints,59477
sealane_tmu_eco,wire_length_um,590653
sealane_tmu_fast,bench_cycles,5137
sealane_tmu_fast,bench_samples_per_cycle,8
sealane_tmu_fast,bench_window_end_ns,4369
sealane_tmu_fast,bench_window_start_ns,801
sealane_tmu_fast,cell_area_um2,9923.67
sealane_tmu_fast,core_area_um2,53916.8
sealane_tmu_fast,die_area_um2,54924.6
sealane_tmu_fast,excepted_endpoints,0
sealane_tmu_fast,exceptions,1
sealane_tmu_fast,hold_slack_ns,0.008765
sealane_tmu_fast,period_ns,0.892
sealane_tmu_fast,power_mw,114.138
sealane_tmu_fast,setup_slack_ns,0.031462
sealane_tmu_fast,synth_cells,57890
sealane_tmu_fast,timed_endpoints,59631
sealane_tmu_fast,wire_length_um,553095
