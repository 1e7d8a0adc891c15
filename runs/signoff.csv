name,figure,value
fhc,bench_cycles,10580
fhc,bench_dl_mprbps,281.2
fhc,bench_ul_latency_cycles,20
fhc,bench_ul_mprbps,281.2
fhc,cell_area_um2,15723.6
fhc,core_area_um2,55833.4
fhc,die_area_um2,57923.8
fhc,excepted_endpoints,104
fhc,exceptions,16
fhc,hold_slack_ns,0.004757
fhc,max_delays_ns,5.88889
fhc,period_ns,0.888889
fhc,power_mw,139.405
fhc,setup_slack_ns,0.026474
fhc,synth_cells,74241
fhc,timed_endpoints,103830
fhc,wire_length_um,759012
