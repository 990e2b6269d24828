=====================================
Titania-ACL Interface Specification
=====================================

1. Overview
===========

Titania-ACL classifies every lookup descriptor of one 400GbE port against a
tuple-space rule set and returns a 32-bit verdict. Configuration travels in
band, on the same descriptor stream, and every verdict reflects exactly the
configuration ahead of its packet. Verdicts and acknowledgments leave in the
order in which their descriptors were accepted.

The block has two levels. The top level ``titania_acl`` holds the dispatcher,
the update engine, the retirement buffer and the spine. The partition
``acl_partition`` is hardened once and placed eight times, as
``u_partition_0`` to ``u_partition_7``. Each partition holds a replica of the
rule set and a verdict cache for the flows that hash to it.

The package ``acl_pkg`` holds every constant named here. ``TUPLE_SLOTS`` is
16.

2. Top-level ports
==================

All ports are synchronous to ``clk`` except ``rst_n``, whose assertion is
asynchronous. The stream ports follow the valid and ready rule: a transfer
takes place on a rising edge of ``clk`` at which both valid and ready are
high. A valid, once raised, is held with its data until the transfer.

The following table lists the ports of ``titania_acl``.

=================  ====  =======  =============================================
Port               Dir   Width    Function
=================  ====  =======  =============================================
clk                in    1        core clock, 900 MHz (scan clock in shift)
rst_n              in    1        reset, active low, asynchronous assertion
desc_valid         in    1        descriptor valid
desc_ready         out   1        descriptor accepted when high with valid
desc_data          in    130      descriptor (section 4)
verdict_valid      out   1        verdict valid
verdict_ready      in    1        verdict accepted when high with valid
verdict_data       out   32       verdict or acknowledgment (section 6)
scan_en            in    1        scan shift enable, 0 in functional mode
test_mode          in    1        test mode, 0 in functional mode
scan_in            in    36       scan chain inputs
scan_out           out   36       scan chain outputs
=================  ====  =======  =============================================

Scan chains 0 to 3 belong to the top's own flip-flops. Chains 4 + 4p to
7 + 4p belong to partition p. In the RTL the top's own scan outputs are
driven low. The chains are stitched in the layout. The partitions' chains
pass the top's pins through an AND with ``scan_en``, so ``scan_out[35:4]``
is low and the partitions see low scan inputs whenever ``scan_en`` is low.

3. Clock and reset
==================

3.1 Clock
---------

``clk`` is the only clock. It runs at 900 MHz (1.111 ns) in functional mode
and at 100 MHz in scan shift mode.

3.2 Reset
---------

``rst_n`` resets the whole block. Its assertion acts at once on the two-stage
reset synchronizer, whose release is synchronous to ``clk``. One more register
stage carries the synchronized reset to each partition, whose reset is
synchronous. When ``test_mode`` is high the synchronizer is bypassed and
``rst_n`` drives the synchronized reset directly.

``rst_n`` must stay low for at least 4 cycles of a running ``clk``. This
covers the synchronizer, the partition reset stage and one edge of
synchronous reset in every partition.

A reset clears all state: the retirement buffer, the queues, every lookup or
configuration packet in flight, the generation, the tuple table, the rule
counts and every counter. Memory contents are never assumed. After release,
every partition writes all 256 words of each of its eight memories empty,
which takes 256 cycles plus a few cycles of pipeline. While a partition
initializes, ``desc_ready`` is low. ``desc_ready`` rises only when every
partition has finished.

During reset and initialization ``desc_ready`` and ``verdict_valid`` are low.
Each is gated by a reset synchronizer of its own, so both fall as soon as
``rst_n`` falls, whether or not ``clk`` runs, and no descriptor or verdict
changes hands at any rising edge of ``clk`` at which ``rst_n`` is low. A descriptor offered
in the first cycle after ``rst_n`` rises is held by the sender and accepted
once ``desc_ready`` rises. Verdicts of descriptors accepted before a reset are
lost. During scan shift the two ports show their registers' scan data.

