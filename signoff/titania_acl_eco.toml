# ============================================================================
# titania_acl_eco.toml
# Sign-off configuration of the top after the reset-gate ECO
# ============================================================================

# The top with the handshake ports gated by the synchronized reset
# (eco/reset_ports), on the patched RTL and testbench that make eco-source
# writes, judged against the same limits as the frozen top. The database is
# the one that the ECO's clock-net clearance writes (eco/reset_ports/clock.tcl);
# the reference netlist is the patched RTL's synthesis in the ECO's own
# variant.
include = ["signoff/titania_acl.limits.toml", "signoff/titania_acl_$revision.toml",
           "signoff/titania_acl_bumps_$revision.toml", "signoff/titania_acl_common.toml"]
design  = "build/eco/reset_ports/$revision/design.json"
name    = "titania_acl_eco-$revision"

[vars]
revision  = "a"
start     = "build/flow_top/$revision/results/asap7/titania_acl/base"
reset     = "build/flow_top/$revision/results/asap7/titania_acl/reset_ports"
top       = "build/flow_top/$revision/results/asap7/titania_acl/reset_ports_clock"
partition = "build/flow/results/asap7/acl_partition/$revision"

# The reference of the equivalence check is the patched RTL's synthesis
[files]
synth = "$reset/1_2_yosys.v"
odb   = "$top/6_final.odb"
gds   = "$top/6_final.gds"

# ----------------------------------------------------------------------------
# Frozen design
# ----------------------------------------------------------------------------

# The ECO adds two gates, a copy of the reset synchronizer beside each port
# and the repeaters that carry rst_n to it. Every other cell keeps its
# place, and the ports, pins, outline and clock tree stay as built, but for
# the copies' flops on the port registers' leaf nets. Fill that the new
# cells displace is no change to the frozen check, and is not listed.
[frozen]
start  = "$start/6_final.odb"
keep   = ["ports", "clock_tree", "placement", "pins", "pin_order", "outline"]
except = ["u_ready_reset*", "u_valid_reset*"]
reason = "the synchronizer copies' flops are new sinks of two leaf nets"

# Two gates, two copies of the synchronizer's ten cells (two flops, three
# ties, the stage inverter and the four cells of the test bypass), and five
# repeaters on each 400 um of rst_n
[[goal]]
figure = "cells_added"
max    = 32

[[goal]]
figure = "cells_removed"
max    = 0

[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "cells_resized"
max    = 0

# ----------------------------------------------------------------------------
# Reset
# ----------------------------------------------------------------------------

[[crossing]]
scheme = "reset"
from   = ["rst_n"]
to     = ["u_ready_reset.stage_1", "u_ready_reset.stage_2", "u_valid_reset.stage_1", "u_valid_reset.stage_2"]
modes  = ["func"]
reason = "the copies of the reset synchronizer beside the handshake ports, asserted asynchronously and released on clk like the main one"
