name,figure,value
scm,bench_columns,2
scm,bench_tap_latency_cycles,530
scm,bench_tap_period_cycles,256
scm,cell_area_um2,4207.77
scm,core_area_um2,26507.1
scm,die_area_um2,27225
scm,excepted_endpoints,432
scm,exceptions,22
scm,hold_slack_ns,0.00405
scm,max_delays_ns,5.833
scm,period_ns,0.833
scm,power_mw,69.4657
scm,setup_slack_ns,0.008919
scm,synth_cells,24006
scm,tap_latency_over_two_periods,18
scm,tap_period_times_columns,512
scm,timed_endpoints,25708
scm,wire_length_um,166618
scm_eco,bench_columns,2
scm_eco,bench_tap_latency_cycles,530
scm_eco,bench_tap_period_cycles,256
scm_eco,cell_area_um2,4097.13
scm_eco,cells_moved_beyond_resized,-2
scm_eco,core_area_um2,26507.1
scm_eco,die_area_um2,27225
scm_eco,excepted_endpoints,414
scm_eco,exceptions,22
scm_eco,hold_slack_ns,0.004886
scm_eco,max_delays_ns,5.941
scm_eco,period_ns,0.941
scm_eco,power_mw,61.2575
scm_eco,setup_slack_ns,0.010552
scm_eco,synth_cells,23723
scm_eco,tap_latency_over_two_periods,18
scm_eco,tap_period_times_columns,512
scm_eco,timed_endpoints,25879
scm_eco,wire_length_um,176171
scm_tx,bench_columns,2
scm_tx,bench_tap_latency_cycles,530
scm_tx,bench_tap_period_cycles,256
scm_tx,cell_area_um2,2834.8
scm_tx,core_area_um2,6169.5
scm_tx,die_area_um2,6534
scm_tx,excepted_endpoints,0
scm_tx,exceptions,2
scm_tx,hold_slack_ns,0.003176
scm_tx,period_ns,0.833
scm_tx,power_mw,19.103
scm_tx,setup_slack_ns,0.005825
scm_tx,synth_cells,17841
scm_tx,timed_endpoints,7376
scm_tx,wire_length_um,88855.1
