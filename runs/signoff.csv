name,figure,value
sav,bench_verdicts_per_kcycle,595
sav,bench_window_end_ns,17542
sav,bench_window_start_ns,13542
sav,cell_area_um2,11196.1
sav,core_area_um2,120895
sav,die_area_um2,122411
sav,excepted_endpoints,348
sav,exceptions,22
sav,hold_slack_ns,0.008809
sav,max_delays_ns,1
sav,period_ns,1
sav,power_mw,132.358
sav,setup_slack_ns,0.025397
sav,synth_cells,56839
sav,timed_endpoints,61762
sav,wire_length_um,1.29285e+06
