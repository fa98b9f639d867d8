name,figure,value
batna_vrc,bench_backlog_beats_per_cycle,1
batna_vrc,bench_backlog_drain_cycles,43
batna_vrc,bench_backlog_duplicate_cycles,100
batna_vrc,bench_backlog_lanes_cycles,100
batna_vrc,bench_backlog_miss_cycles,101
batna_vrc,bench_backlog_rows_per_cycle,1
batna_vrc,bench_backlog_single_cycles,100
batna_vrc,bench_cycles,9146
batna_vrc,bench_peak_tracker_bank,0
batna_vrc,bench_peak_tracker_use,13
batna_vrc,bench_points_per_cycle,2.687
batna_vrc,bench_workload_end_ns,9234.5
batna_vrc,bench_workload_start_ns,89.5
batna_vrc,cell_area_um2,6979.49
batna_vrc,core_area_um2,110793
batna_vrc,die_area_um2,111599
batna_vrc,excepted_endpoints,0
batna_vrc,exceptions,1
batna_vrc,hold_slack_ns,0.005649
batna_vrc,period_ns,1
batna_vrc,power_mw,229.877
batna_vrc,setup_slack_ns,0.006748
batna_vrc,synth_cells,32949
batna_vrc,timed_endpoints,45915
batna_vrc,wire_length_um,847821
batna_vrc-eco1,bench_backlog_beats_per_cycle,1
batna_vrc-eco1,bench_backlog_drain_cycles,43
batna_vrc-eco1,bench_backlog_duplicate_cycles,100
batna_vrc-eco1,bench_backlog_lanes_cycles,100
batna_vrc-eco1,bench_backlog_miss_cycles,101
batna_vrc-eco1,bench_backlog_rows_per_cycle,1
batna_vrc-eco1,bench_backlog_single_cycles,100
batna_vrc-eco1,bench_cycles,9146
batna_vrc-eco1,bench_fetch_latency_max,32
batna_vrc-eco1,bench_fetch_margin_min,0
batna_vrc-eco1,bench_peak_tracker_bank,0
batna_vrc-eco1,bench_peak_tracker_use,13
batna_vrc-eco1,bench_points_per_cycle,2.687
batna_vrc-eco1,bench_workload_end_ns,9234.5
batna_vrc-eco1,bench_workload_start_ns,89.5
batna_vrc-eco1,cell_area_um2,6979.49
batna_vrc-eco1,core_area_um2,110793
batna_vrc-eco1,die_area_um2,111599
batna_vrc-eco1,excepted_endpoints,0
batna_vrc-eco1,exceptions,1
batna_vrc-eco1,hold_slack_ns,0.005649
batna_vrc-eco1,period_ns,1
batna_vrc-eco1,power_mw,229.935
batna_vrc-eco1,setup_slack_ns,0.006748
batna_vrc-eco1,synth_cells,32949
batna_vrc-eco1,timed_endpoints,45915
batna_vrc-eco1,wire_length_um,847821
batna_vrc-eco2,bench_cycles,9147
batna_vrc-eco2,bench_fetch_latency_max,32
batna_vrc-eco2,bench_fetch_margin_min,0
batna_vrc-eco2,bench_peak_tracker_bank,0
batna_vrc-eco2,bench_peak_tracker_use,13
batna_vrc-eco2,bench_points_per_cycle,2.687
batna_vrc-eco2,bench_round_again_dispatches,3
batna_vrc-eco2,bench_round_again_indices,4
batna_vrc-eco2,bench_round_change_span,4
batna_vrc-eco2,bench_round_change_words,55
batna_vrc-eco2,bench_round_clear_dispatches,16
batna_vrc-eco2,bench_round_clear_indices,16
batna_vrc-eco2,bench_round_set_dispatches,4
batna_vrc-eco2,bench_round_set_indices,4
batna_vrc-eco2,bench_workload_end_ns,9235.5
batna_vrc-eco2,bench_workload_start_ns,89.5
batna_vrc-eco2,cell_area_um2,7002.91
batna_vrc-eco2,core_area_um2,110793
batna_vrc-eco2,die_area_um2,111599
batna_vrc-eco2,eco_cells,124
batna_vrc-eco2,excepted_endpoints,0
batna_vrc-eco2,exceptions,1
batna_vrc-eco2,hold_slack_ns,0.000137
batna_vrc-eco2,period_ns,1
batna_vrc-eco2,power_mw,229.817
batna_vrc-eco2,setup_slack_ns,0.005428
batna_vrc-eco2,synth_cells,32763
batna_vrc-eco2,timed_endpoints,45926
batna_vrc-eco2,wire_length_um,816234
vrc_bank,bench_backlog_beats_per_cycle,1
vrc_bank,bench_backlog_drain_cycles,43
vrc_bank,bench_backlog_duplicate_cycles,100
vrc_bank,bench_backlog_lanes_cycles,100
vrc_bank,bench_backlog_miss_cycles,101
vrc_bank,bench_backlog_rows_per_cycle,1
vrc_bank,bench_backlog_single_cycles,100
vrc_bank,bench_cycles,9146
vrc_bank,bench_peak_tracker_bank,0
vrc_bank,bench_peak_tracker_use,13
vrc_bank,bench_points_per_cycle,2.687
vrc_bank,bench_workload_end_ns,9234.5
vrc_bank,bench_workload_start_ns,89.5
vrc_bank,cell_area_um2,4371.01
vrc_bank,core_area_um2,16393.8
vrc_bank,die_area_um2,16679.2
vrc_bank,excepted_endpoints,0
vrc_bank,exceptions,1
vrc_bank,hold_slack_ns,0.008755
vrc_bank,period_ns,1
vrc_bank,power_mw,42.087
vrc_bank,setup_slack_ns,0.04088
vrc_bank,synth_cells,26665
vrc_bank,timed_endpoints,20374
vrc_bank,wire_length_um,230473
vrc_bank_eco1,bench_backlog_beats_per_cycle,1
vrc_bank_eco1,bench_backlog_drain_cycles,43
vrc_bank_eco1,bench_backlog_duplicate_cycles,100
vrc_bank_eco1,bench_backlog_lanes_cycles,100
vrc_bank_eco1,bench_backlog_miss_cycles,101
vrc_bank_eco1,bench_backlog_rows_per_cycle,1
vrc_bank_eco1,bench_backlog_single_cycles,100
vrc_bank_eco1,bench_cycles,9146
vrc_bank_eco1,bench_fetch_latency_max,32
vrc_bank_eco1,bench_fetch_margin_min,0
vrc_bank_eco1,bench_peak_tracker_bank,0
vrc_bank_eco1,bench_peak_tracker_use,13
vrc_bank_eco1,bench_points_per_cycle,2.687
vrc_bank_eco1,bench_workload_end_ns,9234.5
vrc_bank_eco1,bench_workload_start_ns,89.5
vrc_bank_eco1,cell_area_um2,4376.01
vrc_bank_eco1,core_area_um2,16393.8
vrc_bank_eco1,die_area_um2,16679.2
vrc_bank_eco1,eco_cells,105
vrc_bank_eco1,eco_cells_resized,1
vrc_bank_eco1,eco_nets_rerouted,299
vrc_bank_eco1,excepted_endpoints,0
vrc_bank_eco1,exceptions,1
vrc_bank_eco1,hold_slack_ns,0.008442
vrc_bank_eco1,period_ns,1
vrc_bank_eco1,power_mw,42.1015
vrc_bank_eco1,setup_slack_ns,0.044837
vrc_bank_eco1,synth_cells,26660
vrc_bank_eco1,timed_endpoints,20389
vrc_bank_eco1,wire_length_um,230731
