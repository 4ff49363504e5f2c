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
