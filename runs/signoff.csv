name,figure,value
rds,bench_beats_per_kcycle,1000
rds,bench_measure_end_ns,3850
rds,bench_measure_start_ns,1229
rds,cell_area_um2,14237.6
rds,core_area_um2,37123.6
rds,die_area_um2,38842.9
rds,excepted_endpoints,5123
rds,exceptions,13
rds,hold_slack_ns,0.004203
rds,max_delays_ns,0.64
rds,period_ns,0.64
rds,power_mw,334.747
rds,setup_slack_ns,0.009604
rds,synth_cells,75124
rds,timed_endpoints,78121
rds,wire_length_um,971551
rds96,bench_beats_per_kcycle,1000
rds96,bench_measure_end_ns,3850
rds96,bench_measure_start_ns,1229
rds96,cell_area_um2,15289.5
rds96,core_area_um2,38668.5
rds96,die_area_um2,40422.8
rds96,excepted_endpoints,5163
rds96,exceptions,13
rds96,hold_slack_ns,0.005129
rds96,max_delays_ns,0.64
rds96,period_ns,0.64
rds96,power_mw,340.938
rds96,setup_slack_ns,0.020385
rds96,synth_cells,80351
rds96,timed_endpoints,82599
rds96,wire_length_um,1.02746e+06
rds_eco,bench_beats_per_kcycle,1000
rds_eco,bench_measure_end_ns,3850
rds_eco,bench_measure_start_ns,1229
rds_eco,cell_area_um2,14251.7
rds_eco,core_area_um2,37123.6
rds_eco,die_area_um2,38842.9
rds_eco,excepted_endpoints,5155
rds_eco,exceptions,13
rds_eco,hold_slack_ns,0.004202
rds_eco,max_delays_ns,0.64
rds_eco,period_ns,0.64
rds_eco,power_mw,334.785
rds_eco,setup_slack_ns,0.009604
rds_eco,synth_cells,75221
rds_eco,timed_endpoints,78181
rds_eco,wire_length_um,973372
rds_eco_metal,bench_beats_per_kcycle,1000
rds_eco_metal,bench_measure_end_ns,3850
rds_eco_metal,bench_measure_start_ns,1229
rds_eco_metal,cell_area_um2,14251.7
rds_eco_metal,core_area_um2,37123.6
rds_eco_metal,die_area_um2,38842.9
rds_eco_metal,excepted_endpoints,5163
rds_eco_metal,exceptions,13
rds_eco_metal,hold_slack_ns,0.004202
rds_eco_metal,max_delays_ns,0.64
rds_eco_metal,period_ns,0.64
rds_eco_metal,power_mw,334.785
rds_eco_metal,setup_slack_ns,0.009604
rds_eco_metal,synth_cells,75233
rds_eco_metal,timed_endpoints,78181
rds_eco_metal,wire_length_um,973587
