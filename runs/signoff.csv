name,figure,value
cae,bench_sweep_cycles,512
cae,bench_tx_latency_cycles,4
cae,cell_area_um2,12434.5
cae,core_area_um2,54671.8
cae,die_area_um2,54924.6
cae,excepted_endpoints,13411
cae,exceptions,12
cae,hold_slack_ns,0.008184
cae,max_delays_ns,18.3333
cae,period_ns,1.25
cae,power_mw,135.485
cae,setup_slack_ns,0.023528
cae,synth_cells,89088
cae,timed_endpoints,60607
cae,wire_length_um,631377
