=====================
Top-Level Clock Tree
=====================

1. Trials
=========

The top's tree was first built by the flow's own tree builder on a trial
placement (top-t2) that used the partition's views written from its global
route database. Five trials followed, each on the same placement. Arrivals
are at the slow corner with the top's flow SDC.

==========  ====================================  ===============  ===============  ===========================
Trial       Change                                Partition pins   Top registers    Repair after the tree
==========  ====================================  ===============  ===============  ===========================
cts-1       stock tree, buffers 60 um apart       618 to 735 ps    820 to 1,180 ps  -1,045 ps, stopped (RSZ-0060)
cts-2       M5 clock wires, ICGx4, buffer list    583 to 690 ps    840 to 1,049 ps  not run
cts-3       buffers 100 um apart, levels kept     550 to 606 ps    800 to 1,000 ps  -194 ps, stopped (RSZ-0060)
cts-4       own trunk to the partitions           354 to 358 ps    425 to 722 ps    -109 ps, hold met
cts-5       cts-4, test_mode held in the flow     354 to 358 ps    425 to 722 ps    -109 ps, TNS -2.25 ns
==========  ====================================  ===============  ===============  ===========================

2. Causes
=========

The tree builder put the partitions and the clock gates on one macro tree
and the registers on another, and balanced the two with a chain of 20 delay
buffers ahead of the registers' root, because the partitions' views carry
309 ps of internal insertion delay. Four BUFx8 stages in series on each
branch of the macro tree, 200 um of wire at the platform's clock wire
resistance (51 ohm/um) and the balancing chain gave about 1 ns of insertion
delay at the registers. Hold repair then ran out of buffers (7,156 inserted,
``RSZ-0060 Max buffer count reached``).

Two faults of the flow SDC added to it. With ``scan_en`` free and timed at
the functional clock, its tree along the 818 um spine was 1.4 ns long, and
every clock gate's test enable missed setup. With ``test_mode`` free, the
reset synchronizer's bypass put ``rst_n`` on a 1.1 ns path to every
register. Neither path is timed by a sign-off mode, since both pins are
constants there.

3. Fixes
========

* The partitions are clocked by a trunk of fixed BUFx24 buffers: up the
  middle channel, to the spine centre, half way to each side and to a tap
  per column (flow/titania_acl/clock_trunk.tcl). The eight pins now see 354
  to 358 ps.
* The top's registers hang on a root at the spine centre. After the tree is
  built, buffers are added ahead of the earlier side until the registers'
  mean arrival and that of the partitions' flip-flops (pin plus 309 ps) agree
  within 15 ps. On the trial, five buffers went ahead of the register root,
  and both sides arrived at 664 ps.
* The flow SDC takes ``scan_en`` over nine cycles and holds ``test_mode`` at
  0. Gate cloning is off, because it had copied the register root.
* The partitions' scan inputs and outputs pass an AND with ``scan_en`` at the
  top, since the worst paths left at cts-5 ran from the partitions' chain
  ends to the north scan pins in functional mode (-62.6 ps on nine outputs
  with clock wires on M5).

4. Open
=======

The top's own registers still spread over about 300 ps below the root,
mostly between gated and free branches, which the tree builder does not
balance when it is given its nets. Hold repair took 5,495 buffers on the
trial. The final figures are those of the release run.

5. Leaf balancing and the retirement entries (top-r12)
=======================================================

top-r11's global route did not converge. Its overflow lay at the east end of
the spine, where the 64 retirement entries had been packed at four times
their width and where 1,827 of its 6,453 hold buffers lay in one 40 um
stretch. Hold repair had needed so many buffers because the top's own
registers arrived between 457 and 842 ps at SS: each net given to the tree
builder is balanced on its own, so a clock gate's registers came a gate and
a buffer after the free registers beside them. Most misses were on scan
links, where one register feeds the next with no logic between, and both
modes share the clock edges, so hold on them is real.

Two changes went into top-r12 (commits 163b861 and 622bf58):

* post_cts.tcl delays each leaf net whose registers arrive early against the
  75th percentile of all registers' arrivals, by one BUFx4 (BUFx8 above 32
  loads) per 30 ps, evens the trunk's four taps, balances the register root
  against the partitions' flops as before, trims the leaves once more, and
  reads the SDC again so that the port budgets follow the new arrivals.
* spine_place.tcl places each retirement entry by its index over the east
  32% of the core instead of at the east end.

==================================  ===============  ==============
Figure (SS, flow estimate)          top-r11          top-r12
==================================  ===============  ==============
Leaf delay buffers                  0                1,220
Hold buffers at the tree            6,453            2,402
Setup after the tree's repair       45 endpoints     +0.1 ps
Global route                        not converged    no overflow
                                    after 50 min     (4 min 21 s)
Hold buffers at global route        not reached      294
Slack after global route            not reached      setup -1.2 ps,
                                                     hold -56.5 ps
Placed setup (func / shift)         -77.5 / +3,831   +9.6 / +3,856
==================================  ===============  ==============

top-r12 ran on 6 threads in a scratch folder from top-r11's floorplan, so it
is a trial of the flow of commit 622bf58, not its release build. A variant
that held the clock nets to M4-M7 at global route (top-r12c) gave the same
layer usage, the same 294 hold buffers and the same slack, and was dropped.

Hold after global route still missed by up to 56.5 ps on scan links in the
update engine, where the tree stage had met them with its 15 ps margin at
the flow's estimate. The placement estimate of the same database puts the
worst of them at +200 ps at SS; the difference between the estimate and
the global route's parasitics on these links was not traced.
