======================================
Run record: mutant harness baseline
======================================

The mutant check reads the RTL through Yosys and runs every bench run with
no mutant first. After the top-level timing changes this baseline failed in
every run on counter reads, while the RTL passed::

    BENCH FAIL [cycle 32534, workload] counter read p0 c0: got 0, expected 207

The top now hashes the partition number from ``desc_data`` straight into a
register. The bench wrote the stream ports from a class through an interface
handle, and Verilator did not re-evaluate the flattened continuous logic fed
only by such writes, so the hash went stale and lookups reached another
partition. Verdicts stayed right because every partition holds the same
rules, and only per-partition counters showed it. The bench now drives the
design's inputs from variables of its own module, copied a quarter period
after each clock edge. The baseline then passed all ten runs.

=====================  =========================  ==================
Check                  Before                     After
=====================  =========================  ==================
mutant baseline        10 of 10 runs fail         10 of 10 pass
mutants, top           not measurable             23 of 30, control passed
mutants, partition     not measurable             25 of 30, control passed
=====================  =========================  ==================

With the bench's second pass (new cases for full buckets, single-bit
neighbour keys, long result bursts, memory contents after reset and the
generation wrap), run fn-bb10316 caught 28 of 30 and 16 of 20 at the top and
27 of 30 and 19 of 20 in the partition, above both bars. The top's remaining
survivors change only the return arbiter's round-robin order, which no port
shows within the specification.

Third pass
==========

With the partition select over the whole hash, new checks were added for
each survivor of the partition's draw and for four of the top's, each seen
to fail on a hand-made copy of its mutant first. Run ci-3f10a2b then caught
30 of 30 and 20 of 20 in the partition and 29 of 30 and 18 of 20 at the top,
with one more proved equivalent.

=======================================  ==========================================
Mutant                                   Check that kills it
=======================================  ==========================================
cache-set hash bit held at 0             flows in two sets differing in one bit
                                         must all hit (test=merge)
free-waiter count                        16 hits accepted within 15 or 27 cycles
                                         with two or one waiter entries free
                                         (test=cases)
lost completion of context 5             counter reads behind four simultaneous
                                         returns must complete (test=cases)
return arbiter holds port 1              100 hits of one flow in 100 cycles beside
                                         new flows in every partition
                                         (test=backpressure)
init address in one partition            a rule in every bucket, then reset, then
                                         every lookup denied (test=config)
cache-way replacement                    of eight new flows in one set, exactly
                                         the last four hit (test=merge)
=======================================  ==========================================

Three survivors of the top's draw remained on the release run of revision a
(rel-a1). Commit 7d84e1d catches the second of them (below), and two remain,
which no check written from the interface can catch:

* Bit 6 of partition 1's outstanding count inverted. The count looks zero
  only at 0 or 64, and a partition never holds 64 lookups (the most seen was
  29), so a drain can end one cycle later. The interface does not fix that
  cycle.
* Port 1's round-robin pointer moved in cycles without a grant (mutant
  94). The Interface Specification's table of colliding requests (section
  11) gives the order as round robin, whose pointer moves only on a grant.
  test=backpressure now sends, for every pair of partitions, lone hits in
  the partitions below the older one, then a probe over every slot there
  and a hit in the younger one accepted 33 cycles later, so that both
  results reach the return ports in the same cycle. The probe must retire
  at its uncontended 41 cycles and the hit at 9. The mutant fails the six
  pairs within partitions 4 to 7 (41 becomes 42 and 9 becomes 10), on a
  hand-made copy first and then in sign-off's draw: 29 of 30 and 19 of 20,
  with 96 proved equivalent. The run grew from 12,811 to 16,612 cycles.
* The verdict load of context 3 in partition 7. A direct verdict happens
  only with no slot enabled, where every verdict is zero, which is what the
  mutant writes. No port shows it. A scratch test with several live
  contexts in partition 7, merged misses, direct verdicts, slots switched on
  and off and a reset matched the unmutated RTL at every top output, cycle
  for cycle. Sign-off's equivalence proof of it does not finish in its time.

Two weaknesses of the new checks are known. The waiter and context-5 cases
reach their states through the present pipeline timing, so a later RTL
change could make them pass without reaching those states. The context-5
case kills its mutant only through the 3,000-cycle watchdog. The
configuration run grew from 11,458 to 33,616 cycles with the 256 inserts.
