name,figure,value
barbtail_dir,bench_cycles,4059
barbtail_dir,bench_dispatch_latency_max,87
barbtail_dir,bench_entry_lifetime_mean_cycles,10.31
barbtail_dir,bench_evict_share_pct,0.54
barbtail_dir,bench_final_ack_grant_cycles,1
barbtail_dir,bench_grants2_last_cycles,2
barbtail_dir,bench_grants6_last_cycles,6
barbtail_dir,bench_hit_latency_cycles,6
barbtail_dir,bench_idle_end_ns,39569
barbtail_dir,bench_idle_start_ns,7528
barbtail_dir,bench_init_cycles,515
barbtail_dir,bench_lookup_rate_pct,99.4
barbtail_dir,bench_lookups,3328
barbtail_dir,bench_misses_outstanding,25
barbtail_dir,bench_slot_wait_worst_cycles,11
barbtail_dir,bench_snoop_share_pct,55.5
barbtail_dir,bench_stress_evict_share_pct,0.48
barbtail_dir,bench_stress_snoop_share_pct,53.67
barbtail_dir,bench_transactions_open_max,15
barbtail_dir,bench_window_end_ns,49299
barbtail_dir,bench_window_start_ns,10839
barbtail_dir,cell_area_um2,555066
barbtail_dir,core_area_um2,5.80845e+06
barbtail_dir,die_area_um2,5.91216e+06
barbtail_dir,excepted_endpoints,3192
barbtail_dir,exceptions,12
barbtail_dir,hold_slack_ns,0.10708
barbtail_dir,max_delays_ns,10
barbtail_dir,period_ns,12.82
barbtail_dir,power_mw,89.8312
barbtail_dir,setup_slack_ns,0.262601
barbtail_dir,synth_cells,35422
barbtail_dir,timed_endpoints,33256
barbtail_dir,wire_length_um,4.67061e+06
