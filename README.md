# Titania-ACL

Titania-ACL is the tuple-space security-group classifier of one port of a
two-port 400GbE SmartNIC. It classifies 130-bit lookup descriptors against a
masked rule set with a per-connection verdict cache, takes rule changes in
band on the same stream, and returns 32-bit verdicts in arrival order. Eight
identical hardened partitions (`acl_partition`, four cache ways and four rule
banks of `fakeram_256x128` each, 64 memories in all) sit under the top level
`titania_acl` (dispatcher, update engine, spine, 64-entry retirement buffer),
in ASAP7 at 900 MHz.

The block ships with the reset-gate ECO (`eco/reset_ports`, Block
Specification section 12). `desc_ready` and `verdict_valid` are gated by
copies of the reset synchronizer placed beside their pins, so neither port
can show a value from before a reset at an edge with `rst_n` low.

![Routed partition, revision a](runs/images/acl_partition_a_routed.png)

The picture is the revision a partition (192 x 168 um) routed by the
release run part-r4, drawn by the flow's final report stage and reduced.
The memory row of four facing pairs lies along the south half with the
logic above it, and every pin is on the north edge.

![Routed top, revision a](runs/images/titania_acl_a_eco_routed.png)

The second picture is revision a's delivered top (817.92 x 396 um, clk-r22)
from the flow's final report stage, reduced. The eight partitions sit in
two mirrored rows with the routed spine between them, the dispatcher and
update engine at the west end and the retirement entries over the east
third. Revision b's top before the ECO (top-b4) is in
runs/images/titania_acl_b_routed.png.

## Status

Titania-ACL is not signed off. No single `make signoff` run has given
SIGNOFF PASS at every level with the project's own scripts passing, and the
own final check (scripts/final_checks.tcl) fails on one clock-tree pin at SS
on both tops (see Open). Every other own script passes on the delivered
tops. The delivered databases are listed below, each top with the
reset-gate ECO, its route repair and its clock-net clearance. clk-b7 equals
rep-b7 byte for byte (the clearance changes nothing on revision b), so the
sign-off line of revision b's top is rep-b7's.

| Level | Revision | Database (release run, commit) | Sign-off |
|---|---|---|---|
| acl_partition | a | part-r11 (rel-a8, 2ed79df) | `SIGNOFF PASS acl_partition-a: 29 passed` |
| acl_partition | b | part-b11 (rel-b5, 2ed79df) | `SIGNOFF PASS acl_partition-b: 29 passed` |
| titania_acl with the ECO | a | clk-r22 (rel-a9, clone of 267adbb with the clearance stage of 9578c69) | `SIGNOFF PASS titania_acl_eco-a: 31 passed` |
| titania_acl with the ECO | b | clk-b7, equal to rep-b7 (rel-b5, 39b998e) | `SIGNOFF PASS titania_acl_eco-b: 31 passed` |

rel-a8 and rel-b5 kept the partition stages that the base builds rel-a7
and rel-b4 had made at 09f7035, whose flow inputs are those of 2ed79df.
CI last passed 9 of 9 at ec1e6e5 (ci-ec1e6e5). Every figure names its run,
and runs/index.rst gives each run's commit. Figures of earlier layouts are
kept in the run record "Figures of Earlier Layouts".

## Targets and measured results

Sign-off figures come from `signoff run --record` (runs/signoff.csv) and the
record "Reset Gates on the Handshake Ports (ECO)". Rows marked "own" come
from the project's scripts (scripts/final_checks.tcl, scripts/top_ir.tcl,
scripts/flat_timing.sh, scripts/scan_flush.sh and scripts/reset_xcheck.sh).
The records give only setup and hold for part-r11 and part-b11, so the other
partition rows name the latest run with a figure. part-b10, whose database
part-b11 signs off, wrote views equal to part-b9's byte for byte. The static
IR drop limit of 3% per rail is shared as 0.75% in the partition and 2.25% at
the top.

