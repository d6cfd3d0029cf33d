name,figure,value
barbtail_dir,bench_ack_time_held_cycles,527
barbtail_dir,bench_ack_time_worst_cycles,13
barbtail_dir,bench_cycles,4059
barbtail_dir,bench_dispatch_latency_max,87
barbtail_dir,bench_entry_lifetime_mean_cycles,10.31
barbtail_dir,bench_entry_lifetime_worst_cycles,535
barbtail_dir,bench_evict_share_pct,0.54
barbtail_dir,bench_final_ack_grant_cycles,1
barbtail_dir,bench_final_ack_grant_worst_cycles,2
barbtail_dir,bench_grants2_last_cycles,2
barbtail_dir,bench_grants6_last_cycles,3
barbtail_dir,bench_grants6_release_rounds,3
barbtail_dir,bench_hit_latency_cycles,6
barbtail_dir,bench_idle_end_ns,39569
barbtail_dir,bench_idle_start_ns,7528
barbtail_dir,bench_init_cycles,515
barbtail_dir,bench_lookup_rate_pct,99.4
barbtail_dir,bench_lookups,3328
barbtail_dir,bench_miss_time_bound_cycles,8.84134e+06
barbtail_dir,bench_miss_time_worst_cycles,537
barbtail_dir,bench_miss_wait_checks,2
barbtail_dir,bench_misses_outstanding,25
barbtail_dir,bench_ready_group_checks,3
barbtail_dir,bench_ready_order_checks,24
barbtail_dir,bench_slot_wait_worst_cycles,11
barbtail_dir,bench_snoop_delivery_checks,5
barbtail_dir,bench_snoop_delivery_worst_cycles,2
barbtail_dir,bench_snoop_share_pct,55.5
barbtail_dir,bench_stress_evict_share_pct,0.86
barbtail_dir,bench_stress_snoop_share_pct,51.33
barbtail_dir,bench_transactions_open_max,15
barbtail_dir,bench_way_wait_checks,3
barbtail_dir,bench_way_wait_worst_cycles,518
barbtail_dir,bench_way_wait_worst_place,0
barbtail_dir,bench_window_end_ns,49299
barbtail_dir,bench_window_start_ns,10839
barbtail_dir,cell_area_um2,612009
barbtail_dir,core_area_um2,5.80845e+06
barbtail_dir,die_area_um2,5.91216e+06
barbtail_dir,excepted_endpoints,3722
barbtail_dir,exceptions,14
barbtail_dir,hold_slack_ns,0.094045
barbtail_dir,max_delays_ns,10
barbtail_dir,period_ns,12.82
barbtail_dir,power_mw,92.6099
barbtail_dir,setup_slack_ns,0.0485
barbtail_dir,synth_cells,40380
barbtail_dir,timed_endpoints,35298
barbtail_dir,wire_length_um,5.10065e+06
barbtail_dir_85,bench_ack_time_held_cycles,574
barbtail_dir_85,bench_ack_time_worst_cycles,13
barbtail_dir_85,bench_cycles,4076
barbtail_dir_85,bench_dispatch_latency_max,99
barbtail_dir_85,bench_entry_lifetime_mean_cycles,10.66
barbtail_dir_85,bench_entry_lifetime_worst_cycles,582
barbtail_dir_85,bench_evict_share_pct,0.39
barbtail_dir_85,bench_final_ack_grant_cycles,1
barbtail_dir_85,bench_final_ack_grant_worst_cycles,2
barbtail_dir_85,bench_grants2_last_cycles,2
barbtail_dir_85,bench_grants6_last_cycles,3
barbtail_dir_85,bench_grants6_release_rounds,3
barbtail_dir_85,bench_hit_latency_cycles,6
barbtail_dir_85,bench_idle_end_ns,36321
barbtail_dir_85,bench_idle_start_ns,6928
barbtail_dir_85,bench_init_cycles,515
barbtail_dir_85,bench_lookup_rate_pct,99.53
barbtail_dir_85,bench_lookups,3332
barbtail_dir_85,bench_miss_time_bound_cycles,9.35952e+06
barbtail_dir_85,bench_miss_time_worst_cycles,584
barbtail_dir_85,bench_miss_wait_checks,2
barbtail_dir_85,bench_misses_outstanding,25
barbtail_dir_85,bench_ready_group_checks,3
barbtail_dir_85,bench_ready_order_checks,24
barbtail_dir_85,bench_slot_wait_worst_cycles,11
barbtail_dir_85,bench_snoop_delivery_checks,4
barbtail_dir_85,bench_snoop_delivery_worst_cycles,2
barbtail_dir_85,bench_snoop_share_pct,52.67
barbtail_dir_85,bench_stress_evict_share_pct,0.71
barbtail_dir_85,bench_stress_snoop_share_pct,53.03
barbtail_dir_85,bench_transactions_open_max,19
barbtail_dir_85,bench_way_wait_checks,4
barbtail_dir_85,bench_way_wait_worst_cycles,566
barbtail_dir_85,bench_way_wait_worst_place,0
barbtail_dir_85,bench_window_end_ns,45235
barbtail_dir_85,bench_window_start_ns,9955
barbtail_dir_85,cell_area_um2,612009
barbtail_dir_85,core_area_um2,5.80845e+06
barbtail_dir_85,die_area_um2,5.91216e+06
barbtail_dir_85,excepted_endpoints,3722
barbtail_dir_85,exceptions,14
barbtail_dir_85,hold_slack_ns,0.094045
barbtail_dir_85,max_delays_ns,10
barbtail_dir_85,period_ns,11.76
barbtail_dir_85,power_mw,98.6891
barbtail_dir_85,setup_slack_ns,0.026809
barbtail_dir_85,synth_cells,40380
barbtail_dir_85,timed_endpoints,35298
barbtail_dir_85,wire_length_um,5.10065e+06
barbtail_dir_compact,bench_ack_time_held_cycles,527
barbtail_dir_compact,bench_ack_time_worst_cycles,13
barbtail_dir_compact,bench_cycles,4059
barbtail_dir_compact,bench_dispatch_latency_max,87
barbtail_dir_compact,bench_entry_lifetime_mean_cycles,10.31
barbtail_dir_compact,bench_entry_lifetime_worst_cycles,535
barbtail_dir_compact,bench_evict_share_pct,0.54
barbtail_dir_compact,bench_final_ack_grant_cycles,1
barbtail_dir_compact,bench_final_ack_grant_worst_cycles,2
barbtail_dir_compact,bench_grants2_last_cycles,2
barbtail_dir_compact,bench_grants6_last_cycles,3
barbtail_dir_compact,bench_grants6_release_rounds,3
barbtail_dir_compact,bench_hit_latency_cycles,6
barbtail_dir_compact,bench_idle_end_ns,39569
barbtail_dir_compact,bench_idle_start_ns,7528
barbtail_dir_compact,bench_init_cycles,515
barbtail_dir_compact,bench_lookup_rate_pct,99.4
barbtail_dir_compact,bench_lookups,3328
barbtail_dir_compact,bench_miss_time_bound_cycles,8.84134e+06
barbtail_dir_compact,bench_miss_time_worst_cycles,537
barbtail_dir_compact,bench_miss_wait_checks,2
barbtail_dir_compact,bench_misses_outstanding,25
barbtail_dir_compact,bench_ready_group_checks,3
barbtail_dir_compact,bench_ready_order_checks,24
barbtail_dir_compact,bench_slot_wait_worst_cycles,11
barbtail_dir_compact,bench_snoop_delivery_checks,5
barbtail_dir_compact,bench_snoop_delivery_worst_cycles,2
barbtail_dir_compact,bench_snoop_share_pct,55.5
barbtail_dir_compact,bench_stress_evict_share_pct,0.86
barbtail_dir_compact,bench_stress_snoop_share_pct,51.33
barbtail_dir_compact,bench_transactions_open_max,15
barbtail_dir_compact,bench_way_wait_checks,3
barbtail_dir_compact,bench_way_wait_worst_cycles,518
barbtail_dir_compact,bench_way_wait_worst_place,0
barbtail_dir_compact,bench_window_end_ns,49299
barbtail_dir_compact,bench_window_start_ns,10839
barbtail_dir_compact,cell_area_um2,633239
barbtail_dir_compact,core_area_um2,4.75989e+06
barbtail_dir_compact,die_area_um2,4.85382e+06
barbtail_dir_compact,excepted_endpoints,3702
barbtail_dir_compact,exceptions,14
barbtail_dir_compact,hold_slack_ns,0.103354
barbtail_dir_compact,max_delays_ns,10
barbtail_dir_compact,period_ns,12.82
barbtail_dir_compact,power_mw,95.4635
barbtail_dir_compact,setup_slack_ns,0.064485
barbtail_dir_compact,synth_cells,40380
barbtail_dir_compact,timed_endpoints,35562
barbtail_dir_compact,wire_length_um,5.61051e+06
