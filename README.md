# Titania-ACL

Titania-ACL is the tuple-space security-group classifier of one port of a
two-port 400GbE SmartNIC. It classifies 130-bit lookup descriptors against a
masked rule set with a per-connection verdict cache, takes rule changes in
band on the same stream, and returns 32-bit verdicts in arrival order. Eight
identical hardened partitions (`acl_partition`, four cache ways and four rule
banks of `fakeram_256x128` each, 64 memories in all) sit under the top level
`titania_acl` (dispatcher, update engine, spine, 64-entry retirement buffer),
in ASAP7 at 900 MHz.

![Routed partition, revision a](runs/images/acl_partition_a_routed.png)

The picture is the revision a partition (192 x 168 um) routed by the
release run (part-r4), drawn by the flow's final report stage and reduced:
the memory row of four facing pairs along the south half, logic above it,
every pin on the north edge.

![Routed top, revision a](runs/images/titania_acl_a_routed.png)

The second picture is the routed top (817.92 x 396 um) of the release
run rel-a4 (top-r19), the flow's final report stage's routing view,
reduced: eight partitions in two mirrored rows and the routed spine
between them, with the dispatcher and update engine at the west end and
the retirement entries over the east third. Revision b's (top-b4) is
runs/images/titania_acl_b_routed.png.

**Release 1.0: not made.** The block now ships with the reset-gate
ECO (`eco/reset_ports`, Block Specification section 12): `desc_ready` and
`verdict_valid` are gated by copies of the reset synchronizer beside their
pins, so neither port can show a value from before a reset at an edge with
`rst_n` low. Its patched testbench fails the frozen RTL and passes the
mended one, and CI passes on it. Both tops with the ECO are signed off:
`SIGNOFF PASS titania_acl_eco-a: 31 passed` (rep-r22) and
`SIGNOFF PASS titania_acl_eco-b: 31 passed` (rep-b7), and flat timing
passes on both.
Both tops still miss the own final check on one clock-tree pin (pending
rows top_clock_slew_a and top_clock_slew_b).

* Reset-gate ECO on the routed tops (rel-a8 and rel-b5, record "Reset
  Gates on the Handshake Ports (ECO)"): at 2ed79df the ECO's sign-off
  failed on both revisions (eco-r22, eco-b7), on its route's last markers
  at pins (a short on revision a, a corner spacing and three end-of-line
  keep-outs on revision b) and on a frozen-check entry that named fill.
  A route-repair stage (`make eco-repair`) now routes such markers again
  with both nets released, and widens the held net only for markers on M3
  and above; it cleared both tops (0 markers between two nets on its nets;
  rep-r22 in 2 attempts at 267adbb, rep-b7 in 3 at 39b998e) with the
  ECO's timing (setup +15.6 and +18.6 ps at SS, hold +0.9 and +5.2 ps at
  FF). Sign-off passed every check on both, with drc on 656 of 3,280
  windows (a) and 640 of 3,198 (b). The own checks pass but the final
  check's clock-tree pin slew (63.5 ps and 60.9 ps against 60 ps): flat
  timing (a: setup +11.3 ps at SS, hold +0.9 ps at FF, boundary +60.8
  and +19.9 ps; b: +13.1, +5.2, +94.1 and +6.6 ps), top IR (a: 1.647%
  and 2.162%; b: 1.777% and 2.227%, against 2.25%), scan flush, the
  four-state reset check and the hand-off.
