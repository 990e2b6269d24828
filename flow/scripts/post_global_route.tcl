# ==============================================================================
# post_global_route.tcl
# Clock buffers sized again on the global routes
# ==============================================================================

# Leaf nets of the gated trees came out of global routing up to 40% slower
# than the placement estimate, 68 ps at TT and 75 ps at SS, so the clock
# buffers are sized once more on the routes' parasitics. The detailed routes
# of part-r3 came out up to 14% slower again than this estimate (two pins at
# 68.2 ps at SS against 60 ps on the extracted database), so the limit here
# is 50 ps.
global_route -start_incremental

set ::clock_slew_limit       50.0
set ::clock_slew_parasitics -global_routing
source $::env(FLOW_SCRIPTS)/clock_slew.tcl

detailed_placement
global_connect
global_route -end_incremental
estimate_parasitics -global_routing
