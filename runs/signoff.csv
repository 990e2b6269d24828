name,figure,value
acl_partition-a,bench_hit_cycles_per_kilo,1000
acl_partition-a,bench_hit_latency_cycles,8
acl_partition-a,bench_init_cycles,264
acl_partition-a,bench_probe16_latency_cycles,41
acl_partition-a,bench_probe_cycles_per_kilo,2000
acl_partition-a,bench_random_probe_cycles_per_kilo,2378
acl_partition-a,bench_tuple_slots,16
acl_partition-a,cell_area_um2,4786.4
acl_partition-a,core_area_um2,31851.9
acl_partition-a,die_area_um2,32256
acl_partition-a,excepted_endpoints,0
acl_partition-a,exceptions,4
acl_partition-a,hold_slack_ns,0.003587
acl_partition-a,period_ns,1.111
acl_partition-a,power_mw,64.854
acl_partition-a,setup_slack_ns,0.009671
acl_partition-a,synth_cells,25228
acl_partition-a,timed_endpoints,24094
acl_partition-a,wire_length_um,268997
acl_partition-b,bench_hit_cycles_per_kilo,1000
acl_partition-b,bench_hit_latency_cycles,8
acl_partition-b,bench_init_cycles,264
acl_partition-b,bench_probe16_latency_cycles,41
acl_partition-b,bench_probe_cycles_per_kilo,2000
acl_partition-b,bench_random_probe_cycles_per_kilo,2378
acl_partition-b,bench_tuple_slots,16
acl_partition-b,cell_area_um2,4801.78
acl_partition-b,core_area_um2,30718
acl_partition-b,die_area_um2,31115.5
acl_partition-b,excepted_endpoints,0
acl_partition-b,exceptions,4
acl_partition-b,hold_slack_ns,0.008938
acl_partition-b,period_ns,1.111
acl_partition-b,power_mw,65.1171
acl_partition-b,setup_slack_ns,0.012249
acl_partition-b,synth_cells,25228
acl_partition-b,timed_endpoints,24094
acl_partition-b,wire_length_um,265098
titania_acl-a,bench_hit_cycles_per_kilo,1000
titania_acl-a,bench_hit_latency_cycles,8
titania_acl-a,bench_init_cycles,264
titania_acl-a,bench_probe16_latency_cycles,41
titania_acl-a,bench_probe_cycles_per_kilo,2000
titania_acl-a,bench_random_probe_cycles_per_kilo,2378
titania_acl-a,bench_tuple_slots,16
titania_acl-a,cell_area_um2,3790.51
titania_acl-a,core_area_um2,321118
titania_acl-a,die_area_um2,323896
titania_acl-a,excepted_endpoints,6
titania_acl-a,exceptions,6
titania_acl-a,hold_slack_ns,0.000416
titania_acl-a,max_delays_ns,1.111
titania_acl-a,period_ns,1.111
titania_acl-a,power_mw,525.96
titania_acl-a,probe_throughput_ratio,1
titania_acl-a,setup_slack_ns,0.016286
titania_acl-a,synth_cells,16382
titania_acl-a,timed_endpoints,22343
titania_acl-a,wire_length_um,711767
titania_acl-b,bench_hit_cycles_per_kilo,1000
titania_acl-b,bench_hit_latency_cycles,8
titania_acl-b,bench_init_cycles,264
titania_acl-b,bench_probe16_latency_cycles,41
titania_acl-b,bench_probe_cycles_per_kilo,2000
titania_acl-b,bench_random_probe_cycles_per_kilo,2378
titania_acl-b,bench_tuple_slots,16
titania_acl-b,cell_area_um2,3775.68
titania_acl-b,core_area_um2,311427
titania_acl-b,die_area_um2,314179
titania_acl-b,excepted_endpoints,6
titania_acl-b,exceptions,6
titania_acl-b,hold_slack_ns,0.001821
titania_acl-b,max_delays_ns,1.111
titania_acl-b,period_ns,1.111
titania_acl-b,power_mw,528.035
titania_acl-b,probe_throughput_ratio,1
titania_acl-b,setup_slack_ns,0.018262
titania_acl-b,synth_cells,16382
titania_acl-b,timed_endpoints,22343
titania_acl-b,wire_length_um,710366
titania_acl_eco-a,bench_hit_cycles_per_kilo,1000
titania_acl_eco-a,bench_hit_latency_cycles,8
titania_acl_eco-a,bench_init_cycles,264
titania_acl_eco-a,bench_probe16_latency_cycles,41
titania_acl_eco-a,bench_probe_cycles_per_kilo,2000
titania_acl_eco-a,bench_random_probe_cycles_per_kilo,2378
titania_acl_eco-a,bench_tuple_slots,16
titania_acl_eco-a,cell_area_um2,3794.24
titania_acl_eco-a,core_area_um2,321118
titania_acl_eco-a,die_area_um2,323896
titania_acl_eco-a,excepted_endpoints,18
titania_acl_eco-a,exceptions,6
titania_acl_eco-a,hold_slack_ns,0.000732
titania_acl_eco-a,max_delays_ns,1.111
titania_acl_eco-a,period_ns,1.111
titania_acl_eco-a,power_mw,525.968
titania_acl_eco-a,probe_throughput_ratio,1
titania_acl_eco-a,setup_slack_ns,0.015621
titania_acl_eco-a,synth_cells,16339
titania_acl_eco-a,timed_endpoints,22357
titania_acl_eco-a,wire_length_um,712858
titania_acl_eco-b,bench_hit_cycles_per_kilo,1000
titania_acl_eco-b,bench_hit_latency_cycles,8
titania_acl_eco-b,bench_init_cycles,264
titania_acl_eco-b,bench_probe16_latency_cycles,41
titania_acl_eco-b,bench_probe_cycles_per_kilo,2000
titania_acl_eco-b,bench_random_probe_cycles_per_kilo,2378
titania_acl_eco-b,bench_tuple_slots,16
titania_acl_eco-b,cell_area_um2,3765.47
titania_acl_eco-b,core_area_um2,311427
titania_acl_eco-b,die_area_um2,314179
titania_acl_eco-b,excepted_endpoints,18
titania_acl_eco-b,exceptions,6
titania_acl_eco-b,hold_slack_ns,0.005171
titania_acl_eco-b,max_delays_ns,1.111
titania_acl_eco-b,period_ns,1.111
titania_acl_eco-b,power_mw,527.895
titania_acl_eco-b,probe_throughput_ratio,1
titania_acl_eco-b,setup_slack_ns,0.018631
titania_acl_eco-b,synth_cells,16339
titania_acl_eco-b,timed_endpoints,22357
titania_acl_eco-b,wire_length_um,713236
