name,figure,value
fhc,bench_cycles,10580
fhc,bench_dl_mprbps,281.2
fhc,bench_ul_latency_cycles,20
fhc,bench_ul_mprbps,281.2
fhc,cell_area_um2,15419
fhc,core_area_um2,55833.4
fhc,die_area_um2,57923.8
fhc,excepted_endpoints,72
fhc,exceptions,14
fhc,hold_slack_ns,-0.112368
fhc,max_delays_ns,0.888889
fhc,period_ns,0.888889
fhc,power_mw,135.302
fhc,setup_slack_ns,-0.118858
fhc,synth_cells,76060
fhc,timed_endpoints,101653
fhc,wire_length_um,811833
