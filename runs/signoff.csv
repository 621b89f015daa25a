name,figure,value
cnla_port,bench_core_cycles_per_event,2
cnla_port,bench_deskew_counts,2
cnla_port,cell_area_um2,1914.85
cnla_port,core_area_um2,3299.51
cnla_port,die_area_um2,3552.39
cnla_port,excepted_endpoints,360
cnla_port,exceptions,15
cnla_port,hold_slack_ns,0.008654
cnla_port,max_delays_ns,1.35
cnla_port,period_ns,0.8889
cnla_port,power_mw,1.26792
cnla_port,setup_slack_ns,0.04623
cnla_port,synth_cells,7820
cnla_port,timed_endpoints,16539
cnla_port,wire_length_um,57660.8
cnla_port_service_tag,bench_core_cycles_per_event,2
cnla_port_service_tag,bench_deskew_counts,2
cnla_port_service_tag,cell_area_um2,1902.28
cnla_port_service_tag,core_area_um2,3299.51
cnla_port_service_tag,die_area_um2,3552.39
cnla_port_service_tag,excepted_endpoints,352
cnla_port_service_tag,exceptions,15
cnla_port_service_tag,hold_slack_ns,0.00865
cnla_port_service_tag,max_delays_ns,1.35
cnla_port_service_tag,period_ns,0.8889
cnla_port_service_tag,power_mw,1.29874
cnla_port_service_tag,setup_slack_ns,0.04323
cnla_port_service_tag,synth_cells,7688
cnla_port_service_tag,timed_endpoints,16148
cnla_port_service_tag,wire_length_um,52779.8
cnla_top,bench_core_cycles_per_event,2
cnla_top,bench_core_cycles_per_event_few_sets,2
cnla_top,bench_core_cycles_per_event_one_way,2.00025
cnla_top,bench_deskew_counts,2
cnla_top,cell_area_um2,7561.48
cnla_top,core_area_um2,83770.8
cnla_top,die_area_um2,85025.9
cnla_top,excepted_endpoints,456
cnla_top,exceptions,9
cnla_top,hold_slack_ns,0.009875
cnla_top,max_delays_ns,1.05
cnla_top,period_ns,0.8889
cnla_top,power_mw,63.1187
cnla_top,setup_slack_ns,0.011882
cnla_top,synth_cells,28880
cnla_top,timed_endpoints,49154
cnla_top,wire_length_um,861544
cnla_top_ir,bench_core_cycles_per_event,2
cnla_top_ir,bench_core_cycles_per_event_few_sets,2
cnla_top_ir,bench_core_cycles_per_event_one_way,2.00025
cnla_top_ir,bench_deskew_counts,2
cnla_top_ir,cell_area_um2,7561.48
cnla_top_ir,core_area_um2,83770.8
cnla_top_ir,die_area_um2,85025.9
cnla_top_ir,excepted_endpoints,456
cnla_top_ir,exceptions,9
cnla_top_ir,hold_slack_ns,0.009875
cnla_top_ir,max_delays_ns,1.05
cnla_top_ir,period_ns,0.8889
cnla_top_ir,power_mw,90.1187
cnla_top_ir,setup_slack_ns,0.011882
cnla_top_ir,synth_cells,28880
cnla_top_ir,timed_endpoints,49154
cnla_top_ir,wire_length_um,861544
cnla_top_service_tag,bench_core_cycles_per_event,2
cnla_top_service_tag,bench_core_cycles_per_event_few_sets,2
cnla_top_service_tag,bench_core_cycles_per_event_one_way,2.00025
cnla_top_service_tag,bench_deskew_counts,2
cnla_top_service_tag,cell_area_um2,7627.85
cnla_top_service_tag,core_area_um2,83770.8
cnla_top_service_tag,die_area_um2,85025.9
cnla_top_service_tag,excepted_endpoints,456
cnla_top_service_tag,exceptions,9
cnla_top_service_tag,hold_slack_ns,0.010035
cnla_top_service_tag,max_delays_ns,1.05
cnla_top_service_tag,period_ns,0.8889
cnla_top_service_tag,power_mw,93.9534
cnla_top_service_tag,setup_slack_ns,0.009937
cnla_top_service_tag,synth_cells,28904
cnla_top_service_tag,timed_endpoints,49065
cnla_top_service_tag,wire_length_um,828218
