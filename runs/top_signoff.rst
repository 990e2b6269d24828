=======================================
Top Sign-off Run, Revision a (top-r13)
=======================================

1. Run
======

``signoff run signoff/titania_acl.toml -j 8`` (signoff 1.6d) on top-r13's
final database, started by the release chain at 08:23 UTC on 2026-12-25,
with the configuration of commit 82e62e6. Excerpts below are copied from
its console output, report.json and reports (build/signoff/titania_acl-a/).
It ended ``SIGNOFF FAIL titania_acl-a (not signed off): 24 passed; failed:
crossings, slack, clocks, electrical, record; open: levels; not
applicable: frozen, antenna, rebuilt, faults`` about 57 minutes after it
started; drc took 3,268 s of them.

2. Checks
=========

=============  ==========  ==============================================
Check          Result      Items
=============  ==========  ==============================================
lock           pass        2 of 2
size           pass        2 of 2
structure      pass        6 of 6
crossings      fail        2 of 4 (see below; 4 of 4 with the corrected
                           entry of commit b3bc2f2, run with ``--only
                           crossings`` on the same netlist)
placement      pass        4 of 4
design         pass        14 of 14
equiv          pass        6 of 6
grid           pass        7 of 7
macros         pass        7 of 7
bench          pass        14 of 14
coverage       pass        3 of 3
parasitics     pass        3 of 3
electrical     fail        6 of 13
slack          fail        29 of 39
corners        pass        11 of 11
exceptions     pass        3 of 3
constrained    pass        19 of 19
clocks         fail        8 of 10
sdc            pass        20 of 20
power          pass        3 of 3
gatesim        pass        22 of 22
rtl            pass        7 of 7
lvs            pass        7 of 7
ir             pass        2 of 2
routing        pass        6 of 6
mutants        pass        2 of 2
drc            pass        3 of 3: 0 violations; 771,492 markers in rules
                           that stock blocks break too, not judged
levels         open        0 of 1: the partition's run is OPEN (its rtl
                           row)
goals          pass        4 of 4 (probe throughput ratio 1.0)
record         error       no row for titania_acl-a in runs/signoff.csv
                           (written by the second run, section 6)
antenna        n/a         the kit has no antenna rules
=============  ==========  ==============================================

3. Failing items
================

