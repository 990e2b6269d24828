=================================
Titania-ACL Block Specification
=================================

1. Design
=========

Titania-ACL classifies the descriptors of one 400GbE port against a
tuple-space rule set and returns one 32-bit verdict for each, in arrival order.
The two-port SmartNIC holds one instance for each port. A lookup is answered
from a per-connection verdict cache when it hits and from a probe of the rule
tuples when it misses. Rule changes arrive in band on the same descriptor
stream. Ports, formats, status codes, hash functions, memory layouts and
ordering rules are given in the Titania-ACL Interface Specification and are
not repeated here.

The core clock of 900 MHz is 1.5 times the minimum-size packet rate of
400GbE. A 64-byte frame with 20 bytes of preamble and gap takes 672 bits, so
the port carries at most 400 / 672 = 595 million packets a second, and the
remaining cycles serve configuration and cache fills.

The block has two levels. The top level holds the dispatcher, the update
engine, the retirement buffer and a spine that joins them to eight copies of
one hardened partition. Each partition holds a full replica of the rule set,
a tuple probe engine and the verdict cache for the flows that hash to it.
The RTL, the constraints, the flow scripts and the sign-off configuration use
the names below as written.

====================================  ==========================================
Item                                  Name
====================================  ==========================================
top level, module and sign-off name   ``titania_acl``
partition, module and sign-off name   ``acl_partition``
partition instances                   ``u_partition_0`` to ``u_partition_7``
clock port, both levels               ``clk``
reset port, both levels               ``rst_n``, active low
functional mode and its clock         ``func``, SDC clock ``core_clk``
scan shift mode and its clock         ``shift``, SDC clock ``scan_clk``
tuple slot parameter                  ``TUPLE_SLOTS``
memory macro and its wrapper          ``fakeram_256x128``, ``sram_256x128``
clock gate wrapper                    ``clock_gate``
reset synchronizer wrapper            ``sync_reset``
outline revisions                     ``a`` (first outline), ``b`` (north
                                      strip ceded)
====================================  ==========================================

2. Microarchitecture
====================

2.1 Dispatcher
--------------

The descriptor input register is backed by a two-entry skid buffer, so
``desc_ready`` is driven from a register and costs no throughput. Every
accepted descriptor takes the next of the 64 retirement slots, which records
its tag and kind. A lookup is sent to the partition selected by its flow hash
on one lookup bus shared by all partitions, with a separate valid for each.
Configuration beats go to the update engine.

Each partition has an eight-entry input queue, and the dispatcher holds eight
credits for it. A credit is spent for each lookup sent and comes back through
the spine when the entry leaves the queue. The loop from spending a credit to
seeing it return is six cycles. Eight credits therefore let one partition take
a lookup in every cycle. Four would allow only 4 / 6 = 0.67 a cycle, below the
hit rate of a single flow, whose packets all go to one partition. No lookup is
ever sent to a full queue.

The dispatcher is in order. A lookup whose partition has no credit stops the
stream until a credit returns. The dispatcher also counts, for each partition,
the lookups sent and not yet answered by ``lookup_done``, and the update
engine drains on these counts (section 2.4).

2.2 Verdict cache
-----------------

Four memories hold the four ways of 256 sets. A lookup reads its set in all
four ways in one cycle and hits when a valid entry holds its key with the
current generation. A hit returns the stored verdict fields with the hit bit
set. Lookups can read the cache in every cycle, so hits sustain one lookup a
cycle.

A miss passes to the probe engine, whose result later fills the cache. The fill
carries the generation read at its lookup and is dropped if the generation has
changed since. It first rereads its set. It writes nothing when an entry of the
same key and the current generation is already there. Otherwise it writes the
lowest way that is empty or holds an old generation, and with none of those the
way named by the partition's round-robin replacement counter. The fill buffer
holds one fill for each probe thread, and a thread starts its next probe only
when its last fill has been written.

