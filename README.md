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

The second picture is the routed top (817.92 x 396 um) of the release run
(top-r16), from the same report stage and reduced: eight partitions in two
mirrored rows, the routed spine between them with the dispatcher and update
engine at the west end and the retirement entries over the east third, the
scan and test pins on the north edge.

**Release 1.0 of revision a: not signed off.** Revision b is not signed
off either.

* Last release run (rel-a2): `make signoff` in a clean clone of commit
  6dceb89, brought to 8bc2a3b while the partition's flow ran (record
  "Release Run of Revision a", section 5). The chain ended
  `a: 9 passed, 4 failed`.
* Partition (part-r5): **SIGNOFF PASS acl_partition-a** (28 passed), as in
  the first release run (part-r4). Its own final check and IR check pass.
* Top (top-r17): **SIGNOFF FAIL titania_acl-a.**
  * The ECO stage closed its own timing (setup +6.8 ps at SS, hold +4.8 ps
    at FF), and sign-off's slack and electrical items all pass.
  * The stage gave 121 buffers the names of nets, so sign-off could not
    read the final netlist (gatesim, equiv, rtl, structure, crossings,
    power, ir and parasitics). Fixed in df7316a: on a copy of top-r16
    (trial top-r16g) those checks pass, and so do slack, electrical and
    clocks item by item, and flat timing.
  * The stage's route left 253 spacing violations against the nets it held
    (routing; drc 193), and 98 on top-r16g. Open.
  * Port skew 78.0 ps at SS against 55.6 ps (clocks), after the clock pass
    on the global routes. top-r16, without that pass, read 49.6 ps. Open.
  * Its own final check fails on clock-tree pin slew (67.0 ps against 60)
    and on the latest port register (765.6 ps against 743.0).
  * The scan flush and flat timing could not read its netlist (the name
    clash). Flat timing itself is mended (cc2bbad): on rel-a1's data it now
    agrees with sign-off (flat-r16c).
* The first release run (rel-a1, commit 749665f; top-r16) failed only on
  slack (-8.8 ps) and electrical (4 pins). Its routed top with the ECO stage
  of commit 7e3d6a2 passed sign-off's slack, clocks and electrical checks
  (trial top-r16f).
* Revision b: the partition is routed (part-b3) and fails sign-off on port
  skew (58.7 ps), slew (3 pins to 322.5 ps) and its stale committed views.
  The top reached detailed routing and was stopped. Neither is signed off.
* CI: `.ci/run` on a clean clone with an empty HOME passed 9 of 9 at
  8bc2a3b (ci-8bc2a3b) and at 206759b (ci-206759b). The later commits
  change records only.
* Every figure names its run, and runs/index.rst gives each run's commit.
  The RTL is frozen at commit da2ffcc.

## Targets and measured results

