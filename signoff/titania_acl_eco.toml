# ============================================================================
# titania_acl_eco.toml
# Sign-off configuration of the top after the reset-gate ECO
# ============================================================================

# The top with the handshake ports gated by the synchronized reset
# (eco/reset_ports), on the patched RTL and testbench that make eco-source
# writes, judged against the same limits as the frozen top.
include = ["signoff/titania_acl.limits.toml", "signoff/titania_acl_$revision.toml",
           "signoff/titania_acl_bumps_$revision.toml", "signoff/titania_acl_common.toml"]
design  = "build/eco/reset_ports/$revision/design.json"
name    = "titania_acl_eco-$revision"

[vars]
revision  = "a"
start     = "build/flow_top/$revision/results/asap7/titania_acl/base"
top       = "build/flow_top/$revision/results/asap7/titania_acl/reset_ports"
partition = "build/flow/results/asap7/acl_partition/$revision"

# The reference of the equivalence check is the patched RTL's synthesis
[files]
synth = "$top/1_2_yosys.v"
odb   = "$top/6_final.odb"
gds   = "$top/6_final.gds"

# ----------------------------------------------------------------------------
# Frozen design
# ----------------------------------------------------------------------------

# The ECO adds two gates and routes their nets. Every other cell keeps its
# place, and the ports, pins, outline and clock tree stay as built.
[frozen]
start  = "$start/6_final.odb"
keep   = ["ports", "clock_tree", "placement", "pins", "pin_order", "outline"]
except = ["FILLER_*"]
reason = "fill is placed again around the two gates, which are the only change"

# Two gates, and four nets at each: the register's net, the net into the
# port buffer, and the two copies of rst_sync_n and scan_en that it taps
[[goal]]
figure = "cells_added"
max    = 2

[[goal]]
figure = "cells_removed"
max    = 0

[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "cells_resized"
max    = 0

[[goal]]
figure = "nets_rerouted"
max    = 8