After reset no tuple slot is enabled and no rule exists, so every lookup
receives a deny verdict with the matched bit clear.

4. Descriptor format
====================

A descriptor is one beat of ``desc_data``.

==========  ======  ===============================================
Bits        Name    Function
==========  ======  ===============================================
129         last    last beat of a configuration packet
128         type    0 lookup, 1 configuration beat
127:114     tag     packet tag, returned in the verdict
113:0       key     lookup key, or configuration body
==========  ======  ===============================================

A lookup is always one beat, and its ``last`` bit is ignored.

The 114-bit key is laid out as follows.

========  =================  ===================
Bits      Field              Width
========  =================  ===================
113:82    source IPv4        32
81:50     destination IPv4   32
49:34     source port        16
33:18     destination port   16
17:10     protocol           8
9:0       virtual interface  10
========  =================  ===================

5. Configuration packets
========================

5.1 Packet layout
-----------------

A configuration packet is a run of consecutive configuration beats closed by
the first beat with ``last`` set. The tag of its first beat is returned in its
acknowledgment. The body of the first beat holds the operation code in bits
113:110 and the operation's fields. The body of a second beat holds a rule
key. Bits not named below are ignored.

The following table lists the operations.

======  ==============  =====  ==================================================
Code    Operation       Beats  First-beat fields
======  ==============  =====  ==================================================
1       rule insert     2      slot 109:105, priority 104:99, class 98:97,
                               allow 96
2       rule delete     2      slot 109:105
3       tuple write     1      slot 109:105, enable 104, source prefix 103:98,
                               destination prefix 97:92, source port exact 91,
                               destination port exact 90, protocol exact 89,
                               virtual interface exact 88, bound 87:82
4       counter read    1      partition 109:107, counter 106:102, half 101
======  ==============  =====  ==================================================

5.2 Tuple slots
---------------

A tuple slot holds a pattern and a bound. The pattern masks the key: the
upper ``source prefix`` bits of the source address and the upper
``destination prefix`` bits of the destination address are kept (a length of
0 keeps none, 32 keeps all), and each of the ports, the protocol and the
virtual interface is kept when its exact bit is set and cleared otherwise.
The bound is the highest priority that a rule of the slot may have. A slot
takes part in lookups only while it is enabled.

5.3 Rules
---------

A rule belongs to one slot. Its key is masked by the slot's pattern when it is
inserted, and it holds a 6-bit priority (63 is highest), a 2-bit class and an
allow bit. Rules are stored in 256 buckets of four entries. The bucket of a
rule is given by its masked key and slot (section 8).

5.4 Checks and outcomes
-----------------------

Form errors (statuses 1 to 3) take precedence. The other checks are made in
the order below only on a packet of the right form, and a packet with an error
changes nothing.

* Length and form. A packet with an unknown operation code gives status 1. A
  packet whose beat count differs from its operation's gives status 2. A
  packet into which a lookup arrives before its last beat gives status 3.
* Slot. A slot number of ``TUPLE_SLOTS`` or more gives status 4.
* Insert and delete. A slot that is not enabled gives status 5. An insert
  whose priority exceeds the slot's bound gives status 6. An insert whose
  masked key is already held by a rule of the same slot gives status 8. An
  insert into a bucket with four rules gives status 7. A delete with no rule of
  that slot and masked key gives status 9.
* Tuple write. A prefix length above 32 gives status 11. A write to a slot
  that holds rules is refused with status 10 unless it keeps the slot enabled,
  keeps its pattern, and does not lower its bound.
* Counter read. A counter number that does not exist gives status 12.

A successful insert, delete or tuple write changes the rule set and makes
every cached verdict stale. A counter read changes nothing but the counter
holding register (section 9). The status codes are listed below.

