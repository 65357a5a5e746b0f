name,figure,value
pimc,bench_cycles_per_ksample,16000
pimc,bench_rx_latency_cycles,2
pimc,cell_area_um2,18964.3
pimc,core_area_um2,49999.9
pimc,die_area_um2,50990.5
pimc,excepted_endpoints,805
pimc,exceptions,8
pimc,hold_slack_ns,4.2e-05
pimc,max_delays_ns,1
pimc,period_ns,1
pimc,power_mw,97.0168
pimc,setup_slack_ns,0.002802
pimc,synth_cells,113316
pimc,timed_endpoints,74840
pimc,wire_length_um,976178
