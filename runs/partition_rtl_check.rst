================================================
Run record: partition rtl check and flop names
================================================

1. Failure
==========

Sign-off of the partition release build (part-r1e, RTL of da2ffcc) left its
rtl check open. One output and 29 of 5,413 registers were not proved equal
to the RTL: ten whose next states differ and nineteen without a matched
partner. Excerpts of ``points.txt``::

    unmatched outputs lookup_credit
    differs registers u_cache_pipeline.fill_done_context[0]
    unmatched registers u_lookup_completion.pending_q[0]
    differs registers u_miss_queue.complete_q[0]
    unmatched registers u_result_queue.result_payload[14]
    only in the final netlist: u_cache_pipeline.fill_done_context[3]
    only in the RTL: u_result_queue.entry_payload[14]
    only in the RTL: lookup_credit

The same check on the release synthesis settings, rebuilt in a scratch
folder and read from ``1_synth.odb``, gave the same ten differing and
nineteen unmatched registers.

2. Cause
========

The layout is not older than the RTL. The flow's canonical RTLIL of the
release build equals the one rebuilt from da2ffcc once the checkout path is
taken out of the source attributes, and sign-off reads the same file list
from the design's JSON. The RTL has no defines, so the flow's ``SYNTHESIS``
define changes nothing.

Synthesis changed four groups of registers. Each is legal, as the netlist
keeps the RTL's function.

================================  ===================================  ==========================
RTL register                      Synthesis                            Pass
================================  ===================================  ==========================
``fill_context_q`` (3 bits)       one-hot ``fill_done_context[7:0]``   fsm (detect, recode)
stored payload bit 14, 4 entries  constant 1                           opt_dff (undefined start)
``credit_q`` of the input queue   merged into ``c1_lookup_q``          opt_merge, coarse
``hit_q`` of the completion       merged into ``general_event_q[1]``   opt_merge, fine
================================  ===================================  ==========================

fsm takes the fill context for a state machine, because the register is
loaded from constants and compared against them. The recoding spreads
through ``fill_finish`` into ``complete_q`` and ``filled_q``. ``lookup_credit``
is the credit register, whose input is the cache grant, as is the compare
stage's lookup flag. Its driver in the netlist is that merged flop
(``u_cache_pipeline/compare_busy``) through one inverter.

A lockstep simulation (Icarus 13, in a scratch folder) ran the RTL beside
the synthesized netlist with the same stimulus. The stimulus followed the
credit and configuration rules, and the run compared every output bit each
cycle where the RTL's bit is known. A copy of the netlist whose
``lookup_credit`` inverter was swapped for a buffer failed it.

====================  ======  ========  ===================  ==================
Netlist               Seed    Cycles    ``lookup_credit``    Other output bits
====================  ======  ========  ===================  ==================
release               1       30,000    0 differ             0 differ
release               2       30,000    0 differ             0 differ
inverter swapped      1       2,000     2,000 differ         31,834 differ
this change           3       30,000    0 differ             0 differ
====================  ======  ========  ===================  ==================

The output differs only in the proof. It is not a functional difference.

3. Fix
======

``SYNTH_CANONICALIZE_TCL`` now sources
``flow/scripts/synth_keep_registers.tcl`` after the RTL is read. The hook
sets ``fsm_encoding`` to ``none`` on the fill context. It also gives the
stored hit payloads a power-up value of 0, which keeps opt_dff from folding
bit 14 into a constant. The hook stops if either name matches nothing.

A trial with ``-nofsm`` alone left only ``result_payload[14]`` open, so the
check pairs the two merged registers itself. The hook's run shows the same
for the three true state machines, which fsm still recodes. The hook
therefore leaves both to synthesis. The other trials below were synthesis
only.

=====================  ========  ==============  ======  ==========================
Settings               Cells     Area (um2)      Flops   rtl check
=====================  ========  ==============  ======  ==========================
release                24,333    3,539.1         5,404   1 output, 29 registers
``-nofsm``             25,052    3,587.5         5,391   1 register
fsm_encoding only      25,032    3,586.1         5,399   not run
power-up value only    25,084    3,600.4         5,408   not run
``-nofsm``, power-up   25,337    3,606.2         5,395   not run
this change            25,228    3,606.3         5,403   passes
=====================  ========  ==============  ======  ==========================

The flop counts change by one to thirteen, but every variant costs 1.3% to
1.9% of cell area. Most of the growth is in ABC's mapping of the logic
(758 more AND2 and 538 more AO21 cells in this change), not in the flops.

4. Result
=========

Run part-k1 synthesized and placed the partition with the hook
(``make partition-place PARTITION_CORES=3``). Sign-off's rtl check then
read the placed database with its swapped and stitched scan flops
(``signoff run signoff/acl_partition.toml -D revision=try --only rtl``,
with the try revision's files linked to part-k1's netlist and
``3_place.odb``).

========================  ======================  ======================
Figure                    release build           part-k1
========================  ======================  ======================
rtl outputs               48 of 49                49 of 49
rtl registers             29 differ or unmatched  5,436 of 5,451 proved
random runs               not run                 0 differences in 64
cells at synthesis        24,333                  25,228
cell area at synthesis    3,539.1 um2             3,606.3 um2
setup WNS at placement    +70.2 ps                +62.0 ps
utilization at placement  48.23%                  48.42%
========================  ======================  ======================

The check passed all seven of its items. The remaining 15 compare points,
bit 4 of slot registers, rest on the random runs::

    FAIL  rtl          7 of 8 items passed, 117 s
            fail pending/*: nothing fails under the pending row acl_partition:rtl: remove the row
            note: not a full proof: 15 of 17392 compare points rest on 20000 random cycles

The one failure is the pending row, which stays until the partition is
rebuilt with this synthesis. The release layout still carries the old
netlist.
