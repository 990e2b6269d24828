# ============================================================================
# post_global_route.tcl
# The top's clock tree held again on the global routes
# ============================================================================

# The tree stage repairs clock-pin slew and places the port registers on
# the placement estimate, which the global routes exceed (clock_repair.tcl).
# Both are done again here on the routes' parasitics: slew to 50 ps at SS,
# with the trunk's nets to the partitions included, and port registers more
# than 15 ps early delayed where their launch keeps 40 ps. Hold and setup
# that the shifted arrivals cost are left to the ECO stage on the routed
# database, which times each corner on the extracted wires.
source $::env(PROJECT_ROOT)/flow/titania_acl/clock_repair.tcl

global_route -start_incremental
lassign [clock_slew_repair 50.0 -global_routing] sized buffers
set trimmed [clock_port_trim 15.0 40.0 -global_routing]
utl::info FLW 187 "Clock tree on the global routes: $sized buffers sized up, $buffers repeaters, $trimmed port register nets delayed"
detailed_placement
global_connect
global_route -end_incremental
estimate_parasitics -global_routing
