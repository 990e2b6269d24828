# ============================================================================
# post_global_route.tcl
# Repeaters on long data nets; the top's clock tree is left as built
# ============================================================================

# Hook scripts are sourced inside a procedure, so grt_repeaters.tcl keeps
# its settings in the global namespace.
source [file join [file dirname [info script]] grt_repeaters.tcl]

# The tree stage repairs clock-pin slew to 35 ps at SS on the placement
# estimate, ahead of its balancing (post_cts.tcl), which the global routes
# read as 50.1 ps against the own check's 60 ps, with the port registers
# within 28.2 ps of each other (trial grt-t8).
#
# Three passes here were tried and left (record "Top Clock Tree Repaired on
# the Global Routes"), since no timing repair follows them before the routed
# database:
# - repeaters in series and a port register trim (second release run,
#   top-r17): five buffers in a row ahead of a retirement entry, 187 ps
#   late, and port skew 78.0 ps by sign-off;
# - copies of the driving buffer beside it (grt-t4): the copies' inputs at
#   up to 345.7 ps, port registers over 126.4 ps;
# - buffers sized up only (grt-t5): 74.2 ps, port registers over 71.1 ps,
#   against 73.8 ps and 65.3 ps with no pass (grt-t6).
utl::info FLW 187 "Clock tree left as the tree stage built it"
