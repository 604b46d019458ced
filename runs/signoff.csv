name,figure,value
orxeq,bench_eq_msps,1062.7
orxeq,bench_kalman_update_cycles,81
orxeq,bench_latency_cycles,7
orxeq,cell_area_um2,7832.84
orxeq,core_area_um2,24532.7
orxeq,die_area_um2,25924.9
orxeq,excepted_endpoints,4438
orxeq,exceptions,83
orxeq,hold_slack_ns,0.010004
orxeq,max_delays_ns,17.132
orxeq,period_ns,0.941
orxeq,power_mw,55.6655
orxeq,setup_slack_ns,0.01992
orxeq,synth_cells,46533
orxeq,timed_endpoints,49141
orxeq,wire_length_um,351448
orxeq_1_2,bench_eq_msps,1062.7
orxeq_1_2,bench_kalman_update_cycles,81
orxeq_1_2,bench_latency_cycles,7
orxeq_1_2,cell_area_um2,7907.7
orxeq_1_2,core_area_um2,24532.7
orxeq_1_2,die_area_um2,25924.9
orxeq_1_2,excepted_endpoints,4438
orxeq_1_2,exceptions,83
orxeq_1_2,hold_slack_ns,0.016719
orxeq_1_2,logic_power_mw,18.4366
orxeq_1_2,max_delays_ns,17.132
orxeq_1_2,period_ns,0.941
orxeq_1_2,power_mw,52.9079
orxeq_1_2,setup_slack_ns,0.03874
orxeq_1_2,synth_cells,45742
orxeq_1_2,timed_endpoints,49321
orxeq_1_2,wire_length_um,317961
orxeq_1_3,bench_eq_msps,1200.48
orxeq_1_3,bench_kalman_update_cycles,81
orxeq_1_3,bench_latency_cycles,7
orxeq_1_3,cell_area_um2,7754.66
orxeq_1_3,core_area_um2,24532.7
orxeq_1_3,die_area_um2,25924.9
orxeq_1_3,excepted_endpoints,5590
orxeq_1_3,exceptions,83
orxeq_1_3,hold_slack_ns,0.017033
orxeq_1_3,logic_power_mw,20.2163
orxeq_1_3,max_delays_ns,16.916
orxeq_1_3,period_ns,0.833
orxeq_1_3,power_mw,55.4576
orxeq_1_3,setup_slack_ns,0.050643
orxeq_1_3,synth_cells,46685
orxeq_1_3,timed_endpoints,49717
orxeq_1_3,wire_length_um,312107
orxeq_1_4,bench_eq_msps,1200.48
orxeq_1_4,bench_kalman_update_cycles,81
orxeq_1_4,bench_latency_cycles,7
orxeq_1_4,cell_area_um2,7835.32
orxeq_1_4,core_area_um2,24532.7
orxeq_1_4,die_area_um2,25924.9
orxeq_1_4,excepted_endpoints,5590
orxeq_1_4,exceptions,86
orxeq_1_4,hold_slack_ns,0.014007
orxeq_1_4,logic_power_mw,20.534
orxeq_1_4,max_delays_ns,16.916
orxeq_1_4,period_ns,0.833
orxeq_1_4,power_mw,55.7753
orxeq_1_4,setup_slack_ns,0.058625
orxeq_1_4,synth_cells,51215
orxeq_1_4,timed_endpoints,49758
orxeq_1_4,wire_length_um,314527
orxeq_1_5,bench_eq_msps,1200.48
orxeq_1_5,bench_kalman_update_cycles,81
orxeq_1_5,bench_latency_cycles,7
orxeq_1_5,cell_area_um2,7835.32
orxeq_1_5,core_area_um2,24532.7
orxeq_1_5,die_area_um2,25924.9
orxeq_1_5,excepted_endpoints,5590
orxeq_1_5,exceptions,88
orxeq_1_5,hold_slack_ns,0.014007
orxeq_1_5,logic_power_mw,20.5358
orxeq_1_5,max_delays_ns,16.916
orxeq_1_5,period_ns,0.833
orxeq_1_5,power_mw,55.777
orxeq_1_5,setup_slack_ns,0.058623
orxeq_1_5,synth_cells,47405
orxeq_1_5,timed_endpoints,49774
orxeq_1_5,wire_length_um,314892
orxeq_1_6,bench_eq_msps,1200.48
orxeq_1_6,bench_kalman_update_cycles,81
orxeq_1_6,bench_latency_cycles,7
orxeq_1_6,cell_area_um2,7965.58
orxeq_1_6,core_area_um2,24532.7
orxeq_1_6,die_area_um2,25924.9
orxeq_1_6,excepted_endpoints,5606
orxeq_1_6,exceptions,86
orxeq_1_6,hold_slack_ns,0.011164
orxeq_1_6,logic_power_mw,20.5318
orxeq_1_6,max_delays_ns,16.916
orxeq_1_6,period_ns,0.833
orxeq_1_6,power_mw,55.7729
orxeq_1_6,setup_slack_ns,0.05263
orxeq_1_6,synth_cells,51991
orxeq_1_6,timed_endpoints,49858
orxeq_1_6,wire_length_um,326553
orxeq_eco,bench_eq_msps,1062.7
orxeq_eco,bench_kalman_update_cycles,81
orxeq_eco,bench_latency_cycles,7
orxeq_eco,cell_area_um2,7832.32
orxeq_eco,core_area_um2,24532.7
orxeq_eco,die_area_um2,25924.9
orxeq_eco,excepted_endpoints,4438
orxeq_eco,exceptions,83
orxeq_eco,hold_slack_ns,0.010234
orxeq_eco,max_delays_ns,17.132
orxeq_eco,period_ns,0.941
orxeq_eco,power_mw,55.6655
orxeq_eco,setup_slack_ns,0.01992
orxeq_eco,synth_cells,46692
orxeq_eco,timed_endpoints,49135
orxeq_eco,wire_length_um,351405