The cache memories are single port. Each cycle they serve, in this order, the
scrubber while a generation bump waits, a pending fill, a lookup from the input
queue, and the scrubber otherwise. A fill takes two cycles (read, then write).

2.3 Tuple probe engine
----------------------

The tuple table holds ``TUPLE_SLOTS`` patterns and bounds in flip-flops. A rank
list orders the enabled slots in the visit order of the Interface
Specification, section 7. It is rebuilt after every tuple write, before the
partition answers with ``config_done``.

A probe of one slot masks the key by the slot's pattern and reads one bucket
from the four rule banks, which share the bucket address. The probe loop takes
two cycles per slot. The first cycle reads the bucket. The second compares the
four entries with the masked key and slot (at most one can match), merges the
match into the best so far by the winning rule of section 7 of the Interface
Specification, and decides whether to go on. The probe ends after the last
enabled slot, or early under the exit rule of the same section. With no slot
enabled a miss starts a probe that ends at once without a match. The next
slot's masked key and bucket address are computed during the read cycle and
registered with the decision, so only the continue decision follows the
compare. With no match the verdict is deny with the matched bit clear.

Two probe threads share the rule banks in alternate cycles, so the banks are
read in every cycle when both threads are busy. Each distinct missing key holds
one of eight miss contexts, which include the two being probed, and the
contexts wait for a thread in arrival order. A lookup leaves the input queue
for the cache only while a context and a waiter entry are free, so the credit
loop bounds every buffer of the partition.

A new miss is compared with the keys of the contexts whose fill has not yet
finished. A miss whose key equals one of them takes one of sixteen waiter
entries instead of a context, takes no thread, and retires with that context's
verdict with the hit bit clear. Only the first miss of a key fills the cache,
and a later lookup of the key reads the filled entry. This keeps the later
packets of a new flow, which arrive while its first packet is probed, from each
running a full probe.

2.4 Update engine
-----------------

The update engine assembles configuration packets, checks them and applies
them. It holds its own copy of the tuple table and a rule count for each slot,
because it decides the statuses that refuse a packet before it reaches the
partitions (1 to 6 and 10 to 12). The partitions decide statuses 7, 8 and 9.
For an insert or delete the engine masks the rule key by the slot's pattern
and computes the bucket, so that every partition receives the masked key on
``lookup_key`` and the bucket on ``config_bucket``.

A packet that passes these checks is applied after a drain. ``desc_ready``
stays low from the acceptance of its last beat, and the engine waits until the
dispatcher's outstanding count is zero for every partition. A partition's own
idle flag is not used, because a lookup on the spine is not yet visible to the
partition. The engine then sends the command to all eight partitions, or a
counter read to the named partition alone, and waits for ``config_done`` from
each. The replicas are identical, so every partition returns the same status.
A successful insert or delete updates the slot's rule count, and a successful
change of rules or tuples bumps the generation (section 2.5). The
acknowledgment is then written into the packet's retirement slot, and
``desc_ready`` may rise.

In a partition an insert reads its bucket and refuses a duplicate (same slot
and masked key) before it looks for a free entry. It writes the free entry in
the lowest-numbered bank. A delete writes slot 31 into the matching entry. A
tuple write rewrites the table entry and rebuilds the rank list.

Malformed and interrupted packets are ended as the Interface Specification,
section 5.5, requires. A discard flag in the engine drops the remaining
configuration beats up to and including the beat with ``last``, and lookups
among them pass to the dispatcher as usual.

2.5 Generation and scrubbing
----------------------------

The update engine holds a 4-bit generation and sends it to every partition
through the same register stages as ``lookup_valid``. Each cache entry carries
the generation at which it was filled, so a bump makes every cached verdict
stale at once.

