name,figure,value
drx,bench_core_cycles_per_chip,12.5
drx,bench_loop_latency_cycles,16
drx,bench_rx_latency_ns,511.7
drx,cell_area_um2,1.83169e+06
drx,core_area_um2,4.62121e+06
drx,die_area_um2,4.71684e+06
drx,excepted_endpoints,372
drx,exceptions,17
drx,hold_slack_ns,-0.126924
drx,max_delays_ns,5
drx,period_ns,7.2727
drx,power_mw,173.309
drx,setup_slack_ns,-1.53961
drx,synth_cells,155776
drx,timed_endpoints,57245
drx,wire_length_um,5.45986e+06
