name,figure,value
acl_partition-a,bench_hit_cycles_per_kilo,1000
acl_partition-a,bench_hit_latency_cycles,8
acl_partition-a,bench_init_cycles,264
acl_partition-a,bench_probe16_latency_cycles,41
acl_partition-a,bench_probe_cycles_per_kilo,2000
acl_partition-a,bench_random_probe_cycles_per_kilo,2378
acl_partition-a,bench_tuple_slots,16
acl_partition-a,cell_area_um2,4731.15
acl_partition-a,core_area_um2,31851.9
acl_partition-a,die_area_um2,32256
acl_partition-a,excepted_endpoints,0
acl_partition-a,exceptions,4
acl_partition-a,hold_slack_ns,0.014481
acl_partition-a,period_ns,1.111
acl_partition-a,power_mw,64.4791
acl_partition-a,setup_slack_ns,0.008358
acl_partition-a,synth_cells,24333
acl_partition-a,timed_endpoints,24100
acl_partition-a,wire_length_um,265862
