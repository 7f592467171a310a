Fifteenth pass
==============

This pass kept the machine and build folder of the fourteenth. It changed no RTL, constraint or flow file: it routed
top run K from its saved global-route database, ran its final stage on the delivered partition views and its whole
sign-off run, ran the top's own checks beside sign-off, and tried the scheduler's ECO stage again. Timing is at SS
with 5% OCV unless a corner is named, and rests on the typical-only SRAM views.

Top run K: detailed route and final stage
-----------------------------------------

``make slice-route SLICE_WORK=build/flow_top_s16 SLICE_CORES=8`` (files of 0f387f4, the partitions' views after their
tree stages, as at run K's global route) found its earlier stages unchanged by content and ran the detailed route
alone on 8 threads: 2 h 31 min, peak 26.3 GB. Its six rounds left 23,632, 3,102, 1,843, 108, 41 and 41 markers
(run J2: 24,199 to 20; run J: 24,688 to 115). The first round took 59 min, as in the fourteenth pass beside other
runs, and the second 69 min.

The 41 markers lie on seven nets, all in the channel between the bank columns at the upper banks' inner edges:
39 shorts, one metal spacing and one end-of-line spacing. Six nets (three of the placement's buffer nets,
``sched_fill_data[245]``, ``sched_fill_data[266]``, ``sched_fill_data[287]`` and ``sched_fill_bank[1]``) run into
u_bank2's east edge (x 279 to 281 um) or u_bank3's west edge (x 293 to 297 um) at y 96 to 177 um, and one short at
(198.6, 219.3) um meets a partition's obstruction.

The final stage ran by the flow's own targets on the delivered views (the bank's from its base route, the scheduler's
from its routed database before the ECO stage, ``build/views_base/msc_sched``): ``make -f $FLOW_HOME/Makefile ...
FLOW_VARIANT=base do-finish do-gds``, 19 min. The layout picture is ``runs/msc_fifteenth_pass_top_route.png``.

Top run K: whole run
--------------------

``signoff run signoff/msc_slice.toml -j 8 -D results=build/flow_top_s16/results/asap7/msc_slice/base -D
sched_views=build/views_base/msc_sched --out build/signoff/msc_slice_s17`` (sign-off files of 5896839):

===========  ======================================================================================================
Check        Top run K (run J's whole run, thirteenth pass, in brackets)
===========  ======================================================================================================
pass         lock, size, structure, design, placement, crossings, equiv, grid, bench, parasitics, coverage,
             corners, gatesim, power, rtl, mutants, exceptions, constrained, sdc, goals
slack        setup met at every corner and mode: +25.7 ps at SS (the memory hub's ``fill_return_q`` into
             ``bank_fill_data``), the three reset-gated controller outputs among the passing paths [-162.6 ps];
             functional hold -2.2 ps at SS (6 endpoints), -21.2 ps at TT (154) and -35.4 ps at FF (813), the
             scheduler's ``fill_data`` into the memory hub's fill registers [-41.0 ps at FF]; shift-mode hold
             -362.1 ps at SS (64 endpoints), -276.4 ps at TT (212) and -232.0 ps at FF (871), and output hold at
             ``scan_out[7]`` -332.0 ps at SS (below)
electrical   51 pins over the slew limit at SS (20 TT, 16 FF), the worst ``u_sched/mreq_data[242]`` at 366.6 ps [154]
clocks       10 clock pins over 60 ps at TT, the worst ``u_reset/bank_rst_n[3]`` at 119.2 ps [2 pins, 74.3 ps]
lvs          2 shorts: VDD to VSS to two of the placement's buffer nets at the upper banks' inner edges, and
             ``sched_fill_data[266]`` to the inside of u_bank3, both at the router's markers [1]
ir           sign-off's one node for each partition: VDD 6.54% at u_sched, VSS 3.57% at u_bank0 (``tool:`` row, tried
             again with signoff 1.6d; unchanged)
macros       the partitions' abstracts differ from the tree-stage abstracts that run K was laid out with, in their
             obstructions on the threshold-voltage layers only (pending row)
routing      41 rule violations and 5 shorts in the trace, the router's 41 markers at the upper banks' inner
             edges (M6 shorts 15, M2 to M5 shorts 6 each, one M6 spacing and one end-of-line spacing) [140 and 29]
drc          passes: the deck ran on 411 of the die's 2,052 windows; the check failed on its pending row alone, which is
             removed [2 rules at one place in the spine]
levels       the bank's fourteenth-pass run (build/signoff/msc_bank_s16) says FAIL, on a pending row since removed, and
             the scheduler's before its ECO stage (build/signoff/msc_sched_s16) OPEN
record       no row for the top in runs/signoff.csv; run K is not recorded, since ``--record`` needs another whole run
===========  ======================================================================================================

The run ended SIGNOFF FAIL (2 h 25 min, 20 checks passed), failed only on drc's pending row, whose items all pass; the
row is removed, so that the same files read 21 checks passed and the rest open on pending rows. frozen, antenna,
rebuilt and faults do not apply.

