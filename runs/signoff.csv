name,figure,value
hit_concentrator,bench_frame_hits,60
hit_concentrator,bench_load_end_ns,19906
hit_concentrator,bench_load_start_ns,4787
hit_concentrator,cell_area_um2,1.06195e+06
hit_concentrator,core_area_um2,5.01886e+06
hit_concentrator,die_area_um2,5.11645e+06
hit_concentrator,excepted_endpoints,1614
hit_concentrator,exceptions,15
hit_concentrator,hold_slack_ns,0.105111
hit_concentrator,max_delays_ns,10
hit_concentrator,period_ns,11.904
hit_concentrator,power_mw,158.841
hit_concentrator,setup_slack_ns,0.915887
hit_concentrator,synth_cells,71824
hit_concentrator,timed_endpoints,95260
hit_concentrator,wire_length_um,6.12883e+06
hit_concentrator_compact,bench_frame_hits,60
hit_concentrator_compact,bench_load_end_ns,19906
hit_concentrator_compact,bench_load_start_ns,4787
hit_concentrator_compact,cell_area_um2,989238
hit_concentrator_compact,core_area_um2,4.20379e+06
hit_concentrator_compact,die_area_um2,4.29348e+06
hit_concentrator_compact,excepted_endpoints,1614
hit_concentrator_compact,exceptions,15
hit_concentrator_compact,hold_slack_ns,0.104694
hit_concentrator_compact,max_delays_ns,10
hit_concentrator_compact,period_ns,11.904
hit_concentrator_compact,power_mw,108.336
hit_concentrator_compact,setup_slack_ns,1.44365
hit_concentrator_compact,synth_cells,64972
hit_concentrator_compact,timed_endpoints,89496
hit_concentrator_compact,wire_length_um,5.60076e+06
hit_concentrator_low_power,bench_frame_hits,60
hit_concentrator_low_power,bench_load_end_ns,19906
hit_concentrator_low_power,bench_load_start_ns,4787
hit_concentrator_low_power,cell_area_um2,980884
hit_concentrator_low_power,core_area_um2,5.01886e+06
hit_concentrator_low_power,die_area_um2,5.11645e+06
hit_concentrator_low_power,excepted_endpoints,1614
hit_concentrator_low_power,exceptions,15
hit_concentrator_low_power,hold_slack_ns,0.083121
hit_concentrator_low_power,max_delays_ns,10
hit_concentrator_low_power,period_ns,11.904
hit_concentrator_low_power,power_mw,108.598
hit_concentrator_low_power,setup_slack_ns,0.800758
hit_concentrator_low_power,synth_cells,64972
hit_concentrator_low_power,timed_endpoints,89496
hit_concentrator_low_power,wire_length_um,5.65713e+06
hit_concentrator_queue_fix,bench_frame_hits,60
hit_concentrator_queue_fix,bench_load_end_ns,19906
hit_concentrator_queue_fix,bench_load_start_ns,4787
hit_concentrator_queue_fix,cell_area_um2,1.07002e+06
hit_concentrator_queue_fix,core_area_um2,5.01886e+06
hit_concentrator_queue_fix,die_area_um2,5.11645e+06
hit_concentrator_queue_fix,excepted_endpoints,1614
hit_concentrator_queue_fix,exceptions,15
hit_concentrator_queue_fix,hold_slack_ns,0.101292
hit_concentrator_queue_fix,max_delays_ns,10
hit_concentrator_queue_fix,period_ns,11.904
hit_concentrator_queue_fix,power_mw,159.298
hit_concentrator_queue_fix,setup_slack_ns,0.538974
hit_concentrator_queue_fix,synth_cells,71604
hit_concentrator_queue_fix,timed_endpoints,95652
hit_concentrator_queue_fix,wire_length_um,6.26596e+06
hit_concentrator_spare,bench_frame_hits,60
hit_concentrator_spare,bench_load_end_ns,19906
hit_concentrator_spare,bench_load_start_ns,4787
hit_concentrator_spare,cell_area_um2,996996
hit_concentrator_spare,core_area_um2,4.20379e+06
hit_concentrator_spare,die_area_um2,4.29348e+06
hit_concentrator_spare,excepted_endpoints,1614
hit_concentrator_spare,exceptions,15
hit_concentrator_spare,hold_slack_ns,0.079197
hit_concentrator_spare,max_delays_ns,10
hit_concentrator_spare,period_ns,11.904
hit_concentrator_spare,power_mw,108.527
hit_concentrator_spare,setup_slack_ns,0.576964
hit_concentrator_spare,synth_cells,64972
hit_concentrator_spare,timed_endpoints,89496
hit_concentrator_spare,wire_length_um,5.72711e+06
hit_concentrator_stepping_b,bench_frame_hits,63
hit_concentrator_stepping_b,bench_load_end_ns,19906
hit_concentrator_stepping_b,bench_load_start_ns,4787
hit_concentrator_stepping_b,cell_area_um2,1.062e+06
hit_concentrator_stepping_b,core_area_um2,5.01886e+06
hit_concentrator_stepping_b,die_area_um2,5.11645e+06
hit_concentrator_stepping_b,excepted_endpoints,1614
hit_concentrator_stepping_b,exceptions,15
hit_concentrator_stepping_b,hold_slack_ns,0.108492
hit_concentrator_stepping_b,max_delays_ns,10
hit_concentrator_stepping_b,period_ns,11.428
hit_concentrator_stepping_b,power_mw,162.294
hit_concentrator_stepping_b,setup_slack_ns,0.439887
hit_concentrator_stepping_b,synth_cells,71824
hit_concentrator_stepping_b,timed_endpoints,95260
hit_concentrator_stepping_b,wire_length_um,6.1289e+06
hit_concentrator_stepping_b_compact,bench_frame_hits,63
hit_concentrator_stepping_b_compact,bench_load_end_ns,19906
hit_concentrator_stepping_b_compact,bench_load_start_ns,4787
hit_concentrator_stepping_b_compact,cell_area_um2,989238
hit_concentrator_stepping_b_compact,core_area_um2,4.20379e+06
hit_concentrator_stepping_b_compact,die_area_um2,4.29348e+06
hit_concentrator_stepping_b_compact,excepted_endpoints,1614
hit_concentrator_stepping_b_compact,exceptions,15
hit_concentrator_stepping_b_compact,hold_slack_ns,0.104694
hit_concentrator_stepping_b_compact,max_delays_ns,10
hit_concentrator_stepping_b_compact,period_ns,11.428
hit_concentrator_stepping_b_compact,power_mw,109.684
hit_concentrator_stepping_b_compact,setup_slack_ns,0.967648
hit_concentrator_stepping_b_compact,synth_cells,64972
hit_concentrator_stepping_b_compact,timed_endpoints,89496
hit_concentrator_stepping_b_compact,wire_length_um,5.60076e+06
hit_concentrator_stepping_b_low_power,bench_frame_hits,63
hit_concentrator_stepping_b_low_power,bench_load_end_ns,19906
hit_concentrator_stepping_b_low_power,bench_load_start_ns,4787
hit_concentrator_stepping_b_low_power,cell_area_um2,980910
hit_concentrator_stepping_b_low_power,core_area_um2,5.01886e+06
hit_concentrator_stepping_b_low_power,die_area_um2,5.11645e+06
hit_concentrator_stepping_b_low_power,excepted_endpoints,1614
hit_concentrator_stepping_b_low_power,exceptions,15
hit_concentrator_stepping_b_low_power,hold_slack_ns,0.090178
hit_concentrator_stepping_b_low_power,max_delays_ns,10
hit_concentrator_stepping_b_low_power,period_ns,11.428
hit_concentrator_stepping_b_low_power,power_mw,109.94
hit_concentrator_stepping_b_low_power,setup_slack_ns,0.324759
hit_concentrator_stepping_b_low_power,synth_cells,64972
hit_concentrator_stepping_b_low_power,timed_endpoints,89496
hit_concentrator_stepping_b_low_power,wire_length_um,5.65717e+06
hit_concentrator_stepping_b_queue_fix,bench_frame_hits,63
hit_concentrator_stepping_b_queue_fix,bench_load_end_ns,19906
hit_concentrator_stepping_b_queue_fix,bench_load_start_ns,4787
hit_concentrator_stepping_b_queue_fix,cell_area_um2,1.07003e+06
hit_concentrator_stepping_b_queue_fix,core_area_um2,5.01886e+06
hit_concentrator_stepping_b_queue_fix,die_area_um2,5.11645e+06
hit_concentrator_stepping_b_queue_fix,excepted_endpoints,1614
hit_concentrator_stepping_b_queue_fix,exceptions,15
hit_concentrator_stepping_b_queue_fix,hold_slack_ns,0.101292
hit_concentrator_stepping_b_queue_fix,max_delays_ns,10
hit_concentrator_stepping_b_queue_fix,period_ns,11.428
hit_concentrator_stepping_b_queue_fix,power_mw,162.767
hit_concentrator_stepping_b_queue_fix,setup_slack_ns,0.238114
hit_concentrator_stepping_b_queue_fix,synth_cells,71604
hit_concentrator_stepping_b_queue_fix,timed_endpoints,95652
hit_concentrator_stepping_b_queue_fix,wire_length_um,6.26597e+06
hit_concentrator_window_fix,bench_frame_hits,60
hit_concentrator_window_fix,bench_load_end_ns,19906
hit_concentrator_window_fix,bench_load_start_ns,4787
hit_concentrator_window_fix,cell_area_um2,996996
hit_concentrator_window_fix,core_area_um2,4.20379e+06
hit_concentrator_window_fix,die_area_um2,4.29348e+06
hit_concentrator_window_fix,excepted_endpoints,1614
hit_concentrator_window_fix,exceptions,15
hit_concentrator_window_fix,hold_slack_ns,0.079928
hit_concentrator_window_fix,max_delays_ns,10
hit_concentrator_window_fix,period_ns,11.904
hit_concentrator_window_fix,power_mw,108.589
hit_concentrator_window_fix,setup_slack_ns,0.580603
hit_concentrator_window_fix,synth_cells,64290
hit_concentrator_window_fix,timed_endpoints,89506
hit_concentrator_window_fix,wire_length_um,5.74558e+06
