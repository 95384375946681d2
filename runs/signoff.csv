name,figure,value
santolina,bench_idle_end_ns,16917.2
santolina,bench_idle_start_ns,13917.2
santolina,bench_latency_cycles,6
santolina,bench_samples_per_cycle,2
santolina,bench_traffic_start_ns,2827.5
santolina,bench_update_cycles,8815
santolina,cell_area_um2,7824.82
santolina,core_area_um2,18960.1
santolina,die_area_um2,20193.2
santolina,excepted_endpoints,8
santolina,exceptions,5
santolina,hold_slack_ns,0.015002
santolina,max_delays_ns,0.5
santolina,period_ns,1
santolina,power_mw,29.1857
santolina,setup_slack_ns,0.074292
santolina,synth_cells,48209
santolina,timed_endpoints,26814
santolina,wire_length_um,251431
