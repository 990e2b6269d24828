============================
Figures of Earlier Layouts
============================

1. Delivered databases
======================

The delivered databases are the partitions part-r11 and part-b11 and the
tops clk-r22 and clk-b7, which carry the reset-gate ECO, its route repair
and its clock-net clearance (record "Reset Gates on the Handshake Ports
(ECO)"). clk-b7 equals rep-b7. The figures below belong to the layouts
before them and are kept for comparison; rep-r22's are in that record. Each
figure names its run, and section 1 of "Titania-ACL Runs" gives each run's
commit.

2. Partitions
=============

The first release run of revision a (rel-a1) signed off its partition as
part-r4, with ``signoff run --record`` at commit 749665f on 6 threads in
853 s. The second release run's partition (part-r5) read the same within a
few ps. Revision b's partition first signed off as part-b6. Bench, coverage
and mutant figures come from the sign-off runs, which run the bench too.
The table gives their figures.

==============================  ==================  ==============================================  ==============
Figure                          Limit               Measured                                        Run
==============================  ==================  ==============================================  ==============
Hit latency                     at most 9 cycles    8                                               part-r4
16-slot miss latency            at most 42 cycles   41                                              part-r4
Hits of one flow                at most 1,000       1,000 cycles per 1,000                          part-r4
                                cycles per 1,000
All-slot probes                 2,000 cycles per    2,000 cycles per 1,000                          part-r4
                                1,000 (8 per 16
                                cycles)
Random-flow probes              reported            2,378 cycles per 1,000                          part-r4
Mutants                         85% of 30, 70% of   100%, 100%                                      part-r4
                                20
Coverage                        90% of lines and    99.35% lines, 98.1% branches                    part-r4
                                of branches
rtl check                       RTL matches the     7 of 7 (5,436 of 5,451 registers' next states   part-r4
                                layout              proved, no difference in 64 random runs of
                                                    20,000 cycles)
Setup, func, SS                 0                   +9.1 ps                                         part-r4
Hold, func, FF                  0                   +3.9 ps                                         part-r4
Setup, shift, SS                0                   +4,623.5 ps                                     part-r4
Utilization (own)               50% within 2        50.75%                                          part-r4
                                points
Die area                        at most 32,257 um2  32,256 um2 (192 x 168 um)                       part-r4
Router violations, DRC          0                   0, 0 (7 passes, 43.5 min)                       part-r4
Static IR drop                  0.75%               VDD 0.21% (1.5 mV), VSS 0.19% (1.36 mV)         part-r4
Power                           reported            64.85 mW at TT on the workload test             part-r4
SLVT share (own)                at most 32%         7.7%                                            part-r4
Clock skew, insertion (own)     none set            67.7 ps, 238.8 to 306.5 ps at SS                part-r4
Clock-pin slew                  60 ps               42.6 ps at TT (sign-off), 50.5 ps at SS on      part-r4
                                                    every clock-tree pin (own)
Port buffers                    every port          every port (electrical 13 of 13)                part-r4
Cells at synthesis              48,000              25,228                                          part-r4
Sign-off, revision b            SIGNOFF PASS        SIGNOFF PASS acl_partition-b, 29 passed, after  part-b9
                                                    its ECO was run again by hand                   (rel-b3)
Setup SS, hold FF, revision b   0                   +5.7 ps, +7.8 ps                                part-b6
Port skew SS, revision b        55.6 ps             33.5 ps                                         part-b6
Port skew SS, revision b        55.6 ps             58.5 ps on the reset register (fails), which    part-b5
                                                    the balancing then took in
Utilization (own), revision b   at most 56%         52.66%                                          part-b6
Die area, revision b            at most 31,116 um2  31,116 um2 (192 x 162.06 um)                    part-b6
Static IR drop, revision b      0.75%               VDD 0.16%, VSS 0.19% (own analysis 0.30%,       part-b6
                                                    0.33%)
Power, revision b               reported            65.12 mW at TT                                  part-b6
==============================  ==================  ==============================================  ==============

Revision a's partition signed off in both of the first two release runs
(part-r4, part-r5), and its own final check and IR check passed. Its
scan_out port buffers closed electrical, and a clock slew limit of 50 ps on
its global routes brought the worst clock-tree pin to 50.5 ps at SS
(part-r4). Revision b's partition passed sign-off as part-b6 once its port
registers were balanced after the tree, and its own final check
(utilization 52.66%, clock-tree pin slew 45.9 ps at SS) and IR check (0.30%
and 0.33%) passed.

Before that, revision b's outline, pin tables and pin check passed at
global route (top-b2), its partition's global-route slew repair was fixed
(EST-0104), and the partition was first routed as part-b3.

The base builds rel-a7 and rel-b4 (fresh clones of 09f7035) signed off
both partitions as part-r10 and part-b10 (SIGNOFF PASS, 29 passed), equal
to part-r9 and part-b9 in every timing figure. Revision b's partition
views came out equal to views/b byte for byte. Revision a's Liberty
differs from views/a by up to 0.3 ps, within sign-off's 1%.

3. Tops
=======

Revision a's top rows come from the first release run's top (top-r16,
``signoff run --record`` at 749665f, 8 threads) and from the third release
run of revision a (rel-a3, top-r18, at commit c600a8f, 8 threads), with the
own final check on their final databases. The second release run's top
(top-r17) could not be read whole. Revision b's rows come from top-b3, and
the last two rows from the third release runs of both revisions. The table
gives their figures.

==============================  ==================  ==============================================  ==============
Figure                          Limit               Measured                                        Run
==============================  ==================  ==============================================  ==============
Cells                           32,000 planned      15,091, buffers and ties aside                  top-r16
Cells at all levels             about 208,000       202,523 (15,091 + 8 x 23,429), buffers and      top-r16,
                                                    ties aside                                      part-r4
Die area                        at most 323,897     323,896 um2 (817.92 x 396 um)                   top-r16
                                um2
Outline, channels, aspect       10 um channels,     817.92 x 396 um, 10.000 um, 2.065               top-r16 (own)
                                2.07
SLVT share (own)                at most 32%         0.0%                                            top-r16
Mutants                         85% of 30, 70% of   96.7% (29 of 30), 90% (18 of 20, 1 proved       top-r16
                                20                  equivalent)
Scan flush                      every chain         36 chains flush at both levels                  top-r16,
                                                                                                    part-r4
Global route                    no overflow         0 overflow, setup +38.8 ps at the flow's        top-r18
                                                    estimate
Hold buffers                    hundreds            564 at the tree stage on top-r18's placement    hold-t4
                                                    with the new tree (tree stage only)
Hold buffers                    hundreds            1,588 in the database, which the resizer        top-r18
                                                    reported as 1,201
Detailed route                  0 violations,       0 after 8 passes (14,260 after pass 1), 1 h 49  top-r18
                                about 2 h on 8      min beside other runs
                                threads
Setup, func, SS                 0                   +16.4 ps (retirement head_select to             top-r18
                                                    verdict_data)
Setup, func, TT and FF          0                   +202.4 ps, +275.1 ps                            top-r18
Hold, func, SS, TT, FF          0                   +33.2, +22.0, +10.2 ps                          top-r18
Shift mode                      0                   hold +33.2, +22.0 and +10.2 ps, removal on      top-r18
                                                    rst_n +77.4, +47.9 and +29.3 ps, setup
                                                    +3,810.4 ps at SS
Clock-pin slew (sign-off)       60 ps at TT         40.5 ps, 0 of 4,722 pins over                   top-r18
Clock-tree pin slew (own)       60 ps at SS         92.3 ps                                         top-r16
Clock-tree pin slew (own)       60 ps at SS         67.0 ps                                         top-r17
Clock-tree pin slew (own)       60 ps at SS         56.1 ps (passes)                                top-r18
Pin slew (sign-off)             320 ps              0 pins over (electrical 13 of 13)               top-r18
Port registers' insertion       within 30 ps of     698.6 to 736.7 ps, mean 707.1 ps (passes),      top-r18
                                their mean          sign-off's port skew 33.4 ps at SS against
                                                    55.6 ps
DRC, LVS, equivalence           pass                lvs 7 of 7, equiv 6 of 6, gatesim 22 of 22,     top-r18
                                                    rtl 7 of 7, routing 149 and drc 110 violations
                                                    from the ECO stage's route
DRC before any ECO              pass                drc 3 of 3                                      top-r16
Static IR drop                  2.25%               VDD 1.76% (12.3 mV), VSS 2.18% (15.3 mV)        top-r18
Static IR drop (own)            2.25%               VDD 1.61%, VSS 2.12%                            top-r18
Power, eight partitions         reported            526.4 mW at TT on the workload test             top-r18
Mutants                         85% of 30, 70% of   96.7% (29 of 30), 95% (19 of 20, 1 proved       top-r18
                                20                  equivalent), survivors 19 and 110
Coverage                        90% of lines and    99.6% lines, 98.7% branches                     top-r18
                                of branches
ECO stage                       closes the last     setup -13.3 to +16.4 ps at SS, hold at SS       top-r18
                                misses              -28.4 to +33.2 ps and at FF +1.4 to +10.2 ps
                                                    (sign-off equal), 58 new cells, 34 swaps, 149
                                                    violations of its route against held nets,
                                                    which its checker counts too (fails)
Setup SS, hold FF, revision b   0                   +16.4 ps, +10.6 ps                              top-b3
Die area, revision b            at most 314,180     314,179 um2 (817.92 x 384.12 um)                top-b3
                                um2
Static IR drop, revision b      2.25%               VDD 1.891%, VSS 2.248%                          top-b3
Hold buffers, revision b        hundreds            523 after the tree, 50 at global route and 14   top-b3
                                                    in the ECO stage
Sign-off, revision a            SIGNOFF PASS        SIGNOFF PASS titania_acl-a, 30 passed, equal    top-r21
                                                    to top-r20                                      (rel-a6)
Sign-off, revision b            SIGNOFF PASS        SIGNOFF PASS titania_acl-b, 30 passed, setup    top-b6
                                                    +19.1 ps at SS, hold +7.9 ps at FF, IR 1.891%   (rel-b3)
                                                    and 2.248%
==============================  ==================  ==============================================  ==============

The top's tree passed sign-off's clocks check on top-r16 (52.0 ps at TT),
where top-r14 had read 70.2 ps and top-r15 162.35 ps, and its port
registers held within 30 ps of their mean there (own check). The detailed
route of top-r16 took 7 passes and 1 h 25 min on 8 threads. Its drc, lvs,
ir (1.76% and 2.18% against 2.25%), levels, rtl, equiv and gatesim checks
passed, and its power, 525.2 mW, counts all eight partitions (DR-14).

The top's ECO stage met setup, hold and slew in sign-off's own timing
checks on top-r15 (top-r15s: setup +13.2 ps, hold +10.6 ps, electrical 13
of 13). Since 7e3d6a2 it keeps the wires of clock nets (top-r16f routed
with 0 violations and passed sign-off's slack, clocks and electrical), and
since df7316a its nets and buffers get distinct names, with a check.

Since 17b970f the tree stage repairs clock-pin slew to 35 ps ahead of its
balancing, and nothing is added on the global routes. On top-r18 the own
final check passed (clock-tree pin slew 56.1 ps at SS, port registers
within 30 ps of their mean), and every sign-off check but routing and drc
passed its items. The clocks check there failed only on a stale pending
row. The
chain of rel-a3 read ``a: 12 passed, 1 failed`` (signoff_top), with flat
timing, the scan flush, the reset check and the hand-off passing.

4. Flat timing
==============

Flat timing read as follows on earlier sign-off data. Since cc2bbad it
takes the top's sign-off reference register for the port budgets and reads
the kit's clock gates without their held-enable condition, and on rel-a1's
data its hold at FF then equals sign-off's (flat-r16c).

==========  ======================  ================  ======================  ========================  ============
Run         Data                    Setup, SS         Hold, FF                Boundary                  Verdict
==========  ======================  ================  ======================  ========================  ============
rel-a1      top-r16, part-r4        n/a               n/a                     setup +77.1 ps at SS,     n/a
                                                                              hold +43.8 ps at SS and
                                                                              +4.7 ps at FF
flat-r16c   rel-a1's sign-off data  -8.8 ps (the      +1.3 ps in both modes,  n/a                       fails
                                    top's own miss)   equal to sign-off
                                                      (rel-a1 read -12.7 ps
                                                      before the fix)
flat-r16g   top-r16g, part-r4       +10.7 ps          +3.9 ps                 setup +78.0 ps, hold      PASS
                                                                              +8.4 ps
flat-r18    top-r18, part-r6        +11.3 ps          +3.6 ps                 setup +81.9 ps at SS,     PASS
            (rel-a3)                                                          hold +17.7 ps at FF
flat-b3     top-b3, part-b5         +11.2 ps          +9.8 ps                 setup +101.5 ps, hold     PASS
                                                                              +26.3 ps
==========  ======================  ================  ======================  ========================  ============

5. Release runs of the frozen design
====================================

The release runs rel-a4 and rel-b1 (top-r19, top-b4) failed sign-off's
routing and drc on one marker each from the top ECO's route. rel-a5 signed
off both levels of revision a (top-r20). Revision b's top of rel-b2
(top-b5) failed routing on 5 corner spacings between the ECO stage's routed
nets and held ones, since the router keeps no corner or end-of-line rule
against held wires, and its drc check never finished (record "Second
Release Runs of Both Revisions").

The third release runs rel-a6 and rel-b3 (clones of 2bc8423 brought to
ef325d2 during their flows, record "Third Release Runs of Both Revisions")
gave SIGNOFF PASS at both levels of both revisions. The partitions
(part-r9, part-b9) passed 29 checks and the tops (top-r21, top-b6) 30.
Both tops missed the own final check on one clock-tree pin at SS, 63.2 ps
and 61.6 ps against 60 ps. Their flat timing, reset check and hand-off
views never finished, and the machine that ran them is no longer
available. They took about 6 h a revision (rel-a6's partition flow 1 h 48
min, top flow 2 h 53 min, ECO stage 14 min and top sign-off 56 min).

The top ECO's route left no marker on later tops of revision b. On top-b6
the ECO stage added 4 hold buffers instead of 40 and left no marker, the pending row
titania_acl-b:routing was taken out (ef325d2), and sign-off passed routing
and drc. The retries of 606c777, with the held partners widened, took
top-b5's database from 5 markers to 1 and then 0 (eco-t17).

Revision a's top has read 63.2 ps at ``clock_slew_14613237/A`` since top-r19
(pending row top_clock_slew_a), and the same pin read 98.2 ps on top-r19's
global routes. Revision b's top read 61.6 ps on top-b6, where top-b4 and
top-b5 had read 56.2 and 55.1 ps. A second limit of 45 ps on the
platform's clock figures (trial cts-t2) spread the port registers over 54
ps and was left out. A buffer from the ECO stage, placed by the legalizer,
moved 20.4 um onto the metal of 9 kept nets whose routes left 7 markers
(eco-t14), so the stage now places it only on a free site.

The base builds for the ECO (rel-a7 and rel-b4, fresh clones of 09f7035,
8 threads each) took 10,680 s and 10,553 s for the partition flows, 1.65
times the third release runs' 6,475 s and 6,361 s.

6. Reset-gate ECO before the route repair
=========================================

With only the testbench patch, the frozen RTL fails test=reset in all
three new cases at the first reset edge (bench-frz, 5 of 11 runs fail).
With both patches the eleven bench runs pass, coverage is 99.64% of lines
and 98.92% of branches, and the mutants catch 28 of 30 and 19 of 20
(ci-05bb2b9 and ci-2c639b2, with the same figures).

A gate on the main synchronizer's output missed both ports' budgets in a
trial at global route with the placement estimate (eco-t18, -319.4 ps at
``desc_ready`` and -339.7 ps at ``verdict_valid``). A copy of the
synchronizer beside each port met them (eco-t18b, +364.8 and +297.9 ps from
the copies to the ports at SS). Sign-off's equiv, rtl, structure and
crossings checks passed on that placement, and the frozen check counted 32
added cells and nothing moved.

rel-a8 and rel-b5 ran ``make signoff`` at 2ed79df in the clones of rel-a7
and rel-b4. Both tops routed to 0 violations in 8 passes (top-r22,
top-b7), and the top ECO read setup +16.3 and +18.6 ps at SS and hold +0.4
and +8.1 ps at FF. The reset-gate ECO's sign-off then failed on both
revisions, on the last markers of its route at cell pins and on a
frozen-check entry that named fill, which the command does not count as a
change. The table gives that sign-off.

==================================  ==========================  ==========================
Item                                Revision a                  Revision b
==================================  ==========================  ==========================
Run                                 eco-r22                     eco-b7
Sign-off                            SIGNOFF FAIL, 28 passed     SIGNOFF FAIL, 28 passed
Failed checks                       frozen, routing, lvs        frozen, routing, drc
Setup at SS, hold at FF             +15.6 ps, +0.9 ps           +18.4 ps, +5.2 ps
Markers between two nets            1 (a short on M2)           4 (a corner spacing and
                                                                three end-of-line
                                                                keep-outs on M2)
drc windows checked                 656 of 3,280                640 of 3,198
==================================  ==========================  ==========================

The route repair (``make eco-repair``) routes such markers again with both
nets released, and since 39b998e it widens the held net only for markers on
M3 and above. Four versions ran (ad2bfb7, 267adbb, ee7153b and 39b998e).
rep-r22 was made by 267adbb, whose two attempts on revision a are the same
under 39b998e, and rep-b7 by 39b998e. The table gives the markers between
two nets on the nets of the ECO or routed by the repair.

==================================  ==========================  ==========================
Item                                rep-r22 (a)                 rep-b7 (b)
==================================  ==========================  ==========================
Repair version                      267adbb                     39b998e
Attempts                            2                           3
Markers between two nets, before    1                           4
Markers between two nets, after     0                           0
Stage time                          2,711 s                     3,883 s
==================================  ==========================  ==========================

7. CI
=====

CI (``.ci/run`` on a clean clone with an empty HOME) passed 9 of 9 at
2c639b2 (ci-2c639b2, 2,530 s beside two 8-thread flows), at 05bb2b9
(ci-05bb2b9, 2,584 s) and at 4956ba9 with the route repair and the changed
sign-off configuration (ci-4956ba9, 2,647 s of steps on 6 threads, beside
revision b's sign-off).
