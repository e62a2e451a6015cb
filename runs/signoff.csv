name,figure,value
balkhash_fle,bench_edge_probe_changes_off_edge,0
balkhash_fle,bench_expiry_late_epochs,9.3
balkhash_fle,bench_flood_miss_gap_cycles,1
balkhash_fle,bench_flood_software_miss_gap_cycles,2
balkhash_fle,bench_hit_drops,0
balkhash_fle,bench_hold_clear_after_flush_cycles,5
balkhash_fle,bench_hold_latency_cycles,3
balkhash_fle,bench_insert_cycles,3.66
balkhash_fle,bench_insert_cycles_behind_held_fail,3.47
balkhash_fle,bench_insert_cycles_lock20,3.85
balkhash_fle,bench_insert_cycles_room_all_pairs,3.97
balkhash_fle,bench_insert_cycles_room_between_chains,3.88
balkhash_fle,bench_insert_cycles_room_kick10,3.86
balkhash_fle,bench_linger_double_inserts,0
balkhash_fle,bench_longest_chain_moves,10
balkhash_fle,bench_miss_gap_cycles,1
balkhash_fle,bench_mixed_moves,28
balkhash_fle,bench_nearly_full_table_pct,82.4
balkhash_fle,bench_reset_low_shortest_ns,4.104
balkhash_fle,bench_reset_window_transfers,18
balkhash_fle,bench_stamp_overload_drop_pct,18.7
balkhash_fle,bench_stamp_repeated_drop_pct,0
balkhash_fle,bench_storm_insert_cycles,9.55
balkhash_fle,bench_storm_sweep_cycles,1301
balkhash_fle,bench_sweep_cycles,1518
balkhash_fle,bench_sweep_half_expired_cycles,1539
balkhash_fle,cell_area_um2,19131
balkhash_fle,core_area_um2,73373.2
balkhash_fle,die_area_um2,75802
balkhash_fle,excepted_endpoints,10654
balkhash_fle,exceptions,8
balkhash_fle,hold_slack_ns,0.009242
balkhash_fle,max_delays_ns,11.176
balkhash_fle,period_ns,1.176
balkhash_fle,power_mw,106.057
balkhash_fle,setup_slack_ns,0.103915
balkhash_fle,synth_cells,94751
balkhash_fle,timed_endpoints,105028
balkhash_fle,wire_length_um,957378
balkhash_fle-eco1,bench_edge_probe_changes_off_edge,0
balkhash_fle-eco1,bench_expiry_late_epochs,9.3
balkhash_fle-eco1,bench_flood_miss_gap_cycles,1
balkhash_fle-eco1,bench_flood_software_miss_gap_cycles,2
balkhash_fle-eco1,bench_hit_drops,0
balkhash_fle-eco1,bench_hold_clear_after_flush_cycles,5
balkhash_fle-eco1,bench_hold_latency_cycles,3
balkhash_fle-eco1,bench_insert_cycles,3.66
balkhash_fle-eco1,bench_insert_cycles_behind_held_fail,3.47
balkhash_fle-eco1,bench_insert_cycles_lock20,3.85
balkhash_fle-eco1,bench_insert_cycles_room_all_pairs,3.97
balkhash_fle-eco1,bench_insert_cycles_room_between_chains,3.88
balkhash_fle-eco1,bench_insert_cycles_room_kick10,3.86
balkhash_fle-eco1,bench_linger_double_inserts,0
balkhash_fle-eco1,bench_longest_chain_moves,10
balkhash_fle-eco1,bench_miss_gap_cycles,1
balkhash_fle-eco1,bench_mixed_moves,28
balkhash_fle-eco1,bench_nearly_full_table_pct,82.4
balkhash_fle-eco1,bench_reset_low_shortest_ns,4.104
balkhash_fle-eco1,bench_reset_window_transfers,18
balkhash_fle-eco1,bench_stamp_overload_drop_pct,18.7
balkhash_fle-eco1,bench_stamp_repeated_drop_pct,0
balkhash_fle-eco1,bench_storm_insert_cycles,9.55
balkhash_fle-eco1,bench_storm_sweep_cycles,1301
balkhash_fle-eco1,bench_sweep_cycles,1518
balkhash_fle-eco1,bench_sweep_half_expired_cycles,1539
balkhash_fle-eco1,bench_threshold_lower_effect_cycles,1
balkhash_fle-eco1,bench_threshold_raise_effect_cycles,1
balkhash_fle-eco1,cell_area_um2,19136.7
balkhash_fle-eco1,core_area_um2,73373.2
balkhash_fle-eco1,die_area_um2,75802
balkhash_fle-eco1,excepted_endpoints,10662
balkhash_fle-eco1,exceptions,8
balkhash_fle-eco1,hold_slack_ns,0.009252
balkhash_fle-eco1,max_delays_ns,11.176
balkhash_fle-eco1,period_ns,1.176
balkhash_fle-eco1,power_mw,106.065
balkhash_fle-eco1,setup_slack_ns,0.103909
balkhash_fle-eco1,synth_cells,94365
balkhash_fle-eco1,timed_endpoints,105044
balkhash_fle-eco1,wire_length_um,958536
balkhash_fle-eco2,bench_edge_probe_changes_off_edge,0
balkhash_fle-eco2,bench_expiry_late_epochs,9.3
balkhash_fle-eco2,bench_flood_miss_gap_cycles,1
balkhash_fle-eco2,bench_flood_software_miss_gap_cycles,2
balkhash_fle-eco2,bench_hit_drops,0
balkhash_fle-eco2,bench_hold_clear_after_flush_cycles,5
balkhash_fle-eco2,bench_hold_latency_cycles,3
balkhash_fle-eco2,bench_insert_cycles,3.66
balkhash_fle-eco2,bench_insert_cycles_behind_held_fail,3.47
balkhash_fle-eco2,bench_insert_cycles_lock20,3.85
balkhash_fle-eco2,bench_insert_cycles_room_all_pairs,3.97
balkhash_fle-eco2,bench_insert_cycles_room_between_chains,3.88
balkhash_fle-eco2,bench_insert_cycles_room_kick10,3.86
balkhash_fle-eco2,bench_linger_double_inserts,0
balkhash_fle-eco2,bench_longest_chain_moves,10
balkhash_fle-eco2,bench_miss_gap_cycles,1
balkhash_fle-eco2,bench_mixed_moves,28
balkhash_fle-eco2,bench_nearly_full_table_pct,82.4
balkhash_fle-eco2,bench_pin_race_after_clear,7
balkhash_fle-eco2,bench_pin_race_before_read,4
balkhash_fle-eco2,bench_pin_race_between_read_and_clear,5
balkhash_fle-eco2,bench_pinned_bank_sweep_cycles,1287
balkhash_fle-eco2,bench_reset_low_shortest_ns,4.104
balkhash_fle-eco2,bench_reset_window_transfers,18
balkhash_fle-eco2,bench_stamp_overload_drop_pct,18.7
balkhash_fle-eco2,bench_stamp_repeated_drop_pct,0
balkhash_fle-eco2,bench_storm_insert_cycles,9.55
balkhash_fle-eco2,bench_storm_sweep_cycles,1301
balkhash_fle-eco2,bench_sweep_cycles,1518
balkhash_fle-eco2,bench_sweep_half_expired_cycles,1539
balkhash_fle-eco2,cell_area_um2,19137.5
balkhash_fle-eco2,core_area_um2,73373.2
balkhash_fle-eco2,die_area_um2,75802
balkhash_fle-eco2,excepted_endpoints,10654
balkhash_fle-eco2,exceptions,8
balkhash_fle-eco2,hold_slack_ns,0.009242
balkhash_fle-eco2,max_delays_ns,11.176
balkhash_fle-eco2,period_ns,1.176
balkhash_fle-eco2,power_mw,106.037
balkhash_fle-eco2,setup_slack_ns,0.103915
balkhash_fle-eco2,synth_cells,94874
balkhash_fle-eco2,timed_endpoints,105028
balkhash_fle-eco2,wire_length_um,957756
balkhash_fle-eco3,bench_edge_probe_changes_off_edge,0
balkhash_fle-eco3,bench_expiry_late_epochs,7.7
balkhash_fle-eco3,bench_flood_miss_gap_cycles,1
balkhash_fle-eco3,bench_flood_software_miss_gap_cycles,2
balkhash_fle-eco3,bench_hit_drops,0
balkhash_fle-eco3,bench_hold_clear_after_flush_cycles,5
balkhash_fle-eco3,bench_hold_latency_cycles,3
balkhash_fle-eco3,bench_insert_cycles,3.65
balkhash_fle-eco3,bench_insert_cycles_lock20,3.85
balkhash_fle-eco3,bench_insert_cycles_room_all_pairs,3.86
balkhash_fle-eco3,bench_insert_cycles_room_between_chains,3.92
balkhash_fle-eco3,bench_insert_cycles_room_kick10,3.86
balkhash_fle-eco3,bench_linger_double_inserts,0
balkhash_fle-eco3,bench_longest_chain_moves,10
balkhash_fle-eco3,bench_miss_gap_cycles,1
balkhash_fle-eco3,bench_mixed_moves,11
balkhash_fle-eco3,bench_nearly_full_table_pct,82.4
balkhash_fle-eco3,bench_reset_low_shortest_ns,4.186
balkhash_fle-eco3,bench_reset_window_transfers,19
balkhash_fle-eco3,bench_stamp_overload_drop_pct,19.1
balkhash_fle-eco3,bench_stamp_repeated_drop_pct,0
balkhash_fle-eco3,bench_storm_insert_cycles,9.55
balkhash_fle-eco3,bench_storm_sweep_cycles,1292
balkhash_fle-eco3,bench_sweep_cycles,1520
balkhash_fle-eco3,bench_sweep_half_expired_cycles,1539
balkhash_fle-eco3,cell_area_um2,17972.9
balkhash_fle-eco3,core_area_um2,73373.2
balkhash_fle-eco3,die_area_um2,75802
balkhash_fle-eco3,excepted_endpoints,10558
balkhash_fle-eco3,exceptions,8
balkhash_fle-eco3,hold_slack_ns,0.010959
balkhash_fle-eco3,max_delays_ns,11.176
balkhash_fle-eco3,period_ns,1.176
balkhash_fle-eco3,power_mw,105.078
balkhash_fle-eco3,setup_slack_ns,0.037269
balkhash_fle-eco3,synth_cells,87446
balkhash_fle-eco3,timed_endpoints,100630
balkhash_fle-eco3,wire_length_um,921532
