============================================
Reset Gates on the Handshake Ports (ECO)
============================================

1. Fault
========

At the first rising edge of ``clk`` after ``rst_n`` falls, ``desc_ready``
and ``verdict_valid`` still showed the values of their registers from
before the reset. ``sync_reset`` clears ``rst_sync_n`` at once, but the
skid buffer's ``in_ready`` (the ``desc_ready`` port) and the verdict output
register's ``verdict_valid`` are reset synchronously by it, so they cleared
only at that edge, and both ports were driven straight from them. A
descriptor offered across the reset and a waiting verdict were therefore
transferred at that edge, and the same edge's reset dropped the descriptor,
so no verdict ever followed it. The same held with the clock stopped, at the
first edge after it started again. The Interface Specification, section
3.2, wants both ports low during reset.

The testbench could not see it: its monitor judged the two ports only from
the second edge of a reset.

2. Mend
=======

The RTL is frozen at da2ffcc and both revisions are laid out, so the mend
is an ECO, made once for both revisions (``eco/reset_ports``):

* ``rtl.patch``: each port is the AND of its register and
  ``(ready_rst_n | scan_en)`` or ``(valid_rst_n | scan_en)`` in
  ``titania_acl``, the outputs of two more instances of ``sync_reset``
  (``u_ready_reset`` and ``u_valid_reset``). The ports fall as soon as
  ``rst_n`` falls, in functional mode through the synchronizers' clears and
  in test mode through their bypass. In shift, where ``rst_n`` is a
  synchronous tester input with half the cycle on each side of the pins
  and the registers carry scan data, ``scan_en`` holds the gate open, so
  no path from ``rst_n`` to an output exists in that mode. Synthesis
  merges the three synchronizers into one, so the patched RTL's netlist
  has the same logic as a gate on ``rst_sync_n``. The copies are there for
  the layout (section 4).
* ``tb.patch``: the monitor judges both ports at every edge with ``rst_n``
  low, from the copy of ``rst_n`` that the design sees. test=reset gains
  ``rst_n`` falling between edges while a descriptor is offered and a
  verdict waits, with the clock running, with the clock stopped, and in
  test mode, and the monitor fails on any verdict that carries the offered
  descriptor's tag.
