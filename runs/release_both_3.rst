==========================================
Third Release Runs of Both Revisions
==========================================

1. Run
======

``make signoff REVISION=a`` and ``make signoff REVISION=b`` started side
by side at 11:09 UTC on commit 2bc8423, each in a fresh clone with an
empty build folder (release runs rel-a6 and rel-b3), 8 flow threads each
and 6 for the partitions' checks. The levels are part-r9 and top-r21
(revision a), part-b9 and top-b6 (revision b). 2bc8423 is the first
commit with revision b's port registers visited by name (36fefef), so
rel-b3 is the first full build of revision b's partition with that
change, and views/b (from part-b8, before it) were not expected to match.

What was done to the clones during the run, in order:

* 12:55. As rel-b3's partition flow passed, its abstracts were committed
  as views/b (d6d4d1d: the three Liberty views; the LEF came out the
  same) and the clone brought to that commit. The partition's sign-off
  had started in the same second and had already read the old views.
* 13:51. rel-b3 was brought to 00c1e86 (section 3), and the partition's
  keyed ECO and view steps were run again by hand (``make
  partition-abstract REVISION=b PARTITION_CORES=8``, 486 s): every stage
  before the ECO was kept by key, one driver was swapped, and the views
  came out unchanged.
* 15:06. Both clones were brought to 606c777, which changes only the
  top's ECO stage (section 4), before either top reached it.
* 16:03. Both clones were brought to ef325d2 (records, and signoff/pending
  without the row titania_acl-b:routing, since top-b6's ECO stage had
  left no marker), before either top's sign-off started.
* The tops' own IR check, scan flush and reset check were run by hand
  ahead of the chains, which run them again.
* Revision b's partition sign-off, partition final check and IR check
  were run again by hand from 15:06 (section 2). A first hand start at
  13:51 was stopped at 14:09 to free memory for an ECO trial beside the
  two top routes.
* The chain of rel-b3 ran with oom_score_adj 1000 until about 11:20, and
  with 0 after that; the trials beside it had 1000. Two trial processes
  and one trial checker were killed for memory during the session, none
  of the release runs' own.

At the commit that carries this record both chains had passed their
tops' sign-off, failed the own final check, and were running their last
steps (flat timing, the reset check, the hand-off views).

2. Partitions (part-r9, part-b9)
================================

Sign-off (``signoff run signoff/acl_partition.toml -D revision=R -j 6
--record``) in the release chain::

    SIGNOFF PASS acl_partition-a: 29 passed; not applicable: frozen, antenna, levels, faults, record
    SIGNOFF FAIL acl_partition-b (not signed off): 27 passed; failed: electrical, rebuilt; not applicable: frozen, antenna, levels, faults, record

part-r9 equals part-r8 in every figure read (setup +9.7 ps at SS, hold
+26.3, +19.6 and +3.6 ps at SS, TT and FF, port skew 27.3 ps, clock-pin
slew 42.6 ps at TT, IR 0.214% and 0.194%), so revision a's partition
repeats exactly for the third build running.

part-b9 failed two checks:

* ``rebuilt``: 135 to 197 entries of each Liberty view differed from
  views/b, which were part-b8's (the LEF matched). This was expected from
  36fefef (section 1).
* ``electrical``: three pins over 320 ps at FF in both modes, all loads of
  one net, place4517 (BUFx10 in LVT) driving 37 loads::

      _32453_/A2   0.320000   0.321210   -0.001210 (VIOLATED)
      _33524_/A2   0.320000   0.320214   -0.000214 (VIOLATED)
      _32033_/A2   0.320000   0.320055   -0.000055 (VIOLATED)

  The same pin reads 307.4 ps at TT, and the worst at SS is 307.0 ps
  elsewhere: the fast corner's larger pin capacitances outweigh its
  faster driver on this net. part-b8, from the earlier order of the port
  register pass, had no pin over the limit.