An entry filled at generation g would read as current again after 16 bumps. A
scrubber in each partition walks the 256 sets, reads each set and writes empty
every valid way of an old generation. A sweep that begins at generation g + 1
or later, when the entry is already stale, removes it. The bump from c to c + 1
would revive entries of generation c - 15, so it waits until every partition
has completed a sweep that began at generation c - 14 or later. Each partition
reports on ``config_sweep_gen`` the generation at which its last completed
sweep began, and the engine allows the bump when (c - ``config_sweep_gen``)
modulo 16 is at most 14 for all eight.

A set takes a read and, when a way is stale, a write, so a sweep takes 256 to
512 cache cycles. While a bump waits, the scrubber takes the cache ahead of
fills and lookups. A scrub write of a way is dropped when a fill has written
that way since the scrub read it.

2.6 Retirement buffer
---------------------

The retirement buffer has 64 entries in flip-flops at the east end of the
spine. Each entry holds the kind, the tag, the payload and a done bit. Slots
are allocated at dispatch in arrival order, so a result can always be written
and never waits for space behind its own packet. Results from the eight
partitions and acknowledgments from the update engine are arbitrated round
robin onto two write ports. Each partition's result passes the spine return
register, which has a two-entry skid buffer, so a result that loses arbitration
is held and never overwritten. The dispatcher sends at most one descriptor a
cycle, so results average at most one a cycle, and the second port recovers
from bursts.

The word of the done head entry moves into the verdict output register, and
``verdict_ready`` enables that register directly. One verdict leaves in every
cycle in which ``verdict_ready`` is high. ``desc_ready`` falls while all 64
slots are allocated.

2.7 Counters
------------

Each partition holds its 8 + ``TUPLE_SLOTS`` counters of 32 bits and a 16-bit
holding register in flip-flops. Counter 7 is reserved and holds no flip-flops,
so 16 slots take 23 x 32 = 736 counter flip-flops per partition. Events are
registered in the pipeline before they increment a counter. A counter read
reaches the named partition alone, and its data returns with ``config_done``.

2.8 Reset and initialization
----------------------------

``rst_n`` enters the two-stage synchronizer ``sync_reset`` near the south pin.
Its assertion clears both stages at once, and its release passes through them
on ``clk``. The top's own registers are reset synchronously by the
synchronizer's output, and one register stage on the spine carries it to each
partition, where it acts as a synchronous reset. The registers behind
``desc_ready`` and ``verdict_valid`` clear only at the next edge, so each port
is the AND of its register and the output of a copy of ``sync_reset``
(``u_ready_reset`` and ``u_valid_reset``), which falls with ``rst_n``. Each
copy sits beside its port's pin, since the main synchronizer at the spine
centre lies over 400 um from either end, and ``rst_n`` reaches it through
repeaters along the spine. In shift ``scan_en`` bypasses the gate, because
``rst_n`` is a synchronous tester input there and the registers carry scan
data. Memory contents are never
assumed. After release every partition writes all 256 words of its eight
memories in parallel (cache words zero, rule words with slot 31) and then
raises ``config_ready``. The top keeps ``desc_ready`` low until all eight are
ready. The reset length and the sequence seen at the ports are given in the
Interface Specification, section 3.2.

3. Pipeline and latency
=======================

A cache hit passes the stages below, counted as rising edges from the one that
accepts the descriptor.

====  ===============================================  ========================
Edge  Stage                                            Place
====  ===============================================  ========================
0     input register                                   west end
1     partition select, slot allocation, lookup bus    west end of the spine
2     spine forward register                           middle of the spine
3     partition input register                         partition pin edge
4     cache ways read, set from the flow hash          cache memories
5     compare, result register                         partition pin edge
6     spine return register                            middle of the spine
7     retirement write                                 east end of the spine
8     verdict output register                          east end
====  ===============================================  ========================

A hit therefore takes 8 cycles. On a miss, the first slot's bucket address is
hashed during the cache read and registered at edge 5. Ranked slot k is read at
edge 6 + 2k and decided at edge 7 + 2k, so a probe of 16 slots is decided at
edge 7 + 2 x 15 = 37. The result register, the spine return register, the
retirement write and the output register follow at edges 38 to 41, for 41
cycles. Both paths are one cycle inside their limits in the Interface
Specification, section 10, so no stage may be added without removing another.

