name,figure,value
cnla_port,bench_core_cycles_per_event,2.0002
cnla_port,bench_deskew_counts,2
cnla_port,cell_area_um2,1785.92
cnla_port,core_area_um2,3125.95
cnla_port,die_area_um2,3372.3
cnla_port,excepted_endpoints,352
cnla_port,exceptions,15
cnla_port,hold_slack_ns,0.004385
cnla_port,max_delays_ns,1.35
cnla_port,period_ns,0.8889
cnla_port,power_mw,1.18821
cnla_port,setup_slack_ns,0.137354
cnla_port,synth_cells,7666
cnla_port,timed_endpoints,16148
cnla_port,wire_length_um,50267.8