* ``eco.tcl`` (``make eco-reset``): on the top's routed and repaired
  database (``6_final.odb`` of the flow variant ``base``), an
  ``OA21x2_ASAP7_75t_L`` is put ahead of each port's buffer. Its reset
  input comes from a copy of the main synchronizer's ten cells (found from
  its two flops and from ``rst_sync_n``, the data input of the partitions'
  reset register, whatever the flow renamed it to), placed at the port
  and clocked from the port register's leaf net. ``rst_n`` reaches each
  copy through five ``BUFx4`` repeaters along the spine, and ``test_mode``
  and ``scan_en`` come from their nearest buffered copies. The new cells
  alone are legalized, their nets are routed with every other net held as
  fixed metal (the top ECO's route and its retries), and the database is
  written as the flow variant ``reset_ports``, from which the flow's final
  report and GDS steps write ``6_final``.
* ``make eco-synth`` synthesizes the patched RTL as the reference of
  sign-off's equivalence check. Synthesis maps each port to one
  ``OA21x2_ASAP7_75t_R``, the same function as the ECO's gate.
* ``signoff/titania_acl_eco.toml`` signs the top off as the ECO leaves it:
  the same locked limits and revision goals, the patched ``design.json``,
  a ``[frozen]`` table against the start database (ports, clock tree,
  placement, pins, pin order and outline unchanged, with the fill and the
  synchronizer copies excepted), goals of 32 added cells and none removed,
  moved or resized, and a reset crossing entry for the copies.

``make signoff`` now runs ``eco-reset`` after the top's ECO stage, signs off
``titania_acl_eco``, and runs the own checks and the hand-off on the ECO's
database.

3. Testbench runs
=================

The patched testbench on the frozen RTL (run bench-frz, ``signoff run
signoff/titania_acl_eco.toml --only design,bench -j 4`` with only
``tb.patch`` applied) fails five of its eleven runs. In test=reset all
three new cases fail at the first reset edge (cycles 607, 990 and 1374)::

    BENCH FAIL [cycle 607, reset] desc_ready high at edge 1 of reset, desc_valid 1
    BENCH FAIL [cycle 607, reset] verdict_valid high at edge 1 of reset, verdict_ready 1
    BENCH FAIL [cycle 990, reset] desc_ready high at edge 1 of reset, desc_valid 1
    BENCH FAIL [cycle 1374, reset] desc_ready high at edge 1 of reset, desc_valid 1

test=config, test=cases and test=random with seeds 1 and 3 fail too,
since their resets now meet the same monitor. Each port gated alone, in a
copy of the mended RTL, fails all three cases on the other port.

With both patches the eleven runs pass in 34.9 s of simulation (34.1 s
before). CI ran the ECO's function checks on both versions of the RTL
patch, the gate on ``rst_sync_n`` (ci-05bb2b9) and the gate on the
synchronizer copies (ci-2c639b2), with the same figures:

======================  =========================  ====================
Check                   Result                     Bar
======================  =========================  ====================
bench                   11 of 11 runs pass         all
coverage, lines         99.64% (1,092 of 1,096)    90%
coverage, branches      98.92% (457 of 462)        90%
mutants, all            28 of 30 (93.3%)           85%
mutants, control        19 of 20 (95%)             70%
======================  =========================  ====================

The four-state reset check on the patched RTL (``make reset-xcheck
RESET_XCHECK_RTL=build/eco/reset_ports/b/rtl``) passes: 600 cycles after
release, no unknown value at a control output.

The mutants drawn on the new logic are caught: on ci-2c639b2,
``ready_rst_n`` inverted in ``ready_rst_n | scan_en`` (23) and
``u_valid_reset``'s output stuck at 1 (26), both by test=drain; on
ci-05bb2b9, ``rst_sync_n | scan_en`` stuck at 0. Survivors 19 and 110 are the earlier ones (record "Mutant
Baseline"). Survivor 15 is new: it removes the reset of the skid buffer's
``in_ready``. Behind the gate, that register differs from the design's
only at the first edge of a reset, and from the second edge on
``partitions_ready`` holds it low in both. The ports hide it while
``rst_sync_n`` is low, which lasts at least four edges in every mode for a
reset of the specified length, so no input within the Interface
Specification shows it. Only a one-edge ``rst_n`` pulse in test mode would.

4. Layout
=========

CI (ci-05bb2b9, ``.ci/run`` on a clean clone with an empty HOME, 6
threads, beside two 8-thread flows) passed 9 of 9 in 2,584 s.

The base builds of both revisions (rel-a7 and rel-b4, fresh clones of
09f7035, the frozen flow, 8 threads each) started at 23:23 UTC. On this
machine the partition flow took 10,680 s (a) and 10,553 s (b), against
6,475 s and 6,361 s in the third release runs. Revision b's partition
views came out byte for byte equal to views/b, so revision b's partition
flow repeats from 36fefef on. Revision a's LEF is equal to views/a and its
Liberty differs by up to 0.3 ps in a few arcs (for example 295.85 against
296.14 ps), within the 1% that sign-off's rebuilt check allows. Revision a's
partition had repeated exactly three times before, and the cause of this
difference was not looked into.

Trial eco-t18 ran the stage's edits and legalization on top-b7's global
route database (rel-b4's ``5_1_grt.odb``) in a scratch folder, 4 threads,
and timed the ports at SS and FF with the placement estimate of the
parasitics. Its first version gated each port with the nearest buffered
copy of ``rst_sync_n``. That copy lies at the end of the reset tree, which
runs from the synchronizer at the spine centre (410, 187 um) through six
repeaters to each end, so the path from the synchronizer's second stage
missed both ports' budgets::

    u_sync_reset/stage_2$_DFF_PN0_/CLK   858.7
    ...
    place8592/Y (BUFx5_ASAP7_75t_R)     1645.4
    desc_ready_reset_gate/Y (OA21x2)    1700.3
    desc_ready (out)                    1763.8   required 1444.5   slack -319.4

``verdict_valid`` read -339.7 ps. With a copy of the synchronizer beside
each port (the stage as committed), the same trial placed 32 cells, the
farthest 2.8 um from where they were put, and read:

==============================================  =====  ==========
Path                                            Check  Slack (ps)
==============================================  =====  ==========
``u_ready_reset`` stage 2 to ``desc_ready``      SS     +364.8
``u_valid_reset`` stage 2 to ``verdict_valid``   SS     +297.9
skid buffer's ``in_ready`` to ``desc_ready``     SS     +329.2
``verdict_valid`` register to its port           SS     +190.8
``desc_ready`` and ``verdict_valid``, hold       FF     +92.9, +98.6
``rst_n`` to the copies' clears, recovery        SS     +350.1, +356.6
==============================================  =====  ==========

These are estimates before routing. Sign-off's logic checks on that
placed database (``signoff run signoff/titania_acl_eco.toml -D revision=b
--only equiv,rtl,structure,crossings,frozen,goals -j 4``, with the
global route database as the frozen start and the patched RTL's synthesis
as the reference) read::

    PASS  structure    6 of 6 items passed, 39 s
    PASS  crossings    5 of 5 items passed, 54 s
    FAIL  frozen       6 of 7 items passed, 60 s
            fail listed: 1 frozen.except names that match no change: FILLER_*
            note: clock_tree: frozen.except allows 4 changes
    PASS  equiv        6 of 6 items passed, 68 s
    PASS  rtl          7 of 7 items passed, 206 s

with cells_added 32 and none moved, removed or resized. The global route
database has no fill, so the fill exception matched nothing there; on a
routed database the fill around the new cells is placed again. The goals
check could judge only the ECO's own figures in a run of these checks.

The stage's guards stop it with an error where the database does not hold
what it looks for. The first version's search for a net named
``rst_sync_n`` stopped the first trial (FLW-0252), and the check that no new
net is named like an instance (FLW-0262) stopped a copy of the trial in
which one new net was renamed ``output174``.

The tops did not reach their routed databases within the session of
those trials.

Routed tops (rel-a8 and rel-b5)
-------------------------------

``make signoff REVISION=a`` and ``REVISION=b`` ran at 2ed79df in the clones
of rel-a7 and rel-b4, brought to that commit. Its flow inputs are those of
09f7035, so every kept stage stood and the tops' detailed routes started
again from their global routes at 05:36 UTC, 8 threads each, beside each
other and, for their first 47 minutes, beside both partitions' sign-off:

* Partition sign-off (part-r11, part-b11): ``SIGNOFF PASS acl_partition-a:
  29 passed`` and ``-b: 29 passed``, setup +9.7 and +11.8 ps at SS, hold
  +3.6 and +11.0 ps at FF, 2,800 s and 2,806 s. The own final check and
  IR check of both partitions pass.
* Detailed route, 8 passes each, to 0 violations: top-r22 (a) 14,088,
  3,014, 1,976, 90, 10, 9, 9, 0, done at 09:40; top-b7 (b) 13,911, 3,225,
  1,955, 84, 9, 7, 7, 0, done at 10:07. Revision a's first passes equal
  top-r21's.
* Top ECO (``6_eco.rpt``, after its route, functional mode): top-r22 setup
  +16.3 ps at SS and hold +0.4 ps at FF, equal to top-r21, with 5 new cells
  and 30 threshold swaps; top-b7 setup +18.6 ps and hold +8.1 ps (shift
  +11.5 ps), with 4 new cells and 22 swaps. Neither route left a marker
  on its own nets. Each stage left one clock net over 60 ps on its own
  estimate, with no free site within 15 um: 63.2 ps (a) and 60.9 ps (b).
* Reset-gate ECO (``make eco-reset``) on those databases. On both it
  found the synchronizer's 10 cells (``rst_sync_n`` is ``_08504_`` from
  ``_19577_`` on revision a), 10 nets carrying ``rst_n``, 35
  ``test_mode`` and 179 ``scan_en``, and placed 32 cells. Each port's copy
  is clocked from its register's leaf net (revision a: ``desc_ready`` from
  ``clknet_leaf_15_clock_register_root_clk_regs``, ``verdict_valid`` from
  the leaf delay buffer ``clock_leaf_delay_15013591``), with 5 repeaters
  over 414.5 um and 407.5 um. The legalization moved one repeater,
  ``u_valid_reset_rst_n_repeater_4``, 20.54 um (a) and 20.34 um (b) from
  where it was put, past the stage's 10 um warning; every other new cell
  moved less than 10 um. The route held 23,116 (a) and 22,994 (b) nets as
  fixed metal and routed 47 and 41. Its first attempt left 0 router
  violations, and the checker marked 5 places between two nets and 9 on
  one net on the routed nets on revision a (10 and 4 on revision b),
  beside 276 and 246 markers on other nets that the top ECO's checker had
  also found on its own start database. The stage routes those nets again
  for up to four attempts; revision a's second and third attempts left 3
  and 1 between two nets and 9 on one net, each with 1 router violation.

On revision a the stage ended after 3,893 s, with its fourth attempt at 1
router violation and 1 marker between two nets and 9 on one net on its
own nets; its timing after the route (``6_eco_reset.rpt``, functional
mode) read setup +15.6 ps at SS and hold +0.9 ps at FF (shift: +3,800.5
and +0.9 ps).

Sign-off at 2ed79df
-------------------

Revision b's stage ended after 3,589 s with 1 router violation and 4
markers between two nets on its own nets after four attempts; its timing
after the route (``6_eco_reset.rpt``, functional mode) read setup +18.4 ps
at SS and hold +5.2 ps at FF (shift: +3,778.7 and +11.0 ps).

The chain then ran ``signoff run signoff/titania_acl_eco.toml -D
revision=X -j 8 --record`` on both (eco-r22 and eco-b7 below, ended 13:31
and 13:52 UTC). Both failed with 28 checks passed:

* frozen (both): ``frozen.except names that match no change: FILLER_*``.
  The command does not count fill that new cells displace as a change, so
  the entry was wrong in the configuration.
* routing and lvs (a): one short on M2 at (2.475, 198.675) um between
  ``clknet_leaf_15_clock_register_root_clk_regs``, the leaf net that the
  ECO routed again for the synchronizer copy's flops, and ``net14500``, a
  hold buffer's net, beside a port register's clock pin at the west edge.
  It is the router violation that the stage's four attempts left.
* routing and drc (b): one corner spacing on M2 at (812.115, 192.141) um
  between ``net238`` (the gated register's net, which the ECO routed
  again) and ``net8753``, at two neighbouring pins of one AO221, and three
  end-of-line keep-outs on M2 at (812.025, 190.12) um between ``net238``
  and ``_00213_`` at the two pins of one inverter; the drc deck found the
  corner spacing too (M2.S.6). These are the four markers that the stage's
  attempts left.

Every other check passed on both: slack 39 of 39 (setup +15.6 and +18.4 ps
at SS, hold +0.9 and +5.2 ps at FF), equiv 6 of 6, rtl 7 of 7, gatesim 22
of 22, bench 14 of 14, mutants 2 of 2 (survivors 15, 19 and 110), ir 2 of
2, crossings 5 of 5 with the copies' reset crossing, and the goals 10 of
10 (32 cells added, none removed, moved or resized). The drc deck ran on
656 of 3,280 windows (a) and 640 of 3,198 (b), 7,106 s and 7,089 s.

The own checks on those databases: the top IR check passed (a: VDD
1.647%, VSS 2.162%; b: 1.777%, 2.227% of 0.70 V, limit 2.25%), the scan
flush passed at both levels, and on revision a flat timing passed (setup
+11.3 ps at SS, hold +0.9 ps at FF, boundary setup +60.8 ps and hold
+19.9 ps), the four-state reset check passed (0 unknown values in 600
cycles) and the hand-off wrote its views. The own final check failed on
both on one clock-tree pin, 63.5 ps (a, ``clock_slew_14613237/A``) and
60.9 ps (b) against 60 ps, the pending items top_clock_slew_a and
top_clock_slew_b; every other item passed, among them the port
registers' insertion delay, 698.6 to 731.9 ps on revision a. Revision b's
flat timing was cut off when the session ended, so its reset check and
hand-off did not run.

Route repair (``make eco-repair``)
----------------------------------

Each of those markers stands at a pin of a cell, where the net that the
ECO routed again met a held neighbour: the router computes every pin's
access afresh around held metal, and keeps the short, corner and
end-of-line rules against it only in part. The stage's own attempts
widened the held neighbour there, which left the same marker or the
router's own short.

The route repair (``eco/reset_ports/repair.tcl``, a keyed stage after
``eco-reset`` in ``make signoff``) starts from the ECO's finished database
and writes the flow variant ``reset_ports_repair``, which sign-off, the
own checks and the hand-off now read. The router's checker reads the
database in a session of its own. A marker between two signal nets on a
net of the ECO (a net on one of the 32 cells that the ECO's report lists)
releases both nets, which are routed together with every other net held
(the top ECO's ``eco_reroute.tcl``), so that the router keeps its rules
between them. A marker that is then left between a net routed here and a
held net routes the marked net again with the held net widened at the
place, up to four attempts. The checker reads each result. The marker reader
refuses a report in which a marker lacks its source or box line
(``markers_test.tcl`` on revision a's last ECO check report: 286 markers
read; a copy without its first box line is refused with FLW-0276).

Four versions ran, from 16:04 UTC (8 threads each, beside each other):

* ad2bfb7 released the held net of every marker, in every attempt. On
  revision a, attempt 1 (clock net and ``net14500``) cleared the short
  with 0 router violations, and the checker found a corner spacing on M3
  at (5.526, 198.331) um between the clock net and ``_05951_``. Attempt 2
  released ``_05951_`` too and left a corner spacing on M3 at (5.454,
  191.998) um between ``_05951_`` and ``_03546_``. On revision b, attempt
  1 (``_00213_``, ``net238``, ``net8753``) cleared all four markers and
  left two corner spacings on M2 between ``net8753`` and ``_00139_`` (at
  758.116, 196.452 um) and ``_00148_`` (785.044, 199.350 um); attempt 2
  left one on M3 between ``_00139_`` and ``net10307``. Each attempt moved
  the one marker left to the next held neighbour of the net just
  released, so both runs were stopped in their third attempt.
* 267adbb widens the held net instead, once a marker names a net routed
  here (rep-r22 was made by this version). On revision a (rep-r22) attempt 1 was that of ad2bfb7, and attempt
  2 routed the clock net again with ``_05951_`` widened at the corner
  spacing's place: 0 router violations and 0 markers between two nets on
  the nets of the ECO or routed here, 9 on one net (those of the ECO's
  route, which sign-off's routing check did not count at 2ed79df). The
  stage took 2,711 s, the router's passes read 18, 5, 0 and 19, 5, 0, and
  its timing (``6_eco_repair.rpt``, functional mode) is the ECO's: setup
  +15.6 ps at SS, hold +0.9 ps at FF. On revision b, 267adbb counted the
  nets routed as it read the markers, so the corner spacing, read after
  the three end-of-line markers, held ``net8753`` widened beside the pin
  instead of releasing it; the router left a short there and the checker
  the corner spacing. That run was stopped in its second attempt.
* ee7153b counts the nets routed here from before each attempt, so that
  the markers' order no longer matters. On revision b (from 16:50 UTC)
  attempt 1 released ``_00213_``, ``net238`` and ``net8753`` and left the
  two corner spacings at ``net8753``'s pins that ad2bfb7's attempt 1
  left. Attempt 2 routed ``net8753`` with ``_00139_`` and ``_00148_``
  widened there, and left 2 router shorts and 8 markers at those two pins
  (shorts, end-of-line keep-outs and a corner spacing with ``_13115_``).
  The run was stopped in its third attempt, at 17:33 UTC.
* 39b998e releases the held net where such a marker lies on M1 or M2,
  where the cells' pins are reached, and widens it only on M3 and above.
  Revision a's two attempts (one marker each: the ECO's short, then an M3
  corner spacing) are the same under 267adbb, ee7153b and 39b998e, so
  rep-r22 was not run again; its key differs, and a later ``make`` at
  this commit runs it again. Revision b (rep-b7) ran 39b998e from 17:34 UTC: attempt 1 released
  ``_00213_``, ``net238`` and ``net8753`` (router passes 35, 4, 0) and
  left the two corner spacings on M2 at ``net8753``'s pins; attempt 2
  released ``_00139_`` and ``_00148_`` with ``net8753`` (38, 5, 1, 0) and
  left one corner spacing on M3 at (713.106, 192.619) um between
  ``_00139_`` and ``net10307``; attempt 3 routed ``_00139_`` with
  ``net10307`` widened there (14, 0) and left 0 router violations and 0
  markers between two nets or on one net on the nets of the ECO or routed
  here. The stage took 3,883 s and routed 5 nets; its timing
  (``6_eco_repair.rpt``, functional mode) reads setup +18.6 ps at SS
  (the ECO's +18.4 ps) and hold +5.2 ps at FF (shift: +3,778.7 and +11.0
  ps).

Sign-off of the repaired tops
-----------------------------

The rest of the chain ran by hand in each clone with the recipe's
commands (``signoff run signoff/titania_acl_eco.toml -D revision=X -j 8
--record``, then ``make top-final-check``, ``top-ir``, ``scan-flush``,
``flat-timing``, ``reset-xcheck`` and ``handoff`` on the repaired
variant), since ``make signoff`` would have run both partitions'
sign-off again on unchanged inputs. On revision b the own checks that do
not read sign-off's folder ran beside sign-off, and flat timing after it.

Revision a (rep-r22, from 17:01 UTC at 267adbb, beside revision b's
repair): ``SIGNOFF PASS titania_acl_eco-a: 31 passed; not applicable:
antenna, faults, record``, in 8,408 s, drc most of it (the deck ran on
656 of 3,280 windows). Among the checks: slack 39 of 39 (setup +15.6 ps
at SS, hold +0.9 ps at FF), routing 6 of 6, lvs 7 of 7, frozen 7 of 7
(``clock_tree: frozen.except allows 4 changes``), goals 10 of 10, equiv
6 of 6, rtl 7 of 7, gatesim 22 of 22, bench 14 of 14, mutants 2 of 2
(survivors 15, 19 and 110), ir 2 of 2 and power 525.97 mW. The figures
are in runs/signoff.csv (``titania_acl_eco-a``).

Revision a's own checks on the repaired database (ended 20:00 UTC): flat
timing passed (``FLAT TIMING PASS``: setup +11.3 ps at SS, hold +0.9 ps at
FF, boundary setup +60.8 ps and hold +19.9 ps; shift +3,800.5 and +0.9 ps),
the top IR check passed (VDD 1.647%, VSS 2.162% against 2.25%), the scan
flush passed at both levels, the four-state reset check passed (0 unknown
values in 600 cycles after release) and the hand-off wrote its views. The
own final check failed on one item, the clock-tree pin slew, 63.5 ps at
``clock_slew_14613237/A`` against 60 ps (pending row top_clock_slew_a);
the port registers lie within 698.6 to 731.9 ps (limits 684.0 and
744.0 ps). The chain's verdicts read 7 passed, 1 failed
(top_final_check).

Revision b (rep-b7, sign-off from 18:58 UTC at 39b998e, beside revision
a's drc and own checks and, from 20:01, CI): ``SIGNOFF PASS
titania_acl_eco-b: 31 passed; not applicable: antenna, faults, record``,
in 8,273 s of drc (the deck ran on 640 of 3,198 windows). Among the
checks: slack 39 of 39 (setup +18.6 ps at SS, hold +5.2 ps at FF),
routing 6 of 6, lvs 7 of 7, frozen 7 of 7, goals 10 of 10, equiv 6 of 6,
rtl 7 of 7, gatesim 22 of 22, bench 14 of 14, mutants 2 of 2, ir 2 of 2
and power 527.89 mW. The figures are in runs/signoff.csv
(``titania_acl_eco-b``). The own
checks that ran beside it: the top IR check passed (VDD 1.777%, VSS
2.227%), the scan flush passed at both levels, the four-state reset check
passed (0 unknown values in 600 cycles) and the hand-off wrote its views.
The own final check failed on one item, the clock-tree pin slew, 60.9 ps
at ``clock_slew_7513175/A`` against 60 ps (pending row
top_clock_slew_b); the port registers lie within 726.9 to 757.3 ps
(limits 717.4 and 777.4 ps). Flat timing after sign-off passed (``FLAT
TIMING PASS``: setup +13.1 ps at SS, hold +5.2 ps at FF, boundary setup
+94.1 ps and hold +6.6 ps; shift +3,778.7 and +6.6 ps). The chain's
verdicts read 7 passed, 1 failed (top_final_check), ended 21:24 UTC.

Clock-net clearance (``make eco-clock``)
----------------------------------------

The own final check read 63.5 ps at ``clock_slew_14613237/A`` on rep-r22,
against 63.2 ps on every revision a top before the ECO. The clock net
there, ``clknet_leaf_33_clock_register_root_clk_regs``, kept its wires
(its DEF entry is the same in top-r22 and rep-r22), but its extracted wire
capacitance rose from 24.7375 to 24.8012 fF. The ECO's log names the
cause::

  [INFO FLW-0242] ECO: new cells moved over 10 um: u_valid_reset_rst_n_repeater_4 20.54 um
  [INFO FLW-0221] ECO: 32 new cells, 0 swaps, 9 wires removed, kept nets on new cells: SIGNAL 6

The repeater found no site free of M1 and M2 metal within the 20 um that
the ECO's legalization blocks, and landed just outside it at (681.264,
214.380) um, on the metal of six routed nets beside the clock net. Those
nets were released and routed again. ``net13703`` now ran 0.45 um along
the clock net within 0.4 um (a new coupling capacitance in the SPEF), and
``net13677`` and ``net14425`` crossed it where they had not before.
Revision b's repeater moved 20.34 um and released no net.

A new keyed stage after the route repair (``eco/reset_ports/clock.tcl``,
flow variant ``reset_ports_clock``, read by sign-off, the own checks and
the hand-off) compares the repaired database with the top's routed one
from before the ECO. A net with the same pins and new wires that lies
beside more clock metal than before crowds a clock net. Every net under
the ECO cell that stands on such a net's old metal gets its old wires
back, copied from the database before the ECO. The cell moves to a site
clear of clock metal, and its nets are routed with every other net held
and the clock wires around them held wider. On revision a (rel-a9,
9578c69's stage files in the clone of 267adbb, 8 threads, 2,020 s)::

  7 released nets, 2 crowding a clock net: net13703, net14425
  causes: u_valid_reset_rst_n_repeater_4; restored: net12167, net12175, net13677, net13703, net14403, net14425
  moved u_valid_reset_rst_n_repeater_4 from 681.264 214.380 to 684.180 180.090 MX, 12.84 um from the centre of
    its nets' other pins, on the metal of 4 nets that give way: net12367, net8803, config_read_data\[50\], grt_slew_net_14729
  route attempt 1: 0 router violations; checker markers between two nets on nets routed here: 2, on one such net: 0
  route attempt 2: 0 router violations; checker markers between two nets on nets routed here: 0, on one such net: 0

No site within 40 um of the repeater was free of all M1 and M2 metal
(the stage's first version stopped there), so nets that keep 1 um from
clock metal may give way to it. The two markers of the first route were
corner spacings on M3, which the second cleared with the held partners
widened. The stage's timing reads setup +15.6 ps at SS and hold +0.7 ps
at FF in the functional mode (shift: +3,800.5 and +0.7 ps).

On revision b the stage found three nets that the route repair had
released and that lie beside more clock metal than before (``_00148_``,
``_00213_`` and ``net8753``). No ECO cell stands on their old metal, so it
left them as routed and wrote the repair's database unchanged: its
6_final.odb, .def and .v equal rep-b7's byte for byte, and its GDS differs
only in the library and structure dates.

Slew of the clock-tree pins at SS was compared pin by pin on top-r22,
rep-r22 and the stage's result, with a probe session that reads each
database with its SPEF and the final check's libraries and selects the
pins as the final check does (6,644 pins; the probe is not committed).

==========================================  ==========  ==========  ============
Pin                                         top-r22     rep-r22     clk-r22
==========================================  ==========  ==========  ============
``clock_slew_14613237/A``                   63.20 ps    63.45 ps    63.20 ps
``clock_subtree_delay_10013346/A``          55.00 ps    55.19 ps    55.00 ps
worst pin on ``clknet_leaf_15...``          30.53 ps    38.99 ps    38.99 ps
``u_spine_return/g_lane[5]...u_icg/CLK``    29.12 ps    32.66 ps    32.66 ps
``clkbuf_1_0_0_clock_register_root_clk/A``  27.67 ps    28.57 ps    28.57 ps
==========================================  ==========  ==========  ============

Every pin of ``clknet_leaf_33_clock_register_root_clk_regs`` is back to
its figure before the ECO. 201 pins still read more than 0.01 ps above
top-r22, each below 39 ps. Two causes remain, and the stage mends
neither:

* The synchronizer copy's two flops load the port registers' leaf nets.
  On revision a they sit beside the ``desc_ready`` pin, and
  ``clknet_leaf_15_clock_register_root_clk_regs`` grew from 59.0 to
  78.6 um of wire, so its 16 other pins are up to 8.45 ps slower. On
  revision b ``clknet_leaf_5_clock_register_root_clk_regs`` is up to
  5.24 ps slower.
* The ECO's own rst_n wire ``u_ready_reset_rst_n_1`` runs along clock
  metal: 30.3 um within 0.4 um of ``clock_slew_8813178`` on revision a
  (+3.53 ps at a clock gate), and 32.6 um along ``clock_slew_7313172``
  on revision b (+5.42 ps at ``clkbuf_1_0_0_clock_register_root_clk_regs/A``).

The own final check on the stage's result (rel-a9, ``top_final_check``)::

  FAIL clock_slew_ps                      63.2 <=60.0
       6644 clock pins, 1 over, worst at clock_slew_14613237/A
  pass port_insertion_delay_max_ps       731.9 <=744.0
  pass port_insertion_delay_min_ps       698.6 >=684.0

It read ``FAIL clock_slew_ps 63.5 <=60.0`` on rep-r22. The pin is at
its figure before the ECO again, and still misses the 60 ps target
(pending row top_clock_slew_a).

Revision a's chain went on by hand in the clone with the recipe's
commands (rel-a9, from 00:51 UTC, the own checks that do not read
sign-off's folder beside it)::

  SIGNOFF PASS titania_acl_eco-a: 31 passed; not applicable: antenna, faults, record
  PASS  slack        39 of 39 items passed, 214 s
  PASS  routing      6 of 6 items passed, 1759 s
  PASS  drc          3 of 3 items passed, 6366 s
          note: the deck ran on 656 of the die's 3280 windows; --seed draws others

Sign-off took 6,386 s. Setup is +15.6 ps at SS and hold +0.7 ps at FF
(rep-r22: +15.6 and +0.9 ps); lvs 7 of 7, frozen 7 of 7, goals 10 of 10,
equiv 6 of 6, rtl 7 of 7, gatesim 22 of 22, bench 14 of 14, mutants 2 of
2, ir 2 of 2 and power 525.97 mW pass, and runs/signoff.csv holds the
figures (``titania_acl_eco-a``). Flat timing passed (``FLAT TIMING
PASS``: setup +11.3 ps at SS, hold +0.7 ps at FF, boundary setup +60.9 ps
and hold +19.9 ps), and so did the top IR check (VDD 1.647%, VSS 2.162%),
the scan flush at both levels, the four-state reset check (0 unknown
values in 600 cycles) and the hand-off. The chain's verdicts read 7
passed, 1 failed (top_final_check, on the clock-tree pin alone). The
routed picture runs/images/titania_acl_a_eco_routed.png is clk-r22's.

Revision b's chain (rel-b6) ran the own final check on clk-b7 (``FAIL
clock_slew_ps 60.9 <=60.0``, the same pin as on rep-b7; port registers
726.9 to 757.3 ps) and the top IR check (VDD 1.777%, VSS 2.227%, pass).
Its sign-off, started beside revision a's on 6 threads, was stopped at
01:16 UTC with 595 MB of memory left, to keep revision a's. clk-b7 equals
rep-b7, so rep-b7's sign-off (``SIGNOFF PASS titania_acl_eco-b: 31
passed``) and own checks are those of the delivered database. The
stopped run emptied the clone's sign-off folder of revision b, so its
reports stand only in this record and runs/signoff.csv.

5. Not run or open
==================

* The steps after the partitions ran by hand, not as one ``make
  signoff``, and no build has run at the commit that lands this record:
  its pin script's comment differs from 2ed79df's, so such a build starts
  the top from the floorplan. 39b998e's rules were not run on revision
  a; by those rules its two attempts are the same as at 267adbb.
* Both tops miss the own final check on one clock-tree pin (63.2 ps on
  clk-r22 and 60.9 ps on clk-b7 at SS against 60 ps; pending rows
  top_clock_slew_a and top_clock_slew_b).
* The ECO still slows clock-tree pins that it does not displace: the
  synchronizer copies' load on the port registers' leaf nets (up to
  8.45 ps on revision a and 5.24 ps on revision b) and the first rst_n
  net along a spine clock net (3.53 ps and 5.42 ps). On revision b three
  nets that the route repair released lie beside more clock metal than
  before. The clock-net clearance does not mend these.
* Revision b's repeater ``u_valid_reset_rst_n_repeater_4`` stands 20.34 um
  from where the ECO inserted it.
* The steps from the clock-net clearance on ran by hand in the clones,
  with 9578c69's stage files copied in; revision b's sign-off of clk-b7
  was stopped for memory, and rep-b7's stands for it.
* Sign-off's drc deck ran on a fifth of the die's windows, as on every
  top run; the other windows were not checked.
* The ``scan_en`` term of the gate is not exercised: the testbench and
  sign-off's gate-level simulation hold ``scan_en`` at 0, and the scan
  flush does not look at the two ports.
* The check for a verdict of the lost descriptor was seen to fail only on
  a bench-side input (the offer kept raised through release), since the
  frozen RTL fails earlier, at the reset edge.
* ``apply_reset`` of the testbench counts reset edges from the moment it
  lowers ``rst_n``, so in about a quarter of its random phases the design
  sees three reset edges, one fewer than the specified minimum. It is left
  as it is.
