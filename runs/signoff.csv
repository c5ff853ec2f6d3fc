name,figure,value
bfer,bench_disposition_latency_cycles,9
bfer,bench_headers_mpps,700.28
bfer,bench_replica_interval_cycles,2
bfer,cell_area_um2,9151.95
bfer,core_area_um2,103085
bfer,die_area_um2,105897
bfer,excepted_endpoints,0
bfer,exceptions,2
bfer,hold_slack_ns,0.010647
bfer,period_ns,0.714
bfer,power_mw,133.156
bfer,setup_slack_ns,0.019218
bfer,synth_cells,35979
bfer,timed_endpoints,66367
bfer,wire_length_um,680443
