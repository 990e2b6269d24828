==================
Titania-ACL Runs
==================

1. Run table
============

Each run that decided something is listed below. Timing is at the slow
corner (SS) in the functional mode, hold at the fast corner once a clock tree
exists and with ideal clocks before. Area is the utilization of the partition
or the top's cell count.

==========  =========  ===  ==========  =========  ==========  ==========  ========  =====  ==============
Run         Level      Rev  Stage       WNS (ps)   TNS (ps)    Hold (ps)   Overflow  DRC    Area
==========  =========  ===  ==========  =========  ==========  ==========  ========  =====  ==============
part-p1     partition  a    placement   -87.8      -5,738      -0.5        n/a       n/a    176 x 168 um
part-p2     partition  a    placement   -44.1      -5,670      -2.5        n/a       n/a    52.7%
part-p3     partition  b    placement   -43.9      -2,710      -5.9        n/a       n/a    54.6%
part-p4     partition  a    placement   +78.4      0           -0.9        n/a       n/a    192 x 168 um
part-p5     partition  a    global rt.  +1.3       0           +20.0       0         n/a    50.7%
part-p6     partition  a    routed      +1.06      0           no viol.    0         0      50.7%
top-t1      top        a    placement   -102.0     -66,657     +17.0       n/a       n/a    20,265 cells
top-r9      top        a    placement   +27.0      0           n/a         n/a       n/a    17,432 cells
ci-63c7ef5  partition  a    placement   +87.3      0           -3.4        n/a       n/a    48.5%
part-r1     partition  a    routed      -10.3      -20.6       +14.5       0         0      50.57%
part-r1e    partition  a    ECO         +8.4       0           +14.5       0         0      50.57%
top-t2      top        a    tree        -1,045     n/a         stopped     n/a       n/a    trial tree
top-t2k     top        a    tree        -109       -2,255      +15.0       n/a       n/a    trunk trial
top-r10     top        a    placement   -63.2      -2,414      +20.8       n/a       n/a    818 x 396 um
top-r11     top        a    placement   -77.5      -77.5       +19.9       n/a       n/a    817.92 x 396 um
top-r11     top        a    tree        see note   see note    +15.0       n/a       n/a    6,453 hold buf.
top-r12     top        a    placement   +9.6       0           +20.2       n/a       n/a    spread entries
top-r12     top        a    global rt.  -1.2       flow est.   -56.5       0         n/a    2,402+294 hold
top-r12c    top        a    global rt.  -1.2       flow est.   -56.5       0         n/a    clock M4-M7
part-r2     partition  a    routed      +8.4       0           +14.5       0         0      50.57%
top-r13     top        a    placement   +54.2      0           +20.3       n/a       n/a    8x end units
top-r13     top        a    global rt.  +0.1       flow est.   +15.0       0         n/a    241+972 hold
top-r13     top        a    routed      -61.4      -2,108      -20.7       0         0      27,289 cells
top-x1      top        a    tree        -122.0     flow est.   -211.9      stopped   n/a    7,269 hold buf.
top-x2      top        a    global rt.  -27.5      flow est.   +15.0       0         n/a    5,052+260 hold
top-x2      top        a    det. route  n/a        n/a         n/a         n/a       2,035  pass 3, stopped
ci-5b5c0ea  both       a    CI          n/a        n/a         n/a         n/a       n/a    9 of 9 pass
ci-a7a9149  both       a    CI          n/a        n/a         n/a         n/a       n/a    9 of 9 pass
part-k1     partition  a    placement   +62.0      0           -8.5        n/a       n/a    48.42%
part-b1     partition  b    placement   +28.3      0           -1.4        n/a       n/a    50.0%
top-b1      top        b    placement   +42.9      0           +21.9       n/a       n/a    19,470 cells
flat-r2     both       a    flat        -61.4      -2,184      -20.7       n/a       n/a    274,265 cells
expF        top        a    global rt.  +0.2       flow est.   n/a         0         n/a    1,386+73 hold
part-r3     partition  a    sign-off    +28.0      0           +0.2        0         0      50.76%
top-r14     top        a    global rt.  +36.7      flow est.   n/a         0         n/a    1,204+144 hold
top-r14     top        a    det. route  n/a        n/a         n/a         n/a       0      7 passes, 1 h 40 min
top-r14     top        a    sign-off    -127.0     -318.8      -44.9       n/a       n/a    timing only
flat-r14    both       a    flat        -158.3     -443.7      -44.7       n/a       n/a    270,431 cells
top-r15     top        a    global rt.  +38.9      flow est.   n/a         0         n/a    1,765+121 hold
expR15      top        a    global rt.  +40.2      flow est.   n/a         0         n/a    1,633 hold, slew 49.3
top-r15     top        a    det. route  n/a        n/a         n/a         n/a       0      7 passes, 1 h 45 min
top-r15     top        a    sign-off    -30.4      -64.7       -9.1        n/a       n/a    timing only
top-r15e    top        a    ECO         +15.8      0           +10.6       n/a       0      26 buf., 49 swaps
top-r15s    top        a    ECO         +13.2      0           +10.6       n/a       0      48 cells, 47 swaps
part-r4     partition  a    sign-off    +9.1       0           +3.9        0         0      50.75%
part-b2     partition  b    global rt.  +0.3       flow est.   +20.1       0         n/a    53%
top-b2      top        b    global rt.  +39.1      flow est.   n/a         0         n/a    188+220 hold
grt-t2      top        a    global rt.  n/a        n/a         n/a         n/a       n/a    clock pass trial
top-r16     top        a    global rt.  +39.6      flow est.   n/a         0         n/a    1,506+68 hold
top-r16     top        a    sign-off    -8.8       -8.8        +1.3        0         0      817.92 x 396 um
rel-a1      both       a    release     see rows   n/a         n/a         n/a       n/a    part PASS, top FAIL
top-r16e    top        a    ECO         +12.7      flow est.   n/a         n/a       1      stopped, FLW-0224
flat-r16b   both       a    flat        -8.8       -8.8        -12.7       n/a       n/a    worst paths named
top-r16f    top        a    ECO         +19.2      0           +8.9        n/a       0      sign-off timing
flat-r16c   both       a    flat        -8.8       -8.8        +1.3        n/a       n/a    top's reference
ci-eb1222b  both       a    CI          n/a        n/a         n/a         n/a       n/a    9 of 9 pass
ci-ee51d00  both       a    CI          n/a        n/a         n/a         n/a       n/a    9 of 9 pass
ci-da120f1  both       a    CI          n/a        n/a         n/a         n/a       n/a    9 of 9 pass
ci-fcdf93b  both       a    CI          n/a        n/a         n/a         n/a       n/a    9 of 9 pass
ci-c809c81  both       a    CI          n/a        n/a         n/a         n/a       n/a    9 of 9 pass
ci-8bc2a3b  both       a    CI          n/a        n/a         n/a         n/a       n/a    9 of 9 pass
ci-206759b  both       a    CI          n/a        n/a         n/a         n/a       n/a    9 of 9 pass
part-b3     partition  b    sign-off    +17.6      0           +1.3        0         0      52.59%
part-r5     partition  a    sign-off    +9.7       0           +3.6        0         0      50.75%
top-r17     top        a    sign-off    +6.8       0           +4.8        0         193    ECO name clash
rel-a2      both       a    release     see rows   n/a         n/a         n/a       n/a    part PASS, top FAIL
top-r16g    top        a    ECO         +18.1      flow est.   +9.9        n/a       98     routing fails
flat-r16g   both       a    flat        +10.7      0           +3.9        n/a       n/a    FLAT TIMING PASS
grt-t4      top        a    global rt.  +35.1      n/a         n/a         n/a       n/a    slew 345.7 ps
grt-t5      top        a    global rt.  +35.1      n/a         n/a         n/a       n/a    slew 74.2 ps
grt-t6      top        a    global rt.  +35.1      n/a         n/a         n/a       n/a    slew 73.8 ps
grt-t7      top        a    global rt.  +36.5      n/a         n/a         n/a       n/a    slew 97.1 ps
grt-t8      top        a    global rt.  +38.8      n/a         n/a         n/a       n/a    slew 50.1 ps
eco-t3      top        a    ECO         +12.7      n/a         +10.0       n/a       102    checker markers
eco-t5      top        a    ECO         +12.7      n/a         +10.0       n/a       91     second route
part-b4     partition  b    global rt.  +0.7       0           n/a         0         n/a    stopped (memory)
ci-85b7ccf  both       a    CI          n/a        n/a         n/a         n/a       n/a    9 of 9 pass
part-r6     partition  a    sign-off    +9.7       0           +3.6        0         0      50.75%
top-r18     top        a    sign-off    +16.4      0           +10.2       0         149    routing, drc open
rel-a3      both       a    release     see rows   n/a         n/a         n/a       n/a    part PASS, top FAIL
flat-r18    both       a    flat        +11.3      0           +3.6        n/a       n/a    FLAT TIMING PASS
ci-6150b1a  both       a    CI          n/a        n/a         n/a         n/a       n/a    9 of 9 pass
eco-t6      top        a    ECO         n/a        n/a         n/a         n/a       4190   stopped, pass 1
eco-t7      top        a    ECO         n/a        n/a         n/a         n/a       94     stopped, pass 15
hold-t1     top        a    tree        -6.3       -11.0       +14.0       n/a       n/a    1,514 hold buf.
hold-t2     top        a    tree        -3.1       -5.7        +13.7       n/a       n/a    1,245 hold buf.
hold-t3     top        a    tree        -2.8       n/a         +13.7       n/a       n/a    1,251 hold buf.
hold-t4     top        a    tree        +12.0      0           +14.4       n/a       n/a    564 hold buf.
part-b5     partition  b    sign-off    +9.9       0           +9.7        0         0      port skew fails
part-b6     partition  b    sign-off    +5.7       0           +7.8        0         0      52.66%
ci-e19acbf  both       a    CI          n/a        n/a         n/a         n/a       n/a    9 of 9 pass
top-b3      top        b    sign-off    +16.4      0           +10.6       0         123    levels fails
flat-b3     both       b    flat        +11.2      0           +9.8        n/a       n/a    FLAT TIMING PASS
sdc-t1      top        b    global rt.  n/a        n/a         -26.4       n/a       n/a    rst_n removal
rep-t1      top        b    global rt.  +40.1      n/a         +15.0       n/a       n/a    182 repeaters
eco-t8      top        b    ECO         +22.7      n/a         +17.9       n/a       n/a    14 driver swaps
part-r7     partition  a    sign-off    +9.7       0           +3.6        0         0      50.75%
part-b7     partition  b    sign-off    +9.4       0           +8.4        0         0      52.66%
top-r19     top        a    sign-off    +16.3      0           +0.4        0         1      routing, drc fail
top-b4      top        b    sign-off    +18.3      0           +1.8        0         1      routing, drc fail
rel-a4      both       a    release     see rows   n/a         n/a         n/a       n/a    part PASS, top FAIL
rel-b1      both       b    release     see rows   n/a         n/a         n/a       n/a    part PASS, top FAIL
eco-t9      top        a,b  ECO         +16.3      0           +0.4        n/a       0      0 markers routed
cts-t1      top        a    tree        n/a        n/a         n/a         n/a       n/a    no pin over 35 ps
cts-t2      top        a    tree        n/a        n/a         n/a         n/a       n/a    port regs 54 ps
det-t1      partition  b    tree        n/a        n/a         n/a         n/a       n/a    same database
part-r8     partition  a    sign-off    +9.7       0           +3.6        0         0      50.75%
part-b8     partition  b    sign-off    +12.2      0           +8.9        0         0      52.66%
top-r20     top        a    sign-off    +16.3      0           +0.4        0         0      SIGNOFF PASS
top-b5      top        b    ECO         +11.1      0           +0.6        0         5      routing fails
rel-a5      both       a    release     see rows   n/a         n/a         n/a       n/a    both levels PASS
rel-b2      both       b    release     see rows   n/a         n/a         n/a       n/a    part PASS, top open
ci-c432d41  both       a    CI          n/a        n/a         n/a         n/a       n/a    9 of 9 pass
part-r9     partition  a    sign-off    +9.7       0           +3.6        0         0      50.75%
part-b9     partition  b    sign-off    +11.8      0           +11.0       0         0      52.66%
eco-t14     top        a    ECO         n/a        n/a         n/a         n/a       8      stopped
eco-t16     top        b    ECO         +11.1      0           +0.6        n/a       1      5, 1, 1 markers
eco-t17     top        b    ECO         n/a        n/a         n/a         n/a       0      5, 1, 0 markers
top-r21     top        a    sign-off    +16.3      0           +0.4        0         0      SIGNOFF PASS
top-b6      top        b    sign-off    +19.1      0           +7.9        0         0      SIGNOFF PASS
rel-a6      both       a    release     see rows   n/a         n/a         n/a       n/a    both levels PASS
rel-b3      both       b    release     see rows   n/a         n/a         n/a       n/a    both PASS, hand steps
bench-frz   top        a    bench       n/a        n/a         n/a         n/a       n/a    5 of 11 runs fail
ci-05bb2b9  both       a    CI          n/a        n/a         n/a         n/a       n/a    9 of 9 pass
ci-2c639b2  both       a    CI          n/a        n/a         n/a         n/a       n/a    9 of 9 pass
ci-4956ba9  both       a    CI          n/a        n/a         n/a         n/a       n/a    9 of 9 pass
ci-ec1e6e5  both       a    CI          n/a        n/a         n/a         n/a       n/a    9 of 9 pass
part-r10    partition  a    sign-off    +9.7       0           +3.6        0         0      SIGNOFF PASS
part-b10    partition  b    sign-off    +11.8      0           +11.0       0         0      SIGNOFF PASS
eco-t18     top        b    global rt.  -339.7     n/a         n/a         n/a       n/a    gate on rst_sync_n
eco-t18b    top        b    global rt.  +190.8     n/a         +92.9       n/a       n/a    synchronizer copies
part-r11    partition  a    sign-off    +9.7       0           +3.6        0         0      SIGNOFF PASS
part-b11    partition  b    sign-off    +11.8      0           +11.0       0         0      SIGNOFF PASS
top-r22     top        a    ECO         +16.3      0           +0.4        0         0      routed, 8 passes
top-b7      top        b    ECO         +18.6      0           +8.1        0         0      routed, 8 passes
eco-r22     top        a    sign-off    +15.6      0           +0.9        0         1      SIGNOFF FAIL
eco-b7      top        b    sign-off    +18.4      0           +5.2        0         4      SIGNOFF FAIL
rep-r22     top        a    ECO         +15.6      0           +0.9        0         0      route repair
rep-b7      top        b    ECO         +18.6      0           +5.2        0         0      route repair
rep-r22     top        a    sign-off    +15.6      0           +0.9        0         0      SIGNOFF PASS
rep-b7      top        b    sign-off    +18.6      0           +5.2        0         0      SIGNOFF PASS
clk-r22     top        a    ECO         +15.6      0           +0.7        0         0      clock clearance
clk-b7      top        b    ECO         +18.6      0           +5.2        0         0      = rep-b7
clk-r22     top        a    sign-off    +15.6      0           +0.7        0         0      SIGNOFF PASS
==========  =========  ===  ==========  =========  ==========  ==========  ========  =====  ==============