::

    FAIL  crossings    2 of 4 items passed, 42 s
            fail unlisted/func: 2 crossings with no [[crossing]] entry: rst_n (asynchronous) to u_sync_reset.stage_2 (core_clk). Mend the design, or list them (drafts in /var/cache/titania-release/signoff/titania_acl-a/crossings/unlisted.toml)
                scheme = "reset"; from = ["rst_n"]; to = ["u_sync_reset.stage_1", "u_sync_reset.stage_2"]
            fail synchroniser/rst_n: rst_n: matches no crossing that an earlier entry has not taken; see crossings/crossings.tsv (an input that the SDC times as synchronous counts once from names it)
    FAIL  electrical   6 of 13 items passed, 300 s
            fail slew/func/SS: 68 pins over; worst _19574_/A 4.093 ns (at most 0.32), _19574_/Y 0.7081 ns (at most 0.32)
            fail slew/func/TT: 26 pins over; worst _19574_/A 3.97 ns (at most 0.32), _19574_/Y 0.5369 ns (at most 0.32)
            fail slew/func/FF: 20 pins over; worst _19574_/A 3.906 ns (at most 0.32), place12268/A 0.4375 ns (at most 0.32)
            fail slew/shift/SS: 68 pins over; worst _19574_/A 4.093 ns (at most 0.32), _19574_/Y 0.7081 ns (at most 0.32)
            fail slew/shift/TT: 26 pins over; worst _19574_/A 3.97 ns (at most 0.32), _19574_/Y 0.5369 ns (at most 0.32)
            fail slew/shift/FF: 20 pins over; worst _19574_/A 3.906 ns (at most 0.32), place12268/A 0.4375 ns (at most 0.32)
            fail port_buffers: 1 ports meet logic with no buffer or pad between: scan_out[3]
    FAIL  slack        29 of 39 items passed, 301 s
            fail setup/func/SS: -0.061364 ns (at least 0), u_retirement_buffer/g_entry[2].payload[15]$_DFF_P_/QN to u_verdict_output/verdict_data[15]$_SDFF_PN0_/D; 75 of 11100 endpoints miss, by 2.108 ns in all
            fail hold/func/SS: -0.001622 ns (at least 0), scan_in[2] to u_spine_return/g_lane[7].u_result_buffer/head[1]$_SDFF_PN0_/SI; 1 of 11099 endpoints miss, by 0.001622 ns in all
            fail hold/func/TT: -0.00629 ns (at least 0), scan_in[2] to u_spine_return/g_lane[7].u_result_buffer/head[1]$_SDFF_PN0_/SI; 2 of 11099 endpoints miss, by 0.01002 ns in all
            fail hold/func/FF: -0.020732 ns (at least 0), u_spine_return/config_ready_return[6]$_SDFF_PN0_/QN to u_spine_return/g_lane[3].read_data[9]$_DFF_P_/SI; 16 of 11099 endpoints miss, by 0.06841 ns in all
            fail removal/shift/SS: -0.020314 ns (at least 0), rst_n to u_sync_reset/stage_1$_DFF_PN0_/RESETN; 2 of 2 endpoints miss, by 0.03422 ns in all
            fail hold/shift/SS: -0.001622 ns (at least 0), scan_in[2] to u_spine_return/g_lane[7].u_result_buffer/head[1]$_SDFF_PN0_/SI; 1 of 11131 endpoints miss, by 0.001622 ns in all
            fail removal/shift/TT: -0.020621 ns (at least 0), rst_n to u_sync_reset/stage_1$_DFF_PN0_/RESETN; 2 of 2 endpoints miss, by 0.03259 ns in all
            fail hold/shift/TT: -0.00629 ns (at least 0), scan_in[2] to u_spine_return/g_lane[7].u_result_buffer/head[1]$_SDFF_PN0_/SI; 2 of 11131 endpoints miss, by 0.01002 ns in all
            fail removal/shift/FF: -0.018901 ns (at least 0), rst_n to u_sync_reset/stage_1$_DFF_PN0_/RESETN; 2 of 2 endpoints miss, by 0.02935 ns in all
            fail hold/shift/FF: -0.020732 ns (at least 0), u_spine_return/config_ready_return[6]$_SDFF_PN0_/QN to u_spine_return/g_lane[3].read_data[9]$_DFF_P_/SI; 16 of 11131 endpoints miss, by 0.06841 ns in all
    --
    FAIL  clocks       8 of 10 items passed, 352 s
            fail slew/func/TT: 212.87 ps (at most 60), u_spine_return/config_ready_return[0]$_SDFF_PN0_/CLK; 82 of 4722 pins over
            fail slew/shift/TT: 212.87 ps (at most 60), u_spine_return/config_ready_return[0]$_SDFF_PN0_/CLK; 82 of 4722 pins over

