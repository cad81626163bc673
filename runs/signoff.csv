name,figure,value
sav,bench_check_mpps,421.9
sav,bench_cycles,5179
sav,bench_passthru_latency,2
sav,bench_update_mops,14.06
sav,bench_verdict_latency,12
sav,cell_area_um2,8738.65
sav,core_area_um2,35805.7
sav,die_area_um2,37506.7
sav,excepted_endpoints,288
sav,exceptions,24
sav,hold_slack_ns,0.007574
sav,max_delays_ns,1.111
sav,period_ns,1.111
sav,power_mw,51.7698
sav,setup_slack_ns,0.002338
sav,synth_cells,42954
sav,timed_endpoints,45012
sav,wire_length_um,722618
