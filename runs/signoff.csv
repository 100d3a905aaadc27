name,figure,value
teasel_cwe,bench_attribute_arrival_trials_held,90
teasel_cwe,bench_attribute_arrival_trials_taken,70
teasel_cwe,bench_bready_fall_handshakes_min,5
teasel_cwe,bench_bready_falls,28
teasel_cwe,bench_bready_low_after_b_max,4
teasel_cwe,bench_bready_low_cycles,75
teasel_cwe,bench_bready_low_max_cycles,4
teasel_cwe,bench_control_reload_header_gap_max,4
teasel_cwe,bench_cycles,6917
teasel_cwe,bench_cycles_per_op,4.009
teasel_cwe,bench_cycles_per_op_at_bound,4.123
teasel_cwe,bench_header_to_read_cycles,2
teasel_cwe,bench_operations,1600
teasel_cwe,bench_read_to_write_bunched_cycles,8
teasel_cwe,bench_read_to_write_cycles,5
teasel_cwe,bench_read_to_write_idle_cycles,5
teasel_cwe,bench_release_turnaround_cycles,8
teasel_cwe,bench_round_trip_max_cycles,248
teasel_cwe,bench_round_trips_beyond_bound,0
teasel_cwe,bench_same_line_interval,50
teasel_cwe,bench_same_line_round_trip_cycles,45
teasel_cwe,bench_same_line_turnaround_cycles,5
teasel_cwe,bench_turnaround_over_backlog_max,6
teasel_cwe,bench_turnaround_samples,178
teasel_cwe,cell_area_um2,7536.21
teasel_cwe,core_area_um2,45163
teasel_cwe,die_area_um2,47057.2
teasel_cwe,excepted_endpoints,1060
teasel_cwe,exceptions,16
teasel_cwe,hold_slack_ns,0.007976
teasel_cwe,max_delays_ns,10.941
teasel_cwe,period_ns,0.941
teasel_cwe,power_mw,125.65
teasel_cwe,setup_slack_ns,0.00435
teasel_cwe,synth_cells,40507
teasel_cwe,timed_endpoints,49412
teasel_cwe,wire_length_um,820050
teasel_cwe_eco,bench_attribute_arrival_trials_held,90
teasel_cwe_eco,bench_attribute_arrival_trials_taken,70
teasel_cwe_eco,bench_bready_fall_handshakes_min,5
teasel_cwe_eco,bench_bready_falls,28
teasel_cwe_eco,bench_bready_low_after_b_max,4
teasel_cwe_eco,bench_bready_low_cycles,75
teasel_cwe_eco,bench_bready_low_max_cycles,4
teasel_cwe_eco,bench_control_reload_header_gap_max,4
teasel_cwe_eco,bench_cycles,6917
teasel_cwe_eco,bench_cycles_per_op,4.009
teasel_cwe_eco,bench_cycles_per_op_at_bound,4.123
teasel_cwe_eco,bench_header_to_read_cycles,2
teasel_cwe_eco,bench_operations,1600
teasel_cwe_eco,bench_read_to_write_bunched_cycles,8
teasel_cwe_eco,bench_read_to_write_cycles,5
teasel_cwe_eco,bench_read_to_write_idle_cycles,5
teasel_cwe_eco,bench_release_turnaround_cycles,8
teasel_cwe_eco,bench_round_trip_max_cycles,248
teasel_cwe_eco,bench_round_trips_beyond_bound,0
teasel_cwe_eco,bench_same_line_interval,50
teasel_cwe_eco,bench_same_line_round_trip_cycles,45
teasel_cwe_eco,bench_same_line_turnaround_cycles,5
teasel_cwe_eco,bench_turnaround_over_backlog_max,6
teasel_cwe_eco,bench_turnaround_samples,178
teasel_cwe_eco,cell_area_um2,7567.34
teasel_cwe_eco,cells_changed,286
teasel_cwe_eco,core_area_um2,45163
teasel_cwe_eco,die_area_um2,47057.2
teasel_cwe_eco,excepted_endpoints,1594
teasel_cwe_eco,exceptions,16
teasel_cwe_eco,hold_slack_ns,0.007423
teasel_cwe_eco,max_delays_ns,10.941
teasel_cwe_eco,period_ns,0.941
teasel_cwe_eco,power_mw,125.898
teasel_cwe_eco,setup_slack_ns,0.002687
teasel_cwe_eco,synth_cells,40507
teasel_cwe_eco,timed_endpoints,74122
teasel_cwe_eco,wire_length_um,888191