part-r1 is the release build of the partition on the RTL of da2ffcc; its
figures are sign-off's (extracted parasitics), and part-r1e is the same
database after the threshold-swap ECO. top-t2 and top-t2k are clock tree
trials on a trial placement (runs/top_clock_tree.rst). top-r10 and
top-r11 are the top flow on part-r1e's views in the 818 um and the
817.92 um outline. top-r10's global route stopped on DRT-0073 (no access
point on the clock pins of partitions 0, 1, 4 and 5, which sat off the M5
grid). top-r11's tree stage left 45 setup endpoints unrepaired at the
flow's estimate, and its global route did not converge. It was stopped
after 50 minutes, in the fourth round of 30 extra iterations, with the
overflow at the retirement buffer.

top-r12 and top-r12c are trials of the flow of 622bf58 on 6 threads in
scratch folders (runs/top_clock_tree.rst, section 5). top-r12's detailed
route was stopped in its second pass: its first pass took 37 minutes and
left 18,189 violations, most of them at the crowded west end of the spine.
ci-0957149 is ``.ci/run`` on a clean clone of commit 0957149 with an empty
HOME on 6 threads: 9 of 9 steps passed.

part-r2 and top-r13 are the release build (``make signoff`` steps) on a
clean clone: part-r2 at commit eb017ba, whose partition inputs are those of
part-r1 and whose figures equal part-r1e's; top-r13 at commit 79197d8, with
the end units' registers at eight times their width (runs/top_release.rst).
Global-route figures are the flow's own after its repair.