* Frozen design, third release runs (rel-a6 and rel-b3, clones of 2bc8423
  brought to ef325d2 during their flows, record "Third Release Runs of
  Both Revisions"): SIGNOFF PASS at both levels of both revisions
  (acl_partition-a and -b: 29 passed; titania_acl-a and -b: 30 passed,
  top-r21 and top-b6). Both tops miss the own final check on one
  clock-tree pin at SS (63.2 ps and 61.6 ps against 60 ps).
* Reset-gate ECO (record "Reset Gates on the Handshake Ports (ECO)"): a
  gate on the main synchronizer's output missed both ports' budgets by
  about 320 ps on a trial at global route (eco-t18, placement estimate),
  and a copy of the synchronizer beside each port met them with 298 ps or
  more (eco-t18b), where sign-off's equiv, rtl, structure and crossings
  checks pass and the frozen check counts 32 added cells and nothing
  moved. With only the testbench patch, the frozen RTL fails test=reset
  in all three new cases at the first reset edge; with
  both patches the eleven bench runs pass, coverage is 99.64% of lines and
  98.92% of branches, and the mutants catch 28 of 30 and 19 of 20
  (survivor 15 is new, see Open).
* Base builds for the ECO (rel-a7 and rel-b4, fresh clones of 09f7035,
  started at 23:23 UTC): this machine took 10,680 s and 10,553 s for the
  partition flows, 1.65 times the third release runs' time, and the tops
  were in detailed route when this commit was made. Both partitions
  signed off (part-r10 and part-b10: SIGNOFF PASS, 29 passed, equal to
  part-r9 and part-b9 in every timing figure). Revision b's partition
  views equal views/b byte for byte (its flow repeats); revision a's
  Liberty differs from views/a by up to 0.3 ps, within sign-off's 1%.
* CI: `.ci/run` on a clean clone with an empty HOME passed 9 of 9 at
  2c639b2 (ci-2c639b2, 2,530 s beside two 8-thread flows) and at
  05bb2b9 (ci-05bb2b9, 2,584 s), and at 4956ba9, with the route repair
  and the changed sign-off configuration (ci-4956ba9, 2,647 s of steps,
  6 threads, beside revision b's sign-off). Later commits change records
  and the README only.
* Release runs with the ECO (rel-a8 and rel-b5, `make signoff` at
  2ed79df on the kept stages of rel-a7 and rel-b4, then the route repair
  and the chain's later steps by hand in the same clones at 267adbb (a)
  and 39b998e (b)): both partitions signed off again (part-r11 and
  part-b11: SIGNOFF PASS, 29 passed). Both tops routed to 0 violations
  in 8 passes (top-r22, top-b7), and the top ECO read setup +16.3 and
  +18.6 ps at SS and hold +0.4 and +8.1 ps at FF. 267adbb and 39b998e
  differ from this commit in the top's pin-script comment (an input of
  the top's floorplan stage, so a build at this commit starts the top
  from the floorplan), in records and, for 267adbb, in the route repair's
  marker rules, which give revision a's run the same attempts.
* Figures of this commit's line come from rel-a7 and rel-b4 (09f7035),
  rel-a8 and rel-b5 (2ed79df, 267adbb, 39b998e), CI at 05bb2b9, 2c639b2
  and 4956ba9, and the trials eco-t18 and eco-t18b with the stage of 3394587
  on rel-b4's global route database.
* Every figure names its run, and runs/index.rst gives each run's commit.
  The RTL is frozen at commit da2ffcc. The targets table below keeps the
  earlier runs' rows where the release runs have no figure of their own.

## Targets and measured results

Partition figures are sign-off's (`signoff run --record` on part-r4, 6
threads, 853 s, from the first release run at commit 749665f) unless the
run column says otherwise; the second release run's partition (part-r5)
read the same within a few ps. Top figures are from top-r16's
`signoff run --record` (8 threads, same release) and
scripts/final_checks.tcl on its final database, since the second release
run's top (top-r17) could not be read whole; rows from later runs name
them, and the third release run's top (top-r18, `signoff run --record`
at commit c600a8f, 8 threads) gives the rows that name it. Bench, coverage and mutant figures come from the sign-off
runs, which run the benches too.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Hit latency | at most 9 cycles | 8 | part-r4 sign-off |
| 16-slot miss latency | at most 42 cycles | 41 | part-r4 sign-off |
| Hits of one flow, cycles per 1,000 | at most 1,000 | 1,000 | part-r4 sign-off |
| All-slot probes, cycles per 1,000 | 2,000 (8 per 16 cycles) | 2,000 | part-r4 sign-off |
| Random-flow probes, cycles per 1,000 | reported | 2,378 | part-r4 sign-off |
| Mutants, partition | 85% of 30, 70% of 20 | 100%, 100% | part-r4 sign-off |
| Coverage, partition bench | 90% lines and branches | 99.35% lines, 98.1% branches | part-r4 sign-off |
| Partition rtl check | RTL matches the layout | 7 of 7 (5,436 of 5,451 registers' next states proved, no difference in 64 random runs of 20,000 cycles) | part-r4 sign-off |
| Partition setup, func, SS | 0 | +9.1 ps | part-r4 sign-off |
| Partition hold, func, FF | 0 | +3.9 ps | part-r4 sign-off |
| Partition setup, shift, SS | 0 | +4,623.5 ps | part-r4 sign-off |
| Partition utilization | 50% within 2 points | 50.75% | part-r4, scripts/final_checks.tcl |
| Partition die area | at most 32,257 um2 | 32,256 um2 (192 x 168 um) | part-r4 sign-off |
| Partition DRC, router violations | 0 | 0, 0 (7 passes, 43.5 min) | part-r4 sign-off |
| Partition static IR drop | 0.75% | VDD 0.21% (1.5 mV), VSS 0.19% (1.36 mV) | part-r4 sign-off |
| Partition power | reported | 64.85 mW at TT on the workload test | part-r4 sign-off |
| Partition SLVT share | at most 32% | 7.7% | part-r4, scripts/final_checks.tcl |
| Partition clock skew, insertion | none set | 67.7 ps, 238.8 to 306.5 ps at SS | part-r4, scripts/final_checks.tcl |
| Partition clock-pin slew | 60 ps | 42.6 ps at TT (sign-off); 50.5 ps at SS on every clock-tree pin (own check) | part-r4 |
| Partition port buffers | every port | every port (electrical 13 of 13) | part-r4 sign-off |
| Partition cells at synthesis | 48,000 | 25,228 | part-r4 sign-off |
| Revision b partition sign-off | SIGNOFF PASS | SIGNOFF PASS acl_partition-b, 29 passed (after its ECO was run again by hand) | part-b9 sign-off (rel-b3) |
| Revision b partition setup, func, SS / hold, func, FF | 0 | +5.7 ps / +7.8 ps | part-b6 sign-off |
| Revision b partition port skew at SS | 55.6 ps | 33.5 ps (part-b5 read 58.5 ps on the reset register, which the balancing then took in) | part-b6 sign-off |
| Revision b partition utilization | at most 56% | 52.66% | part-b6, scripts/final_checks.tcl |
| Revision b partition die area | at most 31,116 um2 | 31,116 um2 (192 x 162.06 um) | part-b6 sign-off |
| Revision b partition static IR drop | 0.75% | VDD 0.16%, VSS 0.19% (own analysis 0.30%, 0.33%) | part-b6 sign-off |
| Revision b partition power | reported | 65.12 mW at TT | part-b6 sign-off |
| Revision b top sign-off | SIGNOFF PASS | SIGNOFF PASS titania_acl-b, 30 passed; setup +19.1 ps at SS, hold +7.9 ps at FF, IR 1.891% and 2.248% | top-b6 sign-off (rel-b3, clone at ef325d2) |
| Revision a top sign-off | SIGNOFF PASS | SIGNOFF PASS titania_acl-a, 30 passed; equal to top-r20 | top-r21 sign-off (rel-a6, clone at ef325d2) |
| Revision a top sign-off with the reset-gate ECO | SIGNOFF PASS | SIGNOFF PASS titania_acl_eco-a, 31 passed; setup +15.6 ps at SS, hold +0.9 ps at FF, power 525.97 mW; drc on 656 of 3,280 windows | rep-r22 sign-off (rel-a8, clone at 267adbb) |
| Revision b top sign-off with the reset-gate ECO | SIGNOFF PASS | SIGNOFF PASS titania_acl_eco-b, 31 passed; setup +18.6 ps at SS, hold +5.2 ps at FF, power 527.89 mW; drc on 640 of 3,198 windows | rep-b7 sign-off (rel-b5, clone at 39b998e) |
| Route markers of the reset-gate ECO (router's checker, between two nets on its nets) | 0 | 0 on both tops after the route repair (a: 1 before it, b: 4) | rep-r22, rep-b7 |
| Revision b top setup, func, SS / hold, func, FF | 0 | +16.4 ps / +10.6 ps | top-b3 sign-off |
| Revision b top die area | at most 314,180 um2 | 314,179 um2 (817.92 x 384.12 um) | top-b3 sign-off |
| Revision b top static IR drop | 2.25% | VDD 1.891%, VSS 2.248% | top-b3 sign-off |
| Revision b flat timing | 0 | FLAT TIMING PASS: setup +11.2 ps at SS, hold +9.8 ps at FF, boundary +101.5 and +26.3 ps | top-b3 with part-b5 (flat-b3) |
| Top global route | no overflow | 0 overflow; setup +38.8 ps at the flow's estimate | top-r18 |
| Top hold buffers | hundreds | 564 at the tree stage on top-r18's placement with the new tree (hold-t4, tree stage only; top-r18 itself: 1,588 in its database, which the resizer reported as 1,201); revision b's top-b3: 523 after the tree, 50 at global route and 14 in the ECO stage | hold-t4, top-b3 |
| Top detailed route | 0 violations, about 2 h on 8 threads | 0 after 8 passes (14,260 after pass 1), 1 h 49 min beside other runs | top-r18 |
| Top setup, func, SS (sign-off) | 0 | +16.4 ps (retirement head_select to verdict_data) | top-r18 sign-off |
| Top setup, func, TT and FF (sign-off) | 0 | +202.4 ps, +275.1 ps | top-r18 sign-off |
| Top hold, func, SS, TT, FF (sign-off) | 0 | +33.2, +22.0, +10.2 ps | top-r18 sign-off |
| Top hold and removal, shift (sign-off) | 0 | hold +33.2, +22.0, +10.2 ps; removal on rst_n +77.4, +47.9, +29.3 ps; setup +3,810.4 ps at SS | top-r18 sign-off |
| Top clock-pin slew (sign-off) | 60 ps at TT | 40.5 ps, 0 of 4,722 pins over | top-r18 sign-off |
| Top clock-tree pin slew (own check) | 60 ps at SS | 56.1 ps (passes; top-r16 92.3 ps, top-r17 67.0 ps) | top-r18, scripts/final_checks.tcl |
| Top pin slew (sign-off) | 320 ps | 0 pins over (electrical 13 of 13) | top-r18 sign-off |
| Port registers' insertion | within 30 ps of their mean | 698.6 to 736.7 ps, mean 707.1 ps (passes); sign-off's port skew 33.4 ps at SS against 55.6 ps | top-r18 |
| Top DRC, LVS, equivalence, gate-level simulation (sign-off) | pass | lvs 7 of 7, equiv 6 of 6, gatesim 22 of 22, rtl 7 of 7; routing 149 and drc 110 violations from the ECO stage's route (open; top-r16 before any ECO: drc 3 of 3) | top-r18 sign-off |
| Top static IR drop | 2.25% | VDD 1.76% (12.3 mV), VSS 2.18% (15.3 mV) | top-r18 sign-off |
| Top power with all eight partitions | reported | 526.4 mW at TT on the workload test | top-r18 sign-off |
| Mutants, top | 85% of 30, 70% of 20 | 96.7% (29 of 30), 90% (18 of 20, 1 proved equivalent); the survivors are listed under Open | top-r16 sign-off |
| Coverage, top bench | 90% lines and branches | 99.6% lines, 98.7% branches | top-r18 sign-off |
| Top cells | 32,000 planned | 15,091, buffers and ties aside | top-r16 sign-off |
| Cells at all levels | about 208,000 | 202,523 (15,091 + 8 x 23,429), buffers and ties aside | top-r16 and part-r4 sign-off |
| Top die area | at most 323,897 um2 | 323,896 um2 (817.92 x 396 um) | top-r16 sign-off |
| Top outline, channels, aspect | 10 um channels, 2.07 | 817.92 x 396 um, 10.000 um, 2.065 | top-r16, scripts/final_checks.tcl |
| Top SLVT share | at most 32% | 0.0% | top-r16, scripts/final_checks.tcl |
| Top ECO stage | closes the last misses | setup -13.3 to +16.4 ps at SS, hold at SS -28.4 to +33.2 ps and at FF +1.4 to +10.2 ps (sign-off equal); 58 new cells, 34 swaps; its route leaves 149 violations against held nets, which its checker counts too (fails) | top-r18 |
| Mutants, top (third release) | 85% of 30, 70% of 20 | 96.7% (29 of 30), 95% (19 of 20, 1 proved equivalent); survivors 19 and 110 | top-r18 sign-off |
| Handshake ports in reset (Interface Specification 3.2) | low at every edge with rst_n low | frozen RTL: high at the first reset edge (fails); with the reset-gate ECO's RTL: 11 of 11 bench runs pass | bench-frz, ci-05bb2b9 |
| Mutants, top with the reset-gate ECO | 85% of 30, 70% of 20 | 93.3% (28 of 30), 95% (19 of 20); survivors 15, 19 and 110 | ci-05bb2b9 |
| Coverage, top bench with the reset-gate ECO | 90% lines and branches | 99.64% lines, 98.92% branches | ci-05bb2b9 |
| Top scan flush (final netlists) | every chain | 36 chains flush at both levels | top-r16 with part-r4 |
| Flat timing, boundary paths | 0 | setup +77.1 ps at SS; hold +43.8 ps at SS and +4.7 ps at FF | rel-a1 flat timing |
| Flat timing, all paths | 0 | setup -8.8 ps at SS (the top's own miss, fails); hold +1.3 ps at FF in both modes, equal to sign-off, with the top's reference register and the clock gates' Liberty mended (rel-a1 read -12.7 ps before the fix) | flat-r16c |
| Flat timing, top-r16g with part-r4 | 0 | FLAT TIMING PASS: setup +10.7 ps at SS, hold +3.9 ps at FF, boundary setup +78.0 ps and boundary hold +8.4 ps | flat-r16g |
| Flat timing, release data | 0 | FLAT TIMING PASS: setup +11.3 ps at SS, hold +3.6 ps at FF; boundary setup +81.9 ps at SS, boundary hold +17.7 ps at FF (runs/flat_timing_rel_a3.txt) | rel-a3 flat timing (flat-r18) |
| Top static IR drop (own analysis) | 2.25% | VDD 1.61%, VSS 2.12% | top-r18, scripts/top_ir.tcl |

## Closed and open

Closed:

* Specifications, the design review record (DR-1 to DR-17), the Python
  reference model and the Murphi models.
* The reset-gate ECO's RTL and testbench patches, its layout stage on the
  routed top (`make eco-reset`) and route repair (`make eco-repair`), its
  synthesis for the equivalence check and its sign-off configuration, with
  `make signoff` and CI using them. The patched testbench fails the frozen
  RTL and passes the mended one.
* **Both tops with the reset-gate ECO signed off**: `SIGNOFF PASS
  titania_acl_eco-a: 31 passed` (rep-r22; setup +15.6 ps at SS, hold
  +0.9 ps at FF) and `titania_acl_eco-b: 31 passed` (rep-b7; +18.6 ps,
  +5.2 ps). Flat timing passes on both (a: setup +11.3 ps, hold +0.9 ps;
  b: +13.1 ps, +5.2 ps), and so do the top IR check, scan flush,
  four-state reset check and hand-off.
* Revision b's partition flow repeats: the base build rel-b4 wrote views
  equal to views/b (part-b9) byte for byte.
* The RTL of both levels (frozen), the testbench with coverage and mutants,
  and the SDC of both modes at both levels.
* The partition flow to GDS with its ECO stage, and views written one
  corner a session from an SDC without a driving cell.
* **Revision a's partition signed off** in both release runs (part-r4,
  part-r5): SIGNOFF PASS, own final check and IR check pass.
  * The scan_out port buffers closed electrical.
  * The clock slew limit of 50 ps on its global routes brought the worst
    clock-tree pin to 50.5 ps at SS.
* The top's tree, which passes sign-off's clocks check on top-r16 (52.0 ps
  at TT; top-r14 read 70.2 ps and top-r15 162.35 ps). It has:
  * leaf balancing by launch slack, with strong leaf delay buffers;
  * clock-pin slew repair by pin groups;
  * scan chains ordered by clock arrival after the tree, each ending at its
    flop nearest its scan_out pin;
  * a port register pass.
* The top's port registers held within 30 ps of their mean on top-r16
  (own check).
* The top's ECO stage on the routed database, timed one mode and corner a
  session:
  * On top-r15 it met setup, hold and slew in sign-off's own timing checks
    (top-r15s: setup +13.2 ps, hold +10.6 ps, electrical 13 of 13).
  * It is part of `make signoff`.
* Top detailed route in 7 passes and 1 h 25 min on 8 threads.
* The top's drc, lvs, ir (1.76% and 2.18% against 2.25%), levels, rtl,
  equiv and gatesim checks pass in the first release run (top-r16). Power,
  525.2 mW, counts all eight partitions (DR-14).
* **Revision b's partition signed off** (part-b6): SIGNOFF PASS with its
  port registers balanced after the tree, own final check (utilization
  52.66%, clock-tree pin slew 45.9 ps at SS) and IR check (0.30% and
  0.33%) pass.
* The top's tree stage adds hundreds of hold buffers, not thousands
  (hold-t4 on revision a's placement, 564; top-b3, 523).
* Revision b:
  * outline, pin tables and pin check (passes at global route, top-b2);
  * sign-off configurations with the die-area goals;
  * its partition's global-route slew repair (EST-0104 fixed);
  * both levels to global route, and the partition routed (part-b3).
* The hand-off target, run in both release runs.
* Flat timing takes the top's sign-off reference register for the port
  budgets and reads the kit's clock gates without their held-enable
  condition (cc2bbad). On rel-a1's data its hold at FF equals sign-off's
  (flat-r16c). The top's ECO stage and the partition's mode report read
  the clock gates the same way.
* The top's ECO stage keeps clock nets' wires (7e3d6a2: top-r16f routed
  with 0 violations and passed sign-off's slack, clocks and electrical),
  and gives its nets and buffers distinct names, with a check (df7316a).
* Top mutant 94 is caught by a round-robin case of test=backpressure.
* The top's tree stage repairs clock-pin slew to 35 ps ahead of its
  balancing, and nothing is added on the global routes (17b970f). On
  top-r18 the own final check passes (clock-tree pin slew 56.1 ps at SS,
  port registers within 30 ps of their mean), and sign-off's port skew
  reads 33.4 ps at SS.
* Flat timing passes on the release's data (rel-a3: setup +11.3 ps at SS,
  hold +3.6 ps at FF, boundary paths +81.9 ps and +17.7 ps), and the scan
  flush, reset check and hand-off pass. The chain reads `a: 12 passed,
  1 failed` (signoff_top).
* On top-r18 every sign-off check but routing and drc passes: slack in
  both modes at all corners, clocks, electrical, equiv, rtl, gatesim, lvs,
  ir and power (the clocks check failed only on a stale pending row).

Open, each in signoff/pending where sign-off or an own check measures it:

- **Revision b's top: ECO route markers (top-b5).** top-b5's sign-off
  failed routing on 5 corner spacings between the ECO stage's routed nets
  and held ones (the router keeps no corner or end-of-line rule against
  held wires), and its drc check never finished. On top-b6 the stage
  added 4 hold buffers instead of 40 and left no marker, and the pending
  row titania_acl-b:routing is taken out (ef325d2); sign-off passed
  routing and drc on top-b6. 606c777's retries with the held partners
  widened took top-b5's database from 5 markers to 1 and 0 (eco-t17), so
  this item is closed unless a later top needs them and they fail.
- **Clock-tree pin slew at SS on both tops (own check).** One pin each:
  63.2 ps on revision a (top_clock_slew_a, since top-r19) and 61.6 ps on
  revision b (top_clock_slew_b, top-b6; top-b4 and top-b5 read 56.2 and
  55.1 ps), against 60 ps. On revision a the pin lies 58 um from its leaf
  driver on a net routed over 132 um with 55 vias. The tree stage repairs
  slew to 35 ps on its own estimate with M5's wire figures, which read
  33.5 ps at that pin, against 47.2 ps with the platform's clock figures
  and 98.2 ps on the global routes. A second limit of 45 ps on the
  platform's figures (trial cts-t2) spread the port registers over 54 ps
  and was left out. The ECO stage's clock-net buffer, placed by the
  legalizer, moved 20.4 um onto the metal of 9 kept nets whose routes left
  7 markers (eco-t14), so it now goes only on a free site, and none lies
  within 15 um of either net. A fix belongs in the tree stage's estimate
  for leaf nets.
- **Revision b's partition slew at FF has 0.3 ps of margin.** One net
  (place4517, 37 loads) reads 319.7 ps at FF against 320 ps after the
  ECO's threshold swap (00c1e86); more margin needs the net split, which
  the partition ECO, keeping every wire, does not do.
- **The reset-gate ECO's release.** Both tops are signed off with it,
  but no release is made. The chain's steps after the partitions ran by
  hand in the clones of rel-a8 and rel-b5, not as one `make signoff`, and no build has run at this commit, whose pin
  script's comment differs from theirs, so a build at this commit starts
  the top again from the floorplan. The route repair's rules changed
  during the runs (267adbb for revision a, 39b998e for revision b); by
  those rules revision a's attempts are the same under 39b998e, which was
  not run on revision a. One rst_n repeater per revision moved about 20
  um in the ECO's legalization.
- **The third release runs' last steps.** Flat timing, the reset check
  and the hand-off views of rel-a6 and rel-b3 never finished; that machine
  is gone.
- **Revision a's partition no longer repeats exactly.** rel-a7's views
  differ from views/a (part-r9) by up to 0.3 ps in a few Liberty arcs,
  after three exact repeats; the cause is not known.
- **The testbench's scan_en term and reset length.** The gate's `scan_en`
  input is held at 0 by the bench and by gate-level simulation, and the
  scan flush does not look at the two ports. `apply_reset` counts reset
  edges from its own write of `rst_n`, so in about a quarter of its phases
  the design sees three reset edges, one fewer than the specified minimum.
- **Two comments disagree with the Block Specification, section 2.3.**
  `rtl/miss_queue.sv` says that a miss with no slot enabled is denied
  without a probe, and `tb/titania_acl_env.svh` that such a probe is not
  defined by the counters' table. The design counts it as a probe, as the
  specification now says. The RTL is frozen, so its comment stays.
- **Surviving mutants at the top.** 19 (bit 6 of partition 1's outstanding
  count inverted) and 110 (context 3's verdict load in partition 7). The
  first needs 64 lookups in a partition, which never holds more than about
  34; the second writes the same all-zero verdict that a direct verdict
  carries. No check from the interface can catch either
  (runs/mutant_baseline.rst). With the reset-gate ECO, 15 (no reset on the
  skid buffer's `in_ready`) survives too: behind the gate that register
  differs only at the first edge of a reset, which the ports hide, and a
  reset of the specified length shows nothing. All rates pass their limits.

## RTL freeze

The RTL is frozen at commit da2ffcc. Its last changes were the partition
select over the whole flow hash (DR-16), the AND of the partitions' scan
data with `scan_en` at the top (functional paths from the chain ends to the
north pins), and the probe threads' stored rank and bucket. Later changes go
through the design review record and, once layouts exist, an ECO. The
outlines are 192 x 168 um (partition) and 817.92 x 396 um (top), each with a
core 0.54 um (partition) or 1.08 um (top) inside the die.

## Building and testing

Tools the project needs, installed on the build machine: the sign-off command
`signoff` (the project's sign-off: only SIGNOFF PASS is signed off),
OpenROAD-flow-scripts with its ASAP7 platform (`$FLOW_HOME`), OpenROAD, Yosys
with `read_slang`, Verilator, Icarus Verilog and Python 3.11. `.ci/run`
installs the registry packages (pytest) and fails on a missing tool. `make
model` installs rumur from the distribution and runs the Murphi models.

Test command (CI): `make ci`. It runs the model tests, `signoff run --only
lock,design,bench,coverage,mutants` on the partition and on the top as the
reset-gate ECO's patched copy (`make eco-source`), the partition flow
through placement with its checks, `scripts/check_floorplan.tcl`, the
partition's views, the top's synthesis and `signoff run --early` at both
levels, and ends with a line `ci: N passed, N failed`.

Release: `make signoff` (revision a; `make signoff REVISION=b` for
revision b) builds both levels from the committed files to GDS on 8 threads
(stages are skipped when the content of their inputs is unchanged,
scripts/keyed_stage.sh). Once the partition's views exist, its
`signoff run --record` and own checks run on 6 threads beside the top's
flow, its ECO stage (`make top-eco`), the reset-gate ECO
(`make eco-reset`, which also runs `eco-source` and `eco-synth`) and its
route repair (`make eco-repair`, flow variant `reset_ports_repair`). Then
come the top's `signoff run signoff/titania_acl_eco.toml --record`, the
top's own checks, the scan flush, flat timing and the reset check on the
repaired database and patched RTL, and the hand-off views. It ends with
`<revision>: N passed, N failed`, and its step logs are in
`build/release/<revision>/`. The third release runs took about 6 h a
revision (partition flow 1 h 48 min, top flow 2 h 53 min, ECO stage 14
min, top sign-off 56 min), and this machine took 1.65 times as long for the
partition flow, so a whole release does not fit one session here: it goes
on from the kept stages in a later session when build/ survives. Own
scripts: `make partition-final-check`, `top-final-check`, `scan-flush`,
`flat-timing` and `reset-xcheck`. The reset check needs Icarus Verilog 13
or later.

Hand-off: `make handoff REVISION=a` (or `b`) writes the hand-off views of
both levels from their final databases into `build/handoff/`; `make
committed-views` rewrites the committed partition abstracts (`views/`) and
pin tables (`doc/pins/`), and `make pin-check REVISION=b` holds revision b's
west, east and south pins to revision a's.

Flow targets: `make partition-synth|partition-floorplan|partition-place|
partition-cts|partition-route|partition-final|partition-views` and
`make top-synth|top-floorplan|top-place|...`, each with `REVISION=a` or `b`.
Results go to `build/`.

## Layout of the repository

| Folder | Content |
|---|---|
| rtl/ | SystemVerilog of both levels, one module per file |
| tb/ | self-checking testbench and the memory model |
| model/ | Python reference model, Murphi models |
| constraints/ | SDC per level and mode |
| flow/ | flow settings and hooks per level and revision |
| scripts/ | own checks and CI steps |
| signoff/ | sign-off configuration, locked limits, pending items |
| eco/ | ECOs on the frozen design: patches of a copy of the RTL and testbench, and layout scripts |
| doc/ | specifications, design review record, integration notes, pin tables (doc/pins/, generated) |
| views/ | partition abstract LEF and Liberty of each revision (generated, held to the build by sign-off) |
| runs/ | run table, run records, layout pictures, signoff.csv (figures written by `signoff run --record`) |
