name,figure,value
kauri_sched,bench_column_rate_permille,1000
kauri_sched,bench_hit_latency_cycles,5
kauri_sched,bench_overdue_row_miss_beyond_limit_20,2
kauri_sched,bench_overdue_row_miss_beyond_limit_64,2
kauri_sched,bench_overdue_write_beyond_limit_64,7
kauri_sched,bench_refresh_ack_wait_max,92
kauri_sched,bench_write_rate_alternating_permille,500
kauri_sched,bench_write_rate_page_permille,1000
kauri_sched,cell_area_um2,11037.4
kauri_sched,core_area_um2,36222
kauri_sched,die_area_um2,37899.3
kauri_sched,excepted_endpoints,360
kauri_sched,exceptions,14
kauri_sched,hold_slack_ns,2.9e-05
kauri_sched,max_delays_ns,1.25
kauri_sched,period_ns,1.25
kauri_sched,power_mw,63.8271
kauri_sched,setup_slack_ns,-0.067326
kauri_sched,synth_cells,72033
kauri_sched,timed_endpoints,44196
kauri_sched,wire_length_um,1.03409e+06