top-r13's detailed route was started again on 2026-12-25 from its kept
global-route database and ended with 0 violations after 13 passes
(runs/top_release.rst, section 3); its routed figures are sign-off's
(runs/top_signoff.rst), its DRC the router's count. top-x1 and top-x2 are
trials of the result lanes' placement from top-r13's floorplan, on 6
threads in scratch folders (section 4 there); top-x1's WNS is the tree
stage's before repair and its hold the worst miss before repair. top-x2's
spine_place.tcl is that of the commit after 5b5c0ea. ci-5b5c0ea is
``.ci/run`` on a clean clone of commit 5b5c0ea with an empty HOME on 6
threads: 9 of 9 steps passed; ci-a7a9149 the same on commit a7a9149.

part-k1 is the partition synthesized with the hook that keeps its flops'
names and placed in the build folder on 3 threads (run record "Partition
rtl check and flop names"). Sign-off's rtl check proves its placed database
equal to the RTL.

expF is a tree-stage trial of the new leaf balancing and scan order on
top-x2's placement (record "Top Tree, Scan Order and Hold Buffer Count").
part-r3 is the partition built by its release steps (`make partition-abstract`
on 6 threads) on a clean clone of commit 65dc128 from synthesis to
placement and of 2cdee07 from the tree on (register names kept, new tree,
new view writer), with its whole `signoff run --record` on 6 cores: FAIL on
electrical alone (scan_out[1] and [2] without a port buffer). top-r14 is the
top flow of commit 67fbe39 from synthesis to GDS on 8 threads, on part-r2's
database with views rewritten by the writer of 67fbe39; its sign-off row is
`signoff run --only corners,parasitics,slack,clocks,electrical,sdc,
constrained,exceptions` (WNS and TNS are the scan_out ports in func, all
four of them; register-to-register setup at SS is +1.8 ps). flat-r14 is
scripts/flat_timing.sh on top-r14's sign-off data with part-r2's.
top-r15 is the top flow on part-r3's views on 8 threads, from synthesis to
placement at commit 9d093ca and from the tree on at b1c9aee; its detailed
route ended at 0 violations after 7 passes in 1 h 45 min, and its sign-off
row is `signoff run --only slack,clocks,electrical` on the final database.
top-r15e and top-r15s are the ECO stage of commits ef52af1 and e522645 on
copies of top-r15's final database, 3 threads each, followed by the flow's
final report and GDS and the same sign-off checks; their WNS and hold are
sign-off's (record "Top ECO Stage on the Routed Database"). expR15 is a trial
of the next commit's clock slew repair (a buffer for each group of pins) on
top-r15's placement: worst register clock-pin slew 49.3 ps at SS on the
global-route estimate, against 186.5 ps on top-r15. ci-eb1222b is `.ci/run`
on a clean clone of commit eb1222b with an empty HOME on 6 threads, and
ci-ee51d00 and ci-da120f1 the same on commits ee51d00 and da120f1 (the
latter in 28 minutes, beside the release run's detailed route).

top-r16 is the top of the release run of revision a (record "Release Run
of Revision a"): placement at 2dd0c78, the tree on at 13cf933, sign-off at
749665f, with its ECO stage failed (top-r16e is the second route of commit
5fc34c5 tried on a copy of its database, 6 threads). rel-a1 is that release
run as a whole; its flat timing step is in its row of the record, and
flat-r16b is scripts/flat_timing.sh of commit db9db39 on the same sign-off
data, which also reports the worst paths of each check. top-r16f is the
ECO stage's eco.tcl of commit 7e3d6a2 (clock nets held; eco_timing.tcl of
5fc34c5) on a copy of top-r16's routed database, 6 threads, then the flow's
final report and GDS and ``signoff run --only slack,clocks,electrical``; its
WNS and hold are sign-off's (record "Top ECO Stage on the Routed
Database"). flat-r16c is scripts/flat_timing.sh of commit cc2bbad on
rel-a1's sign-off data: the port reference register taken from the top's
sign-off, and the clock gates' Liberty mended; its only miss is the top's
own func SS setup. ci-fcdf93b is
`.ci/run` on a clean clone of commit fcdf93b, 9 of 9, and ci-c809c81 the
same on c809c81 (8 threads), the last commit that changed code before the
records. ci-8bc2a3b is the same on commit 8bc2a3b on 4 threads,
beside the release run's detailed route, with the new round-robin case of
test=backpressure. ci-206759b is the same on commit 206759b on 6 threads
(23 minutes); the commits after it change records only. part-b3 is
revision b's partition on 4 threads at commit d01b2f4, its stages to global route kept from part-b2 by key: detailed route
11,728 / 2,050 / 1,426 / 32 / 12 / 12 / 0, the ECO stage (setup -19.3 to
+17.6 ps, 28 swaps) and views, then ``signoff run`` on 3 threads without
--record: SIGNOFF FAIL on clocks (port skew 58.7 ps at SS against 55.6 ps,
14 of 229 port registers, u_rule_update/read_data early at 234.6 ps against
a mean of 293.3 ps), electrical (3 pins to 322.5 ps at SS), rebuilt (views/b
still from the placed database) and record (no row yet); hold at FF is
+1.3 ps. Its own final check passes: 52.59% utilization, clock skew 108.8
ps against 111 ps, clock-pin slew 48.0 ps at SS. rel-a2 is the second release run of revision a
(record "Release Run of Revision a", section 5): a clean clone of 6dceb89
brought to 8bc2a3b while the partition's flow ran, 8 threads. part-r5 is
its partition, SIGNOFF PASS; top-r17 its top, whose figures are sign-off's
after the ECO stage of 7e3d6a2, SIGNOFF FAIL (the DRC column is sign-off's
drc count; routing found 253). top-r16g is the ECO stage of df7316a on a
copy of top-r16's routed database, 6 threads, figures from the stage's own
timing after its route; its DRC column is sign-off's routing check. flat-r16g is scripts/flat_timing.sh of commit
df7316a on top-r16g's sign-off data with part-r4's: FLAT TIMING PASS, with
boundary setup +78.0 ps at SS and boundary hold +8.4 ps at FF. part-r4 is the partition of the release run of revision a (record
"Release Run of Revision a"): flow at commit 03fdf07 on 8 threads, its
``signoff run --record`` at 13cf933 on 6 threads, SIGNOFF PASS. part-b2 is
revision b's partition on 4 threads with the global-route clock slew repair
of commit 934a80c (repeaters made in the database; reverted for the
release at 13cf933), to global route;
its detailed route was stopped after 2 passes (11,728 / 2,050), so that the
release run's detailed route kept its memory.

top-b2 is revision b's top on 4 threads on part-b2's views (written from
its global-route database), to global route, with the top flow of the
release (commit 782f64c); revision b's pin check passes on it (168 west,
east and south pins equal to revision a's, 74 north pins moved). grt-t1 to
grt-t3 are trials of the top's clock pass on the global routes (record
"Top Clock Tree Repaired on the Global Routes") on the release's tree.
grt-t4 to grt-t8 are the same record's section 5: stages of the flow at
commit 16079ed with the change named there, on 1 or 2 threads, from
top-r17's placement or tree; WNS is the flow's report at global route
before any clock pass, and the Area column the worst clock-tree pin by the
own check at SS. grt-t8's change is commit 17b970f.
eco-t3 and eco-t5 are trials of the top's ECO stage on a copy of top-r16's
routed database, 6 threads (record "Top ECO Stage on the Routed Database",
section 7): WNS and hold are the stage's own timing before its route, and
the DRC column the router's checker markers on the nets that it routed,
after the first route (eco-t3) and after a second route around the
blocked marker places (eco-t5). part-b4 is revision b's partition at
commit 6116b32 of branch revb4 (port registers toward the registers' mean
after the tree, repair to 90% of the slew limit), 4 threads; the tree
stage put its 223 port registers at 301.4 to 324.3 ps against a mean of
331.0 ps, and its detailed route was killed in its second pass by the
kernel for memory, beside the release run and an ECO trial. ci-85b7ccf is
`.ci/run` on a clean clone of commit 85b7ccf with an empty HOME, 4 threads.
ci-6150b1a is the same on commit 6150b1a, 8 threads, after the release;
the commits after it change records only.
eco-t6 is the ECO stage's placement on top-r18's edited database
(rel-a3) followed by one route with the kept nets ordinary and routed, 6
threads, at commit 8a5c73a's stage; the DRC column is the router's count
after its first pass (record "Top ECO Stage on the Routed Database",
section 7). eco-t7 is the same with the kept nets held and obstructions
at their line ends; its DRC column is the router's count after 15 passes,
obstructions included.
hold-t1 to hold-t4 are the top's tree stage alone on top-r18's
placement, 4 threads (record "Top Tree Stage Hold Repair"): setup WNS and
TNS at SS and hold at FF from a timing run on the stage's result with the
flow's constraints, and the Area column the hold buffers in the database.
hold-t4 is hold-t2 with the kit's delay cells freed for the stage's hold
repair.
part-b5 and part-b6 are revision b's partition on 8 threads at commits
6116b32 and f11cf6d of branch revb5, judged by sign-off on 4 and 6
threads (record "Revision b Routed at Both Levels"). part-b5 fails port
skew only (58.5 ps, the reset's capture register). part-b6 is SIGNOFF
PASS with --record; its Area column is the own check's utilization.
ci-e19acbf is `.ci/run` on a clean clone of commit e19acbf with an empty
HOME, 6 threads, about 25 minutes beside top-b3's sign-off.
top-b3 is revision b's top on 8 threads at commit 2635259 (revb5 merged
with main, the new top tree) on part-b5's views; its DRC column is
sign-off's routing count, and drc counts 84. flat-b3 is flat timing on
top-b3's and part-b5's sign-off data.
sdc-t1 and rep-t1 are read on top-b3's global-route database
(5_1_grt.odb) with the flow's libraries of both corners and the
global routes' estimate, 4 threads, at commit 3f08e83's files (record
"Top ECO Stage on the Routed Database", section 8). sdc-t1 reads the new
flow SDC, and its Hold column is the synchronizer's removal slack at SS.
rep-t1 runs grt_repeaters.tcl with the SDC that top-b3's flow wrote
(5_1_grt.sdc, before the rst_n change); its setup and hold are the flow's
worst slack over both corners after the pass.
eco-t8 is the ECO stage's functional session at SS (eco_timing.tcl) on
top-b3's routed database before its ECO, read with the final SPEF (the
repeated nets' names read the repaired wires), 2 threads, with the slew
limit lowered to 270 ps; setup and hold are the session's own after its
swaps, at SS.
rel-a4 and rel-b1 are ``make signoff REVISION=a`` and ``REVISION=b`` side
by side in fresh clones, started at bf3c14c and brought to 016d78f during
the partitions' global route (rel-b1 also to 58942a0 for views/b), 8 flow
threads each (record "Release Runs of Both Revisions"). part-r7, part-b7,
top-r19 and top-b4 are their levels, judged by sign-off with --record;
the tops' DRC column is sign-off's routing count, and drc counts 1 each.
eco-t9 is the ECO stage at a073228 run alone (4 threads) on top-r19's and
top-b4's flow databases, with the final stage written again from their
5_route.odb at cd27272 (record "Top ECO Stage on the Routed Database",
section 9). Its figures are the stage's own after the route on top-r19
(top-b4: +18.3 and +1.7 ps), and its DRC column the checker's markers on
the nets routed; sign-off's routing check on it was killed for memory and
gave no figure.
cts-t1 is the top's tree stage (do-cts, 4 threads) on top-r19's placement
with one more clock slew repair after the stage's last legalization: the
repair found no pin over 35 ps on its own estimate (M5's figures), while
the stage's 4_cts.odb, read in a session of its own with the platform's
clock figures, has 103 pins over 35 ps and 47.2 ps at clock_slew_14613237/A
(pending row top_clock_slew_a). The trial was stopped in its global route
and the change left out. cts-t2 is the same stage (3 threads) with the
slew repair also holding every clock-tree pin to 45 ps on the platform's
clock figures: the worst pin on that estimate fell from 61.7 to 48.4 ps
(2 pins over 45 ps, against 28), but the registers' mean insertion rose
from 757.7 to 800.1 ps and the port registers spread from 751.0-771.8 ps
to 793.2-847.0 ps, past the own check's 30 ps about their mean. The repair
left 3 pins over 35 ps after six rounds. Stopped at the tree stage and
left out.
det-t1 is revision b's partition tree stage (do-cts, 8 threads) run twice
side by side on part-b8's placement with commit 36fefef's port register
order: both wrote 4_1_cts.odb with sha1 4a62ccaff5f0. Without the change,
part-b7's and part-b8's tree stages, on identical placements, wrote
70ac0406622c and 5f47ce3bc7f2, and 47 of the 49 port_register_delay_N
buffers held other loads under the same names.
rel-a5 and rel-b2 are ``make signoff REVISION=a`` and ``REVISION=b`` side
by side in fresh clones, 8 flow threads each (record "Second Release Runs
of Both Revisions"): rel-a5 from cd27272, rel-b2 started again from
a073228 after its first start was killed for memory, both brought to
d0bad20 and 11abe3d during their flows. top-r20 is revision a's top,
judged by sign-off with --record (DRC column: sign-off's routing count).
top-b5's figures are its ECO stage's own after the route, and its DRC
column the checker's markers on the nets that the stage routed, which
sign-off's routing check counted too (5 corner spacings); its drc check
had not finished when this row was written.
rel-a6 and rel-b3 are ``make signoff REVISION=a`` and ``REVISION=b``
side by side in fresh clones of 2bc8423, 8 flow threads each, brought to
later commits during their flows (record "Third Release Runs of Both
Revisions", section 1). part-r9 is revision a's partition; part-b9
revision b's, whose row gives sign-off's figures after the partition ECO
of 00c1e86, run again by hand (SIGNOFF PASS; the chain's own run failed
electrical at 321.2 ps and rebuilt). eco-t14 and eco-t16 are the top's
ECO stage run alone (4 threads) on top-r20's and top-b5's flow databases
with the route retries of section 4 of that record: eco-t14 with the
partners routed too (stopped in its third route), eco-t16 with them held
wider beside the markers; the DRC column is the checker's markers on the
nets routed after the last route, and eco-t16's slack is the stage's own
after the route. eco-t17 is 606c777's stage on top-b5's flow database,
with the places added up (its timing was not read). top-r21 and top-b6
are the tops of rel-a6 and rel-b3, judged by sign-off with --record on
the clones at ef325d2 (DRC column: sign-off's routing count).
part-r8 and part-b8 are the partitions of the second release runs
(rel-a5, rel-b2; record "Second Release Runs of Both Revisions"); part-b8's
sign-off was run again by hand with --record after views/b were committed
from its build.
rel-a3 is the third release run of revision a (record "Release Run of
Revision a", section 7), run from commit c600a8f with its partition flow
kept by key from a first start at 16079ed; part-r6 is its partition,
SIGNOFF PASS, and top-r18 its top, whose figures are sign-off's after the
ECO stage (DRC column: sign-off's routing check; drc found 110 in the
windows drawn).

part-b1 and top-b1 are revision b's trials to placement on 4 threads, the
top on part-b1's placed views (record "Revision b Trials to Placement").
Their hold is at ideal clocks, and the top's area is its own cell count at
placement.

part-p1 to part-p6 ran on RTL snapshots of the day's work before the
committed partition RTL of 31f92ca; ci-63c7ef5 is the CI flow on a clean
clone of commit 63c7ef5. top-t1 and top-r9 used a stand-in partition
abstract of the planned 176 um outline. DRC is the router's count.

2. Records
==========

* Partition outline from the trial netlist (part-p1 to part-p4).
* Top-level timing at placement (top-t1, top-r9).
* Mutant harness baseline (bench input drive).
* TUPLE_SLOTS cell counts.
* Partition release run, ECO and sign-off (part-r1, part-r1e).
* Top release run, result lane trials and ECO trials (top-r13, top-x1,
  top-x2); top sign-off excerpts (top-r13).
* Top-level clock tree trials and the clock trunk (top-t2, top-t2k).
* Partition rtl check and flop names (part-k1).
* Revision b trials to placement (part-b1, top-b1).
* Flat timing across the partition boundary against the partition views
  (flat-r1, flat-r2, views-r2, views-r2w).
* Top tree, scan order and hold buffer count (top-x2, expF, top-r14).
* Top ECO stage on the routed database (top-r15, top-r15e, top-r15s).
* Release run of revision a (part-r4, top-r16).
* Top clock tree repaired on the global routes (grt-t1 to grt-t8).
* Partition clock-pin slew (part-r2, trial to global route).
* Top tree stage hold repair (hold-t1 to hold-t4).
* Release runs of both revisions (rel-a4, rel-b1: part-r7, part-b7, top-r19,
  top-b4).
* Second release runs of both revisions (rel-a5, rel-b2: part-r8, part-b8,
  top-r20, top-b5).
* Third release runs of both revisions (rel-a6, rel-b3: part-r9, part-b9),
  the partition ECO's slew swaps and the top ECO's route retries
  (eco-t10 to eco-t16).
* Reset gates on the handshake ports (ECO): bench-frz, ci-05bb2b9,
  eco-t18 and eco-t18b, the base builds rel-a7 and rel-b4 (part-r10,
  part-b10), and their continuation by make signoff as rel-a8 and rel-b5
  (part-r11, part-b11, top-r22, top-b7, eco-r22, eco-b7), and the route
  repair (rep-r22, rep-b7), and the clock-net clearance as rel-a9 and
  rel-b6 (clk-r22, clk-b7).
* Figures of earlier layouts (part-r4 and top-r16 to eco-r22 and eco-b7).

fn-bb10316 is ``signoff run --only lock,design,bench,mutants`` at both
levels on a clean clone of commit bb10316: eleven bench runs pass, and the
mutant draws catch 28 of 30 and 16 of 20 (top) and 27 of 30 and 19 of 20
(partition).

bench-frz is the reset-gate ECO's patched testbench on the frozen RTL
(``signoff run signoff/titania_acl_eco.toml --only design,bench``, only
``tb.patch`` applied). rel-a7 and rel-b4 are ``make partition-abstract``
and the partition checks and top flow of ``make signoff`` in fresh clones
of 09f7035, 8 threads each, started at 23:23 UTC; part-r10 and part-b10 are
their partitions' sign-off (6 threads), equal in every timing figure to
part-r9 and part-b9. eco-t18 and eco-t18b are the reset-gate ECO's edits
and legalization on rel-b4's top at global route, timed with the placement
estimate: WNS is the worst of the two ports' setup at SS, hold their worst
at FF (record "Reset Gates on the Handshake Ports (ECO)").

rel-a8 and rel-b5 are ``make signoff`` at 2ed79df in the clones of rel-a7
and rel-b4, brought to that commit, whose flow inputs are those of 09f7035,
so that every stage that had run was kept and the tops' detailed routes
started again from their global routes at 05:36 UTC. part-r11 and part-b11
are their partitions' sign-off (6 threads, 2,800 s and 2,806 s beside the
two detailed routes), with the same setup and hold slack as part-r10 and
part-b10.
top-r22 and top-b7 are their tops: detailed route to 0 violations in 8
passes, and the top ECO's report after its route (functional mode, setup
at SS, hold at FF). eco-r22 and eco-b7 are the reset-gate ECO on them
(``make eco-reset``) and its sign-off (``signoff run
signoff/titania_acl_eco.toml -D revision=X -j 8 --record``, the chain's
next step): DRC counts sign-off's routing markers. rep-r22 and rep-b7
are the route repair (``make eco-repair``) on those databases, at 267adbb
and 39b998e in the same clones, 8 threads; their ECO rows come from the
stage's report, and the DRC column there counts the router's checker
markers between two nets on the nets of the ECO or routed here. Their
sign-off rows are ``signoff run signoff/titania_acl_eco.toml -D
revision=X -j 8 --record`` on them (record "Reset Gates on the Handshake Ports (ECO)").

rel-a9 and rel-b6 are the chain from ``make eco-clock`` on, run by hand in
the same clones (at 267adbb and 39b998e) with the clearance stage's files
of 9578c69 copied in, 8 threads for the stage. clk-r22 and clk-b7 are the
stage's results; their ECO rows come from its report. clk-b7's database
equals rep-b7's byte for byte, since no cell of the ECO caused a crowding
net on revision b. clk-r22's sign-off row is ``signoff run
signoff/titania_acl_eco.toml -D revision=a -j 8 --record`` on it (6,386
s); revision b's, beside it, was stopped for memory.

ci-ec1e6e5 is ``.ci/run`` on a clean clone of ec1e6e5 with an empty HOME,
6 threads, beside revision a's sign-off (rel-a9): 9 of 9 steps pass in
2,216 s.
