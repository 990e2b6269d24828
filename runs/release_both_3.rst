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
* Revision b's partition sign-off, partition final check and IR check
  were run again by hand from 15:06 (section 2). A first hand start at
  13:51 was stopped at 14:09 to free memory for an ECO trial beside the
  two top routes.
* The chain of rel-b3 ran with oom_score_adj 1000 until about 11:20, and
  with 0 after that; the trials beside it had 1000. Two trial processes
  and one trial checker were killed for memory during the session, none
  of the release runs' own.

The runs were not finished at the commit that carries this record: both
tops were in detailed routing at 15:16 (revision a repeating rel-a5's
passes exactly so far: 14,088 and 3,014 violations after the first two).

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

The version that adds the places up was not run as a trial before the
release runs reached their ECO stage; revision b's ECO in rel-b3 is its
first run (section 5).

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

At the commit that carries this record both tops were in their detailed
routes, revision a's repeating rel-a5's passes exactly so far (14,088,
3,014 and 1,976 violations after the first three; top-b6 14,581, 3,181
and 2,132). Their ECO stages, sign-off, own checks, flat timing and
hand-off are not on record here.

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
=========================  =========  =========================================

The partitions' detailed routes took 1 h 12 min (a) and 1 h 10 min (b),
with 19.4 and 18.6 GB at their peak, beside each other.

7. Open
=======

* Both tops of this run (top-r21, top-b6): not finished at this commit.
* titania_acl-b:routing: the ECO stage's marker retries with the places
  added up have not run to a sign-off.
* top_clock_slew_a: 63.2 ps at SS; the ECO's clock buffer finds no free
  site within 15 um of that net.
* part-b9's net at 319.7 ps at FF (0.3 ps of margin).
* Release 1.0 needs both revisions to pass in one go from one commit; this
  run was brought to three later commits and had steps run by hand.
