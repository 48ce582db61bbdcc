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
mlse_group-B,bench_cycles,14729
mlse_group-B,bench_lane_decisions_per_kcycle,6000
mlse_group-B,bench_latency_cycles,290
mlse_group-B,cell_area_um2,3195.54
mlse_group-B,core_area_um2,7517.68
mlse_group-B,die_area_um2,7650
mlse_group-B,excepted_endpoints,0
mlse_group-B,exceptions,5
mlse_group-B,hold_slack_ns,0.013057
mlse_group-B,period_ns,1.25
mlse_group-B,setup_slack_ns,0.063409
mlse_group-B,synth_cells,20839
mlse_group-B,timed_endpoints,13437
mlse_group-B,wire_length_um,105790
mlse_slice-A,bench_cycles,14729
mlse_slice-A,bench_lane_decisions_per_kcycle,6000
mlse_slice-A,bench_latency_cycles,290
mlse_slice-A,cell_area_um2,1162.7
mlse_slice-A,core_area_um2,59698.8
mlse_slice-A,die_area_um2,59760
mlse_slice-A,excepted_endpoints,2
mlse_slice-A,exceptions,8
mlse_slice-A,hold_slack_ns,0.011961
mlse_slice-A,latency_spread_cycles,0
mlse_slice-A,max_delays_ns,1.25
mlse_slice-A,period_ns,1.25
mlse_slice-A,setup_slack_ns,0.069446
mlse_slice-A,synth_cells,5341
mlse_slice-A,timed_endpoints,7419
mlse_slice-A,wire_length_um,81980.7
mlse_window-A,bench_cycles,14729
mlse_window-A,bench_lane_decisions_per_kcycle,6000
mlse_window-A,bench_latency_cycles,290
mlse_window-A,cell_area_um2,2296.31
mlse_window-A,core_area_um2,10465.6
mlse_window-A,die_area_um2,10560
mlse_window-A,excepted_endpoints,0
mlse_window-A,exceptions,5
mlse_window-A,hold_slack_ns,0.01414
mlse_window-A,period_ns,1.25
mlse_window-A,setup_slack_ns,0.198484
mlse_window-A,synth_cells,11269
mlse_window-A,timed_endpoints,15653
mlse_window-A,wire_length_um,127496
mlse_window-B,bench_cycles,14729
mlse_window-B,bench_lane_decisions_per_kcycle,6000
mlse_window-B,bench_latency_cycles,290
mlse_window-B,cell_area_um2,2282.79
mlse_window-B,core_area_um2,9138.1
mlse_window-B,die_area_um2,9216
mlse_window-B,excepted_endpoints,0
mlse_window-B,exceptions,5
mlse_window-B,hold_slack_ns,0.014393
mlse_window-B,period_ns,1.25
mlse_window-B,setup_slack_ns,0.260573
mlse_window-B,synth_cells,11269
mlse_window-B,timed_endpoints,15653
mlse_window-B,wire_length_um,118337
