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
and +0.9 ps). Whether sign-off's routing check counts that marker is not
known yet. Revision b was in its third attempt (4 between two nets, 0 on
one net).

This record was written while revision b's retries were running; the stage's
result, the ECO's sign-off, flat timing and the own checks of this run are
not in it.

5. Not run or open
==================

* The end of ``make eco-reset`` on the routed tops (its marker retries,
  timing sessions and report), the ECO's sign-off at the top of both
  revisions (``titania_acl_eco``), flat timing, the own checks and the
  hand-off on the ECO's databases. rel-a8 and rel-b5 were still running
  them when this record was written.
* One rst_n repeater per revision moved about 20 um in legalization.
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
