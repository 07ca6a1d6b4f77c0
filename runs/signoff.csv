name,figure,value
moonstone_tl,bench_rx_cycles_per_packet_256,16.25
moonstone_tl,bench_rx_cycles_per_packet_short,1
moonstone_tl,bench_tx_cycles_per_packet_256,16.25
moonstone_tl,bench_tx_cycles_per_packet_short,1
moonstone_tl,cell_area_um2,15373.9
moonstone_tl,cell_power_mw,26.6564
moonstone_tl,core_area_um2,46021.8
moonstone_tl,die_area_um2,46961.2
moonstone_tl,excepted_endpoints,0
moonstone_tl,exceptions,3
moonstone_tl,hold_slack_ns,0.008318
moonstone_tl,period_ns,1
moonstone_tl,power_mw,115.018
moonstone_tl,setup_slack_ns,0.040677
moonstone_tl,synth_cells,76423
moonstone_tl,timed_endpoints,111894
moonstone_tl,wire_length_um,810440
