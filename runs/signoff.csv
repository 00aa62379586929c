name,figure,value
kauri_sched,bench_column_rate_permille,1000
kauri_sched,bench_hit_latency_cycles,5
kauri_sched,bench_overdue_row_miss_beyond_limit_20,2
kauri_sched,bench_overdue_row_miss_beyond_limit_64,2
kauri_sched,bench_overdue_write_beyond_limit_64,7
kauri_sched,bench_refresh_ack_wait_max,95
kauri_sched,bench_write_rate_alternating_permille,500
kauri_sched,bench_write_rate_page_permille,1000
kauri_sched,cell_area_um2,11132.2
kauri_sched,core_area_um2,36222
kauri_sched,die_area_um2,37899.3
kauri_sched,excepted_endpoints,14875
kauri_sched,exceptions,16
kauri_sched,hold_slack_ns,0.00203
kauri_sched,max_delays_ns,11.25
kauri_sched,period_ns,1.25
kauri_sched,power_mw,64.1005
kauri_sched,setup_slack_ns,-0.049231
kauri_sched,synth_cells,72048
kauri_sched,timed_endpoints,44283
kauri_sched,wire_length_um,1.00571e+06
kauri_sched_eco,bench_column_rate_permille,1000
kauri_sched_eco,bench_eco_column_rate_permille,1000
kauri_sched_eco,bench_eco_hit_latency_cycles,5
kauri_sched_eco,bench_hit_latency_cycles,5
kauri_sched_eco,bench_overdue_row_miss_beyond_limit_20,2
kauri_sched_eco,bench_overdue_row_miss_beyond_limit_64,2
kauri_sched_eco,bench_overdue_write_beyond_limit_64,7
kauri_sched_eco,bench_refresh_ack_wait_max,95
kauri_sched_eco,bench_write_rate_alternating_permille,500
kauri_sched_eco,bench_write_rate_page_permille,1000
kauri_sched_eco,cell_area_um2,11129.7
kauri_sched_eco,core_area_um2,36222
kauri_sched_eco,die_area_um2,37899.3
kauri_sched_eco,eco_cells,204
kauri_sched_eco,excepted_endpoints,14875
kauri_sched_eco,exceptions,16
kauri_sched_eco,hold_slack_ns,-0.00114
kauri_sched_eco,max_delays_ns,11.25
kauri_sched_eco,period_ns,1.25
kauri_sched_eco,power_mw,64.0954
kauri_sched_eco,setup_slack_ns,-0.456564
kauri_sched_eco,synth_cells,71602
kauri_sched_eco,timed_endpoints,44287
kauri_sched_eco,wire_length_um,1.01e+06
