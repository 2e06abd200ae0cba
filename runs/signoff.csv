name,figure,value
lpm_lane,bench_conflict_free_latency_cycles,22
lpm_lane,bench_cycles,58197
lpm_lane,bench_lookups_per_cycle,4
lpm_lane,bench_workload_end_ns,54738.3
lpm_lane,bench_workload_start_ns,51118.1
lpm_lane,cell_area_um2,1113.81
lpm_lane,core_area_um2,20744.2
lpm_lane,die_area_um2,22128.9
lpm_lane,excepted_endpoints,0
lpm_lane,exceptions,2
lpm_lane,hold_slack_ns,0.008191
lpm_lane,period_ns,0.943
lpm_lane,power_mw,53.9253
lpm_lane,setup_slack_ns,0.062794
lpm_lane,synth_cells,4842
lpm_lane,timed_endpoints,7574
lpm_lane,wire_length_um,114073
lpm_leaf,bench_conflict_free_latency_cycles,22
lpm_leaf,bench_cycles,58197
lpm_leaf,bench_lookups_per_cycle,4
lpm_leaf,bench_workload_end_ns,54738.3
lpm_leaf,bench_workload_start_ns,51118.1
lpm_leaf,cell_area_um2,2847.2
lpm_leaf,core_area_um2,26705.3
lpm_leaf,die_area_um2,28846.4
lpm_leaf,excepted_endpoints,0
lpm_leaf,exceptions,2
lpm_leaf,hold_slack_ns,0.003947
lpm_leaf,period_ns,0.943
lpm_leaf,power_mw,55.8691
lpm_leaf,setup_slack_ns,0.035662
lpm_leaf,synth_cells,16573
lpm_leaf,timed_endpoints,16054
lpm_leaf,wire_length_um,201267
sabzevar_lpm,bench_conflict_free_latency_cycles,22
sabzevar_lpm,bench_cycles,58197
sabzevar_lpm,bench_lookups_per_cycle,4
sabzevar_lpm,bench_workload_end_ns,54738.3
sabzevar_lpm,bench_workload_start_ns,51118.1
sabzevar_lpm,cell_area_um2,1927.18
sabzevar_lpm,core_area_um2,147198
sabzevar_lpm,die_area_um2,150625
sabzevar_lpm,excepted_endpoints,8
sabzevar_lpm,exceptions,4
sabzevar_lpm,hold_slack_ns,0.001158
sabzevar_lpm,max_delays_ns,0.943
sabzevar_lpm,period_ns,0.943
sabzevar_lpm,power_mw,276.702
sabzevar_lpm,setup_slack_ns,0.025117
sabzevar_lpm,synth_cells,8219
sabzevar_lpm,timed_endpoints,11106
sabzevar_lpm,wire_length_um,194433