| Target | Limit | Revision a | Run | Revision b | Run |
|---|---|---|---|---|---|
| Hit latency | at most 9 cycles | 8 | clk-r22 sign-off | 8 | rep-b7 sign-off |
| Latency of a miss probing 16 tuples | at most 42 cycles | 41 | clk-r22 sign-off | 41 | rep-b7 sign-off |
| Cache hits, cycles per 1,000 descriptors | at most 1,000 | 1,000 | clk-r22 sign-off | 1,000 | rep-b7 sign-off |
| All-tuple probes, cycles per 1,000 descriptors | at most 2,000 (eight every 16 cycles) | 2,000 | clk-r22 sign-off | 2,000 | rep-b7 sign-off |
| Random-flow probes, cycles per 1,000 descriptors | reported | 2,378 | clk-r22 sign-off | 2,378 | rep-b7 sign-off |
| Handshake ports in reset (Interface Specification, section 3.2) | low at every edge with `rst_n` low | bench 14 of 14 | clk-r22 sign-off | bench 14 of 14 | rep-b7 sign-off |
| Coverage, top bench (patched RTL) | 90% of lines and of branches | 99.64% lines, 98.92% branches | ci-ec1e6e5 | same RTL | ci-ec1e6e5 |
| Mutants, top (patched RTL) | 85% of 30, 70% of 20 | 28 of 30, 19 of 20 | ci-ec1e6e5 | same RTL | ci-ec1e6e5 |
| Partition setup, func, SS | 0 | +9.7 ps | part-r11 | +11.8 ps | part-b11 |
| Partition hold, func, FF | 0 | +3.6 ps | part-r11 | +11.0 ps | part-b11 |
| Partition port skew, SS | 55.6 ps | 27.3 ps | part-r9 | 30.8 ps | part-b9 |
| Partition clock-pin slew, TT | 60 ps | 42.6 ps | part-r9 | 37.4 ps | part-b9 |
| Partition clock-tree pin slew, SS (own) | 60 ps | 50.5 ps | part-r8 | 44.1 ps | part-b9 |
| Partition utilization (own) | 48% to 52% (a), at most 56% (b) | 50.75% | part-r9 | 52.66% | part-b9 |
| Partition die area | at most 32,256 um2 (a), 31,116 um2 (b) | 32,256 um2 (192 x 168 um) | part-r8 | 31,116 um2 (192 x 162.06 um) | part-b9 |
| Partition SLVT share (own) | at most 32% | 7.7% | part-r8 | 7.7% | part-b9 |
| Partition static IR drop | 0.75% | VDD 0.214%, VSS 0.194% | part-r9 | VDD 0.163%, VSS 0.194% | part-b9 |
| Partition static IR drop (own) | 0.75% | VDD 0.43%, VSS 0.42% | part-r8 | VDD 0.30%, VSS 0.33% | part-b9 |
| Partition power, TT, workload | reported | 64.85 mW | part-r8 | 65.12 mW | part-b9 |
| Top setup, func, SS | 0 | +15.6 ps | clk-r22 sign-off | +18.6 ps | rep-b7 sign-off |
| Top hold, func, FF | 0 | +0.7 ps | clk-r22 sign-off | +5.2 ps | rep-b7 sign-off |
| Top setup at SS and hold at FF, shift | 0 | +3,800.5 ps, +0.7 ps | clk-r22 stage report | +3,778.7 ps, +11.0 ps | rep-b7 repair report |
| Top port skew, SS | 55.6 ps | 24.6 ps | clk-r22 sign-off | 25.8 ps | top-b6 |
| Top clock-pin slew, TT | 60 ps | 39.7 ps | clk-r22 sign-off | 34.1 ps | top-b6 |
| Top clock-tree pin slew, SS (own) | 60 ps | 63.2 ps (fails) | clk-r22 | 60.9 ps (fails) | rep-b7 |
| Port registers' insertion (own) | within 30 ps of their mean | 698.6 to 731.9 ps (bounds 684.0 and 744.0 ps) | clk-r22 | 726.9 to 757.3 ps (bounds 717.4 and 777.4 ps) | rep-b7 |
| Top die area | at most 323,897 um2 (a), 314,180 um2 (b) | 323,896 um2 (817.92 x 396 um) | clk-r22 sign-off | 314,179 um2 (817.92 x 384.12 um) | rep-b7 sign-off |
| Top aspect ratio and channels (own) | 2.07 (a) or 2.13 (b) within 0.01, channels at most 10 um | 2.065, 10.000 um | clk-r22 | 2.129, 10.000 um | top-b3 |
| Top SLVT share (own) | at most 32% | 0.0% | clk-r22 | 0% | top-b3 |
| Top cells at synthesis | at most 32,000 | 16,339 | clk-r22 sign-off | 16,339 | rep-b7 sign-off |
| Top static IR drop (own) | 2.25% | VDD 1.647%, VSS 2.162% | clk-r22 | VDD 1.777%, VSS 2.227% | rep-b7 |
| Top power, TT, all eight partitions | reported | 525.97 mW | clk-r22 sign-off | 527.89 mW | rep-b7 sign-off |
| Top routing, DRC and LVS | pass | routing 6 of 6, lvs 7 of 7, drc on 656 of 3,280 windows | clk-r22 sign-off | routing 6 of 6, lvs 7 of 7, drc on 640 of 3,198 windows | rep-b7 sign-off |
| ECO route markers between two nets on the nets it routed | 0 | 0 | clk-r22 stage report | 0 | rep-b7 repair report |
| Equivalence, rtl check and gate-level simulation | pass | equiv 6 of 6, rtl 7 of 7, gatesim 22 of 22 | clk-r22 sign-off | equiv 6 of 6, rtl 7 of 7, gatesim 22 of 22 | rep-b7 sign-off |
| ECO changes against the frozen database | 32 cells added, none removed, moved or resized | frozen 7 of 7, goals 10 of 10 | clk-r22 sign-off | frozen 7 of 7, goals 10 of 10 | rep-b7 sign-off |
| Flat timing, all paths (own) | 0 | FLAT TIMING PASS, setup +11.3 ps at SS, hold +0.7 ps at FF | clk-r22 | FLAT TIMING PASS, setup +13.1 ps at SS, hold +5.2 ps at FF | rep-b7 |
| Flat timing, boundary paths (own) | 0 | setup +60.9 ps, hold +19.9 ps | clk-r22 | setup +94.1 ps, hold +6.6 ps | rep-b7 |
| Scan flush (own) | every chain flushes | passes at both levels | clk-r22 | passes at both levels | rep-b7 |
| Four-state reset check (own) | no unknown control output after reset | 0 unknown values in 600 cycles | clk-r22 | 0 unknown values in 600 cycles | rep-b7 |

