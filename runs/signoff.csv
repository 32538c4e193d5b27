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
