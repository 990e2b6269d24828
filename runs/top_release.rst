=====================================
Top Release Run, Revision a (top-r13)
=====================================

1. Run
======

The release steps of ``make signoff`` ran on a clean clone of the
repository, with build/ on an empty folder, on 8 threads. The partition
steps ran at commit eb017ba (run part-r2); the top's ``top_flow`` step was
started at commit 79197d8, whose top flow files are those of this record's
commit except comments and the ECO stage, which no earlier stage reads.
The RTL is that of da2ffcc throughout.

part-r2 gave the partition figures of part-r1 and its ECO exactly: setup
+8.358 ps at SS, hold +14.481 ps at FF, 24,333 cells at synthesis, 64.479 mW,
50.57% utilization, SLVT 8.4%, clock skew 65.5 ps. Its ``signoff run``
(852 s at -j 8) ended ``SIGNOFF OPEN acl_partition-a (not signed off): 27
passed; open: rtl``. The partition's own final check failed on the clock-pin
slew at SS (61.7 ps against 60 ps on one pin), as on part-r1; its IR step
passed.

2. Top stages
=============

=======================  ============  ====================================
Stage                    Time          Result (flow's own figures, SS)
=======================  ============  ====================================
global placement         13 min 29 s   placed setup +54.2 ps, shift
                                       +3,905.6 ps, hold +20.3 ps
                                       (``make top-timing``)
resize, detailed place   0 min 50 s
clock tree and repair    2 min 22 s    512 + 182 leaf delay buffers, 2 on
                                       the register root; taps at 385.4
                                       to 393.5 ps; registers 678.1 ps
                                       against partition flops 667.6 ps;
                                       setup +7.6 ps; 241 hold buffers,
                                       hold -43.3 ps left
global route and repair  18 min 08 s   no overflow (M2 22%, M4 20%);
                                       setup +0.1 ps; 972 hold buffers,
                                       hold +15.0 ps
detailed route           4 h 54 min    0 violations after 13 passes
                                       (section 3)
fill, final report, GDS  5 min 43 s
=======================  ============  ====================================

3. Detailed route
=================

The first start of the router (2026-12-24) ended with the session in its
fifth pass. It was started again from the kept global-route database on
2026-12-25 at 03:24 UTC, in the same clone pulled to commit 82e62e6, whose
files that the stages read are those of 79197d8 (``make top-final``
found every stage up to global route up to date by its keys). Its first
four passes left the first start's counts exactly (16,563, 4,791, 3,326
and 605, then in 27 min 22 s, 48 min 22 s, 29 min 52 s and 31 min 53 s):

====  ==========  ============  ========  ===========
Pass  Violations  Elapsed       CPU time  Memory
====  ==========  ============  ========  ===========
1     16,563      27 min 05 s   2 h 40    9.5 GB
2     4,791       44 min 31 s   4 h 06    10.2 GB
3     3,326       30 min 01 s   2 h 26    10.1 GB
4     605         32 min 02 s   1 h 47    10.0 GB
5     401         21 min 37 s   0 h 42    9.9 GB
6     217         16 min 33 s   0 h 27    9.9 GB
7     197         15 min 31 s   0 h 21    9.9 GB
8     140         12 min 32 s   0 h 19    9.9 GB
9     119         14 min 10 s   0 h 19    9.9 GB
10    55          12 min 10 s   0 h 15    9.9 GB
11    31          18 min 59 s   0 h 19    9.9 GB
12    31          14 min 10 s   0 h 14    9.9 GB
13    0           32 min 31 s   3 h 56    9.9 GB
====  ==========  ============  ========  ===========

The first pass's violations by kind, summed over layers: eolKeepOut 5,216,
short 3,812, metal spacing 2,532, recheck 2,990, end of line 1,184, cut
spacing 829. M2 holds 6,348 of them and M3 4,253. top-r12, with the west
end's registers at half the room, left 18,189 after a 37-minute first pass
on 6 threads, so the crowding at the west end was not the main cause.

The router ended with 0 violations after its thirteenth pass, 4 h 54 min
after it started (12.9 GB peak). From the fifth pass on, CPU time is
little more than elapsed time on 8 threads (equal in the eleventh and
twelfth): one routing region held up each pass. Fill took 11 s, the
flow's final report 5 min 12 s; the whole ``top_flow`` step took 17,994 s
(5 h 00 min), all but six minutes of it in the router.

