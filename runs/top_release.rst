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
detailed route           running       violations after each pass:
                                       16,563 (27 min 22 s), 4,791
                                       (48 min 22 s), 3,326 (29 min 52 s),
                                       605 (31 min 53 s); the fifth pass
                                       was running at 02:55 UTC, 2 h 16 min
                                       after the router started
=======================  ============  ====================================

The first pass's violations by kind, summed over layers: eolKeepOut 5,216,
short 3,812, metal spacing 2,532, recheck 2,990, end of line 1,184, cut
spacing 829. M2 holds 6,348 of them and M3 4,253. top-r12, with the west
end's registers at half the room, left 18,189 after a 37-minute first pass
on 6 threads, so the crowding at the west end was not the main cause. Where
the remaining violations lie was not read before this record was written.

3. Scan
=======

``scripts/scan_flush.sh`` on the partition's final netlist (part-r2) and a
netlist written from top-r13's global-route database: all 36 chains of the
top flush, the top's own chains holding 886, 886, 1,474 and 1,474 flops,
each partition's four chains 1,351 (1,627 shift cycles in all, 207 s).

4. Open
=======

Detailed routing, the final report, GDS and the whole top ``signoff run``
of top-r13, and the steps after it in ``make signoff`` (top final checks,
top IR, scan flush on the final netlists, flat timing, four-state reset
run).