4. Throughput
=============

Hits of one flow sustain one descriptor a cycle. The cache is read in every
cycle, one partition takes a lookup in every cycle with its eight credits, and
the output register advances in every cycle while ``verdict_ready`` is high.

First packets that probe every slot sustain eight descriptors every
``TUPLE_SLOTS`` cycles, one every two cycles at 16 slots. Each partition reads
one bucket a cycle from its rule banks, and an all-slot probe needs
``TUPLE_SLOTS`` reads, so the two threads together finish one probe every
``TUPLE_SLOTS`` cycles and eight partitions finish eight. This is exactly the
capacity of the rule banks, with no spare cycle.

Any imbalance between partitions is therefore lost. With random new flows one
partition's queues fill while others idle, and the in-order dispatcher stops
all of them. The loss is estimated at about 10% with the eight-entry input
queues and eight miss contexts. The stated rate is measured with new flows
spread evenly over the partitions, and the loss with random flows is reported
beside it.

5. Clocks and modes
===================

5.1 Modes
---------

There is one clock, on ``clk``, and two modes, listed below.

=======  ==========  ========  =========  ===========  =============
Mode     SDC clock   Period    Frequency  ``scan_en``  ``test_mode``
=======  ==========  ========  =========  ===========  =============
func     core_clk    1.111 ns  900 MHz    0            0
shift    scan_clk    10 ns     100 MHz    1            1
=======  ==========  ========  =========  ===========  =============

Both modes use 30 ps of setup and 8 ps of hold uncertainty. Setup closes at SS
(0.63 V, 100 C) with a 5% on-chip variation derate, early and late, on cells
and nets. The memories have a typical view only, so they take a 10% derate,
and figures that rest on that view are estimates. Setup and hold are checked
at the slow and fast corners with extracted parasitics.

5.2 Clock tree
--------------

Each partition's clock pin sits at the middle of its pin edge. The top's
partitions are clocked by a trunk of fixed buffers, which runs from the south
pin up the middle channel (x = 404 to 414 um) to the centre of the spine, then
half way to each side, and then to a tap at the middle of each column of
partitions. Each tap drives the clock pins of the column's two partitions, so
the eight pins are reached through the same five buffers and nearly equal
wire.

The top's own registers hang on a root buffer at the centre of the spine,
below which the tree is built. The partitions' flip-flops are clocked at the
pin's arrival plus the partition's internal insertion delay, read from its
slow timing view (309 ps in revision a). After the tree is built, buffers are
added ahead of the earlier side until the mean arrival at the top's registers
and that at the partitions' flip-flops differ by less than 15 ps, so the
paths across the partition boundary see little skew.

Port budgets are counted from the mean clock arrival at the port registers,
that is the descriptor input and skid registers, the ``desc_ready`` register,
the verdict output register and every register that ``verdict_ready``
enables. These registers are on the same tree as the rest of the top, and
their insertion delay and spread are published with each release. The chip
clocks the parser and the action stage at that mean, so a port register that
arrives earlier or later moves its paths against the neighbour by the
difference, which only the 30 ps setup uncertainty of the budgets covers.
Every port register therefore lies within 30 ps of the mean.

5.3 Scan
--------

Full scan uses the kit's SDFH flip-flops, which a script swaps in after
floorplan. The chains are stitched by location after global placement. SDFH
has only an inverted output, so each stage of a chain inverts, and a pattern
shifted through a chain of n flip-flops leaves inverted when n is odd. Each
partition has four chains and the top four for its own flip-flops, 36 in all,
each on its own pair of north pins. The chain numbers are given in the
Interface Specification, section 2. The partition's four chains are equal
within one flip-flop. The top's four chains are split at the scan pins into a
west and an east pair, and the east pair, which holds the retirement buffer,
is longer, so the longest top chain sets the shift length. In ``test_mode``
the reset synchronizer is bypassed, so ``rst_n`` controls reset directly.

