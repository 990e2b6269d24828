==================================
Titania-ACL Design Review Record
==================================

1. Findings
===========

Each fault found in the block specification before design work is listed
below with its failing case, its severity, the fix or the reason for none, and
the test or run that covers it.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 32 14 6

   * - Id
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
     - Status
   * - DR-1
     - A rule insert decoded one cycle after a miss was sent to the farthest
       partition was applied while the miss was still on the spine, because
       the partitions' idle flags could not see it. The miss then filled the
       cache with the old verdict under the new generation.
     - serious
     - The dispatcher counts the lookups sent and not completed for each
       partition, completion includes the fill, and a change waits until
       every count is zero. A fill whose generation has changed is dropped.
     - test=drain, ``model/murphi/protocol.m``
     - passed in the bench at commit 63c7ef5
   * - DR-2
     - A single hit flow kept the cache busy and starved the scrubber, so 16
       bumps passed with no sweep over a cached set. The 4-bit generation
       wrapped, and a deleted rule's allow was served again.
     - serious
     - The bump from c to c + 1 waits until every partition has completed a
       sweep that began at c - 14 or later, and the scrubbers take the cache
       ahead of lookups while a bump waits.
     - test=generation, ``model/murphi/pipeline.m`` with a 2-bit generation
       and a starved scrubber
     - passed in the bench at commit 63c7ef5
   * - DR-3
     - A four-entry queue behind a registered ready lost the lookups already
       on the spine when it filled. Four credits over a six-cycle loop gave
       one partition 0.67 lookups a cycle, below the hit rate of one flow.
     - serious
     - Eight-entry input queues and eight credits per partition, returned
       through the spine.
     - test=workload (one flow in one partition), test=backpressure
       (no lookup reaches a full queue)
     - passed in the bench at commit 63c7ef5
   * - DR-4
     - Lowering a populated slot's bound let the early exit skip a better
       deny rule, and widening its pattern made stored rules match more keys.
     - serious
     - A tuple write to a slot that holds rules is refused with status 10
       unless it keeps the slot enabled, keeps its pattern and does not lower
       its bound.
     - test=config
     - passed in the bench at commit 63c7ef5
   * - DR-5
     - At about 7.4 mW per memory the memory rows draw about 4 W/mm2, and the
       top could not meet a 2% share of the drop. Its M8 straps ran parallel
       to the partitions' M6 pins and joined them only where they happened to
       overlap.
     - serious
     - The drop is shared as 0.75% in the partition and 2.25% at the top.
       Bumps of each rail are modelled on a 40 um grid, and vertical M7
       straps over each partition join M8 to the M6 pins.
     - IR analysis of the placed trial at both levels, then the sign-off
       ``ir`` check at both levels
     - met in revision a: sign-off ``ir`` passes in the partition (part-r4:
       VDD 0.21%, VSS 0.19%) and at the top (top-r16: VDD 1.76%, VSS
       2.18%), release run of revision a. Release runs at 016d78f: part-r7
       0.21% and 0.19%, top-r19 1.757% and 2.178%; revision b part-b7
       0.16% and 0.19%, top-b4 1.891% and 2.248%, 0.002 points inside the
       2.25% share. Second release runs at 11abe3d: top-r20 (signed off)
       1.757% and 2.178%, part-r8 and part-b8 as part-r7 and part-b7
   * - DR-6
     - The later packets of a new flow, arriving while its first packet was
       probed, each missed and ran a full probe. About 540 cycles of probe
       work stalled the in-order dispatcher for every partition.
     - moderate
     - A miss whose key equals that of a miss still being probed or filled
       waits for it and retires with its verdict, without a probe of its own.
     - test=merge, ``model/murphi/pipeline.m``
     - passed in the bench at commit 63c7ef5
   * - DR-7
     - An output register advanced by a registered ``verdict_ready`` either
       held each verdict two cycles or lost one when ready fell.
     - moderate
     - ``verdict_ready`` enables the output register directly, within the
       521 ps left inside its budget. Other registered ready hops have
       two-entry skid buffers.
     - test=backpressure
     - passed in the bench at commit 63c7ef5
   * - DR-8
     - Eight all-slot probes every ``TUPLE_SLOTS`` cycles is exactly the rule
       banks' capacity, so random new flows, which load the partitions
       unevenly, lose part of the rate.
     - moderate
     - No design change beyond the deeper queues of DR-3, since the stated
       rate is the capacity itself. The rate is measured with new flows
       spread evenly, and the loss with random flows is reported.
     - test=workload (``probe_throughput_ratio`` and the random-flow rate)
     - met: 1.000 (2,000 cycles for 1,000 all-slot probes) and 2,378 cycles
       for random flows (part-r4 sign-off bench, release run of revision a)
   * - DR-9
     - The first partition outline held the synthesized cells at 50%, and
       growth to routing with hold buffers at the memory inputs would have
       raised it to 52 to 54%, outside the band.
     - moderate
     - The outline allows 25% growth and is corrected from the trial
       netlist, which placed at 52.7% in 176 x 168 um. The partition is now
       192 x 168 um and the top 817.92 x 396 um.
     - utilization check on the routed partition of both revisions
     - met in revision a: 50.75% on the routed partition of the release
       run (part-r4, and part-r5 in the second). Met in revision b: 52.59%
       on the routed partition (part-b3), below the 56% that revision b
       allows. Release runs at 016d78f: 50.75% (part-r7) and 52.66%
       (part-b7)
   * - DR-10
     - With more than two partitions returning in one cycle onto two write
       ports, a ready registered through the spine arrived a cycle late and a
       result already on its way was overwritten.
     - moderate
     - Each partition has a four-entry return lane, sized for the two-cycle
       loop of the registered stop signal, and the write ports are split
       into two round-robin groups.
     - test=backpressure
     - passed in the bench at commit 63c7ef5
   * - DR-11
     - Rules of equal priority in different slots had no defined winner.
       Because the probe also stopped at an equal bound, raising a bound
       could change the visit order and flip a verdict.
     - serious
     - Ties go to the lower slot, and the probe exits early only when the
       best priority is strictly greater than the next slot's bound
       (Interface Specification, section 7).
     - test=config
     - passed in the bench at commit 63c7ef5
   * - DR-12
     - Inserting the same slot and masked key twice left undefined which
       copy a delete removed and what the slot's rule count was.
     - moderate
     - Such an insert is refused with status 8 (duplicate rule).
     - test=config
     - passed in the bench at commit 63c7ef5
   * - DR-13
     - After a lookup interrupted a configuration packet, the packet's
       remaining beats could be decoded as a new command and change the rule
       set.
     - serious
     - The remaining beats are discarded up to and including ``last``. One
       acknowledgment with status 3 takes the first beat's place, and the
       lookup gets its normal verdict (Interface Specification, section 5.5).
     - test=config
     - passed in the bench at commit 63c7ef5
   * - DR-14
     - The top's IR analysis stated no current for the eight partitions, so
       its drop could be computed without them.
     - moderate
     - No design change. Sign-off counts each hardened partition at the top
       with the power of the partition's own run, which includes the 5 mW
       per memory, so the partitions' current enters the top's analysis.
     - first full sign-off run, whose top-level record must show a total
       power that includes all eight partitions
     - met: 525.2 mW at the top in the release run of revision a (top-r16
       sign-off), which counts the eight partitions at their own sign-off
       power (64.85 mW each, part-r4); in the release runs at 016d78f,
       526.0 mW (top-r19, partitions at 64.85 mW) and 528.0 mW (top-b4,
       partitions at 65.12 mW); 526.0 mW on top-r20 at 11abe3d, signed off
   * - DR-15
     - The verdict output budget left out the clock's arrival at the output
       register, which delays the verdict at the pin by the insertion delay.
     - moderate
     - Port budgets are counted from the mean clock arrival at the port
       registers, and that insertion delay and its spread are published with
       each release. The early branch first planned for these registers was
       dropped when the partitions moved to a trunk of their own. The top's
       registers, port registers among them, share one tree, which is
       balanced against the partitions' flip-flops (specification, section
       5.2).
     - sign-off timing of the top (port budgets and skew at the port
       registers) in the first full pass
     - met in revision a (top-r16, release run): the port registers lie
       691.5 to 733.8 ps at SS about their mean of 709.8 ps, within the
       30 ps bound, and sign-off's port skew reads 49.6 ps at SS against
       55.6 ps. The scan_out paths meet their budgets since each chain ends
       at its flop nearest its pin. The block's one setup miss (-8.8 ps) is
       inside the block, on retirement to verdict_data. Not met in the
       second release run (top-r17): after the clock pass on the global
       routes the latest port register, u_verdict_output/retire, lies at
       765.6 ps against a mean of 713.0 ps, and sign-off's port skew reads
       78.0 ps at SS. Met again in the third (top-r18), with the tree
       stage's slew repair ahead of its balancing and no clock pass on the
       global routes: port registers 698.6 to 736.7 ps about 707.1 ps,
       port skew 33.4 ps at SS. Met in both revisions in the release runs
       at 016d78f: top-r19 (a) port registers 699.3 to 730.7 ps at SS,
       sign-off's port skew 24.8 ps; top-b4 (b) 732.2 to 740.0 ps, port
       skew 47.1 ps. Second release runs at 11abe3d: top-r20 (a, signed
       off) as top-r19; top-b5 (b) 720.2 to 768.1 ps against the own
       check's 768.1 ps bound, own check passes

   * - DR-16
     - The partition select of the XOR-fold flow hash depends on only 22 of
       the 114 key bits, so flows that differ only in their source port all
       reach one partition and the in-order dispatcher stalls on it.
     - moderate
     - The partition number folds all 16 bits of the flow hash into three
       (Interface Specification, section 8), so every key bit reaches it and
       4,096 flows that differ only in their source port spread exactly
       evenly. The cache set stays h[10:3] and is independent of the
       partition, so the partition's RTL is unchanged. A CRC-16 hash was
       also considered. It spreads as well, but deepens the cache-set logic
       in every partition.
     - model test of the spread (4,096 source ports, 512 flows in each
       partition); the bench's self-check of ``partition_of``
     - fixed; passed in the bench and model
   * - DR-17
     - A reset asserted between two edges, with ``desc_valid`` and
       ``verdict_ready`` high and a verdict waiting, leaves ``desc_ready`` and
       ``verdict_valid`` high at the first edge with ``rst_n`` low, because
       their registers clear only at that edge. A descriptor and a verdict
       change hands there, and the descriptor is then lost. With ``clk``
       stopped the first edge after it starts does the same.
     - serious
     - Each of the two ports is the AND of its register and the output of
       a copy of the reset synchronizer beside its pin, which falls with
       ``rst_n``, with ``scan_en`` bypassing the gate in shift (Block
       Specification, section 2.8). The main synchronizer's output reached
       the ports about 320 ps past their budget (trial eco-t18). Made as an
       ECO on the routed tops of both revisions (``eco/reset_ports``).
     - the bench's monitor at every edge with ``rst_n`` low; test=reset
       cases with the clock running and stopped, which fail on the frozen
       RTL
     - fixed by ECO; SIGNOFF PASS on both tops with it (clk-r22,
       rep-b7; record "Reset Gates on the Handshake Ports (ECO)")

2. Later changes
================

A later change to the architecture is reviewed in the same way before it is
made, and its findings are added to this table. A row stays planned until the
run that covers it passes.
