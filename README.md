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

The picture is the revision a partition (192 x 168 um) routed by the release
flow (run part-r1): the memory row of four facing pairs along the south edge,
logic above it, every pin on the north edge.

![Routed top, revision a](runs/images/titania_acl_a_routed.png)

The second picture is the routed top (817.92 x 396 um, run top-r13), drawn
by the flow's final report stage (its routing view, copied unchanged):
eight partitions in two mirrored rows, the routed spine between them with
the dispatcher and update engine at the west end, the result lanes in the
middle (the dense patch near x 456 um) and the retirement entries over the
east third, the scan and test pins at the middle of the north edge.

**Status: not signed off.** The partition is routed to GDS and its whole
`signoff run` leaves one check open (rtl); a release rebuild from a clean
clone (part-r2) gave the same figures. The top is routed to GDS (top-r13:
0 router violations after 13 passes, 4 h 54 min of detailed routing) and
its whole `signoff run` ends SIGNOFF OPEN (the second run, with
`--record`): 25 checks pass, among them DRC with 0 violations, LVS,
routing, IR at 2.17%, crossings, equivalence and gate-level simulation;
slack (setup -61.4 ps at SS, hold -20.7 ps at FF, removal in shift),
clocks (clock-pin slew) and electrical (pin slew) fail and stand in
signoff/pending, and levels is open on the partition's rtl row
(runs/top_signoff.rst). The RTL is frozen at commit da2ffcc (see below).

## Targets and measured results

