name,figure,value
flow_stage,bench_flow_interval_cycles,5
flow_stage,bench_idle_latency_cycles,10
flow_stage,bench_vectors_per_cycle,1
flow_stage,cell_area_um2,8023.87
flow_stage,core_area_um2,27468
flow_stage,die_area_um2,28946.5
flow_stage,excepted_endpoints,356
flow_stage,exceptions,14
flow_stage,hold_slack_ns,0.005445
flow_stage,max_delays_ns,1.176
flow_stage,period_ns,1.176
flow_stage,power_mw,139.286
flow_stage,setup_slack_ns,0.109087
flow_stage,synth_cells,45681
flow_stage,timed_endpoints,44840
flow_stage,wire_length_um,553189
