name,figure,value
flow_stage,bench_flow_interval_cycles,5
flow_stage,bench_idle_latency_cycles,10
flow_stage,bench_vectors_per_cycle,1
flow_stage,cell_area_um2,8145.28
flow_stage,core_area_um2,27504.8
flow_stage,die_area_um2,28984.5
flow_stage,energy_per_cycle_pj,110.214
flow_stage,excepted_endpoints,356
flow_stage,exceptions,14
flow_stage,hold_slack_ns,0.006036
flow_stage,max_delays_ns,1.111
flow_stage,period_ns,1.111
flow_stage,power_mw,99.2026
flow_stage,setup_slack_ns,0.100262
flow_stage,synth_cells,46281
flow_stage,timed_endpoints,45202
flow_stage,wire_length_um,543956
flow_stage_eco,bench_flow_interval_cycles,5
flow_stage_eco,bench_idle_latency_cycles,10
flow_stage_eco,bench_vectors_per_cycle,1
flow_stage_eco,cell_area_um2,8180.94
flow_stage_eco,core_area_um2,27504.8
flow_stage_eco,die_area_um2,28984.5
flow_stage_eco,energy_per_cycle_pj,110.233
flow_stage_eco,excepted_endpoints,356
flow_stage_eco,exceptions,14
flow_stage_eco,hold_slack_ns,0.006036
flow_stage_eco,max_delays_ns,1.111
flow_stage_eco,period_ns,1.111
flow_stage_eco,power_mw,99.2198
flow_stage_eco,setup_slack_ns,0.082307
flow_stage_eco,synth_cells,46908
flow_stage_eco,timed_endpoints,45202
flow_stage_eco,wire_length_um,550259
