===========================================
Top Tree, Scan Order and Hold Buffer Count
===========================================

1. Cause
========

Hold repair at the top's tree stage added 5,052 buffers on trial top-x2 and
6,453 on top-r11, and 2,769 endpoints missed hold at that stage, down to
-106 ps. The endpoints were scan links. Two faults of the tree made them.

The leaf balancing of post_cts.tcl delays every early leaf net toward the
75th percentile of the registers' arrival at SS, with BUFx4 cells in front
of the leaf's registers. Their delay is a cell's, which falls to about 45%
at FF, while the wires of the tree's upper levels keep theirs. Arrivals that
were balanced at SS were 30 ps apart at FF (5th to 95th percentile), up to
150 ps on the gated read-data groups. The chains were stitched by location
before the tree existed, so a link crossed from one leaf net to another at
random, and half of them captured later than they launched. With the hold
margin of 15 ps and the 8 ps hold uncertainty, any link whose capture was
more than a few ps late needed a buffer.

The same BUFx4 delay cells drove whole leaf nets of 8 to 19 registers. On
top-r13 they account for every clock pin over 60 ps at SS (399 pins in the
own check, 212.9 ps at TT in sign-off). The balancing also delayed the
retirement entries by four of them, 75 ps behind the verdict output
register, on the path that failed setup by 61.4 ps.

2. Fix
======

* The delay chain in front of a leaf ends in a BUFx12 at the centre of its
  registers, as strong as the tree's own leaf buffers. Further delay cells
  go ahead of it and drive one input each.
* A leaf net is delayed only as far as the setup slack of the paths that its
  registers launch allows, less a 40 ps guard.
* After the tree, each of the top's four chains keeps its flops but is
  walked again by leaf clock net: from the latest leaf group to the
  earliest, and inside a group from the latest flop to the earliest, taking
  next the nearest group that is no later than the last flop taken. A link
  then captures no later than it launches, give or take 2 ps.
* Every clock net whose worst pin is over 50 ps at SS gets its driver one
  size larger, or, at BUFx24 or behind a clock gate, a BUFx12 half way along
  its wire. Six rounds at most.
* Each scan_out gets its own buffer, and test_mode a buffer at its pin with
  one buffer for each partition column and one for the top's own loads.
* Repair aims 40 ps above zero setup slack (SETUP_SLACK_MARGIN), since
  sign-off read top-r13 61 ps worse than the flow did.

3. Results
==========

The table compares the tree stage and global route of each run. expF is a
trial of the first three changes on top-x2's placement, on part-r2's views.
top-r14 is the whole flow of commit 67fbe39 from synthesis, on part-r2's
database with views rewritten by the view writer of 67fbe39 (input setup
arcs at 320 ps, inputs limited to 320 ps).

=============================  ============  ==========  ==========
Figure                         top-x2        expF        top-r14
=============================  ============  ==========  ==========
Hold misses after the tree     2,769         636         693
Hold buffers after the tree    5,052         1,386       1,204
Hold buffers at global route   260           73          144
Worst hold before repair       -106 ps       -97 ps      n/a
Global route overflow          0             0           0
Global route time              8 min 50 s    6 min 17 s  6 min 13 s
Setup at global route (flow)   -27.5 ps      +0.2 ps     +36.7 ps
Clock pins over 60 ps at SS    n/a           21          4
Worst clock-pin slew at SS     n/a           192.9 ps    78.9 ps
=============================  ============  ==========  ==========

Clock-pin slews of expF and top-r14 are the placement estimate on the global
route database (M5 clock wires). top-x2's were not measured. top-r13, which
had top-x2's tree, read 399 pins over 60 ps and 266.0 ps at worst in its
final check on extracted parasitics.

The retimed chains in top-r14 (tree stage log)::

   [INFO FLW-0222] Chain 0: 886 flops in 125 leaf groups
   [INFO FLW-0222] Chain 1: 885 flops in 118 leaf groups
   [INFO FLW-0222] Chain 2: 1475 flops in 211 leaf groups
   [INFO FLW-0222] Chain 3: 1474 flops in 213 leaf groups
   [INFO FLW-0225] Clock slew round 5: 28 pins over 50.0 ps on 9 nets, 55 buffers added
   [INFO RSZ-0046] Found 693 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 1204 hold buffers.

The remaining hold misses after the tree are the descriptor input port
registers (164 endpoints on expF, a 0 ps minimum input delay against a late
capture clock) and links between leaf groups of the retirement buffer and
the result lanes.

4. Routed and timed (top-r14)
=============================

top-r14 was routed to GDS. The router left 0 violations after seven
passes in 1 h 40 min on 8 threads, with the partition's build and a
sign-off run sharing the machine. The counts per pass are shown below with
top-r13's.