======  =================================================
Status  Meaning
======  =================================================
0       done
1       unknown operation
2       wrong beat count
3       interrupted by a lookup
4       slot number out of range
5       slot not enabled
6       priority above the slot's bound
7       bucket full
8       duplicate rule
9       rule not found
10      slot holds rules
11      prefix length above 32
12      counter number out of range
======  =================================================

5.5 Malformed and interrupted packets
-------------------------------------

An unknown operation gives status 1 at the first beat. A one-beat operation
without ``last``, or a two-beat operation with ``last``, has the wrong beat
count at its first beat and gives status 2 there. A lookup after such a beat
leaves the status at 2. A two-beat operation whose second beat lacks ``last``
gives status 2 at that beat. Each of these errors ends the packet, and the
remaining beats up to and including the beat with ``last`` are discarded and
give no acknowledgment.

A lookup that arrives between the beats of a packet ends that packet with
status 3. The lookup is then processed normally and gets its own verdict,
after the packet's acknowledgment. The remaining configuration beats of the
interrupted packet, up to and including the one with ``last``, are discarded.
Further lookups among them are processed normally.

Every packet, well formed or not, gives exactly one acknowledgment, which
takes the place in the verdict order of its first beat.

5.6 Ordering
------------

A well-formed packet that passes the checks of the top level waits until
every lookup accepted before it has completed in its partition (result
produced and cache fill done). It is then applied to all eight partitions.
``desc_ready`` stays low from the acceptance of the packet's last beat until
the change is applied, so no descriptor behind the packet is seen before the
change. The lookup immediately after a change therefore sees the new
configuration, and every lookup before it the old one. Counter reads wait in
the same way, so they count exactly the lookups ahead of them.

6. Verdict format
=================

Each verdict word holds a kind, the tag of its descriptor and a 16-bit
payload.

==========  =========  ===========================================
Bits        Name       Function
==========  =========  ===========================================
31:30       kind       0 verdict, 1 acknowledgment, 2 counter data
29:16       tag        tag of the descriptor or first beat
15:0        payload    as below
==========  =========  ===========================================

The payload of a lookup verdict (kind 0) is as follows.

======  =========  =====================================================
Bits    Name       Function
======  =========  =====================================================
15      allow      1 allow, 0 deny
14      hit        1 if the verdict came from the verdict cache
13      matched    1 if a rule matched
12:11   class      class of the matching rule, 0 if none
10:6    slot       tuple slot of the matching rule, 0 if none
5:0     reserved   0
======  =========  =====================================================

An acknowledgment (kind 1) holds the status in payload bits 7:0 and zero in
bits 15:8. A successful counter read returns kind 2 with the 16 bits of
counter data. A failed counter read returns kind 1 with its status.

7. Classification
=================

For a lookup with key K, every enabled slot s masks K by its pattern. A rule
matches when its slot is s and its stored key equals the masked K. Among all
matching rules the one with the highest priority wins, and among equal
priorities the one in the lowest slot wins. Because a rule's masked key is
unique within its slot, each slot has at most one matching rule.

The verdict takes allow, class and slot from the winning rule and sets
matched. With no matching rule the verdict is deny, with matched, class and
slot zero.

The probe engine visits enabled slots by descending bound, equal bounds in
ascending slot number, and stops early once the best priority found is
strictly greater than the bound of the next slot in that order. Since a rule's
priority never exceeds its slot's bound, the early exit never changes the
result. A tuple write that raises a bound can change the order of the visit
but never a verdict.

The hit bit depends on timing. A lookup can hit only when a lookup of the same
key completed after the last successful configuration change and before this
lookup reads the cache, and its entry has not been replaced since. A lookup
hits when it is accepted after the verdict of an earlier lookup of its key has
been transferred, with no successful change between them and at most four
distinct keys of its partition and cache set looked up since the last change.
Every other field of a verdict is the same whether it hits or not.

8. Hash functions
=================

