=============================
Partition Clock-Pin Slew
=============================

1. Problem
==========

part-r2 fails the partition's final check on its routed database: the
clock-pin slew at SS is 61.7 ps at ``clkbuf_leaf_18_u_probe_engine/compare_clk/A``
against the SDC's 60 ps. The same check on part-r2's global-route database
(5_1_grt.odb, parasitics estimated from the global routes) reads 70.5 ps,
with 16 pins over 60 ps and 17 clock nets over 50 ps.

2. Cause
========

Every net over 50 ps was long, not weakly driven. The worst of them at SS
on part-r2's global routes:

====================================================  =========  ======  ======  =======
Net                                                   Driver     Sinks   HPWL    Slew
====================================================  =========  ======  ======  =======
memory_clock_rule (memory root to first buffer)       BUFx24     1       105 um  70.5 ps
clknet_1_0__leaf_u_probe_engine/compare_clk           BUFx24     10      97 um   63.8 ps
clknet_2_0_0_u_probe_engine/g_thread[0].decide_clk    BUFx24     7       70 um   63.3 ps
clknet_3_7_0_clk_regs                                 BUFx24     11      101 um  63.0 ps
memory_clock_cache (memory root to first buffer)      BUFx24     1       105 um  60.0 ps
clk (port to the tree's root)                         SDC cell   2       33 um   54.6 ps
====================================================  =========  ======  ======  =======

* Each half's memory root sat in the logic band, and the tree builder put
  its first buffer at the memories' clock pins, 84 um down a pin channel.
* 50 registers that take the memories' read data sit 25 to 60 um deep in
  the pin channels (26 on ``compare_clk``, 6 on each ``decide_clk``, 12
  ungated). The tree builder reached them from a branch in the band.
* The tree builder drives the sinks of each last branch unbuffered, and on
  this partition's band and channels those branches spread up to 100 um.
  No option limits that. Clusters of 5 to 6 registers within 20 to 25 um
  gave the register tree a fourth level and cut its worst net before repair
  from 82 to 50 ps, but raised the insertion delay by about 9 ps and left
  the channel nets as they were. A clustering unbalance ratio of 0.8 made
  the register tree worse (114 ps before repair).
* clock_slew.tcl could only size a buffer up. It stopped at BUFx24 on the
  nets above, which the wire alone keeps over the limit.
* The global routes gave 8% more slew than the placement estimate on the
  median clock net and 20% more at the 90th percentile, so a tree sized to
  55 ps after placement reached 60 to 70 ps on the routes.

3. Fix
======

* pre_cts.tcl gives the two memories of each pin channel a tree of their
  own: a root at the channel's mouth, a drop buffer half way down and a
  leaf buffer at each clock pin. The root's input stays open through the
  tree builder, which otherwise balanced every register against the
  memories' stages (about 25 ps more insertion delay in a trial).
* memory_clock.tcl puts a tap buffer next to the nearest pin of the chosen
  register tree net, so that a tap adds almost no wire to the tree. The tap
  may lie 80 um from the root, since the outer channels found no net early
  enough within 40 um, and the tap buffer is sized by the feed's length.
* pre_cts.tcl gives the registers of each clock net deep in a channel a
  driver of their own in the band over the channel: a copy of their clock
  gate, or a buffer for the ungated ones. The tree builder builds and
  balances their tree like any gate's. A buffer behind a clock gate instead
  made the tree builder split the gate's net and add a stage to all its
  registers.
* clock_slew.tcl sizes a buffer up from 80% of the limit, and at BUFx24,
  behind a clock gate or at the clock port, moves the far sinks of a net
  above the limit behind a BUFx12 half way out to them. Its limit after
  placement is 40 ps. The stage after global routing still works to 60 ps
  (post_global_route.tcl), and found nothing to do.

4. Results
==========

part-c1 is ``make partition-grt PARTITION_CORES=4`` in this branch on
part-r2's placement (3_place.odb is identical), judged on 5_1_grt.odb by
``make partition-final-check`` with parasitics from the global routes.
Slack and hold buffers are the flow's own after its repair at global route.

==================================  ==================  ==================
Figure (SS, global routes)          part-r2             part-c1
==================================  ==================  ==================
Worst clock-pin slew                70.5 ps             44.2 ps
Clock pins over 60 ps               16                  0
Clock nets over 50 ps               17                  0
Register skew                       69.2 ps             73.5 ps
Register insertion delay            250.2 to 319.4 ps   260.3 to 333.8 ps
Setup, worst slack                  +0.08 ps            +2.50 ps
Hold, worst slack (FF)              +20.0 ps            +17.7 ps
Hold cells (tree, global route)     4,844 + 54          4,666 + 72
Clock repeaters added               0                   2
Clock buffers sized up at the tree  14                  61
==================================  ==================  ==================

The memories are clocked against the flops' mean latency of 311.4 ps (at
the tree stage's estimate), the rule banks 50 ps ahead:

====================  ========  ==========
Memory pair           Target    Clocked at
====================  ========  ==========
cache ways 0 and 1    311.4     319.4 ps
cache ways 2 and 3    311.4     307.6 ps
rule banks 0 and 1    261.4     250.8 ps
rule banks 2 and 3    261.4     292.3 ps
====================  ========  ==========

part-r2 clocked its cache ways 7 ps and its rule banks 20 ps after their
targets. The east rule pair still finds no earlier tap within 80 um.

From the final check and the tree stage's log::

    pass clock_skew_ps                      73.5 <=111.0
    pass clock_slew_ps                      44.2 <=60.0
         6820 clock pins, 0 over, worst at clkbuf_leaf_16_u_probe_engine/compare_clk/A
    [INFO FLW-0155] 26 registers on u_probe_engine\/compare_clk behind u_probe_engine\/u_compare_gate\/u_icg_channel
    [INFO FLW-0170] clk split, 1 of 2 sinks 61 um out behind a repeater
    [INFO FLW-0169] Clock slew above 40.0 ps: 2 repeaters added

The repeater on the clock port's net delays the tree's root output by
18.5 ps (mean of early and late arrival), more than the registers' rise of
10 to 14 ps. Skew rose by 4.3 ps. The hold margin
at global route fell short of its 20 ps target by 2.3 ps.

5. Not checked
==============

* Detailed route, the final SPEF and sign-off (the clocks check at TT and
  its port skew) were not run on this tree.
* The top's trunk was balanced to the partition's insertion delay, which
  is now about 14 ps longer at SS. The partition's views were not written
  again.
* Three clock gates now have a copy (``*_u_icg_channel``). Sign-off's rtl,
  equiv and gatesim checks have not seen the new netlist, nor has the scan
  flush.
* Revision b and the synthesis that keeps register names were not run.
