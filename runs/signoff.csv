name,figure,value
mlse_group-A,bench_cycles,14729
mlse_group-A,bench_lane_decisions_per_kcycle,6000
mlse_group-A,bench_latency_cycles,290
mlse_group-A,cell_area_um2,3203.23
mlse_group-A,core_area_um2,8159.43
mlse_group-A,die_area_um2,8262
mlse_group-A,excepted_endpoints,0
mlse_group-A,exceptions,5
mlse_group-A,hold_slack_ns,0.015008
mlse_group-A,period_ns,1.25
mlse_group-A,power_mw,16.5818
mlse_group-A,setup_slack_ns,0.05947
mlse_group-A,synth_cells,20757
mlse_group-A,timed_endpoints,13449
mlse_group-A,wire_length_um,102972
mlse_group-B,bench_cycles,14729
mlse_group-B,bench_lane_decisions_per_kcycle,6000
mlse_group-B,bench_latency_cycles,290
mlse_group-B,cell_area_um2,3196.85
mlse_group-B,core_area_um2,7334.32
mlse_group-B,die_area_um2,7446
mlse_group-B,excepted_endpoints,0
mlse_group-B,exceptions,5
mlse_group-B,hold_slack_ns,0.013306
mlse_group-B,period_ns,1.25
mlse_group-B,power_mw,16.5638
mlse_group-B,setup_slack_ns,0.055454
mlse_group-B,synth_cells,20757
mlse_group-B,timed_endpoints,13449
mlse_group-B,wire_length_um,103545
mlse_slice-A,bench_cycles,14729
mlse_slice-A,bench_lane_decisions_per_kcycle,6000
mlse_slice-A,bench_latency_cycles,290
mlse_slice-A,cell_area_um2,1175.19
mlse_slice-A,core_area_um2,56202.9
mlse_slice-A,die_area_um2,56373.6
mlse_slice-A,excepted_endpoints,2
mlse_slice-A,exceptions,8
mlse_slice-A,hold_slack_ns,0.012415
mlse_slice-A,latency_spread_cycles,0
mlse_slice-A,max_delays_ns,1.25
mlse_slice-A,period_ns,1.25
mlse_slice-A,power_mw,105.804
mlse_slice-A,setup_slack_ns,0.11042
mlse_slice-A,synth_cells,5311
mlse_slice-A,timed_endpoints,7419
mlse_slice-A,wire_length_um,78697.4
mlse_slice-B,bench_cycles,14729
mlse_slice-B,bench_lane_decisions_per_kcycle,6000
mlse_slice-B,bench_latency_cycles,290
mlse_slice-B,cell_area_um2,1127.19
mlse_slice-B,core_area_um2,51698.6
mlse_slice-B,die_area_um2,51841.8
mlse_slice-B,excepted_endpoints,2
mlse_slice-B,exceptions,8
mlse_slice-B,hold_slack_ns,0.012725
mlse_slice-B,latency_spread_cycles,0
mlse_slice-B,max_delays_ns,1.25
mlse_slice-B,period_ns,1.25
mlse_slice-B,power_mw,105.531
mlse_slice-B,setup_slack_ns,0.051527
mlse_slice-B,synth_cells,5311
mlse_slice-B,timed_endpoints,7419
mlse_slice-B,wire_length_um,73807.1
mlse_window-A,bench_cycles,14729
mlse_window-A,bench_lane_decisions_per_kcycle,6000
mlse_window-A,bench_latency_cycles,290
mlse_window-A,cell_area_um2,2308.83
mlse_window-A,core_area_um2,9988.76
mlse_window-A,die_area_um2,10080
mlse_window-A,excepted_endpoints,0
mlse_window-A,exceptions,5
mlse_window-A,hold_slack_ns,0.013939
mlse_window-A,period_ns,1.25
mlse_window-A,power_mw,37.5031
mlse_window-A,setup_slack_ns,0.194192
mlse_window-A,synth_cells,11091
mlse_window-A,timed_endpoints,15687
mlse_window-A,wire_length_um,123522
mlse_window-B,bench_cycles,14729
mlse_window-B,bench_lane_decisions_per_kcycle,6000
mlse_window-B,bench_latency_cycles,290
mlse_window-B,cell_area_um2,2298.36
mlse_window-B,core_area_um2,9138.1
mlse_window-B,die_area_um2,9216
mlse_window-B,excepted_endpoints,0
mlse_window-B,exceptions,5
mlse_window-B,hold_slack_ns,0.013983
mlse_window-B,period_ns,1.25
mlse_window-B,power_mw,37.3472
mlse_window-B,setup_slack_ns,0.186683
mlse_window-B,synth_cells,11091
mlse_window-B,timed_endpoints,15687
mlse_window-B,wire_length_um,117159