==========  ======  =====  =====  ===  ===  ===  ===  =====================
Run         1       2      3      4    5    6    7    passes and time
==========  ======  =====  =====  ===  ===  ===  ===  =====================
top-r13     16,563  4,791  3,326  605  401  217  197  13, 4 h 54 min
top-r14     14,020  3,138  1,906  64   7    7    0    7, 1 h 40 min
==========  ======  =====  =====  ===  ===  ===  ===  =====================

Sign-off's timing checks alone (``--only corners,parasitics,slack,clocks,
electrical,sdc,constrained,exceptions``) were run on it. The table compares
them with top-r13's whole run.

================================  ============================  ================================
Check                             top-r13                       top-r14
================================  ============================  ================================
Setup, register to register, SS   -61.4 ps (75 endpoints)       +1.8 ps
Setup into scan_out, func, SS     met                           -127.0 ps (4 endpoints)
Hold, FF, func                    -20.7 ps (16 endpoints)       -44.9 ps (111 endpoints)
Removal, shift, SS                -20.3 ps                      -9.6 ps
Clock-pin slew, TT (sign-off)     212.9 ps, 82 of 4,722 pins    70.2 ps, 3 of 4,722 pins
Pins over 320 ps, SS              68 (test_mode 4.09 ns)        59 (test_mode repeaters 3.2 ns)
Ports without a buffer            scan_out[3]                   scan_in[2], scan_in[3]
================================  ============================  ================================

The retirement read into verdict_data, which failed by 61.4 ps, now passes:
its launch clock is no longer delayed behind four leaf buffers, and repair
worked to 40 ps of margin. The new misses come from the changes themselves.
The restitched chains end wherever their earliest leaf group lies, and the
flow's multicycle on every scan_out hid the long last link that sign-off
times in func. The chains now start at their latest leaf group, next to
the result lanes, and scan_in[2] and [3] had no port buffer, so their hold
into the first flop was 45 ps short at FF. The input ports' other hold
misses (verdict_ready, desc_data) are 15 to 20 ps. The test_mode tree's one
long net from the pin to its five group buffers reached 3.2 ns.

The own final check (scripts/final_checks.tcl) on the same database reads
29 clock-tree pins over 60 ps at SS, up to 162.7 ps at a clock gate's input
and 139.7 ps at a trunk tap. The tree's estimate assumes M5 wires, while the
top let clock nets route from M2. The port registers lie at 679.2 to
742.1 ps, mean 725.7 ps. The maximum passes its bound of 755.7 ps, and the
minimum fails its bound of 695.7 ps.

The scan flush passes on top-r14's final netlist with part-r2's: 36 chains,
47,952 flops. Flat timing on both levels' sign-off data (flat-r14) reads
boundary setup +60.2 ps and boundary hold +77.1 ps at SS and +14.7 ps at FF.
Its worst paths are the same port paths.

The commits after 67fbe39, up to b1c9aee, answer each of these: the func multicycle is
kept only on the partitions' chains, scan_in gets its buffer, test_mode gets
repeaters every 100 um, repair works 20% inside the slew and capacitance
limits, and clock nets route on M4 and above. They run in top-r15.

5. Clock slew by pin groups (expR15)
====================================

top-r15, the flow of b1c9aee on part-r3's views, still read 186.5 ps at a
config_ready_return register's clock pin on its global-route estimate (12
pins over 60 ps). Its slew rounds had put one buffer half way to the
centre of every pin over the limit on a net, and where those pins lay at
both ends of a spread net, that buffer sat between them and fixed neither.
Each group of such pins within 30 um now gets its own buffer, at the
group's centre or half way to it when it lies over 60 um from the driver.

===============================  ============  ============
Figure                           top-r15       expR15
===============================  ============  ============
Pins over 50 ps after round 5    33            3
Worst register clock-pin slew    186.5 ps      49.3 ps
Register clock pins over 60 ps   12            0
Hold buffers after the tree      1,765         1,633
Setup at global route (flow)     +38.9 ps      +40.2 ps
===============================  ============  ============

Slews are the placement estimate on the global-route database, at SS.

6. What failed or stays open
============================

* The first restitch read the chain order from scan_chains.txt, which an
  earlier failed run of the same stage had emptied, and restitched nothing.
  The chains are now traced through the netlist.
* The first full tree of top-r14 stopped on EST-0104 (insert_buffer after a
  master swap without new parasitics), and its second chained buffers at the
  loads of a long wire and missed hold by 454 ps. Both are fixed in the
  commits named in the run table.
* The global route netlist of the first top-r14 failed the scan flush: the
  net that had driven scan_out[1] and [2] kept the port's name, and the
  Verilog netlist joined it to the port. It is renamed now.
* The clock slew rounds do not reach 50 ps everywhere: 28 pins were over it
  after six rounds, and the worst pin at global route is 78.9 ps.
* Hold buffers are still over a thousand, not hundreds.
* Input port hold at FF is not seen by the flow, which loads both corners
  and takes the port budgets' reference from the slow arrival. The ECO
  stage times each corner alone and is the place to repair it.
* top-r14 was not run through drc, lvs, ir, power, equiv, rtl or gatesim.