5.4 Clock gating
----------------

Registers that load under a common enable are clocked through ``clock_gate``, a
wrapper around the kit's integrated clock gate. These are the queue entries,
the miss contexts, the skid buffers, the retirement entries, the tuple table,
the rank list and the counters. Every gate takes ``scan_en`` on its test
enable, so every flip-flop shifts in scan. The gates' enable paths are timed as
clock gating checks in ``func``.

6. Memories
===========

All 64 memories are the kit's ``fakeram_256x128``, each behind the wrapper
``sram_256x128``. A partition holds four cache ways and four rule banks. The
macro is 16.72 x 84.0 um and single port, with its signal pins on one 84 um
edge in M4. Read data occupies the lower 36.6 um of that edge in R0, and write
data, address and controls lie above it. Read data is valid 218 ps after the
clock at typical, which the 10% derate turns into 240 ps at the slow corner.

7. Floorplan
============

7.1 Partition outline
---------------------

The partition outline follows from its macros and its estimated cells. Eight
macros take 8 x 16.72 x 84.0 = 11,236 um2. The routed standard cells are
estimated at about 3,550 um2, which allows 25% growth from the synthesized
area of about 2,840 um2 for scan, clock tree, repair and hold buffers at about
1,100 memory inputs. At 50% utilization the core is
(11,236 + 3,550) / 0.50 = 29,570 um2, which gave a first outline of
176 x 168 um.

The trial netlist corrected this estimate. Its partition synthesized to
24,631 cells of 3,558 um2, and placed with taps and scan flops it took about
4,150 um2, 52.7% of the first outline before the clock tree and hold buffers.
With about 4,700 um2 expected on the final database, the partition is widened
to 192 um and keeps its height. The core of 190.92 x 166.92 = 31,868 um2 then
holds (11,236 + 4,700) / 31,868 = 50%. Widening keeps the spine, the rows and
the revision b arithmetic as planned and gives the macro row room for taps.

Utilization is the area of the placed standard cells (taps included, fill and
decap excluded) plus the macros, over the core area, on the final database. It
must be 50% within 2 points in revision a and at most 56% in revision b.

7.2 Partition placement
-----------------------

The partition is drawn with its pin edge north. The eight macros form one row
along the south edge in four facing pairs, cache ways in the west half and rule
banks in the east half. Each pair faces its pins into an 8 um channel. The left
macro of a pair is placed R180 and the right one MX, which turns both pin edges
into the channel and puts the read data at the top of each macro, toward the
logic. The row takes 8 x 16.72 + 4 x 8 = 165.76 um of the 192 um width. The
remaining 26.24 um is shared by the two ends of the row and the three gaps
between pairs, where pinless macro backs face each other.

The logic band above the macros is 168 - 84 = 84 um tall. The input queue,
cache pipeline and fill logic sit over the cache half, the probe engine over
the rule half, and the update logic and counters between them. Every partition
pin lies on the north edge, the edge that faces the spine. Lookup and result
pins sit over the cache half, configuration pins over the rule half, and clock
and reset at the middle. The 241 pins take the 192 um edge at an average pitch
of 0.80 um.

7.3 Top outline
---------------

The top's width is four partitions and five channels. Each partition must
sit on the top's M5 track grid (48 nm pitch), because its pins lie on its
own M5 tracks and the router finds no access point on a pin 16 nm off the
grid. 202 um is no whole number of pitches, so the column step is
201.984 um and every channel is 9.984 um, 4 x 192 + 5 x 9.984 = 817.92 um.
Its height is two partition rows, the 40 um spine and two 10 um channels to
the die edge, 2 x 168 + 40 + 2 x 10 = 396 um. The aspect ratio is
817.92 / 396 = 2.07.

7.4 Top placement
-----------------

