name,figure,value
toe,bench_burst_read_mbytes_per_s,928
toe,bench_cycles,33979
toe,bench_first_beat_cycles,7
toe,bench_header_interval_cycles,2
toe,bench_rx_mbytes_per_s,1096
toe,bench_single_flow_mbytes_per_s,197
toe,bench_tx_mbytes_per_s,1041
toe,cell_area_um2,883471
toe,core_area_um2,2.83407e+06
toe,die_area_um2,2.91406e+06
toe,excepted_endpoints,14928
toe,exceptions,10
toe,hold_slack_ns,0.046614
toe,max_delays_ns,47.299
toe,period_ns,7.299
toe,power_mw,52.5756
toe,setup_slack_ns,0.194457
toe,synth_cells,49492
toe,timed_endpoints,45860
toe,wire_length_um,3.40233e+06