The worst setup path at SS (``timing/func/SS/setup.rpt``, cut to its
stages): the launch clock reaches the retirement entry through its gated
tree and four leaf delay buffers at 654.7 ps, the capture clock the verdict
output register at 579.8 ps (690.8 ps less the period)::

    Startpoint: u_retirement_buffer/g_entry[2].payload[15]$_DFF_P_
    Endpoint: u_verdict_output/verdict_data[15]$_SDFF_PN0_
         1    0.6116    0.0113    0.0254    0.5711 ^ clock_leaf_delay_22712813/Y (BUFx4_ASAP7_75t_L)
         1    0.6521    0.0114    0.0257    0.5967 ^ clock_leaf_delay_22812814/Y (BUFx4_ASAP7_75t_L)
         1    0.5494    0.0111    0.0255    0.6222 ^ clock_leaf_delay_22912815/Y (BUFx4_ASAP7_75t_L)
         8    4.3971    0.0219    0.0318    0.6540 ^ clock_leaf_delay_50113087/Y (BUFx4_ASAP7_75t_L)
                        0.0219    0.0007    0.6547 ^ u_retirement_buffer/g_entry[2].payload[15]$_DFF_P_/CLK (SDFHx1_
         2    1.5832    0.0332    0.0677    0.7224 ^ u_retirement_buffer/g_entry[2].payload[15]$_DFF_P_/QN (SDFHx1_A
                        0.0175    0.0002    1.7424 v u_verdict_output/verdict_data[15]$_SDFF_PN0_/D (SDFHx1_ASAP7_75
                                            1.7424   data arrival time
                        0.0130    0.0005    1.6908 ^ u_verdict_output/verdict_data[15]$_SDFF_PN0_/CLK (SDFHx1_ASAP7_
                                 -0.0300    1.6608   clock uncertainty
                                  0.0407    1.7015   clock reconvergence pessimism
                                 -0.0204    1.6811   library setup time
                                            1.6811   data required time
                                            1.6811   data required time
                                           -1.7424   data arrival time
                                           -0.0614   slack (VIOLATED)

4. Figures
==========

Slack per mode and corner (ns; hold includes removal):

=====  ======  ==========  ==========
Mode   Corner  Setup       Hold
=====  ======  ==========  ==========
func   SS      -0.0614     -0.0016
func   TT      +0.1712     -0.0063
func   FF      +0.2563     -0.0207
shift  SS      +3.7925     -0.0203
shift  TT      +4.1156     -0.0206
shift  FF      +4.2815     -0.0207
=====  ======  ==========  ==========

Setup TNS at func SS -2.108 ns over 75 of 11,100 endpoints. Clock arrival
629.5 ps at SS (489.1 at TT, 408.9 at FF), skew 94.6 ps, port skew 46.5 ps,
clock-pin slew 212.9 ps at TT. Static IR drop 2.17% (15.16 mV) against
2.25%. Routing: 708,122 um of wire, 383,203 vias, 0 router violations
(M2 217,155 um, M4 208,470, M3 123,203, M6 109,919, M5 46,427, M7 2,950).
Power 521.52 mW at TT. Cells at all levels 196,363; the top's own
synthesis 16,382 cells.

5. Flat timing
==============

``make flat-timing`` (scripts/flat_timing.sh, sta on both final netlists
with sign-off's extracted parasitics of each level, 274,265 leaf cells,
about 3.5 minutes a run on 4 threads) failed on negative slack. Its
summary (ps), from build/flat_timing/flat_timing.rpt::

    Run           Setup WNS    Setup TNS   Hold WNS     Hold TNS   Bound. setup    Bound. hold  Seconds  Status
    func_slow         -61.4      -2063.8      -32.0        -95.7           61.7          -10.5      207  violated
    shift_slow       3798.8          0.0      -23.1        -44.2         3920.3            0.5      167  violated
    func_fast         241.4          0.0      -25.7       -426.2          478.4          -25.4      205  violated
    shift_fast       4297.6          0.0      -30.3       -110.7         4324.4          -12.0      168  violated

The worst hold paths across the partition boundary at the fast corner,
func (func_fast.rpt): partition result payload registers into the result
lanes' entries, which the top's run against the partition's timing view
did not show (its worst hold at FF, -20.7 ps, lies elsewhere)::

    Slack (ps)  Startpoint                                                   Endpoint
         -25.4  u_partition_6/u_result_queue/result_payload[15]$_SDFFE_PN0P_/QN u_spine_return/g_lane[6].u_result_buffer/g_entry[3].payload[9]$_
         -23.9  u_partition_6/u_result_queue/result_payload[14]$_SDFFE_PN0P_/QN u_spine_return/g_lane[6].u_result_buffer/g_entry[3].payload[8]$_
         -12.0  u_partition_1/u_cache_scrubber/sweep_generation[3]$_SDFFE_PN0P_/QN u_spine_return/config_sweep_gen_return[7]$_SDFF_PN0_/D
         -11.4  u_partition_6/u_result_queue/result_payload[6]$_SDFFE_PN0P_/QN u_spine_return/g_lane[6].u_result_buffer/g_entry[3].payload[0]$_D
         -10.5  u_partition_6/u_result_queue/result_payload[7]$_SDFFE_PN0P_/QN u_spine_return/g_lane[6].u_result_buffer/g_entry[3].payload[1]$_D
         -10.5  u_partition_2/u_result_queue/result_payload[6]$_SDFFE_PN0P_/QN u_spine_return/g_lane[2].u_result_buffer/g_entry[2].payload[0]$_D

Inside each partition the flat run reads setup +378.9 ps and hold +15.4 ps
at the fast corner, the same for all eight.

6. Second run, with --record
============================

``signoff run signoff/titania_acl.toml -j 8 --record --out
build/signoff/titania_acl-a-record`` on the same final database, in the
release clone pulled to commit e35e2ef (the corrected crossing entry and
the pending rows of the top), started at 09:20 UTC. It wrote the 21
titania_acl-a rows of runs/signoff.csv (generated by that command) and
ended ``SIGNOFF OPEN titania_acl-a (not signed off): 25 passed; open:
slack, clocks, electrical, levels; not applicable: frozen, antenna,
rebuilt, faults, record``. Its figures equal the first run's.