The shift mode's hold check between ``clk`` and ``hclk`` (the change of 5f01f6b) has now run on a routed top, and
it misses. In the shift mode both clocks come from the tester with one waveform, and the AHB slave's ``hclk`` tree
reaches its registers 70 ps after the port at SS, while the top's ``clk`` registers hang on taps at the end of the
serial trunk and its delay chain, about 540 ps after the port. The paths from the slave's ``hclk`` registers into ``clk``
registers and into ``scan_out[7]`` therefore miss hold in the shift mode: -362.1 ps at SS (64 endpoints, the request
flag ``request_toggle`` into the first stage of its synchronizer, and the request's index and write data into the
register file), -276.4 ps at TT and -232.0 ps at FF; and ``scan_out[7]``, whose last flop is an ``hclk`` register of
the slave, -332.0 ps at SS. The flow's hold repair did not mend them: it reads the functional constraints, where these
paths are false. In the functional mode the two clocks are unrelated and these paths are crossings, so the miss is in
the shift mode alone. The cure this points to is an ``hclk`` trunk delayed to the ``clk`` taps' latency, as the
``clk`` trunk's own delay chain does, which the AHB port budgets follow (they refer to an ``hclk`` register's clock
pin); it was not made in this pass.

Checks beside sign-off on run K
-------------------------------

==============================  ==========================================================================================
Check                           Run K
==============================  ==========================================================================================
``make check-cell-mix``         hold cells 7,861, 771.7 um2, 8.16% of 9,455.6 um2 (limit under 10%), SLVT 8.69%: passes;
                                bank 3.84% and 8.36%, scheduler (before its ECO stage) 4.06% and 6.48%
``make check-scan-shift``       every chain flushes: bank 4 chains of 1,506 to 1,507 flops, scheduler 4 of 2,588 to
                                2,589, top 8 of 4,339 to 6,997 (45,138 scan flops); the scan input cones pass
``make check-ir-spread``        with each partition's current spread over its 330 to 360 supply vias: VDD 1.75%
                                (12.2 mV), VSS 1.35% (9.5 mV), limit 2%: passes
==============================  ==========================================================================================

Each ran with the top's database named on the command line (``CHECK_TOP_ODB``), and the IR check with the power
of run K's whole run and the partitions' fourteenth-pass runs (``CHECK_TOP_POWER``, ``CHECK_BANK_REPORT``,
``CHECK_SCHED_REPORT``). Flat timing (``make check-flat-timing``, ``make check-clock-targets``) was not run on run K.

Scheduler: ECO stage
--------------------

``make sched-views NUM_CORES=5`` started beside run K's detailed route, with its routes held back (``ECO_MEMORY_GB``
30) until that route had ended. Its first round read setup -57.1 ps, hold -10.3 ps, 39 slew pins and no clock pin over
55 ps after splitting the clock nets, then -19.2 ps, -0.8 ps and 36 slew pins after its setup and hold repair (117 cells
inserted, 20 of them clock buffers, 61 resized; 341 nets to route again). Its detailed route started when run K's
ended and reached 80% of its first round with 16,972 markers in 27 min (19.7 GB); it was then stopped for memory,
when the top's whole run and this route together left 2.2 GB free. It was not started again, since its second
round, views and whole run could not end within the pass. The scheduler's views and whole run remain those of its
routed database before the ECO stage (fourteenth pass).

Bank: the worst setup path traced
---------------------------------

The fourteenth pass's bank misses setup by 280.5 ps at SS at the response queue's ``rsp_data[393]``. Read on its
routed database and sign-off's report: the response queue's output registers stand by their ports on the bank's south
edge (``rsp_data[393]`` at x 72.1 um, its port at x 68.1 um), while the select that feeds them stands beside the fill
buffer and the data SRAMs' read data (its last gate at x 156.7 um). One BUFx3 of the placement's repair drives the
84 um between them: 61.4 fF, 973 ps of transition at the register's D pin and 326 ps of wire delay, against the
data path's 1.15 ns up to that buffer. The same long nets make the bank's 535 slew pins (worst ``rsp_data[393]`` D).
The flow's repair of slew after the global route did not split them; an ECO on sign-off's parasitics is the mend
that this points to, and it was not run in this pass (the ninth pass's ECO of the bank, which routed every net again,
read worse than its base route).

Not done in this pass
---------------------

- The scheduler's ECO stage, its views by make and their whole run (stopped for memory, above).
- The ``hclk`` trunk delayed to the ``clk`` taps' latency, for the shift mode's hold between the clocks.
- The bank's ECO for its long response-register nets.
- Flat timing of run K across the levels (``make check-flat-timing``, ``make check-clock-targets``).
- A mend of run K's 41 markers and 2 shorts (the nets at the upper banks' inner edges), by ECO or a new run.
