name,figure,value
ttr,bench_idle_end_ns,9890.4
ttr,bench_idle_start_ns,7690.4
ttr,bench_latency_cycles,21
ttr,bench_load_end_ns,7202.8
ttr,bench_load_start_ns,4172.2
ttr,bench_mpps,531.25
ttr,cell_area_um2,11171.2
ttr,core_area_um2,49064.7
ttr,die_area_um2,57127.8
ttr,excepted_endpoints,7608
ttr,exceptions,16
ttr,hold_slack_ns,0.005002
ttr,max_delays_ns,5.94118
ttr,period_ns,0.941176
ttr,power_mw,48.3192
ttr,setup_slack_ns,0.011598
ttr,synth_cells,61071
ttr,timed_endpoints,66006
ttr,wire_length_um,737060
