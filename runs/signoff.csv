name,figure,value
rpc_port,bench_latency_max_cycles,8
rpc_port,bench_sustained_interval_cycles,3
rpc_port,cell_area_um2,3005.2
rpc_port,core_area_um2,10945.5
rpc_port,die_area_um2,11430.7
rpc_port,excepted_endpoints,0
rpc_port,exceptions,2
rpc_port,hold_slack_ns,0.006544
rpc_port,period_ns,0.943
rpc_port,power_mw,38.3029
rpc_port,setup_slack_ns,0.004572
rpc_port,synth_cells,16140
rpc_port,timed_endpoints,16354
rpc_port,wire_length_um,217856
rpc_port_eco,bench_latency_max_cycles,8
rpc_port_eco,bench_sustained_interval_cycles,3
rpc_port_eco,cell_area_um2,3005.74
rpc_port_eco,core_area_um2,10945.5
rpc_port_eco,die_area_um2,11430.7
rpc_port_eco,excepted_endpoints,0
rpc_port_eco,exceptions,2
rpc_port_eco,hold_slack_ns,0.006544
rpc_port_eco,period_ns,0.943
rpc_port_eco,power_mw,38.3039
rpc_port_eco,setup_slack_ns,0.004569
rpc_port_eco,synth_cells,16188
rpc_port_eco,timed_endpoints,16354
rpc_port_eco,wire_length_um,217965
rpc_top,bench_latency_max_cycles,8
rpc_top,bench_sustained_interval_cycles,3
rpc_top,cell_area_um2,6106.29
rpc_top,core_area_um2,77138.5
rpc_top,die_area_um2,77371.5
rpc_top,excepted_endpoints,0
rpc_top,exceptions,2
rpc_top,hold_slack_ns,0.007611
rpc_top,period_ns,0.943
rpc_top,power_mw,201.028
rpc_top,setup_slack_ns,0.025179
rpc_top,synth_cells,37069
rpc_top,timed_endpoints,28184
rpc_top,wire_length_um,631793
rpc_top_b,bench_latency_max_cycles,8
rpc_top_b,bench_sustained_interval_cycles,3
rpc_top_b,cell_area_um2,6167.37
rpc_top_b,core_area_um2,72505.5
rpc_top_b,die_area_um2,72728.9
rpc_top_b,excepted_endpoints,0
rpc_top_b,exceptions,2
rpc_top_b,hold_slack_ns,0.007567
rpc_top_b,period_ns,0.943
rpc_top_b,power_mw,201.041
rpc_top_b,setup_slack_ns,0.025221
rpc_top_b,synth_cells,37069
rpc_top_b,timed_endpoints,28184
rpc_top_b,wire_length_um,692023
rpc_top_b_eco,bench_latency_max_cycles,8
rpc_top_b_eco,bench_sustained_interval_cycles,3
rpc_top_b_eco,cell_area_um2,6167.37
rpc_top_b_eco,core_area_um2,72505.5
rpc_top_b_eco,die_area_um2,72728.9
rpc_top_b_eco,excepted_endpoints,0
rpc_top_b_eco,exceptions,2
rpc_top_b_eco,hold_slack_ns,0.007567
rpc_top_b_eco,period_ns,0.943
rpc_top_b_eco,power_mw,201.044
rpc_top_b_eco,setup_slack_ns,0.025221
rpc_top_b_eco,synth_cells,37069
rpc_top_b_eco,timed_endpoints,28184
rpc_top_b_eco,wire_length_um,692023
rpc_top_eco,bench_latency_max_cycles,8
rpc_top_eco,bench_sustained_interval_cycles,3
rpc_top_eco,cell_area_um2,6106.29
rpc_top_eco,core_area_um2,77138.5
rpc_top_eco,die_area_um2,77371.5
rpc_top_eco,excepted_endpoints,0
rpc_top_eco,exceptions,2
rpc_top_eco,hold_slack_ns,0.007611
rpc_top_eco,period_ns,0.943
rpc_top_eco,power_mw,201.032
rpc_top_eco,setup_slack_ns,0.025179
rpc_top_eco,synth_cells,37069
rpc_top_eco,timed_endpoints,28184
rpc_top_eco,wire_length_um,631793