## Closed and open

Closed:

* Specifications, the design review record (DR-1 to DR-17), the Python
  reference model and the Murphi models.
* The RTL of both levels (frozen), the testbench with coverage and mutants,
  and the SDC of both modes at both levels.
* The partition flow to GDS with its ECO stage, and views written one
  corner a session from an SDC without a driving cell.
* Revision b's outline, pin tables and pin check (`make pin-check
  REVISION=b`).
* The top's tree stage, with leaf balancing by launch slack, clock-pin slew
  repair by pin groups, scan chains ordered by clock arrival and ending at
  the flop nearest each scan_out pin, and a port register pass.
* The top's ECO stage on the routed database (`make top-eco`), timed one
  mode and corner a session.
* The reset-gate ECO's RTL and testbench patches, its layout stage on the
  routed top (`make eco-reset`), route repair (`make eco-repair`) and
  clock-net clearance (`make eco-clock`), its
  synthesis for the equivalence check and its sign-off configuration, with
  `make signoff` and CI using them. The patched testbench fails the frozen
  RTL (bench-frz) and passes the mended one.
* Flat timing takes the top's sign-off reference register for the port
  budgets and reads the kit's clock gates without their held-enable
  condition.
* Top mutant 94 is caught by a round-robin case of test=backpressure.
* The hand-off target, which wrote the views of both delivered tops.

Open, each in signoff/pending where sign-off or an own check measures it:

- **Clock-tree pin slew at SS on both tops (own check).** One pin each
  misses 60 ps: `clock_slew_14613237/A` at 63.2 ps on revision a (clk-r22)
  and `clock_slew_7513175/A` at 60.9 ps on revision b (rep-b7) (pending rows
  top_clock_slew_a and top_clock_slew_b). The tree stage repairs slew to
  35 ps on its own estimate with M5's wire figures, which reads long leaf
  nets too low. On top-r19 revision a's pin lies 58 um from its leaf driver
  on a net routed over 132 um with 55 vias, and reads 33.5 ps on that
  estimate against 47.2 ps with the platform's clock figures. The top's ECO
  stage finds no free site within 15 um of either net for a buffer.
- **Clock-tree pins that the reset-gate ECO slowed.** Against the tops
  before the ECO, 201 clock-tree pins of revision a read more than 0.01 ps
  slower at SS, each below 39 ps. The synchronizer copy's flops beside the
  `desc_ready` pin lengthen the port register's leaf net from 59.0 to
  78.6 um of wire, so its other pins are up to 8.45 ps slower (5.24 ps on
  revision b's leaf net). The ECO's first `rst_n` net
  (`u_ready_reset_rst_n_1`) runs about 30 um beside a clock net of the
  spine on both revisions (+3.53 ps at a clock gate on revision a, +5.42 ps
  at `clkbuf_1_0_0_clock_register_root_clk_regs/A` on revision b). On
  revision b, three nets that the route repair released lie beside more
  clock metal than before. The clock-net clearance (`make eco-clock`) mends
  only nets that an ECO cell displaced (record "Reset Gates on the
  Handshake Ports (ECO)").
- **Revision b's `u_valid_reset_rst_n_repeater_4` moved 20.34 um in the
  ECO's legalization.** It released no net there. Revision a's repeater
  now stands 12.84 um from the centre of its nets' other pins (clk-r22).
- **The delivered tops were not made by one `make signoff`.** The steps
  after the partitions' sign-off ran by hand in the clones of rel-a8 and
  rel-b5, from the clock-net clearance on with 9578c69's stage files copied
  in (rel-a9 and rel-b6). Revision a's route repair ran at 267adbb and was
  not run again under 39b998e, whose rules give it the same attempts. The
  top pin script's comment has changed since 2ed79df, so a build at the
  current commit starts the top again from the floorplan.
- **Release 1.0 is not made.** It needs both revisions to pass one `make
  signoff` from one commit.
- **Revision a's partition no longer repeats exactly.** rel-a7's Liberty
  views differ from views/a (part-r9) by up to 0.3 ps in a few arcs,
  within sign-off's 1%. The cause is not known.
- **Revision b's partition slew at FF has 0.3 ps of margin.** One net
  (place4517, 37 loads) reads 319.7 ps at FF against 320 ps on part-b9.
  More margin needs the net split, which the partition ECO does not do
  because it keeps every wire.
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
  34, and the second writes the same all-zero verdict that a direct verdict
  carries. No check from the interface can catch either
  (runs/mutant_baseline.rst). With the reset-gate ECO, 15 (no reset on the
  skid buffer's `in_ready`) survives too. Behind the gate that register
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

Release: `make signoff` builds revision a and `make signoff REVISION=b`
revision b, both levels from the committed files to GDS on 8 threads.
Stages are skipped when the content of their inputs is unchanged
(scripts/keyed_stage.sh). Once the partition's views exist, its `signoff
run --record` and own checks run on 6 threads beside the top's flow, its
ECO stage (`make top-eco`), the reset-gate ECO (`make eco-reset`, which also
runs `eco-source` and `eco-synth`) and its route repair (`make eco-repair`,
flow variant `reset_ports_repair`). After the route repair comes a further
stage, `make eco-clock` (flow variant `reset_ports_clock`), whose database
sign-off, the own checks and the hand-off read. Then come the top's
`signoff run signoff/titania_acl_eco.toml --record`, the top's own checks,
the scan flush, flat timing and the reset check on that database and the
patched RTL, and the hand-off views. The run ends with `<revision>: N
passed, N failed`, and its step logs are in `build/release/<revision>/`.
Own scripts: `make partition-final-check`, `top-final-check`, `top-ir`,
`scan-flush`, `flat-timing` and `reset-xcheck`. The reset check needs
Icarus Verilog 13 or later.

Hand-off: `make handoff REVISION=a` (or `b`) writes the hand-off views of
both levels from their final databases into `build/handoff/`. `make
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
