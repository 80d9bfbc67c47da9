name,figure,value
eis_warp,bench_samples_per_cycle,0.962
eis_warp,cell_area_um2,10707.1
eis_warp,core_area_um2,46705.6
eis_warp,die_area_um2,48709.4
eis_warp,excepted_endpoints,2125
eis_warp,exceptions,13
eis_warp,hold_slack_ns,0.013001
eis_warp,max_delays_ns,14.6368
eis_warp,period_ns,0.9434
eis_warp,power_mw,109.221
eis_warp,setup_slack_ns,0.038065
eis_warp,synth_cells,57887
eis_warp,timed_endpoints,56144
eis_warp,wire_length_um,473592
eis_warp_1_1,bench_samples_per_cycle,0.9831
eis_warp_1_1,cell_area_um2,11494.1
eis_warp_1_1,core_area_um2,46705.6
eis_warp_1_1,die_area_um2,48709.4
eis_warp_1_1,excepted_endpoints,2125
eis_warp_1_1,exceptions,13
eis_warp_1_1,hold_slack_ns,0.011785
eis_warp_1_1,max_delays_ns,14.6368
eis_warp_1_1,period_ns,0.9434
eis_warp_1_1,power_mw,109.64
eis_warp_1_1,setup_slack_ns,0.028538
eis_warp_1_1,synth_cells,60403
eis_warp_1_1,timed_endpoints,61820
eis_warp_1_1,wire_length_um,488811
eis_warp_1_2,bench_samples_per_cycle,0.9831
eis_warp_1_2,cell_area_um2,9876.75
eis_warp_1_2,core_area_um2,46705.6
eis_warp_1_2,die_area_um2,48709.4
eis_warp_1_2,excepted_endpoints,2125
eis_warp_1_2,exceptions,13
eis_warp_1_2,hold_slack_ns,0.004842
eis_warp_1_2,max_delays_ns,14.6368
eis_warp_1_2,period_ns,0.9434
eis_warp_1_2,power_mw,99.654
eis_warp_1_2,setup_slack_ns,0.061814
eis_warp_1_2,synth_cells,48871
eis_warp_1_2,timed_endpoints,61754
eis_warp_1_2,wire_length_um,427545
eis_warp_2_0,bench_samples_per_cycle,0.9831
eis_warp_2_0,cell_area_um2,10244.3
eis_warp_2_0,cell_power_mw,19.923
eis_warp_2_0,core_area_um2,46705.6
eis_warp_2_0,die_area_um2,48709.4
eis_warp_2_0,excepted_endpoints,2125
eis_warp_2_0,exceptions,13
eis_warp_2_0,hold_slack_ns,0.007678
eis_warp_2_0,max_delays_ns,14.35
eis_warp_2_0,period_ns,0.8
eis_warp_2_0,power_mw,111.844
eis_warp_2_0,setup_slack_ns,0.025536
eis_warp_2_0,synth_cells,51312
eis_warp_2_0,timed_endpoints,62594
eis_warp_2_0,wire_length_um,439971
eis_warp_2_1,bench_samples_per_cycle,0.9831
eis_warp_2_1,cell_area_um2,10468.7
eis_warp_2_1,cell_power_mw,20.4179
eis_warp_2_1,core_area_um2,46705.6
eis_warp_2_1,die_area_um2,48709.4
eis_warp_2_1,excepted_endpoints,2125
eis_warp_2_1,exceptions,13
eis_warp_2_1,hold_slack_ns,0.006714
eis_warp_2_1,max_delays_ns,14.35
eis_warp_2_1,period_ns,0.8
eis_warp_2_1,power_mw,112.339
eis_warp_2_1,setup_slack_ns,0.022629
eis_warp_2_1,synth_cells,51312
eis_warp_2_1,timed_endpoints,62884
eis_warp_2_1,wire_length_um,445656
eis_warp_2_2,bench_samples_per_cycle,0.9831
eis_warp_2_2,cell_area_um2,10468.7
eis_warp_2_2,cell_power_mw,20.4195
eis_warp_2_2,core_area_um2,46705.6
eis_warp_2_2,die_area_um2,48709.4
eis_warp_2_2,excepted_endpoints,2125
eis_warp_2_2,exceptions,13
eis_warp_2_2,hold_slack_ns,0.006709
eis_warp_2_2,max_delays_ns,14.35
eis_warp_2_2,period_ns,0.8
eis_warp_2_2,power_mw,112.34
eis_warp_2_2,setup_slack_ns,0.022618
eis_warp_2_2,synth_cells,51744
eis_warp_2_2,timed_endpoints,62886
eis_warp_2_2,wire_length_um,446542
eis_warp_2_3,bench_samples_per_cycle,0.9831
eis_warp_2_3,cell_area_um2,10457.4
eis_warp_2_3,cell_power_mw,20.4041
eis_warp_2_3,core_area_um2,46705.6
eis_warp_2_3,die_area_um2,48709.4
eis_warp_2_3,excepted_endpoints,2131
eis_warp_2_3,exceptions,15
eis_warp_2_3,hold_slack_ns,0.004321
eis_warp_2_3,max_delays_ns,27.767
eis_warp_2_3,period_ns,0.8
eis_warp_2_3,power_mw,112.325
eis_warp_2_3,setup_slack_ns,0.026357
eis_warp_2_3,synth_cells,51195
eis_warp_2_3,timed_endpoints,62932
eis_warp_2_3,wire_length_um,443345
