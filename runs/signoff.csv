name,figure,value
pimc,bench_cycles_per_ksample,16000
pimc,bench_rx_latency_cycles,2
pimc,cell_area_um2,18680.1
pimc,core_area_um2,49999.9
pimc,die_area_um2,50990.5
pimc,excepted_endpoints,804
pimc,exceptions,7
pimc,hold_slack_ns,0.001572
pimc,max_delays_ns,1
pimc,period_ns,1
pimc,power_mw,97.6164
pimc,setup_slack_ns,0.002255
pimc,synth_cells,112449
pimc,timed_endpoints,74796
pimc,wire_length_um,1.01391e+06
