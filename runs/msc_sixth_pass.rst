Sixth pass
==========

This pass changes the top's scan order and its timing repair, and rebuilds the top from synthesis twice
(runs A and B) through global route. The bank was rebuilt from synthesis with repair after its global route,
and the scheduler's ECO stage was run again. Timing is at SS with 5% OCV and rests on the typical-only SRAM
views, so each figure is an *estimate*. The pass's build folder did not survive the session, so its databases
and logs are gone. The figures below were read from the runs' logs while they ran, and no whole sign-off run
was made in this pass.

Scan order at the top
---------------------

The fifth pass stitched the top's own scan flops ahead of the partitions, so the partitions' scan inputs
differed from the RTL and from the synthesized netlist (equiv, rtl). ``flow/slice_scripts/scan_stitch.tcl``
now keeps the RTL's order through the partitions and puts the top's flops behind the last partition of each
chain. Each chain runs from its ``scan_in`` port through its partitions, then through the top's ``clk`` flops
in bands from the south, and leaves through a ``BUFx2`` (``scan_out_buffer_N``) to its ``scan_out`` port.
Chain 7 ends on the 64 ``hclk`` flops, behind a ``DLLx1`` lock-up latch on ``clk`` (``scan_lockup_clk``).
``scripts/scan_shift.py`` follows the same order. In run A, 10,610 ``clk`` and 64 ``hclk`` scan flops were
stitched.

With no top flop between them, the south-edge ``scan_in`` ports now drive the upper banks' scan inputs
directly, about 300 um away. This is the top's worst setup path in both runs below. It is a path of the
flow's functional constraints only, because the flow leaves the scan enable free so that shift paths get hold
repair. It is not yet decided whether to buffer it, to change the order of the partitions in each chain, or to
time the scan ports only in ``shift``.

Repair after the tree and after global route
--------------------------------------------

The top now repairs hold after its clock tree with the ``HB*xp67`` delay cells, at most 20% of buffers
(``flow/slice_scripts/post_cts.tcl``), and repairs slew, setup and hold on the global route's parasitics
(``SKIP_INCREMENTAL_REPAIR = 0``). The reroutes after the repair keep the first route's overflow
(``-allow_congestion`` on ``-end_incremental``). The bank and the scheduler now share one branch of
``flow/scripts/pre_global_route.tcl`` (15 rip-up rounds, reroutes that keep their overflow), so the bank is
repaired after its global route too. The bank keeps its antenna repair switched off.

Register arrays in the top's synthesis
--------------------------------------

The rtl check could not match 94 registers of the prefetcher and the register file by name in the fifth pass.
The slang front end reads unpacked arrays as memories, and the memory passes widened the prefetcher's
``expect_line``, ``tracked_tag`` and ``fetched`` (16 entries) into two words and the register file's event
counters (11 entries) into eight. The flops then took the names of other entries. The synthesis hook
``flow/slice_scripts/synth_canonicalize.tcl`` now maps every array to one register per entry before synthesis.
Both modules were compared with their RTL after this change with the registers renamed, and were found equal
(prefetcher 957 cells, register file 497 compare points).

One rtl difference was left in this pass: the reset block's four ``bank_rst_n`` flops and its ``sched_rst_n``
flop have the same input, and synthesis merged them into one.

Top runs A and B
----------------

Both runs were built from synthesis on 8 threads, with views of the partitions after their trees. Run A used
the files of 7049191 without the synthesis hook, and run B those of 53d47d2 with it.

=======================================  ==========================  ==========================
Figure                                   Run A                       Run B
=======================================  ==========================  ==========================
Tree stage                               29m37s                      26m
Setup after the tree's repair            -57.6 ps (``u_bank1``       +0.42 ps
                                         ``scan_in[1]``)
Hold after the tree's repair             +1.48 ps (10,045            -0.017 ps
                                         endpoints, 4,360 buffers)
Global route stage                       1h48m                       1h02m
First route's overflow                   2,670                       4,263
Slew repair after global route           630 pins, 404 buffers       524 pins, 338 buffers
Setup after global route                 -19.1 ps (460 endpoints     -52.3 ps (282 endpoints
                                         repaired; ``u_bank1``       repaired; ``u_bank1``
                                         ``scan_in[3]``)             ``scan_in[0]``, TNS
                                                                     -131.8 ps, 4 endpoints)
Hold after global route                  -3.8 ps (2,822 endpoints;   +14.2 ps (1,520
                                         ``bank_fill_data[318]``)    endpoints, 9 buffers)
=======================================  ==========================  ==========================

Run A's cells grew from 50,092 to 53,901 in its global route stage, whose timing repair took 5,348 s. Neither
run was detailed-routed. The top's detailed route needs 27 to 30 GB and about three hours, and it could not
run beside the partitions' routes in this pass.

Bank with repair after global route
-----------------------------------

``make bank-route NUM_CORES=4`` rebuilt the bank from synthesis. Its global route ended with 5,386 overflow
after 15 rounds, and the repair took setup from -218 ps to -6.2 ps (``rsp_data[420]``) and repaired hold at
1,050 endpoints. Its detailed route (20 rounds, 13.9 GB) had not finished when the session ended.

Scheduler ECO stage
-------------------

Changing ``flow/scripts/pre_global_route.tcl`` invalidated the scheduler's route stage, so its ECO stage was run
outside ``make`` with the same commands on the routed database (``ECO_MEMORY_GB=14``, 4 threads). The first
round kept the wiring, rerouted 295 nets, inserted 75 cells and resized 81. The repair took setup from
-52.3 ps to -2.3 ps, left hold at -1.9 ps and 15 slew misses. Its detailed route used 21.7 GB and had 5,197
markers after an early round when the session ended.

Top power grid
--------------

The fifth pass's top read 15.7% static drop. Analysis of that grid in this pass found two causes.

- The sign-off's IR check feeds each partition's whole current into one node at the centre of its supply
  pins (the scheduler's 93.5 mA at x 279.3 um). This alone adds about 49 mV against the same current spread
  along the pins.
- With the current spread along the pins, the grid still reads 8.66%. The M8 and M9 straps (1.6 um every
  30 um) are too weak, no bump lies in the north 78 um of the die, and the top's cell rails are fed by
  single-cut via stacks about 16 um apart.

A grid of thin M7 pairs every 10.08 um, M8 and M9 straps 2.0 um wide at a 6 um pitch, and seven bump rows
centred on the die (63 VDD and 56 VSS bumps) was estimated at 1.46% on VDD and 1.22% on VSS with the current
spread along the pins, and at about 5.5% under the check's one-node model. Neither figure comes from a routed
top yet. The top routes no signal above M7, so M8 and M9 can be two-thirds metal, and the thinner M7 pairs block
16 of every 315 M7 tracks against 20 before.

Not run in this pass
--------------------

- No level was detailed-routed to the end, and no whole sign-off run was made.
- The scan shift simulation on the new order was started on placed databases and did not finish.
- The own checks were not run.
