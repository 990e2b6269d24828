# titania_acl: limits of the top level, from the specification
kind = "block"
kit = "asap7"

# twice the estimate of 16,000 cells of the top's own
cells = 32000

[timing]

# functional clock, 900 MHz, closed at SS 0.63 V 100 C
[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 1.111
uncertainty_ns = [0.008, 0.030]

# scan shift clock, 100 MHz
[[timing.clock]]
name = ["scan_clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# descriptor stream, west edge: the parser is adjacent
[[timing.port]]
name = ["desc_*"]
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]

# verdict stream, east edge: the action stage is farther away
[[timing.port]]
name = ["verdict_*"]
modes = ["func"]
input_ns = [0.0, 0.56]
output_ns = [0.0, 0.56]

# every other port, and every port in scan shift
[[timing.port]]
name = ["*"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

# 2.25% of the 3% per rail; the partition has the other 0.75%
[limits]
ir_drop_pct = 2.25

# signals to M7, supplies on M8 and M9
[routing]
top_layer = "M7"
top_supply_layer = "M9"

# cache hits: cycles to accept 1,000 hit descriptors in steady state
[[goal]]
figure = "bench_hit_cycles_per_kilo"
max = 1000

# first packets probing every tuple: eight every TUPLE_SLOTS cycles
[[goal]]
figure = "probe_throughput_ratio"
value = "bench_probe_cycles_per_kilo * 8 / (1000 * bench_tuple_slots)"
max = 1.0

# hit latency without contention, cycles
[[goal]]
figure = "bench_hit_latency_cycles"
max = 9

# latency of a miss that probes 16 tuples without contention, cycles
[[goal]]
figure = "bench_probe16_latency_cycles"
max = 42

# outline at RTL freeze: 817.92 x 396 um, partitions at 50% utilization
[[goal]]
figure = "die_area_um2"
max = 323897
