==========================================
Top Clock Tree Repaired on the Global Routes
==========================================

1. Cause
========

The top's tree stage (post_cts.tcl) repairs clock-pin slew to 50 ps at SS
and places the port registers on the placement estimate. In the release
run of revision a (top-r16), it left every clock-tree pin under 50 ps, and
the port registers 678.9 to 694.9 ps by their late arrival.

On the global routes of the same database, the project's own check
(scripts/final_checks.tcl, SS only, every clock-tree pin) read otherwise:

* clock-tree pins up to 88.7 ps, at leaf buffer inputs and clock gates;
* port registers from 768.2 to 817.9 ps about a mean of 803.8 ps, so the
  earliest missed the 30 ps bound by 5.6 ps.

The placement estimate has no vias. Every clock pin on M1 reaches the clock
routes on M4 and above through three of them. The partition already sizes
its tree a second time on the global routes
(flow/scripts/post_global_route.tcl). The top had no such pass.

2. Change
=========

flow/titania_acl/clock_repair.tcl holds the top's slew repair, moved out of
post_cts.tcl. A trial of the tree stage on top-r15's placement gave the
same result as before the move: the same slew rounds and 1,643 hold
buffers. The new flow/titania_acl/post_global_route.tcl runs, inside the
incremental global route:

1. the slew repair on the routes' parasitics, with the trunk's nets to the
   partitions included;
2. a port register trim, which puts a BUFx12 ahead of each leaf net whose
   port registers arrive more than 10 ps before the mean;
3. a second slew round, once the first round's nets have routes.

Repeaters are made in the database there. Inside the incremental route,
insert_buffer stops with EST-0104 once a buffer has been sized.

3. Trials
=========

Each trial ran the global-route stage of the flow on 3 threads, from the
release's tree database (top-r16, commit 13cf933), then
``make top-final-check`` on its result. They were judged at global route
only; none was routed.

=========  ==============================  ====================  =================================
Trial      Pass                            Clock-tree pins, SS   Port registers (own check)
=========  ==============================  ====================  =================================
top-r16    none                            88.7 ps, fails        768.2-817.9 ps, min fails by 5.6
grt-t1     one slew round, trim 15 ps      62.7 ps, 2 pins       747.0-785.3 ps, max fails by 4.9
grt-t2     two slew rounds, trim 10 ps     60 ps or less, passes 747.0-785.3 ps, max fails by 4.9
grt-t3     two rounds, trim toward latest  92.8 ps, fails        747.0-823.2 ps, spread 76.3
=========  ==============================  ====================  =================================

grt-t3 delayed every net whose port registers lay more than 20 ps before
the latest one. The second slew round then put repeaters ahead of several
of the new delay buffers, which moved their registers later still. The
committed pass is grt-t2's.

The trim reads late arrivals with the slow and fast corners both loaded.
The own check reads the mean of early and late arrival at SS alone. Their
difference, about 40 ps at this insertion delay, is why the trim misses the
upper bound by 4.9 ps. Only the final extraction decides: top-r15 had no
such pass and read 760.2 to 784.9 ps on its final database, within the
bound.

4. First routed run (top-r17)
=============================

The second release run of revision a (rel-a2, top-r17) carried the pass.
At global route it added 24 upsized buffers and 26 repeaters, and the port
registers read 782.7 to 832.6 ps about a mean of 791.8 ps on the estimate.

Setup at SS on the routed database, before the ECO stage, was -80.7 ps on
66 endpoints (top-r16: -8.8 ps on 1). The worst path launches from a
retirement entry's done flag into the verdict output's clock gate::

    707.8 ^ clkbuf_leaf_35_clock_register_root_clk_regs/Y (BUFx12_ASAP7_75t_L)
    738.1 ^ clock_leaf_delay_73413827/Y (BUFx4_ASAP7_75t_L)
    769.5 ^ clock_leaf_delay_3513126/Y (BUFx24_ASAP7_75t_L)
    827.9 ^ clock_slew_26/Y (BUFx12_ASAP7_75t_L)
    854.2 ^ clock_slew_2/Y (BUFx12_ASAP7_75t_L)
    881.5 ^ clock_slew_3613869/Y (BUFx24_ASAP7_75t_L)
    933.2 ^ clock_slew_27/Y (BUFx12_ASAP7_75t_L)
    956.8 ^ clock_slew_14/Y (BUFx12_ASAP7_75t_L)
    956.8 ^ u_retirement_buffer/done[15]$_SDFFE_PP0P_/CLK
    ...
    581.0   clock network delay at u_verdict_output/u_output_gate/u_icg/CLK
    -80.7   slack (VIOLATED)

Each slew round splits the last stretch of a leaf net with one more
repeater in series. Five repeaters stand in a row ahead of this register,
one from the tree stage (clock_slew_3613869) and four from the rounds at
global route, and they add 187 ps that nothing balanced against the capture
side. The pass meets the
slew limit by adding latency where the retirement entries already arrive
late. The ECO stage recovered it with 136 swaps (setup +6.8 ps after its
route, record "Top ECO Stage on the Routed Database").

The fix to try next is to repair slew on a leaf net by sizing its driver or
splitting its loads across parallel buffers at the driver, never by a
further buffer in series, and to time the leaf latencies again after the
pass.
