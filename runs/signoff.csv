name,figure,value
drx,bench_core_cycles_per_chip,12.5
drx,bench_loop_latency_cycles,18
drx,bench_rx_latency_ns,533.5
drx,cell_area_um2,1.73653e+06
drx,core_area_um2,4.75845e+06
drx,die_area_um2,4.85547e+06
drx,excepted_endpoints,372
drx,exceptions,17
drx,hold_slack_ns,0.060424
drx,max_delays_ns,5
drx,period_ns,7.2727
drx,power_mw,175.339
drx,setup_slack_ns,0.097145
drx,synth_cells,156414
drx,timed_endpoints,60500
drx,wire_length_um,4.48039e+06