Partitions 0 to 3 form the south row, west to east, with their pin edge north
(R0). Partitions 4 to 7 form the north row mirrored (MX), with their pin edge
south. Partition p of the south row spans x = 9.984 + 201.984p to
201.984 + 201.984p um, and the north row repeats these columns. Every channel
between partitions and to the west and east die edges is 9.984 um wide.

The spine lies between the rows and runs the full width. It carries the lookup
and configuration buses east, and the result buses and slot allocation toward
the retirement buffer. The dispatcher and update engine sit at its west end,
the retirement buffer at its east end, and the forward and return registers
near its middle. About 650 nets run along the spine, against about 1,450
tracks of M4 and M6 in its 40 um height. The top's own cells, at about
16,000 x 0.148 = 2,370 um2 routed, fill about 7% of the spine's 32,720 um2.

West and east pins lie between y = 180 and 210 um, inside the spine of both
revisions. The 132 west pins take those 30 um at an average pitch of 0.23 um.
Clock and reset pins sit at the middle of the south edge, below the middle
channel. The 74 scan and test pins lie on the north edge: the 72 chain pins
in port order at x = 404.16 to 472.32 um, ``scan_en`` at 610.94 um and
``test_mode`` at 812.93 um.

7.5 Revision b
--------------

Revision b cedes a strip along the north edge of 3% of 396 um, 11.9 um. Each
partition row gives up half of it, 5.94 um or exactly 22 cell rows, so the
partition becomes 192 x 162.06 um and its logic band 78.06 um. With unchanged
cells and macros its utilization is (11,236 + 4,700) / 30,734 = 52%, within
the 56% allowed. The top becomes 817.92 x 384.12 um. The coordinates below are from the lower left corner, which
both revisions share.

========================  ==================  ==================
Feature                   Revision a          Revision b
========================  ==================  ==================
top outline               817.92 x 396 um     817.92 x 384.12 um
partition outline         192 x 168 um        192 x 162.06 um
south row                 y = 10 to 178 um    y = 10 to 172.06 um
spine                     y = 178 to 218 um   y = 172.06 to 212.06 um
north row                 y = 218 to 386 um   y = 212.06 to 374.12 um
west and east pins        y = 180 to 210 um   y = 180 to 210 um
========================  ==================  ==================

The spine moves down by 5.94 um and still contains the west and east pins,
which do not move. The south pins do not move. The north pins move with the
north edge.

8. Power
========

The partition has M1 and M2 rails and M5 and M6 straps, and its supply pins are
on M6. The memories' M4 supply pins join M5 in a macro grid. The top routes
signals to M7 and has M8 and M9 straps. M8 runs parallel to the partitions' M6
pins, so vertical M7 straps over each partition join them, placed from the
pins of each row and revision by query. The spine's rows join M8 in the same
way. The top is fed from supply bumps of each rail on a 40 um grid, modelled as
source points on the M9 straps under each 16 um bump pad.

Each memory is counted at 5 mW above its Liberty power, which overstates it by
the Liberty's own share. A memory draws about 2.4 mW by its Liberty at 900 MHz,
so it is counted at about 7.4 mW. A partition's eight memories then take about
59 mW, which is 1.8 W/mm2 over the partition and 3.7 W/mm2 over its 192 x 84 um
macro row. Drop is first analysed on the placed trial at both levels, because
of that density.

The static drop limit of 3% per rail is shared as 0.75% inside the partition
and 2.25% at the top, 5.25 mV and 15.75 mV at the typical supply of 0.7 V. The
top takes the larger share because its grid carries the current of all 64
memories and eight partitions from the bumps across the whole die, while a
partition's grid spreads only its own current from its M6 pins.

At the top each partition is a hardened block, counted with the power of the
partition's own sign-off run, memories included at their 5 mW addition. The
partitions' current therefore enters the top's analysis, and the top's reported
power must include all eight partitions. The partition's run takes its
activity from ``u_partition_0`` in the workload run, so the workload keeps
partition 0 as busy as the others.