Partition figures come from run part-r1: `make partition-abstract` and
`signoff run signoff/acl_partition.toml --record` on the RTL of da2ffcc,
then `--only gatesim` after the bench fix of 3f10a2b. Run part-r2 rebuilt
the partition with the release steps of `make signoff` on a clean clone of
commit eb017ba (whose partition inputs are this commit's): every figure
below came out the same, and its sign-off run (852 s at -j 8) ended SIGNOFF
OPEN with rtl as its only open check. Bench, coverage and mutant figures come from the CI run on
a clean clone of commit 3f10a2b with an empty HOME (run ci-3f10a2b, 9 steps
passed, about 25 minutes). Top figures come from run top-r13, the release steps of `make signoff` on
a clean clone of commit 79197d8 with the RTL of da2ffcc, on part-r2's
views; its top flow differs from this commit's in the result lanes' placement
rule of spine_place.tcl, whose trial is top-x2, and in files that no stage
reads (runs/top_release.rst). `.ci/run` on a clean clone of commit a7a9149 with an empty HOME
(ci-a7a9149) passed 9 of 9 steps in about 27 minutes; the commits after it
change only README.md and runs/.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Hit latency | at most 9 cycles | 8 | ci-3f10a2b |
| 16-slot miss latency | at most 42 cycles | 41 | ci-3f10a2b |
| Hits of one flow, cycles per 1,000 | at most 1,000 | 1,000 | ci-3f10a2b |
| All-slot probes, ratio to 8 per 16 cycles | at most 1.0 | 1.000 (2,000 cycles per 1,000) | ci-3f10a2b |
| Random-flow probes, cycles per 1,000 | reported | 2,378 | ci-3f10a2b |
| Mutants, top | 85% of 30, 70% of 20 | 29 of 30, 18 of 20 (1 proved equivalent) | ci-3f10a2b |
| Mutants, partition | 85% of 30, 70% of 20 | 30 of 30, 20 of 20 | ci-3f10a2b |
| Coverage, top bench | 90% lines and branches | 99.6% lines, 98.7% branches | ci-3f10a2b |
| Partition setup, func, SS | 0 | +8.4 ps after the ECO (-10.3 ps before) | part-r1 |
| Partition hold, func, FF | 0 | +14.5 ps | part-r1 |
| Partition setup, shift, SS | 0 | +4,620 ps | part-r1 |
| Partition utilization | 50% within 2 points | 50.57% | part-r1 |
| Partition DRC, router violations | 0 | 0, 0 | part-r1 |
| Partition static IR drop | 0.75% | 0.59% | part-r1 |
| Partition SLVT share | at most 32% | 8.4% | part-r1, scripts/final_checks.tcl |
| Partition clock skew, latency | none set | 65.5 ps, 265 ps | part-r1 |
| Partition clock-pin slew | 60 ps | 57.8 ps at TT (sign-off); 61.7 ps at SS on one pin (own check, fails) | part-r1 |
| Partition cells at synthesis | 48,000 | 24,333 (22,659 logic cells) | part-r1 |
| Partition scan flush | every chain | 4 chains of 1,351, pass | part-r1 |
| Top setup WNS at SS, placed | no worse than -55 ps | +54.2 ps, shift +3,905.6 ps | top-r13 placement |
| Top hold at placement | 0 | +20.3 ps | top-r13 placement |
| Top static IR drop, placed | 2.25% | VDD 1.53%, VSS 2.01%, with each partition at the script's own estimate of 79.95 mW (part-r1 signed off 64.5 mW) | top-r13 placement, `make top-ir TOP_STAGE=3_place` |
| Top outline, channels | 10 um channels | 817.92 x 396 um, 9.984 um channels, aspect 2.07 | top-r13 |
| Top after the tree (flow estimate) | 0 | setup +7.6 ps; 694 leaf delay buffers, 241 hold buffers | top-r13 tree |
| Top global route | no overflow | 0 overflow; setup +0.1 ps, hold +15.0 ps at the flow's estimate after 972 more hold buffers | top-r13 global route |
| Top scan flush (global-route netlist) | every chain | 36 chains pass (top chains 886, 886, 1,474, 1,474) | top-r13 global route |
| Top detailed route | 0 violations | 0 after pass 13 (16,563 after pass 1), 4 h 54 min | top-r13 |
| Top setup, func, SS (sign-off) | 0 | -61.4 ps, TNS -2,108 ps, 75 of 11,100 endpoints | top-r13 sign-off |
| Top hold, func (sign-off) | 0 | SS -1.6 ps, TT -6.3 ps, FF -20.7 ps (16 endpoints) | top-r13 sign-off |
| Top hold and removal, shift (sign-off) | 0 | hold as func; removal -20.3 ps at SS on rst_n to the synchronizer | top-r13 sign-off |
| Top setup, func, TT and FF; shift (sign-off) | 0 | +171.2 ps, +256.3 ps; shift +3,792.5 ps at SS | top-r13 sign-off |
| Top DRC (sign-off deck) | 0 | 0 (771,492 markers of rules that stock blocks break, not judged) | top-r13 sign-off |
| Top LVS, routing, equivalence, gate-level simulation (sign-off) | pass | lvs 7 of 7, routing 6 of 6 (708,122 um, 383,203 vias), equiv 6 of 6, gatesim 22 of 22 | top-r13 sign-off |
| Top static IR drop (sign-off) | 2.25% | 2.17% (15.16 mV) | top-r13 sign-off |
| Cells at all levels | about 208,000 | 196,363 | top-r13 sign-off |
| Top clock-pin slew | 60 ps | 212.9 ps at TT (sign-off, 82 of 4,722 pins); 266.0 ps at SS (own check) | top-r13 |
| Top pin slew | 320 ps | 4.09 ns on test_mode's unbuffered net; 68 pins over at SS | top-r13 sign-off |
| Top static IR drop, final | 2.25% | VDD 1.47%, VSS 1.94% (own script, partitions at its estimate of 76.87 mW); sign-off ir passes | top-r13 |
| Top SLVT share | at most 32% | 0.0% of 27,289 cells | top-r13, scripts/final_checks.tcl |
| Top clock skew, insertion | none set | 94.6 ps, 583.0 to 677.6 ps; port registers 592.2 to 647.2 ps (spread 54.9 ps) | top-r13 |
| Top channels, aspect, pin sides | 10 um, 2.07 | 9.984 to 10.000 um, 2.065, all pins on their sides | top-r13 |
| Top scan flush (final netlists) | every chain | 36 chains pass (1,627 shift cycles) | top-r13 |
| Flat timing, func (own script) | 0 | setup -61.4 ps at SS; hold -20.7 ps at FF; boundary setup -7.8 ps at SS, boundary hold +24.3 ps at FF | flat-r2 (top-r13 with part-r2) |
| Four-state reset run | no unknown control output | 600 cycles after release, 0 unknown values | top-r13 release chain |
| Top global route with the lanes 6 um apart (this commit's spine_place.tcl) | no overflow | 0 overflow in 8 min 50 s; setup -27.5 ps, hold +15.0 ps at the flow's estimate | top-x2 (trial) |

## Closed and open

Closed: interface and block specifications, design review record (DR-1 to
DR-16), Python reference model (36 tests), two Murphi models, RTL of both
levels (frozen), the testbench (eleven runs) with coverage in CI, mutant
bars at both levels, SDC of both modes at both levels, the partition flow to
GDS with its ECO stage and views written one corner a session, the
partition's whole sign-off run but one check, the top's clock trunk and
tree with leaf balancing, a top global route without overflow, own checks
(final targets, scan flush, flat timing, four-state reset run), `make
signoff` with stages keyed by content, its partition steps on a clean clone
(part-r2), the top routed to GDS with 0 router violations and its whole
sign-off run (top-r13, SIGNOFF OPEN), scan flush of all 36 chains on both
final netlists, flat timing and the four-state reset run on sign-off data.

Open, each in signoff/pending where sign-off or an own check measures it:

- acl_partition rtl: synthesis re-encoded or merged 29 registers, which the
  RTL comparison cannot match (equivalence synthesized to final passes).
- The partition's clock-pin slew at SS on one pin (61.7 ps against 60 ps).
- The top's sign-off failures (signoff/pending): setup -61.4 ps at SS on
  retirement entry to verdict output paths, whose launch clock arrives
  75 ps after the capture clock once the leaf delay buffers are in; hold
  misses up to -20.7 ps at FF on scan links; removal in shift on rst_n;
  clock-pin slew up to 212.9 ps at TT; test_mode's net left unbuffered by
  the flow (inputs under case analysis are not buffered); scan_out[3]
  without an output buffer. They need a top rebuild (the flow changes are
  not made yet) or a working ECO stage.
- The top's router spent 4 h 54 min in 13 passes, from the sixth pass on
  in one 13 um square at x 456 um that global route had left 97% covered:
  spine_place.tcl gave every result lane the same target. This commit sets
  the lanes 6 um apart; its trial (top-x2) routed globally with no
  overflow in half the time, but with setup -27.5 ps at the flow's
  estimate (+0.1 ps on top-r13) and 5,052 hold buffers at the tree stage;
  its router left 2,035 violations after three passes (top-r13: 3,326) and
  was stopped. `make signoff` at this commit rebuilds the top from
  placement with the lanes apart; that build has not been run.
- The top's ECO stage (`make top-eco`, flow/titania_acl/eco.tcl) does not
  work yet: in three trials on a copy of the routed partition the router
  either stopped on scan enable pins without an access point (DRT-1231) or,
  with pin access run again, left 12,503 violations after its first pass
  (header of eco.tcl). `make signoff` ends the top at `top-final`.
- `make signoff` has not run end to end in one go. Its steps ran on one
  clean clone across two sessions (part-r2, top-r13), the router started
  again from the kept global-route database: `release: 7 passed, 4
  failed` (partition_final_check, top_final_check, signoff_top,
  flat_timing failed; partition and top flows, partition sign-off, both IR
  steps, scan flush and the four-state reset run passed).
- The top's hold at global route: the flow's repair met it, but on top-r12
  scan links in the update engine missed by up to 56.5 ps at global route
  after the tree stage had met them, and the cause of that difference was
  not traced.
- Revision b beyond placement. Its partition and top were placed as trials
  (part-b1, top-b1: partition utilization 50.0%, top setup +42.9 ps at
  placement, pin check against revision a passed), and its committed
  abstracts and pin tables come from those placed databases until its
  release build (`make committed-views REVISION=b`).
- Flat timing (scripts/flat_timing.sh on sign-off data of top-r13 and
  part-r2, flat-r2) fails: func setup -61.4 ps at SS and hold -20.7 ps at
  FF, as in the top's sign-off, and setup -7.8 ps at SS into partition 3
  on config_slot[3], whose pin sees 564 ps of slew. The boundary hold miss
  of -25.4 ps came from parasitics lost by a second SPEF read and is gone
  (+24.3 ps). The partition views agree with flat timing on hold out of a
  partition but not on setup or into a partition (runs/flat_timing_boundary.rst).
- The generation to sweep_clear path that missed by 77.5 ps on top-r11
  meets on top-r13 (placed WNS +54.2 ps over all paths), so the RTL change
  it would have needed was not made.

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
lock,design,bench,coverage,mutants` at both levels, the partition flow
through placement with its checks, `scripts/check_floorplan.tcl`, the
partition's views, the top's synthesis and `signoff run --early` at both
levels, and ends with a line `ci: N passed, N failed`.

Release: `make signoff` builds both levels from the committed files to GDS
on 8 threads (stages are skipped when the content of their inputs is
unchanged, scripts/keyed_stage.sh), runs `signoff run` at both levels and
the project's own scripts, and ends with `release: N passed, N failed`.
Own scripts: `make partition-final-check`, `top-final-check`, `scan-flush`,
`flat-timing` and `reset-xcheck` (Icarus Verilog 13 or later).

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
| doc/ | specifications, design review record, integration notes, pin tables (doc/pins/, generated) |
| views/ | partition abstract LEF and Liberty of each revision (generated, held to the build by sign-off) |
| runs/ | run table, run records, layout pictures, signoff.csv (figures written by `signoff run --record`) |
