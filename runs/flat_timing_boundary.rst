=====================================================
Flat Timing Across the Partition Boundary (flat-r2)
=====================================================

1. Runs
=======

All runs use the sign-off data of top-r13 and part-r2 (final netlists and
extracted SPEF of both levels), 4 threads, one whole-design session at a
time. flat-r1 is the release chain's run (runs/top_signoff.rst, section 5).
flat-r2 is ``scripts/flat_timing.sh --jobs 1 --threads 4`` at commit
d14a1a1, with flat_timing.tcl run once more by hand at the typical corner.
views-r2 is ``scripts/boundary_views.sh`` on the same top data and part-r2's
views. views-r2w is the same on views rewritten from part-r2's
6_final.odb by the writer of commit 3224b2d, slow and fast corners only.

2. Cause
========

flat_timing.tcl read the top's SPEF, then each partition's SPEF with
``-path``, checked the annotation, read the SDC, and read the top's SPEF a
second time. OpenSTA keys a boundary net's parasitic network on the top net.
The top's SPEF makes it, and the partition's SPEF adds the partition side
through the shared pin node, so after the first reads every boundary net had
one complete network. The second read replaced those networks with the top
side alone. At timing 853 drivers were partially annotated, but the check
had already passed. A boundary driver then saw its pin loads only, for
example ``u_partition_6/output224/Y`` at FF func:

==================  ============  ===========  ==================  ===============
State               Load (fF)     Wire (ps)    Launch CLK (ps)     Slack (ps)
==================  ============  ===========  ==================  ===============
after second read   2.2           0.0          381.4               -25.4
single read         21.4          41.1         397.2               +40.1
==================  ============  ===========  ==================  ===============

The partition's clock port net lost its partition side as well, so the
partition's first clock buffers saw 11 ps instead of 36 ps of slew and
launched 16 ps early. The 3,236 "unannotated drivers without a net" in
flat-r1's log are the top's clock-tree dummy loads (clkload*), which drive
no net. They are unrelated to the boundary.

3. Fix and check
================

The SDC is read first and each SPEF exactly once, and the annotation check
runs on the final state. It counts the flat nets that join a partition pin
and stops the run on any unannotated or partially annotated driver, with no
exception list, since no boundary net lacks wire. flat-r2 reports::

    Unannotated drivers without a net  3236
    Unannotated drivers of a net       0
    Partially annotated drivers        0
    Boundary nets                      916
    Boundary nets not annotated        0
    Boundary nets without a driver     0

With a partition SPEF stripped of its 240 port nets the same script stops
every session (exit 2, ``FLAT TIMING ERROR``)::

    Unannotated drivers of a net       62
    Partially annotated drivers        853
    Boundary nets                      916
    Boundary nets not annotated        915
    ERROR nets without parasitics: .../FF.spef or build/bad_input/partition_no_port_nets.spef does not annotate the netlist

4. Flat timing before and after
===============================

The table gives WNS and TNS in ps for the whole design and the worst slack
of paths through a partition pin.

=====  =======  ===================  ===================  ==================  ================  ==============
Mode   Corner   Run                  Setup WNS / TNS      Hold WNS / TNS      Boundary setup    Boundary hold
=====  =======  ===================  ===================  ==================  ================  ==============
func   slow     flat-r1              -61.4 / -2,063.8     -32.0 / -95.7       +61.7             -10.5
func   slow     flat-r2              -61.4 / -2,184.0     +1.6 / 0            -7.8              +41.6
func   typical  flat-r2              +155.8 / 0           -3.7 / -3.7         +230.9            +37.8
func   fast     flat-r1              +241.4 / 0           -25.7 / -426.2      +478.4            -25.4
func   fast     flat-r2              +257.6 / 0           -20.7 / -51.8       +386.2            +24.3
shift  slow     flat-r1              +3,798.8 / 0         -23.1 / -44.2       +3,920.3          +0.5
shift  slow     flat-r2              +3,774.6 / 0         -5.2 / -5.2         +3,921.1          +69.4
shift  typical  flat-r2              +4,096.3 / 0         -1.6 / -1.6         +4,156.2          +51.4
shift  fast     flat-r1              +4,297.6 / 0         -30.3 / -110.7      +4,324.4          -12.0
shift  fast     flat-r2              +4,264.5 / 0         -3.4 / -9.2         +4,303.9          +40.7
=====  =======  ===================  ===================  ==================  ================  ==============

The boundary hold miss of flat-r1 is not real. The worst boundary hold at FF
is +24.3 ps (``u_partition_6/result_payload[6]`` into
``g_lane[6].u_result_buffer/g_entry[3].payload[0]``), and the endpoint that
read -25.4 ps reads +40.1 ps. Func hold at FF, -20.7 ps, and setup at SS,
-61.4 ps, are the top's own misses that sign-off reports. flat-r2 finds a
boundary setup miss instead, -7.8 ps at SS from
``u_spine_forward/config_slot[3]`` into partition 3::

    57.1  101.9   91.4 1079.3 v place8982/Y (BUFx5_ASAP7_75t_R)
         564.4  187.4 1266.7 v u_partition_3/hold5624/A (HB4xp67_ASAP7_75t_R)
     0.6   54.5  275.7 1542.4 v u_partition_3/hold5624/Y (HB4xp67_ASAP7_75t_R)
    ...
                            -7.8   slack (VIOLATED)

The top net reaches the partition pin with 564 ps of slew, and the hold
buffer behind the pin takes 276 ps at that edge.

5. Flat against the views
=========================

The comparison is made pin by pin. Each run writes the worst slack through
every partition pin (1,920 pins, 1,778 of them timed in func), and the
table gives the worst pin
of each side and check at each corner in func, with the median of the
flat-minus-views difference over all pins of that kind.