9. Timing budgets
=================

The period of 1,111 ps less 30 ps of setup uncertainty leaves 1,081 ps for
each register-to-register path. The estimates below are at SS with the 5%
derate, and the memory read is the derated 240 ps. The paths inside a level are
budgeted as follows.

=====================================  ====================================  =====  =================
Path                                   Parts (ps)                            Total  Left (ps)
=====================================  ====================================  =====  =================
probe loop, bucket read to next        read 240, compare of 119 bits 250,    790    291
address and continue                   priority and exit 200, wire and
                                       setup 100
cache read to result register          read 240, compare 250, way select     640    441 for 80 um to
                                       150                                          the pin edge and
                                                                                    setup
lookup bus, west end to spine middle   about 370 um of wire                  1,081  one cycle of wire
spine middle to retirement buffer      about 370 um of wire                  1,081  one cycle of wire
=====================================  ====================================  =====  =================

Every partition port is registered inside the partition, and the top registers
the same signals in its spine. The partition's port budgets follow from the
spine stages. The spine forward register sits at the middle of the spine and
drives about 370 um to the farthest partition pin, so its clock-to-output and
that wire take 600 ps outside the partition. The partition keeps
1,081 - 600 = 481 ps from its pin to its input register. Outputs are budgeted
alike, with 481 ps from the partition's output register to its pin and 600 ps
from the pin to the spine return register. The top's own port budgets leave
the remainder of the cycle inside. The paths across a boundary are split as
follows.

===========================================  ============  ===========
Path                                         Outside (ps)  Inside (ps)
===========================================  ============  ===========
spine forward register to partition input    600           481
partition output to spine return register    600           481
descriptor inputs to the input register      500           581
``desc_ready`` register to pin               500           581
verdict outputs, register to pin             560           521
``verdict_ready`` to output register enable  560           521
===========================================  ============  ===========

Every port budget is counted from the mean clock arrival at the port registers
(section 5.2). ``verdict_ready`` leaves 521 ps inside, enough to enable the
verdict output register directly. A registered copy would hold each verdict
for two cycles. The reset gates of ``desc_ready`` and ``verdict_valid``
(section 2.8) put the second stage of each port's synchronizer copy among the
registers of that port, with the same inside budget, and ``rst_n`` reaches
the copies' clears within the one cycle that bounds it.

10. Sizes
=========

The estimates and the cell ceilings, each twice its estimate, are as follows.

======================  ===============  ============  =========  ============
Level                   Estimated cells  Cell ceiling  Instances  Placed cells
======================  ===============  ============  =========  ============
``acl_partition``       24,000           48,000        8          192,000
``titania_acl`` own     16,000           32,000        1          16,000
block                                                             208,000
======================  ===============  ============  =========  ============

SLVT cells are at most 32% of each level's cells. ``TUPLE_SLOTS`` is 16 as
planned, and 12 to 24 are accepted. The tuple table, the rank list, the
per-slot counters and the update engine's copy of the tuple table and rule
counts grow with it, by about 60 flip-flops per slot in each partition. After
the first synthesis ``TUPLE_SLOTS`` is set within that range to come nearest to
the estimates.

No synthesis has been run yet, so the figures below are not yet known.

===============================  ================  ======================================
Figure                           Planned           Measured
===============================  ================  ======================================
partition cells                  24,000            to be measured at the first synthesis
partition cell area              about 2,840 um2   to be measured at the first synthesis
top's own cells                  16,000            to be measured at the first synthesis
``TUPLE_SLOTS``                  16                to be set after the first synthesis
===============================  ================  ======================================

11. Verification
================

