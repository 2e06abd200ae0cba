name,figure,value
lpm_lane-base,bench_conflict_free_latency_cycles,22
lpm_lane-base,bench_cycles,58197
lpm_lane-base,bench_lookups_per_cycle,4
lpm_lane-base,bench_workload_end_ns,54738.3
lpm_lane-base,bench_workload_start_ns,51118.1
lpm_lane-base,cell_area_um2,1113.81
lpm_lane-base,core_area_um2,20744.2
lpm_lane-base,die_area_um2,22128.9
lpm_lane-base,excepted_endpoints,0
lpm_lane-base,exceptions,2
lpm_lane-base,hold_slack_ns,0.008191
lpm_lane-base,period_ns,0.943
lpm_lane-base,power_mw,53.9253
lpm_lane-base,setup_slack_ns,0.062794
lpm_lane-base,synth_cells,4842
lpm_lane-base,timed_endpoints,7574
lpm_lane-base,wire_length_um,114073
lpm_lane-north,bench_conflict_free_latency_cycles,22
lpm_lane-north,bench_cycles,58197
lpm_lane-north,bench_lookups_per_cycle,4
lpm_lane-north,bench_workload_end_ns,54738.3
lpm_lane-north,bench_workload_start_ns,51118.1
lpm_lane-north,cell_area_um2,1107.56
lpm_lane-north,core_area_um2,19371
lpm_lane-north,die_area_um2,20735.6
lpm_lane-north,excepted_endpoints,0
lpm_lane-north,exceptions,2
lpm_lane-north,hold_slack_ns,0.006234
lpm_lane-north,period_ns,0.943
lpm_lane-north,power_mw,53.852
lpm_lane-north,setup_slack_ns,0.057149
lpm_lane-north,synth_cells,4842
lpm_lane-north,timed_endpoints,7574
lpm_lane-north,wire_length_um,119806
lpm_lane_r13-base,bench_conflict_free_latency_cycles,22
lpm_lane_r13-base,bench_cycles,58197
lpm_lane_r13-base,bench_lookups_per_cycle,4
lpm_lane_r13-base,bench_workload_end_ns,54738.3
lpm_lane_r13-base,bench_workload_start_ns,51118.1
lpm_lane_r13-base,cell_area_um2,1147.21
lpm_lane_r13-base,core_area_um2,20744.2
lpm_lane_r13-base,die_area_um2,22128.9
lpm_lane_r13-base,excepted_endpoints,0
lpm_lane_r13-base,exceptions,2
lpm_lane_r13-base,hold_slack_ns,0.008191
lpm_lane_r13-base,period_ns,0.943
lpm_lane_r13-base,power_mw,53.9987
lpm_lane_r13-base,setup_slack_ns,0.061128
lpm_lane_r13-base,synth_cells,4842
lpm_lane_r13-base,timed_endpoints,7574
lpm_lane_r13-base,wire_length_um,114596
lpm_lane_r13-north,bench_conflict_free_latency_cycles,22
lpm_lane_r13-north,bench_cycles,58197
lpm_lane_r13-north,bench_lookups_per_cycle,4
lpm_lane_r13-north,bench_workload_end_ns,54738.3
lpm_lane_r13-north,bench_workload_start_ns,51118.1
lpm_lane_r13-north,cell_area_um2,1140.86
lpm_lane_r13-north,core_area_um2,19371
lpm_lane_r13-north,die_area_um2,20735.6
lpm_lane_r13-north,excepted_endpoints,0
lpm_lane_r13-north,exceptions,2
lpm_lane_r13-north,hold_slack_ns,0.007297
lpm_lane_r13-north,period_ns,0.943
lpm_lane_r13-north,power_mw,53.927
lpm_lane_r13-north,setup_slack_ns,0.056891
lpm_lane_r13-north,synth_cells,4842
lpm_lane_r13-north,timed_endpoints,7574
lpm_lane_r13-north,wire_length_um,120255
lpm_lane_r15-base,bench_conflict_free_latency_cycles,22
lpm_lane_r15-base,bench_cycles,58197
lpm_lane_r15-base,bench_lookups_per_cycle,4
lpm_lane_r15-base,bench_workload_end_ns,54738.3
lpm_lane_r15-base,bench_workload_start_ns,51118.1
lpm_lane_r15-base,cell_area_um2,1044.7
lpm_lane_r15-base,core_area_um2,20744.2
lpm_lane_r15-base,die_area_um2,22128.9
lpm_lane_r15-base,excepted_endpoints,0
lpm_lane_r15-base,exceptions,2
lpm_lane_r15-base,hold_slack_ns,0.005849
lpm_lane_r15-base,period_ns,0.943
lpm_lane_r15-base,power_mw,53.9149
lpm_lane_r15-base,setup_slack_ns,0.060121
lpm_lane_r15-base,synth_cells,4842
lpm_lane_r15-base,timed_endpoints,7574
lpm_lane_r15-base,wire_length_um,105938
lpm_lane_r15-north,bench_conflict_free_latency_cycles,22
lpm_lane_r15-north,bench_cycles,58197
lpm_lane_r15-north,bench_lookups_per_cycle,4
lpm_lane_r15-north,bench_workload_end_ns,54738.3
lpm_lane_r15-north,bench_workload_start_ns,51118.1
lpm_lane_r15-north,cell_area_um2,1044.8
lpm_lane_r15-north,core_area_um2,19371
lpm_lane_r15-north,die_area_um2,20735.6
lpm_lane_r15-north,excepted_endpoints,0
lpm_lane_r15-north,exceptions,2
lpm_lane_r15-north,hold_slack_ns,0.00571
lpm_lane_r15-north,period_ns,0.943
lpm_lane_r15-north,power_mw,53.8523
lpm_lane_r15-north,setup_slack_ns,0.057844
lpm_lane_r15-north,synth_cells,4842
lpm_lane_r15-north,timed_endpoints,7574
lpm_lane_r15-north,wire_length_um,111629
lpm_leaf-base,bench_conflict_free_latency_cycles,22
lpm_leaf-base,bench_cycles,58197
lpm_leaf-base,bench_lookups_per_cycle,4
lpm_leaf-base,bench_workload_end_ns,54738.3
lpm_leaf-base,bench_workload_start_ns,51118.1
lpm_leaf-base,cell_area_um2,2847.2
lpm_leaf-base,core_area_um2,26705.3
lpm_leaf-base,die_area_um2,28846.4
lpm_leaf-base,excepted_endpoints,0
lpm_leaf-base,exceptions,2
lpm_leaf-base,hold_slack_ns,0.003947
lpm_leaf-base,period_ns,0.943
lpm_leaf-base,power_mw,55.8691
lpm_leaf-base,setup_slack_ns,0.035662
lpm_leaf-base,synth_cells,16573
lpm_leaf-base,timed_endpoints,16054
lpm_leaf-base,wire_length_um,201267
lpm_leaf-north,bench_conflict_free_latency_cycles,22
lpm_leaf-north,bench_cycles,58197
lpm_leaf-north,bench_lookups_per_cycle,4
lpm_leaf-north,bench_workload_end_ns,54738.3
lpm_leaf-north,bench_workload_start_ns,51118.1
lpm_leaf-north,cell_area_um2,2820.19
lpm_leaf-north,core_area_um2,24869.9
lpm_leaf-north,die_area_um2,26837.8
lpm_leaf-north,excepted_endpoints,0
lpm_leaf-north,exceptions,2
lpm_leaf-north,hold_slack_ns,0.007619
lpm_leaf-north,period_ns,0.943
lpm_leaf-north,power_mw,55.8747
lpm_leaf-north,setup_slack_ns,0.036232
lpm_leaf-north,synth_cells,16573
lpm_leaf-north,timed_endpoints,16054
lpm_leaf-north,wire_length_um,201077
lpm_leaf_r13-base,bench_conflict_free_latency_cycles,22
lpm_leaf_r13-base,bench_cycles,58197
lpm_leaf_r13-base,bench_lookups_per_cycle,4
lpm_leaf_r13-base,bench_workload_end_ns,54738.3
lpm_leaf_r13-base,bench_workload_start_ns,51118.1
lpm_leaf_r13-base,cell_area_um2,2939.37
lpm_leaf_r13-base,core_area_um2,26705.3
lpm_leaf_r13-base,die_area_um2,28846.4
lpm_leaf_r13-base,excepted_endpoints,0
lpm_leaf_r13-base,exceptions,2
lpm_leaf_r13-base,hold_slack_ns,0.00411
lpm_leaf_r13-base,period_ns,0.943
lpm_leaf_r13-base,power_mw,56.1094
lpm_leaf_r13-base,setup_slack_ns,0.035917
lpm_leaf_r13-base,synth_cells,16573
lpm_leaf_r13-base,timed_endpoints,16054
lpm_leaf_r13-base,wire_length_um,204007
lpm_leaf_r13-north,bench_conflict_free_latency_cycles,22
lpm_leaf_r13-north,bench_cycles,58197
lpm_leaf_r13-north,bench_lookups_per_cycle,4
lpm_leaf_r13-north,bench_workload_end_ns,54738.3
lpm_leaf_r13-north,bench_workload_start_ns,51118.1
lpm_leaf_r13-north,cell_area_um2,2912.98
lpm_leaf_r13-north,core_area_um2,24869.9
lpm_leaf_r13-north,die_area_um2,26837.8
lpm_leaf_r13-north,excepted_endpoints,0
lpm_leaf_r13-north,exceptions,2
lpm_leaf_r13-north,hold_slack_ns,0.007747
lpm_leaf_r13-north,period_ns,0.943
lpm_leaf_r13-north,power_mw,56.1301
lpm_leaf_r13-north,setup_slack_ns,0.035385
lpm_leaf_r13-north,synth_cells,16573
lpm_leaf_r13-north,timed_endpoints,16054
lpm_leaf_r13-north,wire_length_um,203779
lpm_leaf_r15-base,bench_conflict_free_latency_cycles,22
lpm_leaf_r15-base,bench_cycles,58197
lpm_leaf_r15-base,bench_lookups_per_cycle,4
lpm_leaf_r15-base,bench_workload_end_ns,54738.3
lpm_leaf_r15-base,bench_workload_start_ns,51118.1
lpm_leaf_r15-base,cell_area_um2,2873.79
lpm_leaf_r15-base,core_area_um2,26705.3
lpm_leaf_r15-base,die_area_um2,28846.4
lpm_leaf_r15-base,excepted_endpoints,0
lpm_leaf_r15-base,exceptions,2
lpm_leaf_r15-base,hold_slack_ns,0.005352
lpm_leaf_r15-base,period_ns,0.943
lpm_leaf_r15-base,power_mw,56.0242
lpm_leaf_r15-base,setup_slack_ns,0.03416
lpm_leaf_r15-base,synth_cells,16573
lpm_leaf_r15-base,timed_endpoints,16054
lpm_leaf_r15-base,wire_length_um,203558
lpm_leaf_r15-north,bench_conflict_free_latency_cycles,22
lpm_leaf_r15-north,bench_cycles,58197
lpm_leaf_r15-north,bench_lookups_per_cycle,4
lpm_leaf_r15-north,bench_workload_end_ns,54738.3
lpm_leaf_r15-north,bench_workload_start_ns,51118.1
lpm_leaf_r15-north,cell_area_um2,2849.24
lpm_leaf_r15-north,core_area_um2,24869.9
lpm_leaf_r15-north,die_area_um2,26837.8
lpm_leaf_r15-north,excepted_endpoints,0
lpm_leaf_r15-north,exceptions,2
lpm_leaf_r15-north,hold_slack_ns,0.005599
lpm_leaf_r15-north,period_ns,0.943
lpm_leaf_r15-north,power_mw,56.0311
lpm_leaf_r15-north,setup_slack_ns,0.035812
lpm_leaf_r15-north,synth_cells,16573
lpm_leaf_r15-north,timed_endpoints,16054
lpm_leaf_r15-north,wire_length_um,201975
lpm_leaf_r15_gates_all-base,bench_conflict_free_latency_cycles,22
lpm_leaf_r15_gates_all-base,bench_cycles,58197
lpm_leaf_r15_gates_all-base,bench_lookups_per_cycle,4
lpm_leaf_r15_gates_all-base,bench_workload_end_ns,54738.3
lpm_leaf_r15_gates_all-base,bench_workload_start_ns,51118.1
lpm_leaf_r15_gates_all-base,cell_area_um2,2672.76
lpm_leaf_r15_gates_all-base,core_area_um2,26705.3
lpm_leaf_r15_gates_all-base,die_area_um2,28846.4
lpm_leaf_r15_gates_all-base,excepted_endpoints,0
lpm_leaf_r15_gates_all-base,exceptions,2
lpm_leaf_r15_gates_all-base,hold_slack_ns,0.005468
lpm_leaf_r15_gates_all-base,period_ns,0.943
lpm_leaf_r15_gates_all-base,power_mw,54.6195
lpm_leaf_r15_gates_all-base,setup_slack_ns,0.041611
lpm_leaf_r15_gates_all-base,synth_cells,13687
lpm_leaf_r15_gates_all-base,timed_endpoints,16684
lpm_leaf_r15_gates_all-base,wire_length_um,193722
lpm_leaf_r15_gates_all_wide-base,bench_conflict_free_latency_cycles,22
lpm_leaf_r15_gates_all_wide-base,bench_cycles,58197
lpm_leaf_r15_gates_all_wide-base,bench_lookups_per_cycle,4
lpm_leaf_r15_gates_all_wide-base,bench_workload_end_ns,54738.3
lpm_leaf_r15_gates_all_wide-base,bench_workload_start_ns,51118.1
lpm_leaf_r15_gates_all_wide-base,cell_area_um2,2673.13
lpm_leaf_r15_gates_all_wide-base,core_area_um2,26705.3
lpm_leaf_r15_gates_all_wide-base,die_area_um2,28846.4
lpm_leaf_r15_gates_all_wide-base,excepted_endpoints,0
lpm_leaf_r15_gates_all_wide-base,exceptions,2
lpm_leaf_r15_gates_all_wide-base,hold_slack_ns,0.003393
lpm_leaf_r15_gates_all_wide-base,period_ns,0.943
lpm_leaf_r15_gates_all_wide-base,power_mw,54.3796
lpm_leaf_r15_gates_all_wide-base,setup_slack_ns,0.038212
lpm_leaf_r15_gates_all_wide-base,synth_cells,13687
lpm_leaf_r15_gates_all_wide-base,timed_endpoints,16684
lpm_leaf_r15_gates_all_wide-base,wire_length_um,193819
lpm_leaf_r15_gates_all_wide-north,bench_conflict_free_latency_cycles,22
lpm_leaf_r15_gates_all_wide-north,bench_cycles,58197
lpm_leaf_r15_gates_all_wide-north,bench_lookups_per_cycle,4
lpm_leaf_r15_gates_all_wide-north,bench_workload_end_ns,54738.3
lpm_leaf_r15_gates_all_wide-north,bench_workload_start_ns,51118.1
lpm_leaf_r15_gates_all_wide-north,cell_area_um2,2673.08
lpm_leaf_r15_gates_all_wide-north,core_area_um2,24869.9
lpm_leaf_r15_gates_all_wide-north,die_area_um2,26837.8
lpm_leaf_r15_gates_all_wide-north,excepted_endpoints,0
lpm_leaf_r15_gates_all_wide-north,exceptions,2
lpm_leaf_r15_gates_all_wide-north,hold_slack_ns,0.00451
lpm_leaf_r15_gates_all_wide-north,period_ns,0.943
lpm_leaf_r15_gates_all_wide-north,power_mw,54.617
lpm_leaf_r15_gates_all_wide-north,setup_slack_ns,0.040579
lpm_leaf_r15_gates_all_wide-north,synth_cells,13687
lpm_leaf_r15_gates_all_wide-north,timed_endpoints,16684
lpm_leaf_r15_gates_all_wide-north,wire_length_um,193284
lpm_leaf_r15_gates_idle-base,bench_conflict_free_latency_cycles,22
lpm_leaf_r15_gates_idle-base,bench_cycles,58197
lpm_leaf_r15_gates_idle-base,bench_lookups_per_cycle,4
lpm_leaf_r15_gates_idle-base,bench_workload_end_ns,54738.3
lpm_leaf_r15_gates_idle-base,bench_workload_start_ns,51118.1
lpm_leaf_r15_gates_idle-base,cell_area_um2,2749.64
lpm_leaf_r15_gates_idle-base,core_area_um2,26705.3
lpm_leaf_r15_gates_idle-base,die_area_um2,28846.4
lpm_leaf_r15_gates_idle-base,excepted_endpoints,0
lpm_leaf_r15_gates_idle-base,exceptions,2
lpm_leaf_r15_gates_idle-base,hold_slack_ns,0.00504
lpm_leaf_r15_gates_idle-base,period_ns,0.943
lpm_leaf_r15_gates_idle-base,power_mw,54.9101
lpm_leaf_r15_gates_idle-base,setup_slack_ns,0.043187
lpm_leaf_r15_gates_idle-base,synth_cells,14029
lpm_leaf_r15_gates_idle-base,timed_endpoints,16428
lpm_leaf_r15_gates_idle-base,wire_length_um,201919
sabzevar_lpm-base,bench_conflict_free_latency_cycles,22
sabzevar_lpm-base,bench_cycles,58197
sabzevar_lpm-base,bench_lookups_per_cycle,4
sabzevar_lpm-base,bench_workload_end_ns,54738.3
sabzevar_lpm-base,bench_workload_start_ns,51118.1
sabzevar_lpm-base,cell_area_um2,1988.73
sabzevar_lpm-base,core_area_um2,147198
sabzevar_lpm-base,die_area_um2,150625
sabzevar_lpm-base,excepted_endpoints,8
sabzevar_lpm-base,exceptions,4
sabzevar_lpm-base,hold_slack_ns,0.003577
sabzevar_lpm-base,max_delays_ns,0.943
sabzevar_lpm-base,period_ns,0.943
sabzevar_lpm-base,power_mw,277.051
sabzevar_lpm-base,setup_slack_ns,0.016017
sabzevar_lpm-base,synth_cells,8219
sabzevar_lpm-base,timed_endpoints,11106
sabzevar_lpm-base,wire_length_um,199663
sabzevar_lpm-north,bench_conflict_free_latency_cycles,22
sabzevar_lpm-north,bench_cycles,58197
sabzevar_lpm-north,bench_lookups_per_cycle,4
sabzevar_lpm-north,bench_workload_end_ns,54738.3
sabzevar_lpm-north,bench_workload_start_ns,51118.1
sabzevar_lpm-north,cell_area_um2,2029.74
sabzevar_lpm-north,core_area_um2,134092
sabzevar_lpm-north,die_area_um2,137297
sabzevar_lpm-north,excepted_endpoints,8
sabzevar_lpm-north,exceptions,4
sabzevar_lpm-north,hold_slack_ns,0.010029
sabzevar_lpm-north,max_delays_ns,0.943
sabzevar_lpm-north,period_ns,0.943
sabzevar_lpm-north,power_mw,276.751
sabzevar_lpm-north,setup_slack_ns,0.037662
sabzevar_lpm-north,synth_cells,8219
sabzevar_lpm-north,timed_endpoints,11106
sabzevar_lpm-north,wire_length_um,192761
sabzevar_lpm_eco1-base,bench_conflict_free_latency_cycles,22
sabzevar_lpm_eco1-base,bench_cycles,58197
sabzevar_lpm_eco1-base,bench_lookups_per_cycle,4
sabzevar_lpm_eco1-base,bench_workload_end_ns,54738.3
sabzevar_lpm_eco1-base,bench_workload_start_ns,51118.1
sabzevar_lpm_eco1-base,cell_area_um2,2032.87
sabzevar_lpm_eco1-base,core_area_um2,147198
sabzevar_lpm_eco1-base,die_area_um2,150625
sabzevar_lpm_eco1-base,excepted_endpoints,8
sabzevar_lpm_eco1-base,exceptions,4
sabzevar_lpm_eco1-base,hold_slack_ns,0.005335
sabzevar_lpm_eco1-base,max_delays_ns,0.943
sabzevar_lpm_eco1-base,period_ns,0.943
sabzevar_lpm_eco1-base,power_mw,277.135
sabzevar_lpm_eco1-base,setup_slack_ns,0.015966
sabzevar_lpm_eco1-base,synth_cells,8702
sabzevar_lpm_eco1-base,timed_endpoints,11178
sabzevar_lpm_eco1-base,wire_length_um,212574
sabzevar_lpm_eco1-north,bench_conflict_free_latency_cycles,22
sabzevar_lpm_eco1-north,bench_cycles,58197
sabzevar_lpm_eco1-north,bench_lookups_per_cycle,4
sabzevar_lpm_eco1-north,bench_workload_end_ns,54738.3
sabzevar_lpm_eco1-north,bench_workload_start_ns,51118.1
sabzevar_lpm_eco1-north,cell_area_um2,2076.86
sabzevar_lpm_eco1-north,core_area_um2,134092
sabzevar_lpm_eco1-north,die_area_um2,137297
sabzevar_lpm_eco1-north,excepted_endpoints,8
sabzevar_lpm_eco1-north,exceptions,4
sabzevar_lpm_eco1-north,hold_slack_ns,0.008877
sabzevar_lpm_eco1-north,max_delays_ns,0.943
sabzevar_lpm_eco1-north,period_ns,0.943
sabzevar_lpm_eco1-north,power_mw,276.829
sabzevar_lpm_eco1-north,setup_slack_ns,0.037329
sabzevar_lpm_eco1-north,synth_cells,8702
sabzevar_lpm_eco1-north,timed_endpoints,11178
sabzevar_lpm_eco1-north,wire_length_um,204325
sabzevar_lpm_eco2-base,bench_conflict_free_latency_cycles,22
sabzevar_lpm_eco2-base,bench_cycles,62911
sabzevar_lpm_eco2-base,bench_enabled_port_lookups_per_cycle,1
sabzevar_lpm_eco2-base,bench_lookups_per_cycle,4
sabzevar_lpm_eco2-base,bench_workload_end_ns,54738.3
sabzevar_lpm_eco2-base,bench_workload_start_ns,51118.1
sabzevar_lpm_eco2-base,cell_area_um2,1808.04
sabzevar_lpm_eco2-base,core_area_um2,147198
sabzevar_lpm_eco2-base,die_area_um2,150625
sabzevar_lpm_eco2-base,excepted_endpoints,8
sabzevar_lpm_eco2-base,exceptions,4
sabzevar_lpm_eco2-base,hold_slack_ns,0.004095
sabzevar_lpm_eco2-base,max_delays_ns,0.943
sabzevar_lpm_eco2-base,period_ns,0.943
sabzevar_lpm_eco2-base,power_mw,277.703
sabzevar_lpm_eco2-base,setup_slack_ns,0.040184
sabzevar_lpm_eco2-base,synth_cells,8456
sabzevar_lpm_eco2-base,timed_endpoints,11186
sabzevar_lpm_eco2-base,wire_length_um,234290
sabzevar_lpm_eco2-north,bench_conflict_free_latency_cycles,22
sabzevar_lpm_eco2-north,bench_cycles,62911
sabzevar_lpm_eco2-north,bench_enabled_port_lookups_per_cycle,1
sabzevar_lpm_eco2-north,bench_lookups_per_cycle,4
sabzevar_lpm_eco2-north,bench_workload_end_ns,54738.3
sabzevar_lpm_eco2-north,bench_workload_start_ns,51118.1
sabzevar_lpm_eco2-north,cell_area_um2,1790.8
sabzevar_lpm_eco2-north,core_area_um2,134092
sabzevar_lpm_eco2-north,die_area_um2,137297
sabzevar_lpm_eco2-north,excepted_endpoints,8
sabzevar_lpm_eco2-north,exceptions,4
sabzevar_lpm_eco2-north,hold_slack_ns,0.004538
sabzevar_lpm_eco2-north,max_delays_ns,0.943
sabzevar_lpm_eco2-north,period_ns,0.943
sabzevar_lpm_eco2-north,power_mw,277.247
sabzevar_lpm_eco2-north,setup_slack_ns,0.019313
sabzevar_lpm_eco2-north,synth_cells,8456
sabzevar_lpm_eco2-north,timed_endpoints,11186
sabzevar_lpm_eco2-north,wire_length_um,219191
sabzevar_lpm_r12-base,bench_conflict_free_latency_cycles,22
sabzevar_lpm_r12-base,bench_cycles,58197
sabzevar_lpm_r12-base,bench_lookups_per_cycle,4
sabzevar_lpm_r12-base,bench_workload_end_ns,54738.3
sabzevar_lpm_r12-base,bench_workload_start_ns,51118.1
sabzevar_lpm_r12-base,cell_area_um2,1751.92
sabzevar_lpm_r12-base,core_area_um2,147198
sabzevar_lpm_r12-base,die_area_um2,150625
sabzevar_lpm_r12-base,excepted_endpoints,8
sabzevar_lpm_r12-base,exceptions,4
sabzevar_lpm_r12-base,hold_slack_ns,0.005356
sabzevar_lpm_r12-base,max_delays_ns,0.943
sabzevar_lpm_r12-base,period_ns,0.943
sabzevar_lpm_r12-base,power_mw,277.039
sabzevar_lpm_r12-base,setup_slack_ns,0.040702
sabzevar_lpm_r12-base,synth_cells,8702
sabzevar_lpm_r12-base,timed_endpoints,11178
sabzevar_lpm_r12-base,wire_length_um,230909
sabzevar_lpm_r12-north,bench_conflict_free_latency_cycles,22
sabzevar_lpm_r12-north,bench_cycles,58197
sabzevar_lpm_r12-north,bench_lookups_per_cycle,4
sabzevar_lpm_r12-north,bench_workload_end_ns,54738.3
sabzevar_lpm_r12-north,bench_workload_start_ns,51118.1
sabzevar_lpm_r12-north,cell_area_um2,1737.97
sabzevar_lpm_r12-north,core_area_um2,134092
sabzevar_lpm_r12-north,die_area_um2,137297
sabzevar_lpm_r12-north,excepted_endpoints,8
sabzevar_lpm_r12-north,exceptions,4
sabzevar_lpm_r12-north,hold_slack_ns,0.00623
sabzevar_lpm_r12-north,max_delays_ns,0.943
sabzevar_lpm_r12-north,period_ns,0.943
sabzevar_lpm_r12-north,power_mw,276.581
sabzevar_lpm_r12-north,setup_slack_ns,0.059696
sabzevar_lpm_r12-north,synth_cells,8702
sabzevar_lpm_r12-north,timed_endpoints,11178
sabzevar_lpm_r12-north,wire_length_um,215777
sabzevar_lpm_r13-base,bench_conflict_free_latency_cycles,22
sabzevar_lpm_r13-base,bench_cycles,58197
sabzevar_lpm_r13-base,bench_lookups_per_cycle,4
sabzevar_lpm_r13-base,bench_workload_end_ns,54738.3
sabzevar_lpm_r13-base,bench_workload_start_ns,51118.1
sabzevar_lpm_r13-base,cell_area_um2,1808.04
sabzevar_lpm_r13-base,core_area_um2,147198
sabzevar_lpm_r13-base,die_area_um2,150625
sabzevar_lpm_r13-base,excepted_endpoints,8
sabzevar_lpm_r13-base,exceptions,4
sabzevar_lpm_r13-base,hold_slack_ns,0.003778
sabzevar_lpm_r13-base,max_delays_ns,0.943
sabzevar_lpm_r13-base,period_ns,0.943
sabzevar_lpm_r13-base,power_mw,277.701
sabzevar_lpm_r13-base,setup_slack_ns,0.04019
sabzevar_lpm_r13-base,synth_cells,8702
sabzevar_lpm_r13-base,timed_endpoints,11178
sabzevar_lpm_r13-base,wire_length_um,231840
sabzevar_lpm_r13-north,bench_conflict_free_latency_cycles,22
sabzevar_lpm_r13-north,bench_cycles,58197
sabzevar_lpm_r13-north,bench_lookups_per_cycle,4
sabzevar_lpm_r13-north,bench_workload_end_ns,54738.3
sabzevar_lpm_r13-north,bench_workload_start_ns,51118.1
sabzevar_lpm_r13-north,cell_area_um2,1790.8
sabzevar_lpm_r13-north,core_area_um2,134092
sabzevar_lpm_r13-north,die_area_um2,137297
sabzevar_lpm_r13-north,excepted_endpoints,8
sabzevar_lpm_r13-north,exceptions,4
sabzevar_lpm_r13-north,hold_slack_ns,0.004478
sabzevar_lpm_r13-north,max_delays_ns,0.943
sabzevar_lpm_r13-north,period_ns,0.943
sabzevar_lpm_r13-north,power_mw,277.245
sabzevar_lpm_r13-north,setup_slack_ns,0.058435
sabzevar_lpm_r13-north,synth_cells,8702
sabzevar_lpm_r13-north,timed_endpoints,11178
sabzevar_lpm_r13-north,wire_length_um,216660
sabzevar_lpm_r15-base,bench_conflict_free_latency_cycles,22
sabzevar_lpm_r15-base,bench_cycles,62911
sabzevar_lpm_r15-base,bench_enabled_port_lookups_per_cycle,1
sabzevar_lpm_r15-base,bench_lookups_per_cycle,4
sabzevar_lpm_r15-base,bench_workload_end_ns,54738.3
sabzevar_lpm_r15-base,bench_workload_start_ns,51118.1
sabzevar_lpm_r15-base,cell_area_um2,1752.85
sabzevar_lpm_r15-base,core_area_um2,147198
sabzevar_lpm_r15-base,die_area_um2,150625
sabzevar_lpm_r15-base,excepted_endpoints,8
sabzevar_lpm_r15-base,exceptions,4
sabzevar_lpm_r15-base,hold_slack_ns,0.003404
sabzevar_lpm_r15-base,max_delays_ns,0.943
sabzevar_lpm_r15-base,period_ns,0.943
sabzevar_lpm_r15-base,power_mw,276.906
sabzevar_lpm_r15-base,setup_slack_ns,0.035894
sabzevar_lpm_r15-base,synth_cells,8456
sabzevar_lpm_r15-base,timed_endpoints,11194
sabzevar_lpm_r15-base,wire_length_um,216798
sabzevar_lpm_r15-north,bench_conflict_free_latency_cycles,22
sabzevar_lpm_r15-north,bench_cycles,62911
sabzevar_lpm_r15-north,bench_enabled_port_lookups_per_cycle,1
sabzevar_lpm_r15-north,bench_lookups_per_cycle,4
sabzevar_lpm_r15-north,bench_workload_end_ns,54738.3
sabzevar_lpm_r15-north,bench_workload_start_ns,51118.1
sabzevar_lpm_r15-north,cell_area_um2,1739.01
sabzevar_lpm_r15-north,core_area_um2,134092
sabzevar_lpm_r15-north,die_area_um2,137297
sabzevar_lpm_r15-north,excepted_endpoints,8
sabzevar_lpm_r15-north,exceptions,4
sabzevar_lpm_r15-north,hold_slack_ns,0.006048
sabzevar_lpm_r15-north,max_delays_ns,0.943
sabzevar_lpm_r15-north,period_ns,0.943
sabzevar_lpm_r15-north,power_mw,276.652
sabzevar_lpm_r15-north,setup_slack_ns,0.100415
sabzevar_lpm_r15-north,synth_cells,8456
sabzevar_lpm_r15-north,timed_endpoints,11194
sabzevar_lpm_r15-north,wire_length_um,208032