Partition figures are sign-off's (`signoff run --record` on part-r4, 6
threads, 853 s, from the first release run at commit 749665f) unless the
run column says otherwise; the second release run's partition (part-r5)
read the same within a few ps. Top figures are from top-r16's
`signoff run --record` (8 threads, same release) and
scripts/final_checks.tcl on its final database, since the second release
run's top (top-r17) could not be read whole (see above); rows from later
runs name them. Bench, coverage and mutant figures come from the sign-off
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
| Top global route | no overflow | 0 overflow; setup +39.6 ps at the flow's estimate | top-r16 |
| Top hold buffers | hundreds | 1,506 after the tree, 68 at global route | top-r16 |
| Top detailed route | 0 violations, about 2 h on 8 threads | 0 after 7 passes (14,155 after pass 1), 1 h 25 min | top-r16 |
| Top setup, func, SS (sign-off) | 0 | -8.8 ps on 1 endpoint (retirement head_select to verdict_data) | top-r16 sign-off |
| Top setup, func, TT and FF (sign-off) | 0 | +203.5 ps, +280.8 ps | top-r16 sign-off |
| Top hold, func, SS, TT, FF (sign-off) | 0 | +26.9, +12.2, +1.3 ps | top-r16 sign-off |
| Top hold and removal, shift (sign-off) | 0 | hold +26.9, +12.2, +1.3 ps; removal on rst_n +21.4, +14.6, +9.7 ps | top-r16 sign-off |
| Top clock-pin slew (sign-off) | 60 ps at TT | 52.0 ps, 0 of 4,722 pins over | top-r16 sign-off |
| Top clock-tree pin slew (own check) | 60 ps at SS | 92.3 ps at a retirement entry's clock gate (fails) | top-r16, scripts/final_checks.tcl |
| Top pin slew (sign-off) | 320 ps | 4 pins over at SS, worst 342.9 ps; TT and FF pass | top-r16 sign-off |
| Port registers' insertion | within 30 ps of their mean | 691.5 to 733.8 ps, mean 709.8 ps (passes); sign-off's port skew 49.6 ps at SS against 55.6 ps | top-r16 |
| Top DRC, LVS, equivalence, gate-level simulation (sign-off) | pass | drc 3 of 3, lvs 7 of 7, equiv 6 of 6, gatesim 22 of 22, rtl 7 of 7 | top-r16 sign-off |
| Top static IR drop | 2.25% | VDD 1.76% (12.3 mV), VSS 2.18% (15.2 mV) | top-r16 sign-off |
| Top power with all eight partitions | reported | 525.2 mW at TT on the workload test | top-r16 sign-off |
| Mutants, top | 85% of 30, 70% of 20 | 96.7% (29 of 30), 90% (18 of 20, 1 proved equivalent); the survivors are listed under Open | top-r16 sign-off |
| Coverage, top bench | 90% lines and branches | 99.6% lines, 98.7% branches | top-r16 sign-off |
| Top cells | 32,000 planned | 15,091, buffers and ties aside | top-r16 sign-off |
| Cells at all levels | about 208,000 | 202,523 (15,091 + 8 x 23,429), buffers and ties aside | top-r16 and part-r4 sign-off |
| Top die area | at most 323,897 um2 | 323,896 um2 (817.92 x 396 um) | top-r16 sign-off |
| Top outline, channels, aspect | 10 um channels, 2.07 | 817.92 x 396 um, 10.000 um, 2.065 | top-r16, scripts/final_checks.tcl |
| Top SLVT share | at most 32% | 0.0% | top-r16, scripts/final_checks.tcl |
| Top ECO stage | closes the last misses | top-r17: setup -80.7 to +6.8 ps at SS, hold +4.8 ps at FF, 0 router violations, but 253 spacing violations against held nets by sign-off's routing check (fails); top-r16g: setup -8.8 to +18.1 ps by its own timing | top-r17, top-r16g |
| Mutants, top (second release) | 85% of 30, 70% of 20 | 96.7% (29 of 30), 95% (19 of 20, 1 proved equivalent); survivors 19 and 110 | top-r17 sign-off |
| Top scan flush (final netlists) | every chain | 36 chains flush at both levels | top-r16 with part-r4 |
| Flat timing, boundary paths | 0 | setup +77.1 ps at SS; hold +43.8 ps at SS and +4.7 ps at FF | rel-a1 flat timing |
| Flat timing, all paths | 0 | setup -8.8 ps at SS (the top's own miss, fails); hold +1.3 ps at FF in both modes, equal to sign-off, with the top's reference register and the clock gates' Liberty mended (rel-a1 read -12.7 ps before the fix) | flat-r16c |
| Flat timing, top-r16g with part-r4 | 0 | FLAT TIMING PASS: setup +10.7 ps at SS, hold +3.9 ps at FF, boundary setup +78.0 ps and boundary hold +8.4 ps | flat-r16g |
| Top static IR drop (own analysis) | 2.25% | VDD 1.57%, VSS 2.07% | top-r16, scripts/top_ir.tcl |

## Closed and open

Closed:

* Specifications, the design review record (DR-1 to DR-16), the Python
  reference model and the Murphi models.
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

Open, each in signoff/pending where sign-off or an own check measures it:

- **Top routing and drc (top-r17).** 253 routing and 193 drc violations,
  each on a net that the ECO stage routed again while it held the other
  nets as special wires, against which the router does not apply these
  spacing rules. The route must see held nets as ordinary fixed wiring, or
  be followed by a router repair with every net ordinary.
- **Top port skew and clock-tree slew (top-r17).** The clock pass on the
  global routes (e2369d6) meets the slew limit by repeaters in series on
  leaf nets: five in a row ahead of a retirement entry added 187 ps, setup
  fell to -80.7 ps before the ECO stage, and port skew rose to 78.0 ps at
  SS against 55.6 ps. The own check still reads 67.0 ps of clock-tree pin
  slew and the latest port register at 765.6 ps against 743.0 ps. The
  repair is to size the driver or split the loads in parallel, then time
  the leaves again (runs/top_clock_grt.rst).
- **Checks not read on top-r17.** gatesim, equiv, rtl, structure,
  crossings, power, ir, parasitics, the scan flush and flat timing could
  not read its netlist (the ECO stage's name clash, fixed in df7316a and
  passing on top-r16g). They are to be run on the next release.
- **Flat timing on the release's data.** Mended, and it passes on the
  fixed ECO stage's trial top (flat-r16g), but the release's top-r17
  could not be read.
- **Surviving mutants at the top.** 19 (bit 6 of partition 1's outstanding
  count inverted) and 110 (context 3's verdict load in partition 7). The
  first needs 64 lookups in a partition, which never holds more than about
  34; the second writes the same all-zero verdict that a direct verdict
  carries. No check from the interface can catch either
  (runs/mutant_baseline.rst). Both rates pass their limits.
- **Revision b.** The partition (part-b3) fails port skew (58.7 ps), slew
  (3 pins to 322.5 ps at SS) and its committed views (still from the placed
  database), and its hold at FF is +1.3 ps, inside the 4 to 6 ps that flat
  timing reads worse. The top was stopped in detailed routing.
- **A whole release in one go.** rel-a2 ran in one go but was brought to
  a later commit while it ran; the next run starts from one commit.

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

Release: `make signoff` (revision a; `make signoff REVISION=b` for
revision b) builds both levels from the committed files to GDS on 8 threads
(stages are skipped when the content of their inputs is unchanged,
scripts/keyed_stage.sh). Once the partition's views exist, its
`signoff run --record` and own checks run on 6 threads beside the top's
flow and ECO stage (`make top-eco`). Then come the top's
`signoff run --record`, the top's own checks, the scan flush, flat timing,
the reset check and the hand-off views. It ends with
`<revision>: N passed, N failed`, and its step logs are in
`build/release/<revision>/`. One revision took about 4 h 40 min on this
machine (rel-a2: partition flow 70 min, top flow 2 h 11 min, ECO stage 28
min, top sign-off about 53 min), so the two revisions do not fit one
session together: `make signoff REVISION=a` and `make signoff REVISION=b`
each run in one go from a clean checkout of the same commit. Own scripts: `make partition-final-check`,
`top-final-check`, `scan-flush`, `flat-timing` and `reset-xcheck`. The
reset check needs Icarus Verilog 13 or later.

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