A reference model gives the verdict and acknowledgment stream for any
descriptor stream, from this specification and the Interface Specification.
Two Murphi models, run by ``make model`` outside CI, check ownership, data,
order and deadlock at the smallest sizes at which requests collide. The
protocol model (``model/murphi/protocol.m``) covers the drain, the broadcast,
the generation and retirement, and any message that a state does not expect
is an error. The pipeline model (``model/murphi/pipeline.m``) follows the
partition cycle by cycle with all its tables, and covers the cache, fills, the
scrubber under the bump rule of section 2.5, the probe threads and the merge of
misses, with only the stalls and bypasses stated here. Each counterexample
becomes a testbench case. The models have not been run yet, and the sizes
checked, what each model leaves out and the decisions they forced will be
added to this section when they are.

The self-checking testbench is written from this specification and the
Interface Specification, independently of the RTL. It tests the partition
where it stands, as ``dut.u_partition_0``. Its monitor holds ``desc_ready``
and ``verdict_valid`` low at every edge with ``rst_n`` low. Its runs are named
by their plusargs, as follows.

=================  ============================================================
Run                Checks
=================  ============================================================
test=workload      sustained hits and all-slot probes, latency, and the
                   activity for power
test=config        every operation and status, tuple-write refusals, ties,
                   duplicate insert, interrupted packet
test=drain         a change one cycle behind a miss to the farthest partition,
                   and exact counter reads
test=generation    20 rule changes under a saturating hit flow
test=merge         a burst of one new flow
test=backpressure  full queues, all partitions returning at once,
                   ``verdict_ready`` toggled, and the round-robin order of
                   a probe and a hit that reach the return ports together
test=reset         reset in mid-traffic at the minimum length, from a random
                   state, and a descriptor in the first cycle after release.
                   ``rst_n`` falling between edges while a descriptor is
                   offered and a verdict waits, with the clock running,
                   stopped, and in test mode. No verdict may follow the
                   offered descriptor
test=random        random traffic and configuration against the expected
                   stream
=================  ============================================================

The workload run prints the figures below, whose bounds are the latency limits
and rates of the Interface Specification, section 10.

==================================  ==========================================
Figure                              Meaning
==================================  ==========================================
bench_hit_cycles_per_kilo           cycles to accept 1,000 hits of one flow
bench_probe_cycles_per_kilo         cycles to accept 1,000 all-slot first
                                    packets spread evenly over the partitions
bench_tuple_slots                   ``TUPLE_SLOTS`` of the design
bench_hit_latency_cycles            hit latency without contention
bench_probe16_latency_cycles        latency of a 16-slot miss without
                                    contention
==================================  ==========================================

The all-slot rate is judged as ``probe_throughput_ratio``, which is
``bench_probe_cycles_per_kilo`` x 8 / (1,000 x ``bench_tuple_slots``) and must
be at most 1.0. The workload also reports the all-slot rate with random flows.

Sign-off uses the installed ``signoff`` command, configured for each level and
revision. The project's own scripts cover the rest: a scan shift simulation
through every chain, a four-state simulation in which no control output is
unknown after reset, flat timing across both levels, utilization, channel
widths, SLVT share, pin sides, macro orientation and clock skew.

12. Design status
=================

The RTL is frozen. Its last changes were the partition select over the whole
flow hash (design review record, DR-16), the AND of the partitions' scan
data with ``scan_en`` at the top, and the probe threads' stored rank and
bucket. A later change is reviewed in the design review record and, once
layouts exist, made as an ECO on the frozen database. The reset gates of
``desc_ready`` and ``verdict_valid`` (section 2.8, DR-17) are such an ECO. The
frozen RTL builds the top's routed database, and a patch in ``eco/reset_ports``
changes a copy of the RTL and testbench, whose synthesis and sign-off judge
the top after the ECO.

The outlines below are those of revision a at the freeze.

==========  ===============  ===================  =================
Level       Die (um)         Core (um)            Core area (um2)
==========  ===============  ===================  =================
partition   192 x 168        0.54 to 191.46 x     31,868
                             0.54 to 167.46
top         817.92 x 396     1.08 to 816.84 x     321,279
                             1.08 to 394.92
==========  ===============  ===================  =================
