# ============================================================================
# pre_grt.tcl
# Clock nets on the upper layers
# ============================================================================

# The tree and its repair were timed with clock wires at M5's resistance
# (pre_cts.tcl). Left on every layer, the router put clock nets on M2 and
# M3 as well, and the arrivals that the hold repair of the tree stage had
# balanced moved apart at global route: scan links in the update engine
# missed hold by up to 130 ps there. The clock nets are kept on M4 to M7,
# whose resistance is close to the one the tree was built for.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock M4-M7
