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