=======  =====  ======  ====================================  =======  =======  =======  ======
Corner   Check  Side    Pin                                   Flat     Views    Diff     Median
=======  =====  ======  ====================================  =======  =======  =======  ======
slow     setup  out     u_partition_7/config_sweep_gen[3]     +123.1   +179.6   -56.5    -18.2
slow     setup  in      u_partition_3/config_slot[3]          -7.8     +181.6   -189.4   -103.0
slow     hold   out     u_partition_1/config_read_data[5]     +41.6    +49.4    -7.8     -1.0
slow     hold   in      u_partition_1/lookup_valid            +186.3   +194.2   -7.9     +35.8
typical  setup  out     u_partition_7/config_sweep_gen[2]     +381.0   +444.3   -63.3    -11.8
typical  setup  in      u_partition_3/config_slot[3]          +230.9   +393.1   -162.2   -71.2
typical  hold   out     u_partition_5/config_read_data[12]    +37.8    +42.7    -4.9     -0.6
typical  hold   in      u_partition_1/lookup_valid            +113.5   +119.5   -6.0     +27.0
fast     setup  out     u_partition_7/config_sweep_gen[2]     +514.2   +579.3   -65.1    -9.1
fast     setup  in      u_partition_3/config_slot[3]          +386.2   +512.7   -126.5   -56.6
fast     hold   out     u_partition_6/result_payload[6]       +24.3    +26.5    -2.2     -0.7
fast     hold   out     u_partition_6/result_payload[15]      +40.1    +34.1    +6.0
fast     hold   in      u_partition_1/lookup_valid            +69.2    +74.7    -5.5     +14.7
=======  =====  ======  ====================================  =======  =======  =======  ======

Hold out of a partition agrees within a few ps on the worst pins. Setup does
not, and neither does anything into a partition. Shift mode shows the same
pattern, with hold out of a partition within 4.1 ps at FF on its worst pin
(``u_partition_1/lookup_done``, +40.7 ps flat).

6. Residual differences
=======================

The views are OpenSTA timing models written at one corner per session. Four
effects were measured.

* Input edge. Every input arc of the view is a scalar taken at an ideal
  edge. The top drives the partition inputs with a median of 277 ps at SS
  and 134 ps at FF, and up to 815 ps (4.5 ns on test_mode). Flat timing
  finds 643 partition inputs whose cells see more than the kit's 320 ps at
  SS. The view's pins carry no transition limit, so the top's electrical
  check on the views (68 pins over at SS) does not count them.
* Output arcs. The clock-to-output arcs are the late arrival at the
  partition's output driver, and the top uses them for hold as well. Alone
  with a 10 fF load, result_payload[6] arrives at 223.2 ps early and
  231.2 ps late, and the view's table gives 230.4 ps at that load. Behind a
  long wire the table falls short. config_sweep_gen[2] arrives alone at
  268.4 ps late, 50 ps of it on the wire to the pin, and the view gives
  234.7 ps.
* Clock pin. The views are written with an ideal clock edge, and the top's
  tree gives 21 to 39 ps at FF and 28 to 72 ps at SS at the eight clock pins.
  A fast view written with 20 and 39 ps moves the clock-to-output arcs 7 ps
  later. Setup out of the partitions then agrees better (median -1.1 ps),
  but hold out of result_payload[6] reads +33.7 ps against +24.3 ps flat,
  because of the late arcs above. The ideal edge was kept.
* Derates. The top's 5% derate applies to the view's arcs
  (226.80 ps times 0.95 = 215.46 ps on result_payload[6]), as it does to the
  partition's cells in the flat run. The view's setup and hold arcs carry no
  derate, while the flat run derates the partition's paths behind them.

Corners are not mixed. Each view and each flat session loads one corner.

7. View writer
==============

Commit 3224b2d takes the views' setup arcs of data inputs at 320 ps and puts
max_transition 320 on every input pin of the view, so that the top is held
to the edge its views assume. The hold arcs and the clock pin stay ideal.
The table compares the views of part-r2 with the rewritten ones (views-r2w),
as the median and worst flat-minus-views difference of setup into the
partitions in func.

=======  ===========  ============  ==============  ============================
Corner   Views        Median (ps)   Worst (ps)      Worst pin
=======  ===========  ============  ==============  ============================
slow     views-r2     -103.0        -189.4          u_partition_3/config_slot[3]
slow     views-r2w    -4.0          -87.7           u_partition_3/config_slot[3]
fast     views-r2     -56.6         -126.5          u_partition_3/config_slot[3]
fast     views-r2w    +15.6         -51.2           u_partition_3/config_slot[3]
=======  ===========  ============  ==============  ============================

The fast view of the old writer, rewritten from the same database, matches
part-r2's file line for line. The difference does not close. Pins whose
edge is slower than 320 ps stay optimistic in the view, which the new limit
lets the top's electrical check report, and pins with faster edges become
pessimistic.
On the rewritten slow view ``u_partition_7/config_tuple[20]`` reads -8.1 ps
against +57.8 ps flat, with 96 ps at its pin. Hold and the outputs do not
change.

8. Not checked
==============

* The rewritten typical view, and the top on any rewritten view beyond this
  comparison. Views that differ make ``make signoff`` run the top again from
  synthesis.
* Flat timing at the typical corner outside this record, since
  flat_timing.sh times slow and fast only.
* A stitched SPEF. OpenSTA joins the two halves of each boundary net when
  the files are read in this order, and the check above stops the run if
  that ever fails.
* Where the remaining func hold misses at FF lie (-20.7 ps, TNS -51.8 ps).
  They match the top's sign-off figure, but the flat report lists boundary
  paths only.
