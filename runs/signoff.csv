name,figure,value
mlse_group-A,bench_cycles,14993
mlse_group-A,bench_lane_decisions_per_kcycle,6000
mlse_group-A,bench_latency_cycles,290
mlse_group-A,cell_area_um2,3212.95
mlse_group-A,core_area_um2,8159.43
mlse_group-A,die_area_um2,8262
mlse_group-A,excepted_endpoints,0
mlse_group-A,exceptions,5
mlse_group-A,hold_slack_ns,0.012875
mlse_group-A,period_ns,1.25
mlse_group-A,power_mw,16.5207
mlse_group-A,setup_slack_ns,0.244311
mlse_group-A,synth_cells,21336
mlse_group-A,timed_endpoints,13449
mlse_group-A,wire_length_um,107710
mlse_group-B,bench_cycles,14993
mlse_group-B,bench_lane_decisions_per_kcycle,6000
mlse_group-B,bench_latency_cycles,290
mlse_group-B,cell_area_um2,3212.64
mlse_group-B,core_area_um2,7334.32
mlse_group-B,die_area_um2,7446
mlse_group-B,excepted_endpoints,0
mlse_group-B,exceptions,5
mlse_group-B,hold_slack_ns,0.010213
mlse_group-B,period_ns,1.25
mlse_group-B,power_mw,16.5303
mlse_group-B,setup_slack_ns,0.242784
mlse_group-B,synth_cells,21336
mlse_group-B,timed_endpoints,13449
mlse_group-B,wire_length_um,109706
mlse_group_900mhz-A,bench_cycles,14993
mlse_group_900mhz-A,bench_lane_decisions_per_kcycle,6000
mlse_group_900mhz-A,bench_latency_cycles,290
mlse_group_900mhz-A,cell_area_um2,3212.95
mlse_group_900mhz-A,core_area_um2,8159.43
mlse_group_900mhz-A,die_area_um2,8262
mlse_group_900mhz-A,excepted_endpoints,0
mlse_group_900mhz-A,exceptions,5
mlse_group_900mhz-A,hold_slack_ns,0.012875
mlse_group_900mhz-A,period_ns,1.111
mlse_group_900mhz-A,power_mw,18.527
mlse_group_900mhz-A,setup_slack_ns,0.154675
mlse_group_900mhz-A,synth_cells,21336
mlse_group_900mhz-A,timed_endpoints,13449
mlse_group_900mhz-A,wire_length_um,107710
mlse_group_900mhz-B,bench_cycles,14993
mlse_group_900mhz-B,bench_lane_decisions_per_kcycle,6000
mlse_group_900mhz-B,bench_latency_cycles,290
mlse_group_900mhz-B,cell_area_um2,3212.64
mlse_group_900mhz-B,core_area_um2,7334.32
mlse_group_900mhz-B,die_area_um2,7446
mlse_group_900mhz-B,excepted_endpoints,0
mlse_group_900mhz-B,exceptions,5
mlse_group_900mhz-B,hold_slack_ns,0.010213
mlse_group_900mhz-B,period_ns,1.111
mlse_group_900mhz-B,power_mw,18.5378
mlse_group_900mhz-B,setup_slack_ns,0.150393
mlse_group_900mhz-B,synth_cells,21336
mlse_group_900mhz-B,timed_endpoints,13449
mlse_group_900mhz-B,wire_length_um,109706
mlse_slice-A,bench_cycles,14993
mlse_slice-A,bench_lane_decisions_per_kcycle,6000
mlse_slice-A,bench_latency_cycles,290
mlse_slice-A,cell_area_um2,1068.55
mlse_slice-A,core_area_um2,56202.9
mlse_slice-A,die_area_um2,56373.6
mlse_slice-A,excepted_endpoints,2
mlse_slice-A,exceptions,8
mlse_slice-A,hold_slack_ns,0.011885
mlse_slice-A,latency_spread_cycles,0
mlse_slice-A,max_delays_ns,1.25
mlse_slice-A,period_ns,1.25
mlse_slice-A,power_mw,104.714
mlse_slice-A,setup_slack_ns,0.333468
mlse_slice-A,synth_cells,5344
mlse_slice-A,timed_endpoints,7439
mlse_slice-A,wire_length_um,82636.5
mlse_slice-B,bench_cycles,14993
mlse_slice-B,bench_lane_decisions_per_kcycle,6000
mlse_slice-B,bench_latency_cycles,290
mlse_slice-B,cell_area_um2,1057.12
mlse_slice-B,core_area_um2,51698.6
mlse_slice-B,die_area_um2,51841.8
mlse_slice-B,excepted_endpoints,2
mlse_slice-B,exceptions,8
mlse_slice-B,hold_slack_ns,0.010933
mlse_slice-B,latency_spread_cycles,0
mlse_slice-B,max_delays_ns,1.25
mlse_slice-B,period_ns,1.25
mlse_slice-B,power_mw,104.707
mlse_slice-B,setup_slack_ns,0.332928
mlse_slice-B,synth_cells,5344
mlse_slice-B,timed_endpoints,7439
mlse_slice-B,wire_length_um,79274.3
mlse_slice_900mhz-A,bench_cycles,14993
mlse_slice_900mhz-A,bench_lane_decisions_per_kcycle,6000
mlse_slice_900mhz-A,bench_latency_cycles,290
mlse_slice_900mhz-A,cell_area_um2,1068.55
mlse_slice_900mhz-A,core_area_um2,56202.9
mlse_slice_900mhz-A,die_area_um2,56373.6
mlse_slice_900mhz-A,excepted_endpoints,2
mlse_slice_900mhz-A,exceptions,8
mlse_slice_900mhz-A,hold_slack_ns,0.011885
mlse_slice_900mhz-A,latency_spread_cycles,0
mlse_slice_900mhz-A,max_delays_ns,1.111
mlse_slice_900mhz-A,period_ns,1.111
mlse_slice_900mhz-A,power_mw,117.406
mlse_slice_900mhz-A,setup_slack_ns,0.194468
mlse_slice_900mhz-A,synth_cells,5344
mlse_slice_900mhz-A,timed_endpoints,7439
mlse_slice_900mhz-A,wire_length_um,82636.5
mlse_slice_900mhz-B,bench_cycles,14993
mlse_slice_900mhz-B,bench_lane_decisions_per_kcycle,6000
mlse_slice_900mhz-B,bench_latency_cycles,290
mlse_slice_900mhz-B,cell_area_um2,1057.12
mlse_slice_900mhz-B,core_area_um2,51698.6
mlse_slice_900mhz-B,die_area_um2,51841.8
mlse_slice_900mhz-B,excepted_endpoints,2
mlse_slice_900mhz-B,exceptions,8
mlse_slice_900mhz-B,hold_slack_ns,0.010933
mlse_slice_900mhz-B,latency_spread_cycles,0
mlse_slice_900mhz-B,max_delays_ns,1.111
mlse_slice_900mhz-B,period_ns,1.111
mlse_slice_900mhz-B,power_mw,117.399
mlse_slice_900mhz-B,setup_slack_ns,0.193928
mlse_slice_900mhz-B,synth_cells,5344
mlse_slice_900mhz-B,timed_endpoints,7439
mlse_slice_900mhz-B,wire_length_um,79274.3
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
mlse_window-A,bench_cycles,14993
mlse_window-A,bench_lane_decisions_per_kcycle,6000
mlse_window-A,bench_latency_cycles,290
mlse_window-A,cell_area_um2,2201.24
mlse_window-A,core_area_um2,9988.76
mlse_window-A,die_area_um2,10080
mlse_window-A,excepted_endpoints,0
mlse_window-A,exceptions,5
mlse_window-A,hold_slack_ns,0.010473
mlse_window-A,period_ns,1.25
mlse_window-A,power_mw,36.6717
mlse_window-A,setup_slack_ns,0.213882
mlse_window-A,synth_cells,11145
mlse_window-A,timed_endpoints,15687
mlse_window-A,wire_length_um,125143
mlse_window-B,bench_cycles,14993
mlse_window-B,bench_lane_decisions_per_kcycle,6000
mlse_window-B,bench_latency_cycles,290
mlse_window-B,cell_area_um2,2208.67
mlse_window-B,core_area_um2,9138.1
mlse_window-B,die_area_um2,9216
mlse_window-B,excepted_endpoints,0
mlse_window-B,exceptions,5
mlse_window-B,hold_slack_ns,0.014693
mlse_window-B,period_ns,1.25
mlse_window-B,power_mw,36.6659
mlse_window-B,setup_slack_ns,0.254109
mlse_window-B,synth_cells,11145
mlse_window-B,timed_endpoints,15687
mlse_window-B,wire_length_um,119375
mlse_window_900mhz-A,bench_cycles,14993
mlse_window_900mhz-A,bench_lane_decisions_per_kcycle,6000
mlse_window_900mhz-A,bench_latency_cycles,290
mlse_window_900mhz-A,cell_area_um2,2201.24
mlse_window_900mhz-A,core_area_um2,9988.76
mlse_window_900mhz-A,die_area_um2,10080
mlse_window_900mhz-A,excepted_endpoints,0
mlse_window_900mhz-A,exceptions,5
mlse_window_900mhz-A,hold_slack_ns,0.010473
mlse_window_900mhz-A,period_ns,1.111
mlse_window_900mhz-A,power_mw,41.0966
mlse_window_900mhz-A,setup_slack_ns,0.143882
mlse_window_900mhz-A,synth_cells,11145
mlse_window_900mhz-A,timed_endpoints,15687
mlse_window_900mhz-A,wire_length_um,125143
mlse_window_900mhz-B,bench_cycles,14993
mlse_window_900mhz-B,bench_lane_decisions_per_kcycle,6000
mlse_window_900mhz-B,bench_latency_cycles,290
mlse_window_900mhz-B,cell_area_um2,2208.67
mlse_window_900mhz-B,core_area_um2,9138.1
mlse_window_900mhz-B,die_area_um2,9216
mlse_window_900mhz-B,excepted_endpoints,0
mlse_window_900mhz-B,exceptions,5
mlse_window_900mhz-B,hold_slack_ns,0.014693
mlse_window_900mhz-B,period_ns,1.111
mlse_window_900mhz-B,power_mw,41.0901
mlse_window_900mhz-B,setup_slack_ns,0.155489
mlse_window_900mhz-B,synth_cells,11145
mlse_window_900mhz-B,timed_endpoints,15687
mlse_window_900mhz-B,wire_length_um,119375