Its other figures in that run: setup +11.8 ps at SS, worst hold
+11.0 ps (at FF), die area 31,116 um2, power 65.12 mW. The
partition's final check and IR check passed in the chain.

After the ECO of 00c1e86 (section 3) the partition's sign-off was run
again by hand::

    SIGNOFF PASS acl_partition-b: 29 passed; not applicable: frozen, antenna, levels, faults, record

* 1,065 s on 6 threads, beside the two top routes; rebuilt 4 of 4 against
  d6d4d1d's views/b.
* Electrical 13 of 13: the worst pin at FF is _32453_/A2 at 319.7 ps, at
  TT 304.6 ps, and at SS place5169/A at 307.0 ps.
* Slack in ps, func (shift hold the same): setup +11.8, +218.4, +281.5
  and hold +33.5, +23.6, +11.0 at SS, TT and FF; shift setup +4,597.6 at
  SS.
* Port skew 30.8 ps at SS (limit 55.6), clock-pin slew 37.4 ps at TT, IR
  0.163% and 0.194%, power 65.12 mW, utilization 52.66%, die area
  31,116 um2 (192 x 162.06 um).
* Own checks run again by hand: the final check passes (SLVT 7.7%,
  utilization 52.66%, clock-tree pins 44.1 ps at SS), and the IR check
  reads 0.30% and 0.33%.

part-b9's figures in the rest of this record are these, after the ECO.

3. Partition ECO: slew (00c1e86)
================================

The partition's ECO stage (flow/scripts/eco.tcl) swapped cells on
failing setup paths one threshold faster. It now also swaps the driver of
each net with a load above 310 ps of slew at either corner (SS or FF, the
two its session loads) one threshold faster, which keeps footprint, pins
and wires, as long as setup keeps 5 ps.

* On a copy of part-b9's databases the stage read the same 321.21 ps as
  sign-off at _32453_/A2, swapped place4517 from LVT to SLVT, and read
  319.7 ps after it. No other driver was above 310 ps. Setup stayed at
  +11.8 ps and hold at +3.4 ps in the stage's own timing.
* The partition's views written from the result are byte for byte those
  of part-b9, so the top built on them stands.
* On a copy of part-r9 the stage found no driver above 310 ps and
  swapped nothing, so revision a's partition is as before.

The margin left is 0.3 ps, on the one net. A wider one needs the net split
(the flow repairs slew to 90% of the limit on revision b, and routing
took this net past it), which the partition's ECO, keeping every wire,
does not do.

4. Top ECO stage (606c777)
==========================

Two changes to the top's ECO stage (eco.tcl, eco_timing.tcl,
eco_route.tcl, and the new eco_drt.tcl, eco_reroute.tcl and
eco_finish.tcl), judged on trials that run the stage alone, 4 threads, on
the second release runs' flow databases (rel-a5's top-r20 and rel-b2's
top-b5 before their ECO).

**Markers beside held nets.** The stage routes its new nets with every
other net held as fixed metal, and the router keeps no corner or
end-of-line rule against held metal. top-b5's stage left 5 such markers,
which sign-off's routing check counted. A marked net is now routed again
in a session of its own, with the held net beside each marker held
0.035 um wider on that layer within 0.5 um of the marker (the kit's
corner spacing is 0.02 um and its end-of-line keep-out 0.031 um on M2 and
M3), for up to four attempts, the places of all earlier attempts kept.

================  ====================================================================
Trial             What it showed
================  ====================================================================
eco-t10 (a)       The held partners routed too, on guides from an incremental global
                  route in the stage's session: the partners got no guides (DRT-0218),
                  and the trial was killed for memory at 47 GB.
eco-t12, eco-t13  Partner guides made from their own wires, then from wires and pins:
                  DRT-0218 again, on both revisions. The router reads the design once
                  a session (its initDesign returns at once when a design is loaded),
                  so the first route's special nets stay special and without guides
                  in a second route of the same session.
