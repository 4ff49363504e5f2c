name,figure,value
babbitt_dpd,bench_update_cycles,32587
babbitt_dpd,cell_area_um2,7502.62
babbitt_dpd,core_area_um2,30350
babbitt_dpd,die_area_um2,31164
babbitt_dpd,excepted_endpoints,2122
babbitt_dpd,exceptions,16
babbitt_dpd,hold_slack_ns,0.008366
babbitt_dpd,max_delays_ns,1
babbitt_dpd,period_ns,1
babbitt_dpd,power_mw,58.8238
babbitt_dpd,setup_slack_ns,0.008448
babbitt_dpd,synth_cells,43660
babbitt_dpd,timed_endpoints,36611
babbitt_dpd,wire_length_um,245723
babbitt_dpd_1229mhz,bench_update_cycles,32587
babbitt_dpd_1229mhz,cell_area_um2,7793.26
babbitt_dpd_1229mhz,core_area_um2,30350
babbitt_dpd_1229mhz,die_area_um2,31164
babbitt_dpd_1229mhz,excepted_endpoints,2450
babbitt_dpd_1229mhz,exceptions,16
babbitt_dpd_1229mhz,hold_slack_ns,0.007986
babbitt_dpd_1229mhz,max_delays_ns,0.8138
babbitt_dpd_1229mhz,period_ns,0.8138
babbitt_dpd_1229mhz,power_mw,66.0014
babbitt_dpd_1229mhz,setup_slack_ns,0.002765
babbitt_dpd_1229mhz,synth_cells,46347
babbitt_dpd_1229mhz,timed_endpoints,37138
babbitt_dpd_1229mhz,wire_length_um,253144
babbitt_dpd_1229mhz_pivot,bench_update_cycles,32587
babbitt_dpd_1229mhz_pivot,cell_area_um2,7895.27
babbitt_dpd_1229mhz_pivot,core_area_um2,30350
babbitt_dpd_1229mhz_pivot,die_area_um2,31164
babbitt_dpd_1229mhz_pivot,excepted_endpoints,2454
babbitt_dpd_1229mhz_pivot,exceptions,16
babbitt_dpd_1229mhz_pivot,hold_slack_ns,0.011635
babbitt_dpd_1229mhz_pivot,max_delays_ns,0.8138
babbitt_dpd_1229mhz_pivot,period_ns,0.8138
babbitt_dpd_1229mhz_pivot,power_mw,66.3745
babbitt_dpd_1229mhz_pivot,setup_slack_ns,0.00617
babbitt_dpd_1229mhz_pivot,synth_cells,45259
babbitt_dpd_1229mhz_pivot,timed_endpoints,37140
babbitt_dpd_1229mhz_pivot,wire_length_um,261250
babbitt_dpd_compact,bench_update_cycles,32587
babbitt_dpd_compact,cell_area_um2,7633.37
babbitt_dpd_compact,core_area_um2,24213.1
babbitt_dpd_compact,die_area_um2,24927.7
babbitt_dpd_compact,excepted_endpoints,2464
babbitt_dpd_compact,exceptions,16
babbitt_dpd_compact,hold_slack_ns,0.012778
babbitt_dpd_compact,max_delays_ns,1
babbitt_dpd_compact,period_ns,1
babbitt_dpd_compact,power_mw,45.9627
babbitt_dpd_compact,setup_slack_ns,0.010713
babbitt_dpd_compact,synth_cells,44365
babbitt_dpd_compact,timed_endpoints,37163
babbitt_dpd_compact,wire_length_um,251235
babbitt_dpd_eco1,bench_update_cycles,32587
babbitt_dpd_eco1,cell_area_um2,7578.2
babbitt_dpd_eco1,core_area_um2,30350
babbitt_dpd_eco1,die_area_um2,31164
babbitt_dpd_eco1,excepted_endpoints,2452
babbitt_dpd_eco1,exceptions,16
babbitt_dpd_eco1,hold_slack_ns,0.008585
babbitt_dpd_eco1,max_delays_ns,1
babbitt_dpd_eco1,period_ns,1
babbitt_dpd_eco1,power_mw,58.0798
babbitt_dpd_eco1,setup_slack_ns,0.008448
babbitt_dpd_eco1,synth_cells,44028
babbitt_dpd_eco1,timed_endpoints,37139
babbitt_dpd_eco1,wire_length_um,251210
babbitt_dpd_eco2,bench_update_cycles,32587
babbitt_dpd_eco2,cell_area_um2,7624.64
babbitt_dpd_eco2,core_area_um2,30350
babbitt_dpd_eco2,die_area_um2,31164
babbitt_dpd_eco2,excepted_endpoints,2462
babbitt_dpd_eco2,exceptions,16
babbitt_dpd_eco2,hold_slack_ns,0.0094
babbitt_dpd_eco2,max_delays_ns,1
babbitt_dpd_eco2,period_ns,1
babbitt_dpd_eco2,power_mw,45.586
babbitt_dpd_eco2,setup_slack_ns,0.009442
babbitt_dpd_eco2,synth_cells,44365
babbitt_dpd_eco2,timed_endpoints,37162
babbitt_dpd_eco2,wire_length_um,252312
babbitt_dpd_eco3,bench_update_cycles,32587
babbitt_dpd_eco3,cell_area_um2,7555.18
babbitt_dpd_eco3,core_area_um2,24213.1
babbitt_dpd_eco3,die_area_um2,24927.7
babbitt_dpd_eco3,excepted_endpoints,2466
babbitt_dpd_eco3,exceptions,16
babbitt_dpd_eco3,hold_slack_ns,0.008957
babbitt_dpd_eco3,max_delays_ns,1
babbitt_dpd_eco3,period_ns,1
babbitt_dpd_eco3,power_mw,42.7972
babbitt_dpd_eco3,setup_slack_ns,0.007942
babbitt_dpd_eco3,synth_cells,44144
babbitt_dpd_eco3,timed_endpoints,37101
babbitt_dpd_eco3,wire_length_um,253468
babbitt_dpd_eco4,bench_update_cycles,32587
babbitt_dpd_eco4,cell_area_um2,7624.64
babbitt_dpd_eco4,core_area_um2,30350
babbitt_dpd_eco4,die_area_um2,31164
babbitt_dpd_eco4,excepted_endpoints,2462
babbitt_dpd_eco4,exceptions,16
babbitt_dpd_eco4,hold_slack_ns,0.0094
babbitt_dpd_eco4,max_delays_ns,1
babbitt_dpd_eco4,period_ns,1
babbitt_dpd_eco4,power_mw,45.5869
babbitt_dpd_eco4,setup_slack_ns,0.009442
babbitt_dpd_eco4,synth_cells,43736
babbitt_dpd_eco4,timed_endpoints,37162
babbitt_dpd_eco4,wire_length_um,253217
babbitt_dpd_lp,bench_update_cycles,32587
babbitt_dpd_lp,cell_area_um2,7624.64
babbitt_dpd_lp,core_area_um2,30350
babbitt_dpd_lp,die_area_um2,31164
babbitt_dpd_lp,excepted_endpoints,2452
babbitt_dpd_lp,exceptions,16
babbitt_dpd_lp,hold_slack_ns,0.009427
babbitt_dpd_lp,max_delays_ns,1
babbitt_dpd_lp,period_ns,1
babbitt_dpd_lp,power_mw,45.5868
babbitt_dpd_lp,setup_slack_ns,0.009442
babbitt_dpd_lp,synth_cells,44368
babbitt_dpd_lp,timed_endpoints,37146
babbitt_dpd_lp,wire_length_um,251495
babbitt_dpd_wide,bench_update_cycles,32587
babbitt_dpd_wide,cell_area_um2,7697.29
babbitt_dpd_wide,core_area_um2,24213.1
babbitt_dpd_wide,die_area_um2,24927.7
babbitt_dpd_wide,excepted_endpoints,2466
babbitt_dpd_wide,exceptions,16
babbitt_dpd_wide,hold_slack_ns,0.008535
babbitt_dpd_wide,max_delays_ns,1
babbitt_dpd_wide,period_ns,1
babbitt_dpd_wide,power_mw,43.1568
babbitt_dpd_wide,setup_slack_ns,0.00993
babbitt_dpd_wide,synth_cells,44167
babbitt_dpd_wide,timed_endpoints,37101
babbitt_dpd_wide,wire_length_um,257262
babbitt_dpd_wide_cts,bench_update_cycles,32587
babbitt_dpd_wide_cts,cell_area_um2,7555.18
babbitt_dpd_wide_cts,core_area_um2,24213.1
babbitt_dpd_wide_cts,die_area_um2,24927.7
babbitt_dpd_wide_cts,excepted_endpoints,2466
babbitt_dpd_wide_cts,exceptions,16
babbitt_dpd_wide_cts,hold_slack_ns,0.008957
babbitt_dpd_wide_cts,max_delays_ns,1
babbitt_dpd_wide_cts,period_ns,1
babbitt_dpd_wide_cts,power_mw,42.7965
babbitt_dpd_wide_cts,setup_slack_ns,0.007942
babbitt_dpd_wide_cts,synth_cells,44167
babbitt_dpd_wide_cts,timed_endpoints,37101
babbitt_dpd_wide_cts,wire_length_um,252799