The router's report after the sixth pass (``5_route_drc.rpt-5.rpt``)
places all 217 violations in one box of 7.4 x 7.9 um, x 453.1 to 460.5 um
and y 194.6 to 202.5 um, in the middle of the spine: metal spacing 67,
end-of-line keep-out 63, shorts 44, cut spacing 26, end of line 11, other
6. Their nets are the result buffer's entry clocks and gated trees
(``u_spine_return/g_lane[*].u_result_buffer/g_entry[*].entry_clk``) and
data nets beside them. The global-route database holds 918 cells in the
13 x 13 um square at x 450 to 463 um, y 192 to 205 um, covering 164.2 of
its 169 um2: all 32 entry clock gates of the eight result lanes
(ICGx4), 97 BUFx12 of their gated trees, 228 scan flops and 134 BUFx2
(hold or repair buffers; not told apart). At the tree stage the 13 um bin there was 83% covered, the
most of any bin in the top. The cause is spine_place.tcl: every result
lane's registers take the same target, the middle of the hop from the east
end to the farthest copy of their partition pin, whatever partition they
read.

4. Trials on the result lanes
=============================

Two trials from top-r13's floorplan, in scratch folders on 6 threads:

* top-x1: each lane halfway between the east end and its own partition's
  pin. The 13 um bin at x 455 um fell from 83% to below 45% at the tree
  stage, but the lanes landed among the retirement entries (bins at x 754
  and 650 um, 67% and 56%). The tree stage found 2,868 hold misses (worst
  -211.9 ps, scan links between retirement entries) and inserted 7,269
  hold buffers (241 on top-r13); global route had not cleared its overflow
  after 30 extra iterations and started a second round. Stopped; not
  committed.
* top-x2: the lanes at the old target, 6 um apart by lane index (rule
  ``lanes`` in spine_place.tcl, committed). At global route the 13 um bin
  at x 455 um is 57% covered (85% on top-r13's global-route database,
  counted on the same bins). The tree stage found 2,769 hold misses (worst
  -106.3 ps, a result lane's scan link) and inserted 5,052 hold buffers;
  top-r13's tree stage found 2,735 and stopped after 241, leaving the rest
  to global route (972). Global route: 0 overflow in 8 min 50 s (18 min 08 s
  on top-r13), 260 hold buffers, hold +15.0 ps, setup -27.5 ps at the
  flow's estimate (41 endpoints from the descriptor input's
  ``head_partition`` to the partitions' ``config_tuple``; top-r13 +0.1 ps).
  Its detailed route on 6 threads left 13,872, 3,239 and 2,035 violations
  after its first three passes (21 min 36 s, 35 min 57 s, 24 min 21 s;
  top-r13 on 8 threads: 16,563, 4,791, 3,326) and was stopped in its
  fourth, to free the cores for the sign-off record run and CI.

5. Top ECO stage
================

flow/titania_acl/eco.tcl was tried twice more on a copy of the routed
partition (ECO_HOLD_TARGET of 20 ps, 53 hold buffers, 4 threads). With one
free site beside each new buffer and only the touched nets' wires removed,
the router stopped on DRT-1231 (a scan flop's SE pin without an access
point) three times, on three different pins, when it was started again
after removing each reported pin's net; each start's first pass took about
20 minutes and left more violations (953, then 1,533). With pin_access run
again before the incremental global route, it did not stop in its first
pass but left 12,503 violations. Both were stopped. The stage stays out
of ``make signoff``.

6. Scan
=======

``scripts/scan_flush.sh`` on the partition's final netlist (part-r2) and a
netlist written from top-r13's global-route database: all 36 chains of the
top flush, the top's own chains holding 886, 886, 1,474 and 1,474 flops,
each partition's four chains 1,351 (1,627 shift cycles in all, 207 s).

7. After routing
================

The release chain's steps after ``top_flow`` on top-r13's final database:

* top_final_check (scripts/final_checks.tcl) failed on two items: the
  clock-pin slew at SS, 266.0 ps at the result lanes' read-data clock gates
  (399 of 6,765 clock pins over 60 ps), and the port registers' maximum
  insertion delay, for which no bound is given (592.2 to 647.2 ps, spread
  54.9 ps). It passed SLVT share (0 of 27,289 cells), aspect ratio 2.065,
  channels 9.984 to 10.000 um, orientations and pin sides. Clock skew 94.6
  ps, insertion delay 583.0 to 677.6 ps.
* top_ir (``make top-ir TOP_STAGE=6_final``) passed: VDD 10.31 mV (1.474%),
  VSS 13.54 mV (1.935%) of 0.70 V against 2.25%, with the top at 20.09 mW
  and each partition at the script's estimate of 76.87 mW (635.03 mW in
  all), 279 s.
* scan_flush on both final netlists passed: the partition's 4 chains of
  1,351 (5,404 scan flops) and the top's 36 chains (47,952 scan flops,
  1,627 shift cycles).
* signoff_top: runs/top_signoff.rst (SIGNOFF FAIL, 24 checks passed).
* flat_timing failed on negative slack (runs/top_signoff.rst, section 5).
* reset_xcheck passed: 600 cycles after release, 0 unknown values.
* The chain's summary: ``release: 7 passed, 4 failed``.