eco-t14 (a)       Each later route in a session of its own, partners routed too: the
                  first route's 7 markers were gone, and 8 new ones stood between the
                  partners and their own held neighbours. Stopped.
eco-t16 (b)       Partners held and widened beside the markers: 5 markers, then 1,
                  then 1. The third route widened only the last marker's partner and
                  went back to the first marker's place (_05984_ and net13978, M3, at
                  3.44, 186.52 um); the places now add up over the attempts. The
                  stage finished in a session of its own (eco_finish.tcl) and timed
                  equal to top-b5: setup +11.1 ps at SS, hold +35.8 ps at SS and
                  +0.6 ps at FF. 2,297 s beside the two top routes.
================  ====================================================================

The version that adds the places up ran as trial eco-t17 on the same
database while the tops' sign-off ran: 5, 1 and 0 markers (section 5).
Neither top of the release runs needed a second attempt.

**Clock-tree pin slew.** In the functional session at SS, a clock net
with a load over 60 ps gets a BUFx8 half way from its driver to the
centre of its loads over 50 ps, which then hang on it, but only where a
free site lies within 15 um: a row's sites with no cell but fill, one
site to each side, and no M1 or M2 wire within 0.1 um. Placed by the
legalizer alone (eco-t10, eco-t11, eco-t14), the buffer on revision a's
slow leaf net moved 20.4 um and landed on the metal of 9 and 10 kept
nets, whose routes left 7 and 8 markers. A search on rel-a5's database
found no site free of M1 and M2 metal within 15 um of that net's
midpoint for a BUFx8 or a BUFx4 (one free of M1 alone lay at the
midpoint), so the stage leaves that net with a warning (FLW-0218), and
revision a's top keeps the clock-tree pin at 63.2 ps at SS
(top_clock_slew_a).

5. Tops (top-r21, top-b6)
=========================

Detailed route (violations after each pass, 8 threads, beside each other):

* top-r21: 14,088 / 3,014 / 1,976 / 90 / 10 / 9 / 9 / 0 in 1 h 59 min,
  19.1 GB at its peak; the same passes as top-r19 and top-r20, so
  revision a's top repeats exactly.
* top-b6: 14,581 / 3,181 / 2,132 / 69 / 8 / 6 / 6 / 0 in 2 h 6 min,
  17.5 GB at its peak, on part-b9's views.

ECO stage (606c777), from its report (6_eco.rpt), timing after the
route and extraction, in ps:

