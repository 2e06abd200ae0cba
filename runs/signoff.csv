name,figure,value
lpm_lane,bench_conflict_free_latency_cycles,22
lpm_lane,bench_cycles,55601
lpm_lane,bench_lookups_per_cycle,4
lpm_lane,bench_workload_end_ns,52290.3
lpm_lane,bench_workload_start_ns,48670.1
lpm_lane,cell_area_um2,1113.81
lpm_lane,core_area_um2,20744.2
lpm_lane,die_area_um2,22128.9
lpm_lane,excepted_endpoints,0
lpm_lane,exceptions,2
lpm_lane,hold_slack_ns,0.008175
lpm_lane,period_ns,0.943
lpm_lane,power_mw,53.7682
lpm_lane,setup_slack_ns,0.061338
lpm_lane,synth_cells,4842
lpm_lane,timed_endpoints,7574
lpm_lane,wire_length_um,113973
lpm_leaf,cell_area_um2,2847.2
lpm_leaf,core_area_um2,26705.3
lpm_leaf,die_area_um2,28846.4
lpm_leaf,excepted_endpoints,0
lpm_leaf,exceptions,2
lpm_leaf,hold_slack_ns,0.0026
lpm_leaf,period_ns,0.943
lpm_leaf,setup_slack_ns,0.03553
lpm_leaf,synth_cells,16573
lpm_leaf,timed_endpoints,16054
lpm_leaf,wire_length_um,201168
