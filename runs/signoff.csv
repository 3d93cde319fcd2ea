name,figure,value
cae,bench_sweep_cycles,512
cae,bench_tx_latency_cycles,4
cae,cell_area_um2,12105.1
cae,core_area_um2,54671.8
cae,die_area_um2,54924.6
cae,excepted_endpoints,13093
cae,exceptions,12
cae,hold_slack_ns,0.003127
cae,max_delays_ns,18.3333
cae,period_ns,1.25
cae,power_mw,132.93
cae,setup_slack_ns,0.042864
cae,synth_cells,86850
cae,timed_endpoints,58993
cae,wire_length_um,627639
