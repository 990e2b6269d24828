================================================
Revision b Trials to Placement (part-b1, top-b1)
================================================

1. Runs
=======

Revision b's partition was built by ``make partition-place REVISION=b
PARTITION_CORES=4`` (run part-b1) and its views written from the placed
database by ``make partition-views REVISION=b PARTITION_VIEW_STAGE=3_place``.
The top was then built on those views by ``make top-place REVISION=b
TOP_THREADS=4`` (run top-b1). Both ran on the committed flow scripts of this
record's commit, with no change for the new outline, on 4 threads. The
synthesized netlists equal revision a's apart from source paths and the
names of 16 nets (24,333 partition cells, as on part-r2).

2. Partition
============

The memory row, the tapped rows, the grid and the north pin edge followed the
192 x 162.06 um outline by query. ``make partition-check REVISION=b`` passed
(outline, utilization at most 56%, memory row, keep-outs, pin side, four
chains of 1,351 flip-flops). The final check, run on the placed database,
judged the utilization against revision b's limit::

    pass utilization_pct                   49.99 0.0..56.0
         15356.0 um2 of cells, taps and 8 memories in a core of 30718.0 um2

Its clock items fail on the placed database, which has no tree. The
placement is compared with part-r2's placed database below (``make
partition-timing PARTITION_CORNERS=slow``, ideal clocks, flow parasitics).

===========================  ===============  ===============
Figure                       part-r2 (a)      part-b1 (b)
===========================  ===============  ===============
outline                      192 x 168 um     192 x 162.06 um
utilization at placement     48.2%            50.0%
setup, func, SS              +70.2 ps         +28.3 ps
hold, func, SS, ideal        -1.8 ps          -1.4 ps
setup, shift, SS             +4,719.9 ps      +4,678.8 ps
threads                      8                4
===========================  ===============  ===============

3. Top
======

The partition rows, pins, grid, spine registers and clock trunk followed the
817.92 x 384.12 um outline by query. ``scripts/top_check.tcl`` on the
floorplan passed every item but the scan chains, which are stitched at
global placement. On the placed database it passed the top's own chains
(886, 885, 1,475 and 1,474 flip-flops) and failed the 64 items of the
partition chains, exactly as it does on top-r13's placed database: the
script follows only buffers and inverters from a scan pin, and the
partitions' chains pass an AND with ``scan_en`` since RTL freeze. The scan
flush covers those chains on the final netlists.

The final check, run on the placed database, passed the outline items::

    pass aspect_ratio                      2.129 2.13+-0.01
    pass channel_width_um                 10.000 <=10.0
         18 channels from 9.984 to 10.000 um, widest between u_partition_7 and the north edge
    pass partition_orientation                 0 <=0
    pass partition_pin_side                    0 <=0
    pass port_side                             0 <=0

The clock trunk, sourced on each placed database alone, put its spine
buffers at y = 192.06 um (198 um in revision a), the middle of the spine of
each revision, at the same x. The tree stage itself was started and stopped:
the placed partition's view gives ``clk`` 714 fF with no tree behind it, so
the trunk reached the partitions at 3.6 ns and the repair chased a setup miss
of -1,834 ps that the final view will not have.

===========================  ===============  ===============
Figure                       top-r13 (a)      top-b1 (b)
===========================  ===============  ===============
global placement             13 min 29 s, 8   11 min 34 s, 4
                             threads          threads
setup, func, SS, placed      +54.2 ps         +42.9 ps
hold, placed                 +20.3 ps         +21.9 ps
setup, shift, SS, placed     +3,905.6 ps      +3,893.4 ps
drop, placed, VDD (est.)     1.53%            1.65%
drop, placed, VSS (est.)     2.01%            2.08%
===========================  ===============  ===============

top-r13 placed the result lanes at one target, top-b1 6 um apart by lane
(spine_place.tcl of commit fc7cf54), so the setup figures are not a
comparison of outlines alone. The drop is ``make top-ir TOP_STAGE=3_place``
with each partition at the script's estimate (80.12 mW in top-b1). Revision
b's grid has one row of VDD bumps less, and its VDD drop rose by 0.12
points.

4. Pins and bumps
=================

``make pin-check REVISION=b`` passed at both levels: the 168 west, east and
south pins of the top equal revision a's in layer, shape and coordinates,
and the north pins of both levels keep their x and move down with the edge.
``make top-bumps REVISION=b`` on top-b1's floorplan wrote the bump file
with the 817.92 x 384.12 um outline in its header and the same 360 VDD and
360 VSS feed points as before.

5. Not run
==========

The partition's tree, routing and views from a final database, and the
top's tree, routing and sign-off of revision b, were not run.
