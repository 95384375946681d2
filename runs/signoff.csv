name,figure,value
santolina,bench_idle_end_ns,16917.2
santolina,bench_idle_start_ns,13917.2
santolina,bench_latency_cycles,6
santolina,bench_samples_per_cycle,2
santolina,bench_traffic_start_ns,2827.5
santolina,bench_update_cycles,8815
santolina,cell_area_um2,7564.38
santolina,core_area_um2,18960.1
santolina,die_area_um2,20193.2
santolina,excepted_endpoints,8
santolina,exceptions,5
santolina,hold_slack_ns,0.015002
santolina,max_delays_ns,0.5
santolina,period_ns,1
santolina,power_mw,27.1341
santolina,setup_slack_ns,0.146814
santolina,standard_cell_power_mw,14.3426
santolina,synth_cells,48638
santolina,timed_endpoints,26818
santolina,wire_length_um,260094
santolina_si,bench_idle_end_ns,16917.2
santolina_si,bench_idle_start_ns,13917.2
santolina_si,bench_latency_cycles,6
santolina_si,bench_samples_per_cycle,2
santolina_si,bench_traffic_start_ns,2827.5
santolina_si,bench_update_cycles,8815
santolina_si,cell_area_um2,7576.98
santolina_si,core_area_um2,18960.1
santolina_si,die_area_um2,20193.2
santolina_si,excepted_endpoints,8
santolina_si,exceptions,5
santolina_si,hold_slack_ns,0.015003
santolina_si,max_delays_ns,0.5
santolina_si,period_ns,1
santolina_si,power_mw,27.1088
santolina_si,setup_slack_ns,0.11601
santolina_si,standard_cell_power_mw,14.3172
santolina_si,synth_cells,48638
santolina_si,timed_endpoints,26818
santolina_si,wire_length_um,260114
