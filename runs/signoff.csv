name,figure,value
sav,bench_check_mpps,421.9
sav,bench_cycles,5179
sav,bench_passthru_latency,2
sav,bench_update_mops,14.06
sav,bench_verdict_latency,12
sav,cell_area_um2,9659.37
sav,core_area_um2,35805.7
sav,die_area_um2,37506.7
sav,excepted_endpoints,288
sav,exceptions,24
sav,hold_slack_ns,0.006315
sav,max_delays_ns,1.111
sav,period_ns,1.111
sav,power_mw,51.889
sav,setup_slack_ns,0.005312
sav,synth_cells,42954
sav,timed_endpoints,44854
sav,wire_length_um,722280
