name,figure,value
sav,bench_check_mpps,421.9
sav,bench_cycles,5179
sav,bench_passthru_latency,2
sav,bench_update_mops,14.06
sav,bench_verdict_latency,12
sav,cell_area_um2,8738.83
sav,core_area_um2,35805.7
sav,die_area_um2,37506.7
sav,excepted_endpoints,288
sav,exceptions,24
sav,hold_slack_ns,0.007324
sav,max_delays_ns,1.111
sav,period_ns,1.111
sav,power_mw,51.7723
sav,setup_slack_ns,0.00724
sav,synth_cells,42954
sav,timed_endpoints,45012
sav,wire_length_um,722623
sav_unpoliced,bench_check_mpps,421.9
sav_unpoliced,bench_cycles,5179
sav_unpoliced,bench_passthru_latency,2
sav_unpoliced,bench_update_mops,14.06
sav_unpoliced,bench_verdict_latency,12
sav_unpoliced,cell_area_um2,8741.93
sav_unpoliced,core_area_um2,35805.7
sav_unpoliced,die_area_um2,37506.7
sav_unpoliced,excepted_endpoints,288
sav_unpoliced,exceptions,24
sav_unpoliced,hold_slack_ns,0.007324
sav_unpoliced,max_delays_ns,1.111
sav_unpoliced,period_ns,1.111
sav_unpoliced,power_mw,51.7771
sav_unpoliced,setup_slack_ns,0.007374
sav_unpoliced,synth_cells,43104
sav_unpoliced,timed_endpoints,45012
sav_unpoliced,wire_length_um,723473
