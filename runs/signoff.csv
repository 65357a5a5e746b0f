name,figure,value
pimc,bench_cycles_per_ksample,16000
pimc,bench_rx_latency_cycles,2
pimc,cell_area_um2,18942.4
pimc,core_area_um2,49999.9
pimc,die_area_um2,50990.5
pimc,excepted_endpoints,805
pimc,exceptions,8
pimc,hold_slack_ns,0.000958
pimc,max_delays_ns,1
pimc,period_ns,1
pimc,power_mw,98.413
pimc,setup_slack_ns,0.002343
pimc,synth_cells,113027
pimc,timed_endpoints,74876
pimc,wire_length_um,981354
