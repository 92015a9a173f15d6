name,figure,value
sbr_bank,bench_cycles_per_packet_1500b,49
sbr_bank,bench_cycles_per_packet_64b,4
sbr_bank,bench_latency_cycles,17
sbr_bank,bench_mbist_cycles,2659
sbr_bank,bench_same_bearer_cycles_per_packet,1
sbr_bank,cell_area_um2,5017.55
sbr_bank,core_area_um2,17322
sbr_bank,die_area_um2,17908.4
sbr_bank,excepted_endpoints,0
sbr_bank,exceptions,5
sbr_bank,hold_slack_ns,0.007424
sbr_bank,period_ns,1
sbr_bank,power_mw,51.8423
sbr_bank,setup_slack_ns,0.018192
sbr_bank,synth_cells,29470
sbr_bank,timed_endpoints,31411
sbr_bank,wire_length_um,238044
sbr_header,bench_cycles_per_packet_1500b,49
sbr_header,bench_cycles_per_packet_64b,4
sbr_header,bench_latency_cycles,17
sbr_header,bench_mbist_cycles,2659
sbr_header,bench_same_bearer_cycles_per_packet,1
sbr_header,cell_area_um2,7269.44
sbr_header,core_area_um2,19526.4
sbr_header,die_area_um2,20188.8
sbr_header,excepted_endpoints,0
sbr_header,exceptions,5
sbr_header,hold_slack_ns,0.005357
sbr_header,period_ns,1
sbr_header,power_mw,43.7014
sbr_header,setup_slack_ns,0.003289
sbr_header,synth_cells,32367
sbr_header,timed_endpoints,59738
sbr_header,wire_length_um,360156
sbr_router,bench_cycles_per_packet_1500b,49
sbr_router,bench_cycles_per_packet_64b,4
sbr_router,bench_latency_cycles,17
sbr_router,bench_mbist_cycles,2659
sbr_router,bench_same_bearer_cycles_per_packet,1
sbr_router,cell_area_um2,3905.87
sbr_router,core_area_um2,135352
sbr_router,die_area_um2,138642
sbr_router,excepted_endpoints,208
sbr_router,exceptions,11
sbr_router,hold_slack_ns,0.003949
sbr_router,max_delays_ns,1
sbr_router,period_ns,1
sbr_router,power_mw,265.455
sbr_router,setup_slack_ns,0.013698
sbr_router,synth_cells,21527
sbr_router,timed_endpoints,27891
sbr_router,wire_length_um,409134
