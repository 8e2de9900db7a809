name,figure,value
rds,bench_beats_per_kcycle,1000
rds,bench_measure_end_ns,3850
rds,bench_measure_start_ns,1229
rds,cell_area_um2,14155.8
rds,core_area_um2,37123.6
rds,die_area_um2,38842.9
rds,excepted_endpoints,5120
rds,exceptions,13
rds,hold_slack_ns,0.001952
rds,max_delays_ns,0.64
rds,period_ns,0.64
rds,power_mw,385.396
rds,setup_slack_ns,0.017212
rds,synth_cells,74248
rds,timed_endpoints,78026
rds,wire_length_um,981969
rds_eco,bench_beats_per_kcycle,1000
rds_eco,bench_measure_end_ns,3850
rds_eco,bench_measure_start_ns,1229
rds_eco,cell_area_um2,14169.7
rds_eco,core_area_um2,37123.6
rds_eco,die_area_um2,38842.9
rds_eco,excepted_endpoints,5152
rds_eco,exceptions,13
rds_eco,hold_slack_ns,0.00225
rds_eco,max_delays_ns,0.64
rds_eco,period_ns,0.64
rds_eco,power_mw,385.441
rds_eco,setup_slack_ns,0.00976
rds_eco,synth_cells,74571
rds_eco,timed_endpoints,78086
rds_eco,wire_length_um,984443
