name,figure,value
bfer,bench_disposition_latency_cycles,9
bfer,bench_headers_mpps,700.28
bfer,bench_replica_interval_cycles,2
bfer,cell_area_um2,9130.99
bfer,core_area_um2,103085
bfer,die_area_um2,105897
bfer,excepted_endpoints,0
bfer,exceptions,2
bfer,hold_slack_ns,0.010852
bfer,period_ns,0.714
bfer,power_mw,133.16
bfer,setup_slack_ns,0.053588
bfer,synth_cells,35601
bfer,timed_endpoints,66367
bfer,wire_length_um,694664
bfer_1g5,bench_disposition_latency_cycles,9
bfer_1g5,bench_headers_mpps,750.75
bfer_1g5,bench_replica_interval_cycles,2
bfer_1g5,cell_area_um2,9130.99
bfer_1g5,core_area_um2,103085
bfer_1g5,die_area_um2,105897
bfer_1g5,excepted_endpoints,0
bfer_1g5,exceptions,2
bfer_1g5,hold_slack_ns,0.010852
bfer_1g5,period_ns,0.666
bfer_1g5,power_mw,142.593
bfer_1g5,setup_slack_ns,0.005588
bfer_1g5,synth_cells,35601
bfer_1g5,timed_endpoints,66367
bfer_1g5,wire_length_um,694664
bfer_1g5_eco,bench_disposition_latency_cycles,9
bfer_1g5_eco,bench_headers_mpps,750.75
bfer_1g5_eco,bench_replica_interval_cycles,2
bfer_1g5_eco,cell_area_um2,9132.59
bfer_1g5_eco,core_area_um2,103085
bfer_1g5_eco,die_area_um2,105897
bfer_1g5_eco,excepted_endpoints,0
bfer_1g5_eco,exceptions,2
bfer_1g5_eco,hold_slack_ns,0.010852
bfer_1g5_eco,period_ns,0.666
bfer_1g5_eco,power_mw,142.598
bfer_1g5_eco,setup_slack_ns,0.006007
bfer_1g5_eco,synth_cells,35815
bfer_1g5_eco,timed_endpoints,66371
bfer_1g5_eco,wire_length_um,695230
bfer_1g5_metal_eco,bench_disposition_latency_cycles,9
bfer_1g5_metal_eco,bench_headers_mpps,750.75
bfer_1g5_metal_eco,bench_replica_interval_cycles,2
bfer_1g5_metal_eco,cell_area_um2,9273.23
bfer_1g5_metal_eco,core_area_um2,103085
bfer_1g5_metal_eco,die_area_um2,105897
bfer_1g5_metal_eco,excepted_endpoints,0
bfer_1g5_metal_eco,exceptions,2
bfer_1g5_metal_eco,hold_slack_ns,0.010613
bfer_1g5_metal_eco,period_ns,0.666
bfer_1g5_metal_eco,power_mw,142.608
bfer_1g5_metal_eco,setup_slack_ns,0.008289
bfer_1g5_metal_eco,synth_cells,36636
bfer_1g5_metal_eco,timed_endpoints,66375
bfer_1g5_metal_eco,wire_length_um,696574
bfer_1g5_repair,bench_disposition_latency_cycles,10
bfer_1g5_repair,bench_headers_mpps,750.75
bfer_1g5_repair,bench_replica_interval_cycles,2
bfer_1g5_repair,cell_area_um2,9378.86
bfer_1g5_repair,core_area_um2,103085
bfer_1g5_repair,die_area_um2,105897
bfer_1g5_repair,excepted_endpoints,0
bfer_1g5_repair,exceptions,2
bfer_1g5_repair,hold_slack_ns,0.010808
bfer_1g5_repair,period_ns,0.666
bfer_1g5_repair,power_mw,143.789
bfer_1g5_repair,setup_slack_ns,0.000158
bfer_1g5_repair,synth_cells,37123
bfer_1g5_repair,timed_endpoints,67487
bfer_1g5_repair,wire_length_um,693637
bfer_1g5_spares,bench_disposition_latency_cycles,9
bfer_1g5_spares,bench_headers_mpps,750.75
bfer_1g5_spares,bench_replica_interval_cycles,2
bfer_1g5_spares,cell_area_um2,9273.23
bfer_1g5_spares,core_area_um2,103085
bfer_1g5_spares,die_area_um2,105897
bfer_1g5_spares,excepted_endpoints,0
bfer_1g5_spares,exceptions,2
bfer_1g5_spares,hold_slack_ns,0.010746
bfer_1g5_spares,period_ns,0.666
bfer_1g5_spares,power_mw,142.603
bfer_1g5_spares,setup_slack_ns,0.006001
bfer_1g5_spares,synth_cells,35815
bfer_1g5_spares,timed_endpoints,66371
bfer_1g5_spares,wire_length_um,695954
bfer_eco,bench_disposition_latency_cycles,9
bfer_eco,bench_headers_mpps,700.28
bfer_eco,bench_replica_interval_cycles,2
bfer_eco,cell_area_um2,9132.59
bfer_eco,core_area_um2,103085
bfer_eco,die_area_um2,105897
bfer_eco,excepted_endpoints,0
bfer_eco,exceptions,2
bfer_eco,hold_slack_ns,0.010852
bfer_eco,period_ns,0.714
bfer_eco,power_mw,133.165
bfer_eco,setup_slack_ns,0.054007
bfer_eco,synth_cells,35815
bfer_eco,timed_endpoints,66371
bfer_eco,wire_length_um,695230
bfer_metal_eco,bench_disposition_latency_cycles,9
bfer_metal_eco,bench_headers_mpps,700.28
bfer_metal_eco,bench_replica_interval_cycles,2
bfer_metal_eco,cell_area_um2,9273.23
bfer_metal_eco,core_area_um2,103085
bfer_metal_eco,die_area_um2,105897
bfer_metal_eco,excepted_endpoints,0
bfer_metal_eco,exceptions,2
bfer_metal_eco,hold_slack_ns,0.010613
bfer_metal_eco,period_ns,0.714
bfer_metal_eco,power_mw,133.175
bfer_metal_eco,setup_slack_ns,0.056289
bfer_metal_eco,synth_cells,36636
bfer_metal_eco,timed_endpoints,66375
bfer_metal_eco,wire_length_um,696574
bfer_repair,bench_disposition_latency_cycles,10
bfer_repair,bench_headers_mpps,700.28
bfer_repair,bench_replica_interval_cycles,2
bfer_repair,cell_area_um2,9378.86
bfer_repair,core_area_um2,103085
bfer_repair,die_area_um2,105897
bfer_repair,excepted_endpoints,0
bfer_repair,exceptions,2
bfer_repair,hold_slack_ns,0.010808
bfer_repair,period_ns,0.714
bfer_repair,power_mw,134.276
bfer_repair,setup_slack_ns,0.048158
bfer_repair,synth_cells,37123
bfer_repair,timed_endpoints,67487
bfer_repair,wire_length_um,693637
bfer_spares,bench_disposition_latency_cycles,9
bfer_spares,bench_headers_mpps,700.28
bfer_spares,bench_replica_interval_cycles,2
bfer_spares,cell_area_um2,9273.23
bfer_spares,core_area_um2,103085
bfer_spares,die_area_um2,105897
bfer_spares,excepted_endpoints,0
bfer_spares,exceptions,2
bfer_spares,hold_slack_ns,0.010746
bfer_spares,period_ns,0.714
bfer_spares,power_mw,133.17
bfer_spares,setup_slack_ns,0.054001
bfer_spares,synth_cells,35815
bfer_spares,timed_endpoints,66371
bfer_spares,wire_length_um,695954
