name,figure,value
mlse_group-A,bench_cycles,14729
mlse_group-A,bench_lane_decisions_per_kcycle,6000
mlse_group-A,bench_latency_cycles,290
mlse_group-A,cell_area_um2,3183.98
mlse_group-A,core_area_um2,8709.51
mlse_group-A,die_area_um2,8840
mlse_group-A,excepted_endpoints,0
mlse_group-A,exceptions,5
mlse_group-A,hold_slack_ns,0.011214
mlse_group-A,period_ns,1.25
mlse_group-A,setup_slack_ns,0.082511
mlse_group-A,synth_cells,20839
mlse_group-A,timed_endpoints,13437
mlse_group-A,wire_length_um,102981
