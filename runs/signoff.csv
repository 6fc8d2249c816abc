name,figure,value
cobia_part,bench_latency_max_cycles,48
cobia_part,bench_latency_min_cycles,48
cobia_part,bench_port_mpps_min,151.81
cobia_part,cell_area_um2,5123.82
cobia_part,core_area_um2,23519.3
cobia_part,die_area_um2,24186.5
cobia_part,excepted_endpoints,0
cobia_part,exceptions,1
cobia_part,hold_slack_ns,0.000051
cobia_part,period_ns,0.941
cobia_part,power_mw,111.84
cobia_part,setup_slack_ns,0.015305
cobia_part,synth_cells,25372
cobia_part,timed_endpoints,23124
cobia_part,wire_length_um,338963