The key K is split into eight 16-bit chunks: c(i) = K[16i+15:16i] for i = 0
to 6, and c(7) = {14'b0, K[113:112]}. rotl(x, n) rotates a 16-bit value left
by n bits.

The flow hash is h = c(0) ^ rotl(c(1), 1) ^ ... ^ rotl(c(7), 7). The cache
set is h[10:3]. The partition folds every bit of h into three:

    p = h[2:0] ^ h[5:3] ^ h[8:6] ^ h[11:9] ^ h[14:12] ^ {2'b00, h[15]}

Each key bit therefore reaches the partition number, and flows that differ
in one field alone (the source port, for example) spread evenly over the
eight partitions. The partition number and the cache set are independent, so
the flows of one partition also spread evenly over its cache sets.

The rule bucket of a masked key M in slot s is computed from the chunks of M
as g = rotl(c(0), 1) ^ rotl(c(1), 3) ^ ... ^ rotl(c(7), 15), that is
rotl(c(i), 2i+1). The bucket is g[7:0] ^ g[15:8] ^ {s[4:0], 3'b000}.

9. Counters
===========

Each partition keeps 32-bit counters that wrap. A counter read names a
partition, a counter and a half. Reading the low half (half 0) returns bits
15:0 and copies bits 31:16 into the partition's holding register. Reading the
high half returns the holding register. The holding register is cleared by
reset.

=========  ===============================================================
Counter    Counts
=========  ===============================================================
0          lookups that reached the partition
1          lookups that hit in the cache
2          lookups that missed in the cache, merged misses included
3          cache entries written by fills
4          probes started
5          probes that ended before their last enabled slot
6          probes that found no matching rule
7          reserved, always 0 (its low read clears the holding register, and
           its high half returns the holding register as for every counter)
8 + s      probes whose winning rule is in slot s, s < TUPLE_SLOTS
=========  ===============================================================

A counter number of 8 + ``TUPLE_SLOTS`` or more gives status 12.

10. Throughput and latency
==========================

Latency counts the rising edges of ``clk`` from the one that accepts a
descriptor to the one after which its verdict is presented on
``verdict_data``, with no other traffic and ``verdict_ready`` high.

==================================  =============  =========
Case                                Latency        Limit
==================================  =============  =========
cache hit                           8 cycles       9 cycles
miss that probes m slots            9 + 2m cycles
miss that probes 16 slots           41 cycles      42 cycles
==================================  =============  =========

With ``verdict_ready`` held high, hits of one flow are accepted one per cycle,
and first packets that probe every slot, spread evenly over the partitions,
are accepted at eight every ``TUPLE_SLOTS`` cycles.

The retirement buffer has 64 entries. Every lookup and every configuration
packet takes one entry at its first beat, and ``desc_ready`` falls while all
64 are taken. An entry is freed when its word is transferred at the port, so at
most 64 lookups and packets are outstanding.

11. Outcomes of colliding requests
==================================

The outcomes of requests that meet on one resource are listed below.

=========================================  ====================================
Case                                       Outcome
=========================================  ====================================
configuration against lookups in flight    the packet waits until every earlier
                                           lookup has completed; later
                                           descriptors wait for the packet
two misses of one flow                     the later miss waits for the first
                                           one's probe and retires with its
                                           verdict, hit bit clear; its probe
                                           counter does not move
lookup against a fill of the same set      order free: the lookup hits or
                                           misses, and its verdict is the same
                                           apart from the hit bit
fill against an equal entry                a fill whose key is already cached
                                           in the current generation writes
                                           nothing and is not counted
fill against a configuration change        a fill whose generation is no longer
                                           current is dropped
fill against the scrubber on one set       the scrub write of a way is dropped
                                           when a fill has written that way
                                           since the scrub read it
counter read against traffic               the read waits for every earlier
                                           lookup, so it counts exactly those
generation bump against the scrubber       a bump from generation c waits until
                                           every partition has finished a sweep
                                           that began at generation c - 14 or
                                           later (modulo 16)
two results for one write port             round robin among partitions and the
                                           update engine; order of the verdict
                                           stream is unaffected
=========================================  ====================================

12. Partition ports
===================

Every partition port is registered inside the partition, on inputs and
outputs. The top registers the same signals in its spine. The partition's
``rst_n`` is synchronous. The following table lists the ports of
``acl_partition``.

====================  ====  =====  ==================================================
Port                  Dir   Width  Function
====================  ====  =====  ==================================================
clk                   in    1      core clock
rst_n                 in    1      synchronous reset, active low
lookup_valid          in    1      lookup request for this partition
lookup_key            in    114    lookup key, or masked rule key with config_valid
lookup_slot           in    6      retirement slot of the lookup
lookup_credit         out   1      pulse: one input queue entry freed
lookup_done           out   1      pulse: one lookup completed (result and fill)
result_valid          out   1      one result in each cycle it is high
result_ready          in    1      results may be sent (stop when low)
result_slot           out   6      retirement slot of the result
result_payload        out   16     verdict payload (section 6)
config_valid          in    1      pulse: apply one configuration command
config_op             in    2      0 insert, 1 delete, 2 tuple write, 3 counter read
config_slot           in    5      tuple slot
config_bucket         in    8      rule bucket (insert, delete)
config_rule           in    9      priority 8:3, class 2:1, allow 0 (insert)
config_tuple          in    23     enable 22, source prefix 21:16, destination
                                   prefix 15:10, exact bits 9:6 (source port,
                                   destination port, protocol, virtual
                                   interface), bound 5:0
config_counter        in    6      counter 5:1, half 0
config_generation     in    4      current generation
config_done           out   1      pulse: command applied
config_status         out   2      with config_done: 0 done, 1 bucket full,
                                   2 duplicate rule, 3 rule not found
config_read_data      out   16     with config_done: counter data
config_sweep_gen      out   4      generation at which the last completed sweep began
config_ready          out   1      memory initialization finished
scan_en               in    1      scan shift enable
test_mode             in    1      test mode
scan_in               in    4      scan chain inputs
scan_out              out   4      scan chain outputs (driven low in the RTL)
====================  ====  =====  ==================================================

Results use a stop signal rather than a handshake, because both sides
register it. Every cycle in which ``result_valid`` is high carries one result,
which the receiver must take. The partition registers ``result_ready`` at its
pin and sends a result only in a cycle that follows a cycle in which that
register was high. A receiver that lowers ``result_ready`` must therefore take
up to two more results from the partition, and one more for each register
stage of its own between the pin and its buffer.

A lookup is sent only when the dispatcher holds a credit for the partition. It
holds eight after reset, spends one per lookup, and regains one for each
``lookup_credit`` pulse. The dispatcher counts, per partition, the lookups sent
and not yet answered by ``lookup_done``.

``config_valid`` is sent only when every partition's count is zero, so no
lookup is in a partition or on the spine. Insert, delete and tuple write go
to all eight partitions. A counter read goes to the addressed partition only,
so that no other partition's holding register changes. A partition answers
each command with one ``config_done`` pulse. The generation changes only while no lookup is
in flight, and reaches the partition through the same number of register
stages as ``lookup_valid``.

13. Memories
============

Each partition has eight 256x128 single-port memories behind the wrapper
``sram_256x128``: four cache ways indexed by cache set, and four rule banks
indexed by bucket. A read returns data at the next rising edge.

The cache entry is laid out as follows.

=========  ==========
Bits       Field
=========  ==========
127:124    generation
123:119    slot
118        matched
117:116    class
115        allow
114        valid
113:0      key
=========  ==========

The rule entry is laid out as follows. Slot 31 marks an empty entry.

=========  ==============
Bits       Field
=========  ==============
127        allow
126:125    class
124:119    priority
118:114    slot
113:0      masked key
=========  ==============

Initialization writes every cache word as zero and every rule word with
slot 31.
