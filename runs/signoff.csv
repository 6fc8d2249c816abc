name,figure,value
cobia_part,bench_latency_max_cycles,48
cobia_part,bench_latency_min_cycles,48
cobia_part,bench_port_mpps_min,151.81
cobia_part,cell_area_um2,5080.21
cobia_part,core_area_um2,24557.4
cobia_part,die_area_um2,25273.4
cobia_part,excepted_endpoints,0
cobia_part,exceptions,1
cobia_part,hold_slack_ns,0.000406
cobia_part,period_ns,0.941
cobia_part,power_mw,111.703
cobia_part,setup_slack_ns,0.006637
cobia_part,synth_cells,25372
cobia_part,timed_endpoints,23124
cobia_part,wire_length_um,335973
