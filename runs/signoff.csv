name,figure,value
mlse_group-A,bench_cycles,14729
mlse_group-A,bench_lane_decisions_per_kcycle,6000
mlse_group-A,bench_latency_cycles,290
mlse_group-A,cell_area_um2,3183.51
mlse_group-A,core_area_um2,8159.43
mlse_group-A,die_area_um2,8262
mlse_group-A,excepted_endpoints,0
mlse_group-A,exceptions,5
mlse_group-A,hold_slack_ns,0.010522
mlse_group-A,period_ns,1.25
mlse_group-A,power_mw,16.666
mlse_group-A,setup_slack_ns,0.171238
mlse_group-A,synth_cells,20995
mlse_group-A,timed_endpoints,13449
mlse_group-A,wire_length_um,104229
mlse_group-B,bench_cycles,14729
mlse_group-B,bench_lane_decisions_per_kcycle,6000
mlse_group-B,bench_latency_cycles,290
mlse_group-B,cell_area_um2,3188.56
mlse_group-B,core_area_um2,7334.32
mlse_group-B,die_area_um2,7446
mlse_group-B,excepted_endpoints,0
mlse_group-B,exceptions,5
mlse_group-B,hold_slack_ns,0.012171
mlse_group-B,period_ns,1.25
mlse_group-B,power_mw,16.7278
mlse_group-B,setup_slack_ns,0.180802
mlse_group-B,synth_cells,20995
mlse_group-B,timed_endpoints,13449
mlse_group-B,wire_length_um,109653
mlse_group_900mhz-A,bench_cycles,14729
mlse_group_900mhz-A,bench_lane_decisions_per_kcycle,6000
mlse_group_900mhz-A,bench_latency_cycles,290
mlse_group_900mhz-A,cell_area_um2,3183.51
mlse_group_900mhz-A,core_area_um2,8159.43
mlse_group_900mhz-A,die_area_um2,8262
mlse_group_900mhz-A,excepted_endpoints,0
mlse_group_900mhz-A,exceptions,5
mlse_group_900mhz-A,hold_slack_ns,0.010522
mlse_group_900mhz-A,period_ns,1.111
mlse_group_900mhz-A,power_mw,18.6907
mlse_group_900mhz-A,setup_slack_ns,0.032239
mlse_group_900mhz-A,synth_cells,20995
mlse_group_900mhz-A,timed_endpoints,13449
mlse_group_900mhz-A,wire_length_um,104229
mlse_group_900mhz-B,bench_cycles,14729
mlse_group_900mhz-B,bench_lane_decisions_per_kcycle,6000
mlse_group_900mhz-B,bench_latency_cycles,290
mlse_group_900mhz-B,cell_area_um2,3188.56
mlse_group_900mhz-B,core_area_um2,7334.32
mlse_group_900mhz-B,die_area_um2,7446
mlse_group_900mhz-B,excepted_endpoints,0
mlse_group_900mhz-B,exceptions,5
mlse_group_900mhz-B,hold_slack_ns,0.012171
mlse_group_900mhz-B,period_ns,1.111
mlse_group_900mhz-B,power_mw,18.7595
mlse_group_900mhz-B,setup_slack_ns,0.041802
mlse_group_900mhz-B,synth_cells,20995
mlse_group_900mhz-B,timed_endpoints,13449
mlse_group_900mhz-B,wire_length_um,109653
mlse_slice-A,bench_cycles,14729
mlse_slice-A,bench_lane_decisions_per_kcycle,6000
mlse_slice-A,bench_latency_cycles,290
mlse_slice-A,cell_area_um2,1070.96
mlse_slice-A,core_area_um2,56202.9
mlse_slice-A,die_area_um2,56373.6
mlse_slice-A,excepted_endpoints,2
mlse_slice-A,exceptions,8
mlse_slice-A,hold_slack_ns,0.007705
mlse_slice-A,latency_spread_cycles,0
mlse_slice-A,max_delays_ns,1.25
mlse_slice-A,period_ns,1.25
mlse_slice-A,power_mw,105.934
mlse_slice-A,setup_slack_ns,0.226185
mlse_slice-A,synth_cells,5363
mlse_slice-A,timed_endpoints,7435
mlse_slice-A,wire_length_um,85999.9
mlse_slice-B,bench_cycles,14729
mlse_slice-B,bench_lane_decisions_per_kcycle,6000
mlse_slice-B,bench_latency_cycles,290
mlse_slice-B,cell_area_um2,1094.99
mlse_slice-B,core_area_um2,51698.6
mlse_slice-B,die_area_um2,51841.8
mlse_slice-B,excepted_endpoints,2
mlse_slice-B,exceptions,8
mlse_slice-B,hold_slack_ns,0.007033
mlse_slice-B,latency_spread_cycles,0
mlse_slice-B,max_delays_ns,1.25
mlse_slice-B,period_ns,1.25
mlse_slice-B,power_mw,106.205
mlse_slice-B,setup_slack_ns,0.254705
mlse_slice-B,synth_cells,5363
mlse_slice-B,timed_endpoints,7435
mlse_slice-B,wire_length_um,82323.9
mlse_slice_900mhz-A,bench_cycles,14729
mlse_slice_900mhz-A,bench_lane_decisions_per_kcycle,6000
mlse_slice_900mhz-A,bench_latency_cycles,290
mlse_slice_900mhz-A,cell_area_um2,1070.96
mlse_slice_900mhz-A,core_area_um2,56202.9
mlse_slice_900mhz-A,die_area_um2,56373.6
mlse_slice_900mhz-A,excepted_endpoints,2
mlse_slice_900mhz-A,exceptions,8
mlse_slice_900mhz-A,hold_slack_ns,0.007705
mlse_slice_900mhz-A,latency_spread_cycles,0
mlse_slice_900mhz-A,max_delays_ns,1.111
mlse_slice_900mhz-A,period_ns,1.111
mlse_slice_900mhz-A,power_mw,118.779
mlse_slice_900mhz-A,setup_slack_ns,0.087184
mlse_slice_900mhz-A,synth_cells,5363
mlse_slice_900mhz-A,timed_endpoints,7435
mlse_slice_900mhz-A,wire_length_um,85999.9
mlse_slice_900mhz-B,bench_cycles,14729
mlse_slice_900mhz-B,bench_lane_decisions_per_kcycle,6000
mlse_slice_900mhz-B,bench_latency_cycles,290
mlse_slice_900mhz-B,cell_area_um2,1094.99
mlse_slice_900mhz-B,core_area_um2,51698.6
mlse_slice_900mhz-B,die_area_um2,51841.8
mlse_slice_900mhz-B,excepted_endpoints,2
mlse_slice_900mhz-B,exceptions,8
mlse_slice_900mhz-B,hold_slack_ns,0.007033
mlse_slice_900mhz-B,latency_spread_cycles,0
mlse_slice_900mhz-B,max_delays_ns,1.111
mlse_slice_900mhz-B,period_ns,1.111
mlse_slice_900mhz-B,power_mw,119.082
mlse_slice_900mhz-B,setup_slack_ns,0.115705
mlse_slice_900mhz-B,synth_cells,5363
mlse_slice_900mhz-B,timed_endpoints,7435
mlse_slice_900mhz-B,wire_length_um,82323.9
mlse_slice_eco-A,bench_cycles,14729
mlse_slice_eco-A,bench_lane_decisions_per_kcycle,6000
mlse_slice_eco-A,bench_latency_cycles,290
mlse_slice_eco-A,cell_area_um2,1223.28
mlse_slice_eco-A,core_area_um2,56202.9
mlse_slice_eco-A,die_area_um2,56373.6
mlse_slice_eco-A,excepted_endpoints,2
mlse_slice_eco-A,exceptions,8
mlse_slice_eco-A,hold_slack_ns,0.009651
mlse_slice_eco-A,latency_spread_cycles,0
mlse_slice_eco-A,max_delays_ns,1.25
mlse_slice_eco-A,period_ns,1.25
mlse_slice_eco-A,power_mw,105.972
mlse_slice_eco-A,setup_slack_ns,0.198419
mlse_slice_eco-A,synth_cells,5363
mlse_slice_eco-A,timed_endpoints,7435
mlse_slice_eco-A,wire_length_um,82990.5
mlse_slice_eco-B,bench_cycles,14729
mlse_slice_eco-B,bench_lane_decisions_per_kcycle,6000
mlse_slice_eco-B,bench_latency_cycles,290
mlse_slice_eco-B,cell_area_um2,1214.76
mlse_slice_eco-B,core_area_um2,51698.6
mlse_slice_eco-B,die_area_um2,51841.8
mlse_slice_eco-B,excepted_endpoints,2
mlse_slice_eco-B,exceptions,8
mlse_slice_eco-B,hold_slack_ns,0.012163
mlse_slice_eco-B,latency_spread_cycles,0
mlse_slice_eco-B,max_delays_ns,1.25
mlse_slice_eco-B,period_ns,1.25
mlse_slice_eco-B,power_mw,106.231
mlse_slice_eco-B,setup_slack_ns,0.202014
mlse_slice_eco-B,synth_cells,5363
mlse_slice_eco-B,timed_endpoints,7435
mlse_slice_eco-B,wire_length_um,79361.7
mlse_slice_eco_900mhz-A,bench_cycles,14729
mlse_slice_eco_900mhz-A,bench_lane_decisions_per_kcycle,6000
mlse_slice_eco_900mhz-A,bench_latency_cycles,290
mlse_slice_eco_900mhz-A,cell_area_um2,1223.28
mlse_slice_eco_900mhz-A,core_area_um2,56202.9
mlse_slice_eco_900mhz-A,die_area_um2,56373.6
mlse_slice_eco_900mhz-A,excepted_endpoints,2
mlse_slice_eco_900mhz-A,exceptions,8
mlse_slice_eco_900mhz-A,hold_slack_ns,0.009651
mlse_slice_eco_900mhz-A,latency_spread_cycles,0
mlse_slice_eco_900mhz-A,max_delays_ns,1.111
mlse_slice_eco_900mhz-A,period_ns,1.111
mlse_slice_eco_900mhz-A,power_mw,118.822
mlse_slice_eco_900mhz-A,setup_slack_ns,0.059419
mlse_slice_eco_900mhz-A,synth_cells,5363
mlse_slice_eco_900mhz-A,timed_endpoints,7435
mlse_slice_eco_900mhz-A,wire_length_um,82990.5
mlse_slice_eco_900mhz-B,bench_cycles,14729
mlse_slice_eco_900mhz-B,bench_lane_decisions_per_kcycle,6000
mlse_slice_eco_900mhz-B,bench_latency_cycles,290
mlse_slice_eco_900mhz-B,cell_area_um2,1214.76
mlse_slice_eco_900mhz-B,core_area_um2,51698.6
mlse_slice_eco_900mhz-B,die_area_um2,51841.8
mlse_slice_eco_900mhz-B,excepted_endpoints,2
mlse_slice_eco_900mhz-B,exceptions,8
mlse_slice_eco_900mhz-B,hold_slack_ns,0.012163
mlse_slice_eco_900mhz-B,latency_spread_cycles,0
mlse_slice_eco_900mhz-B,max_delays_ns,1.111
mlse_slice_eco_900mhz-B,period_ns,1.111
mlse_slice_eco_900mhz-B,power_mw,119.111
mlse_slice_eco_900mhz-B,setup_slack_ns,0.063014
mlse_slice_eco_900mhz-B,synth_cells,5363
mlse_slice_eco_900mhz-B,timed_endpoints,7435
mlse_slice_eco_900mhz-B,wire_length_um,79361.7
mlse_window-A,bench_cycles,14729
mlse_window-A,bench_lane_decisions_per_kcycle,6000
mlse_window-A,bench_latency_cycles,290
mlse_window-A,cell_area_um2,2273.07
mlse_window-A,core_area_um2,9988.76
mlse_window-A,die_area_um2,10080
mlse_window-A,excepted_endpoints,0
mlse_window-A,exceptions,5
mlse_window-A,hold_slack_ns,0.008568
mlse_window-A,period_ns,1.25
mlse_window-A,power_mw,37.3489
mlse_window-A,setup_slack_ns,0.256364
mlse_window-A,synth_cells,11159
mlse_window-A,timed_endpoints,15687
mlse_window-A,wire_length_um,122030
mlse_window-B,bench_cycles,14729
mlse_window-B,bench_lane_decisions_per_kcycle,6000
mlse_window-B,bench_latency_cycles,290
mlse_window-B,cell_area_um2,2295.08
mlse_window-B,core_area_um2,9138.1
mlse_window-B,die_area_um2,9216
mlse_window-B,excepted_endpoints,0
mlse_window-B,exceptions,5
mlse_window-B,hold_slack_ns,0.014929
mlse_window-B,period_ns,1.25
mlse_window-B,power_mw,37.3016
mlse_window-B,setup_slack_ns,0.254575
mlse_window-B,synth_cells,11159
mlse_window-B,timed_endpoints,15687
mlse_window-B,wire_length_um,117882
mlse_window_900mhz-A,bench_cycles,14729
mlse_window_900mhz-A,bench_lane_decisions_per_kcycle,6000
mlse_window_900mhz-A,bench_latency_cycles,290
mlse_window_900mhz-A,cell_area_um2,2273.07
mlse_window_900mhz-A,core_area_um2,9988.76
mlse_window_900mhz-A,die_area_um2,10080
mlse_window_900mhz-A,excepted_endpoints,0
mlse_window_900mhz-A,exceptions,5
mlse_window_900mhz-A,hold_slack_ns,0.008568
mlse_window_900mhz-A,period_ns,1.111
mlse_window_900mhz-A,power_mw,41.8578
mlse_window_900mhz-A,setup_slack_ns,0.137649
mlse_window_900mhz-A,synth_cells,11159
mlse_window_900mhz-A,timed_endpoints,15687
mlse_window_900mhz-A,wire_length_um,122030
mlse_window_900mhz-B,bench_cycles,14729
mlse_window_900mhz-B,bench_lane_decisions_per_kcycle,6000
mlse_window_900mhz-B,bench_latency_cycles,290
mlse_window_900mhz-B,cell_area_um2,2295.08
mlse_window_900mhz-B,core_area_um2,9138.1
mlse_window_900mhz-B,die_area_um2,9216
mlse_window_900mhz-B,excepted_endpoints,0
mlse_window_900mhz-B,exceptions,5
mlse_window_900mhz-B,hold_slack_ns,0.014929
mlse_window_900mhz-B,period_ns,1.111
mlse_window_900mhz-B,power_mw,41.8046
mlse_window_900mhz-B,setup_slack_ns,0.153426
mlse_window_900mhz-B,synth_cells,11159
mlse_window_900mhz-B,timed_endpoints,15687
mlse_window_900mhz-B,wire_length_um,117882
