# ============================================================================
# post_global_route.tcl
# The top's clock tree held again on the global routes
# ============================================================================

# The tree stage repairs clock-pin slew and places the port registers on
# the placement estimate, which the global routes exceed (clock_repair.tcl).
# Both are done again here on the routes' parasitics: slew to 50 ps at SS,
# with the trunk's nets to the partitions included, and port registers more
# than 10 ps before their mean delayed where their launch keeps 40 ps. The
# new buffers' nets are routed and the slew repaired once more on those
# routes, since the first round's own wires are only estimated while it
# runs: on the release's tree (trial grt-t1), one round left 2 pins at 60.1
# and 62.7 ps by the own check, and two rounds none above 60 ps (grt-t2). Hold and
# setup that the shifted arrivals cost are left to the ECO stage on the
# routed database, which times each corner on the extracted wires.
source $::env(PROJECT_ROOT)/flow/titania_acl/clock_repair.tcl

global_route -start_incremental
lassign [clock_slew_repair 50.0 -global_routing] sized buffers
set trimmed [clock_port_trim 10.0 40.0 -global_routing]
detailed_placement
global_connect
global_route -end_incremental

global_route -start_incremental
lassign [clock_slew_repair 50.0 -global_routing] sized_again buffers_again
detailed_placement
global_connect
global_route -end_incremental
estimate_parasitics -global_routing
utl::info FLW 187 [format "Clock tree on the global routes: %d buffers sized up, %d repeaters, %d port register nets delayed" \
  [expr {$sized + $sized_again}] [expr {$buffers + $buffers_again}] $trimmed]
