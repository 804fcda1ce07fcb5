name,figure,value
snap_lane,bench_journal_cycles_per_8_segments,18
snap_lane,bench_stall_percent,12.21
snap_lane,bench_workload_end_ns,34824.5
snap_lane,bench_workload_start_ns,4079.9
snap_lane,cell_area_um2,3080.1
snap_lane,core_area_um2,5152.57
snap_lane,die_area_um2,5487.33
snap_lane,excepted_endpoints,28
snap_lane,exceptions,15
snap_lane,hold_slack_ns,0.002815
snap_lane,max_delays_ns,10.8333
snap_lane,period_ns,0.8333
snap_lane,power_mw,7.91577
snap_lane,setup_slack_ns,0.000882
snap_lane,synth_cells,15616
snap_lane,timed_endpoints,15242
snap_lane,wire_length_um,144517
snap_top,bench_journal_cycles_per_8_segments,18
snap_top,bench_stall_percent,12.21
snap_top,bench_workload_end_ns,34824.5
snap_top,bench_workload_start_ns,4079.9
snap_top,cell_area_um2,9672.15
snap_top,core_area_um2,121926
snap_top,die_area_um2,123676
snap_top,excepted_endpoints,7040
snap_top,exceptions,28
snap_top,hold_slack_ns,0.001971
snap_top,max_delays_ns,10.8333
snap_top,multicycles,10
snap_top,period_ns,0.8333
snap_top,power_mw,232.839
snap_top,setup_slack_ns,0.001464
snap_top,synth_cells,45307
snap_top,timed_endpoints,67392
snap_top,wire_length_um,775196
