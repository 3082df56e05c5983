name,figure,value
forth_fec,bench_retry_latency_cycles,4
forth_fec,bench_rx_gbps,265.1
forth_fec,bench_rx_latency_cycles,17
forth_fec,bench_tx_gbps,265.1
forth_fec,bench_tx_latency_cycles,6
forth_fec,cell_area_um2,9740.17
forth_fec,core_area_um2,65129
forth_fec,die_area_um2,69710.1
forth_fec,excepted_endpoints,600
forth_fec,exceptions,15
forth_fec,hold_slack_ns,0.001902
forth_fec,max_delays_ns,0.909
forth_fec,period_ns,0.909
forth_fec,power_mw,152.648
forth_fec,setup_slack_ns,0.004469
forth_fec,synth_cells,54389
forth_fec,timed_endpoints,39789
forth_fec,wire_length_um,1.06301e+06