========  ======================================  ======================================
Item      top-r21 (a)                             top-b6 (b)
========  ======================================  ======================================
edits     30 swaps, 5 hold buffers (the           22 swaps, 4 hold buffers (the
          synchronizer's RESETN in shift at FF)   synchronizer's RESETN in shift at TT)
route     6 nets, one attempt, 0 markers on       5 nets, one attempt, 0 markers on
          them (276 elsewhere, as before)         them (225 elsewhere)
clock     clknet_leaf_33 at 63.2 ps left: no      clknet_leaf_19 at 61.6 ps left: no
net       free site within 15 um                  free site within 15 um
setup     +16.3 / +146.8 / +216.4 (SS/TT/FF)      +19.1 / +158.3 / +223.9
hold      +16.0 / +7.8 / +0.4, shift the same     +38.6 / +22.8 / +7.9; shift FF +11.1
time      854 s (stage and final report)          859 s
========  ======================================  ======================================

top-r21's ECO is top-r20's again, edit for edit. top-b6 needed 4 hold
buffers where top-b5 needed 40: on part-b9's views the descriptor
inputs and scan_in ports no longer miss hold at SS, so the marker
retries of section 4 were not called on.

Own final check (scripts/final_checks.tcl, run by hand on each 6_final
as soon as the ECO stage wrote it; the chain runs it again after
sign-off)::

    top-r21: FAIL clock_slew_ps  63.2 <=60.0   (clock_slew_14613237/A)
             port registers 699.3 to 730.7 ps (bounds 683.1 to 743.1), every other item passes
    top-b6:  FAIL clock_slew_ps  61.6 <=60.0   (clock_slew_7513175/A, 1 of 6,530 pins)
             port registers 727.8 to 755.2 ps (bounds 718.0 to 778.0), every other item passes

Revision b's top, at 56.2 and 55.1 ps on top-b4 and top-b5, now misses
the same limit by 1.6 ps on another leaf net (pending row
top_clock_slew_b).

Sign-off (``signoff run signoff/titania_acl.toml -D revision=R -j 8
--record``) in the chains, on the clones at ef325d2::

    SIGNOFF PASS titania_acl-a: 30 passed; not applicable: frozen, antenna, faults, record
    SIGNOFF PASS titania_acl-b: 30 passed; not applicable: frozen, antenna, faults, record

================================  ========================  ========================
Item (ps unless given)            top-r21 (a)               top-b6 (b)
================================  ========================  ========================
setup SS / TT / FF                +16.3 / +146.8 / +216.4   +19.1 / +158.3 / +223.9
hold SS / TT / FF, func           +16.0 / +7.8 / +0.4       +38.6 / +22.8 / +7.9
hold FF, shift; shift setup SS    +0.4; +3,799.2            +11.1; +3,783.7
port skew at SS                   24.8 (315 registers)      25.8
clock-pin slew at TT              39.7                      34.1
IR VDD / VSS (limit 2.25%)        1.757% / 2.178%           1.891% / 2.248%
power, all eight partitions       525.96 mW                 527.89 mW
routing, drc                      6 of 6, 3 of 3 (3,384 s)  6 of 6, 3 of 3 (3,368 s)
sign-off time                     3,388 s                   3,372 s
================================  ========================  ========================

top-r21 equals top-r20 in every figure. top-b6 is revision b's first top
to pass sign-off: routing passes with no pending row (ef325d2 took it out
before the run), and its VSS drop is 0.002 points under the limit.

Both chains then failed top_final_check on the clock-tree pin above, and
passed top_ir and scan_flush; flat timing, the reset check and the
hand-off views were still to run when this record was written.

Trial eco-t17 ran 606c777 alone (4 threads) on top-b5's flow database
while the tops' sign-off ran: the markers went 5, 1 and 0, the third
route with all 6 places widened, where eco-t16 had gone back to 1.

6. Steps
========

Seconds, in the chain unless marked by hand.

=========================  =========  =========================================
Step                       rel-a6     rel-b3
=========================  =========  =========================================
partition_flow             6,475      6,361
signoff_partition          1,585      1,542 (failed), by hand 1,065 (pass)
partition ECO again        kept       by hand, 486
partition_final_check      35         44, by hand 26
partition_ir               114        120, by hand 88
top_flow                   10,382     10,829
top_eco                    854        859
signoff_top                3,388      3,372
top_final_check            fails      fails
top_ir                     294        274 (by hand ahead: 341, 337)
scan_flush                 170        by hand ahead: 220
=========================  =========  =========================================

The partitions' detailed routes took 1 h 12 min (a) and 1 h 10 min (b),
with 19.4 and 18.6 GB at their peak, beside each other.

7. Open
=======

* Both tops fail the own final check on one clock-tree pin each at SS:
  63.2 ps (a, top_clock_slew_a) and 61.6 ps (b, top_clock_slew_b),
  against 60 ps. The ECO stage found no free site for a buffer within
  15 um of either net; the cause is the tree stage's estimate for long
  leaf nets.
* part-b9's net at 319.7 ps at FF (0.3 ps of margin).
* Flat timing, the reset check in the chain and the hand-off views of
  this run were not on record when it was written.
* Release 1.0 needs both revisions to pass in one go from one commit; this
  run was brought to four later commits and had steps run by hand.
