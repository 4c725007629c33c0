name,figure,value
acc_slice,bench_drain_cycles,1864
acc_slice,bench_sustained_rate,7.813
acc_slice,cell_area_um2,3728.72
acc_slice,core_area_um2,9630.5
acc_slice,die_area_um2,10527.7
acc_slice,excepted_endpoints,0
acc_slice,exceptions,4
acc_slice,hold_slack_ns,0.009367
acc_slice,period_ns,1.176
acc_slice,power_mw,52.46
acc_slice,setup_slack_ns,0.016897
acc_slice,synth_cells,17294
acc_slice,timed_endpoints,17756
acc_slice,wire_length_um,227161
acc_slice_gated,bench_drain_cycles,1864
acc_slice_gated,bench_sustained_rate,7.813
acc_slice_gated,cell_area_um2,3733.85
acc_slice_gated,core_area_um2,9630.5
acc_slice_gated,die_area_um2,10527.7
acc_slice_gated,excepted_endpoints,0
acc_slice_gated,exceptions,4
acc_slice_gated,hold_slack_ns,0.004241
acc_slice_gated,period_ns,1.176
acc_slice_gated,power_mw,18.6998
acc_slice_gated,setup_slack_ns,0.0092
acc_slice_gated,synth_cells,17488
acc_slice_gated,timed_endpoints,17788
acc_slice_gated,wire_length_um,227391
acc_slice_spare,bench_drain_cycles,1864
acc_slice_spare,bench_sustained_rate,7.813
acc_slice_spare,cell_area_um2,3765.34
acc_slice_spare,core_area_um2,9630.5
acc_slice_spare,die_area_um2,10527.7
acc_slice_spare,excepted_endpoints,0
acc_slice_spare,exceptions,4
acc_slice_spare,hold_slack_ns,0.004239
acc_slice_spare,period_ns,1.176
acc_slice_spare,power_mw,18.702
acc_slice_spare,setup_slack_ns,0.009122
acc_slice_spare,synth_cells,17488
acc_slice_spare,timed_endpoints,17788
acc_slice_spare,wire_length_um,227888
acc_slice_trunk,bench_drain_cycles,1864
acc_slice_trunk,bench_sustained_rate,7.813
acc_slice_trunk,cell_area_um2,3765.34
acc_slice_trunk,core_area_um2,9630.5
acc_slice_trunk,die_area_um2,10527.7
acc_slice_trunk,excepted_endpoints,0
acc_slice_trunk,exceptions,4
acc_slice_trunk,hold_slack_ns,0.004238
acc_slice_trunk,period_ns,1.176
acc_slice_trunk,power_mw,18.7019
acc_slice_trunk,setup_slack_ns,0.009518
acc_slice_trunk,synth_cells,17488
acc_slice_trunk,timed_endpoints,17788
acc_slice_trunk,wire_length_um,227892
sumbe_acc,bench_drain_cycles,1864
sumbe_acc,bench_sustained_rate,7.813
sumbe_acc,cell_area_um2,7923.89
sumbe_acc,core_area_um2,32538.2
sumbe_acc,die_area_um2,129547
sumbe_acc,excepted_endpoints,1221
sumbe_acc,exceptions,9
sumbe_acc,hold_slack_ns,0.00998
sumbe_acc,max_delays_ns,12.066
sumbe_acc,period_ns,1.176
sumbe_acc,power_mw,436.843
sumbe_acc,setup_slack_ns,0.056217
sumbe_acc,synth_cells,43948
sumbe_acc,timed_endpoints,26474
sumbe_acc,wire_length_um,680078
sumbe_acc_eco,bench_drain_cycles,1864
sumbe_acc_eco,bench_sustained_rate,7.813
sumbe_acc_eco,cell_area_um2,7940.08
sumbe_acc_eco,core_area_um2,32538.2
sumbe_acc_eco,die_area_um2,129547
sumbe_acc_eco,excepted_endpoints,1221
sumbe_acc_eco,exceptions,9
sumbe_acc_eco,hold_slack_ns,0.009966
sumbe_acc_eco,max_delays_ns,12.066
sumbe_acc_eco,period_ns,1.176
sumbe_acc_eco,power_mw,436.949
sumbe_acc_eco,setup_slack_ns,0.029928
sumbe_acc_eco,synth_cells,43980
sumbe_acc_eco,timed_endpoints,26474
sumbe_acc_eco,wire_length_um,685768
sumbe_acc_gated,bench_drain_cycles,1864
sumbe_acc_gated,bench_sustained_rate,7.813
sumbe_acc_gated,cell_area_um2,7940.08
sumbe_acc_gated,core_area_um2,32538.2
sumbe_acc_gated,die_area_um2,129547
sumbe_acc_gated,excepted_endpoints,1221
sumbe_acc_gated,exceptions,9
sumbe_acc_gated,hold_slack_ns,0.009966
sumbe_acc_gated,max_delays_ns,12.066
sumbe_acc_gated,period_ns,1.176
sumbe_acc_gated,power_mw,166.868
sumbe_acc_gated,setup_slack_ns,0.029928
sumbe_acc_gated,synth_cells,43980
sumbe_acc_gated,timed_endpoints,26474
sumbe_acc_gated,wire_length_um,685768
sumbe_acc_hold_base,bench_drain_cycles,1864
sumbe_acc_hold_base,bench_sustained_rate,7.813
sumbe_acc_hold_base,cell_area_um2,8001.01
sumbe_acc_hold_base,core_area_um2,32538.2
sumbe_acc_hold_base,die_area_um2,129547
sumbe_acc_hold_base,excepted_endpoints,1221
sumbe_acc_hold_base,exceptions,9
sumbe_acc_hold_base,hold_slack_ns,0.009969
sumbe_acc_hold_base,max_delays_ns,12.066
sumbe_acc_hold_base,period_ns,1.176
sumbe_acc_hold_base,power_mw,166.977
sumbe_acc_hold_base,setup_slack_ns,0.029919
sumbe_acc_hold_base,synth_cells,44106
sumbe_acc_hold_base,timed_endpoints,26478
sumbe_acc_hold_base,wire_length_um,686836
sumbe_acc_reset_gate,bench_drain_cycles,1864
sumbe_acc_reset_gate,bench_sustained_rate,7.813
sumbe_acc_reset_gate,cell_area_um2,8001.97
sumbe_acc_reset_gate,core_area_um2,32538.2
sumbe_acc_reset_gate,die_area_um2,129547
sumbe_acc_reset_gate,excepted_endpoints,1229
sumbe_acc_reset_gate,exceptions,9
sumbe_acc_reset_gate,hold_slack_ns,0.009815
sumbe_acc_reset_gate,max_delays_ns,12.066
sumbe_acc_reset_gate,period_ns,1.176
sumbe_acc_reset_gate,power_mw,166.982
sumbe_acc_reset_gate,setup_slack_ns,0.029759
sumbe_acc_reset_gate,synth_cells,44137
sumbe_acc_reset_gate,timed_endpoints,26484
sumbe_acc_reset_gate,wire_length_um,686976
sumbe_acc_scan_clock,bench_drain_cycles,1864
sumbe_acc_scan_clock,bench_sustained_rate,7.813
sumbe_acc_scan_clock,cell_area_um2,7939.99
sumbe_acc_scan_clock,core_area_um2,32538.2
sumbe_acc_scan_clock,die_area_um2,129547
sumbe_acc_scan_clock,excepted_endpoints,1221
sumbe_acc_scan_clock,exceptions,9
sumbe_acc_scan_clock,hold_slack_ns,0.009966
sumbe_acc_scan_clock,max_delays_ns,12.066
sumbe_acc_scan_clock,period_ns,1.176
sumbe_acc_scan_clock,power_mw,166.868
sumbe_acc_scan_clock,setup_slack_ns,0.029928
sumbe_acc_scan_clock,synth_cells,43980
sumbe_acc_scan_clock,timed_endpoints,26474
sumbe_acc_scan_clock,wire_length_um,685768
sumbe_acc_spare,bench_drain_cycles,1864
sumbe_acc_spare,bench_sustained_rate,7.813
sumbe_acc_spare,cell_area_um2,8001.01
sumbe_acc_spare,core_area_um2,32538.2
sumbe_acc_spare,die_area_um2,129547
sumbe_acc_spare,excepted_endpoints,1221
sumbe_acc_spare,exceptions,9
sumbe_acc_spare,hold_slack_ns,0.009969
sumbe_acc_spare,max_delays_ns,12.066
sumbe_acc_spare,period_ns,1.176
sumbe_acc_spare,power_mw,166.973
sumbe_acc_spare,setup_slack_ns,0.029924
sumbe_acc_spare,synth_cells,43980
sumbe_acc_spare,timed_endpoints,26474
sumbe_acc_spare,wire_length_um,686586
