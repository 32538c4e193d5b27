name,figure,value
rsd_tile,bench_codewords_per_kcycle,1000
rsd_tile,bench_record_latency_max_cycles,14
rsd_tile,bench_record_latency_min_cycles,14
rsd_tile,bench_ring_latency_max_cycles,2
rsd_tile,bench_ring_latency_min_cycles,2
rsd_tile,cell_area_um2,4141.14
rsd_tile,core_area_um2,7220.95
rsd_tile,die_area_um2,7713.9
rsd_tile,excepted_endpoints,0
rsd_tile,exceptions,2
rsd_tile,hold_slack_ns,0.009289
rsd_tile,period_ns,0.889
rsd_tile,power_mw,13.4005
rsd_tile,setup_slack_ns,0.014963
rsd_tile,synth_cells,26515
rsd_tile,timed_endpoints,8828
rsd_tile,wire_length_um,144463
rsd_top,bench_codewords_per_kcycle,1000
rsd_top,bench_record_latency_max_cycles,14
rsd_top,bench_record_latency_min_cycles,14
rsd_top,bench_ring_latency_max_cycles,2
rsd_top,bench_ring_latency_min_cycles,2
rsd_top,cell_area_um2,8822.66
rsd_top,core_area_um2,111120
rsd_top,die_area_um2,111519
rsd_top,excepted_endpoints,0
rsd_top,exceptions,5
rsd_top,hold_slack_ns,0.005337
rsd_top,period_ns,0.889
rsd_top,power_mw,188.55
rsd_top,record_latency_spread,0
rsd_top,setup_slack_ns,0.000464
rsd_top,synth_cells,47597
rsd_top,timed_endpoints,41190
rsd_top,wire_length_um,760809
