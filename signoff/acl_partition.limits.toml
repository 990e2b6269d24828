# acl_partition: limits of the partition, from the specification
kind = "block"
kit = "asap7"

# twice the estimate of 24,000 cells
cells = 48000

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

# 0.75% of the 3% per rail; the top has the other 2.25%
[limits]
ir_drop_pct = 0.75

# each memory at 5 mW over its Liberty
[power]
macro_mw.fakeram_256x128 = 5.0

# routing on M1 to M6
[routing]
top_layer = "M6"
top_supply_layer = "M6"

# outline at RTL freeze: 192 x 168 um, from 50% utilization
[[goal]]
figure = "die_area_um2"
max = 32257
