Seventh pass
============

Every level was built again from synthesis in this pass, because the build folder of the sixth pass was gone.
The partitions ran with ``NUM_CORES=4`` (``make bank-route``, ``make sched-route``), and the top ran on 8 threads
on views of the partitions after their tree stages. Timing is at SS with 5% OCV unless a corner is named, and
rests on the typical-only SRAM views, so each figure is an *estimate*.

Scheduler
---------

The scheduler's rebuild reproduced the fifth pass exactly. Its global route had no overflow, and the repair on
the route's parasitics took setup from -45.1 ps to +0.02 ps (67 endpoints) and hold from -26.7 ps to +8.0 ps
(1,215 endpoints, 36 buffers). The detailed route ended clean after six rounds (67 minutes on 4 threads, peak
19.9 GB). The whole run (``signoff run signoff/msc_sched.toml -D results=build/msc_sched/results/asap7/msc_sched/base``,
4 jobs) ends SIGNOFF OPEN: 24 checks pass, and slack, clocks, electrical and record are open. Every figure
equals the fifth pass's to the last digit: setup -53.9 ps at 193 ``mc_rsp_data`` captures, 91 pins over the
slew limit at SS, one intake clock pin at 71.2 ps of slew at TT, 7,893.7 um2 of cells and 559,098 um of wire.
IR drop is 0.71% on VDD and 0.68% on VSS. The ECO stage, which repairs these misses, was not run in this pass.

Bank
----

The bank is now repaired on its global route's parasitics. The route ended with 5,386 overflow after 15 rounds
(M4 2,829, M2 1,262, M6 1,242). The repair took setup from -140.0 ps to -6.2 ps (346 endpoints, at ``rsp_data[420]``)
and hold from -99.8 ps to -13.0 ps (1,050 endpoints). The hold repair stalled for over 400 iterations at -86.2 ps on
the scan input of one response queue entry (``u_response.g_queue[1].entry_data[262]``), so it inserted few
buffers at the worst paths.

The detailed route did not converge like the scheduler's:

=======  ======  ======  ======  ======  ======  ======  ======  ======  ======  ======
Round    0       1       2       3       4       5       6       7       8       9
Markers  26,906  10,197  9,494   5,818   5,007   4,708   4,562   4,495   4,372   4,044
Round    10      11      12      13      14      15      16      17      18
Markers  3,348   2,969   2,658   2,393   2,331   2,251   2,097   10,264  3,989
=======  ======  ======  ======  ======  ======  ======  ======  ======  ======  ======

The route was still running its last rounds when the pass ended, so the bank has no final database, GDS or
whole run in this pass. Its earlier route, repaired after its tree only, had left 14 markers after twenty rounds.

Top run C
---------

Run C took the files of 6ae8c56 and 95ca786: the reset block's five flops kept apart in synthesis, the setup
check from ``scan_in`` dropped in the functional mode, and the new power grid. Synthesis kept the five flops
(``bank_rst_n[0]`` to ``[3]`` and ``sched_rst_n``).

The scan input cones were checked on the placed netlists of the three levels (``scripts/scan_in_cone.tcl``, about
10 s). Each of the eight ``scan_in`` ports reaches exactly one SI pin, through no cell but buffers, and every SE
pin that ``scan_en`` reaches is driven through buffers only (45,273 endpoints). With ``lk_req_valid`` given as the
port the check fails, on 52 D pins and 194 logic cells.

The tree stage first began its hold repair at 14,303 endpoints and -228 ps, mostly the scheduler's write data into
the controller port. The trunk had balanced the partition pins to the partitions' own tree stages of the third
pass (bank 236 ps, scheduler 312 ps), while the views said less. ``flow/slice_scripts/clock_trunk.tcl`` now reads
each partition's insertion from its slow view, and the stage started again from placement. The repair then began
at 14,158 endpoints and -137 ps, and ended at -98.4 ps after 6,565 hold buffers (+1.4% of area), at the limit of
20% buffers.

The global route then overflowed 29,825 (M2 12,069, M6 11,422, M4 6,280), against 4,263 in the sixth pass's run B.
Runs of the global router alone on the run's databases, with the flow's settings (two rip-up rounds), separate
the causes:

=================================================  ==========  ======  ======  ======
Database                                           Overflow    M2      M4      M6
=================================================  ==========  ======  ======  ======
placement, grid of the sixth pass                  15,141      6,986   3,526   4,468
placement, this pass's grid                        16,037      6,915   4,126   4,965
after the tree stage                               29,196      12,083  6,487   10,578
after the tree stage, 13,521 hold cells removed    21,318      9,200   5,200   6,899
=================================================  ==========  ======  ======  ======

The new grid adds 6%. The tree stage's hold cells add about 8,000 and the leaf trees about 5,000. Most of the
hold repair was not real, as the next section shows, and run C was stopped in its repair after the route.

Partition views after the tree stage
------------------------------------

The top reads views of the partitions written by ``flow/slice_scripts/partition_views.tcl``. That script read the
constraints without ``::clock_tree_built``, so the partitions' clock stayed ideal and no arc counted the
partition's own tree. In the scheduler's fast view, ``mc_req_wdata[190]`` left 60 ps after ``clk``, although its
port register (``u_mc_port.req_wdata[190]``, on the write-data clock gate) sits 113 ps or more down the tree. The
top then saw every partition output about one tree early, which is the hold repair of run C. The routed views
(``flow/scripts/views.tcl``) set the flag and were not affected.

With the flag set, the views give:

=============  ===========================  ===========================  ===========================
View           Tree paths before (ps)       Tree paths now (ps)          ``mc_req_wdata[190]`` or
                                                                         ``rsp_data`` arc now (ps)
=============  ===========================  ===========================  ===========================
bank, SS       124 to 184                   190 to 350                   395 (``rsp_data``)
bank, FF       77 to 113                    128 to 286                   245
scheduler, SS  181 to 239                   316 to 473                   487
scheduler, FF  114 to 152                   226 to 379                   320
=============  ===========================  ===========================  ===========================

The trunk now aims the partition pins at 500 ps less 270 ps (bank) and 395 ps (scheduler). The bank pins cannot
arrive before 269 ps, so every target moves 39.4 ps later: bank pins at 269 to 276 ps, the scheduler's at
146.7 ps, the top's register groups at 535 to 551 ps on average. The spreads inside the partitions' trees (160 ps
in the bank, 157 ps in the scheduler) then put their latest registers near 619 ps, over the 595 ps limit.

Top run D
---------

Run D is run C with the corrected views (files of f627d4e), built again from synthesis, since the views'
Liberty is an input of the top's synthesis.

=======================================  ==========================  ==========================
Figure                                   Run C (ideal views)         Run D
=======================================  ==========================  ==========================
Hold before the repair after the tree    -137.4 ps, 14,158           -82.0 ps, 10,450
                                         endpoints                   endpoints
Hold after it                            -98.4 ps, 6,565 buffers     -3.6 ps, 3,858 buffers
Setup after the tree                     met after 36 resizes        no violation
Global route overflow (two rounds)       29,825                      2,489
Overflow on M2, M4, M6                   12,069, 6,280, 11,422       1,417, 499, 538
Wire length after global route           2.463 m                     1.953 m
Slew repair after global route           739 pins, 588 buffers       658 pins, 420 buffers
Setup repair after global route          stopped in its repair       -235.4 ps at 198 endpoints
                                                                     to +0.8 ps
Hold repair after global route           not reached                 2,544 endpoints from
                                                                     -30.9 ps, stalled at
                                                                     -12.2 ps
=======================================  ==========================  ==========================

The overflow is now below that of the sixth pass's runs (2,670 and 4,263). The hold repair after the global route
then stalled at -12.2 ps on one fill-data register (``u_mem_hub/g_fill[1].data[209]``) and went on inserting
buffers (1,355 in 30 minutes) without changing the total negative slack of -199.4 ps. It was stopped. A second
run of the stage, with ``-max_buffer_percent 3`` appended to the repair by a wrapper in the global-route hook,
gave the same route and setup figures to the last digit and stalled the same way (1,868 buffers at iteration
1,520, then its count began again, with the same -12.2 ps and -199.4 ps). It was stopped after 45 minutes of hold
repair and the wrapper was not kept, so the top has no saved global-route database in this pass. Hold repair after
the top's global route needs a bound that the repair honours, or none at this stage, before the next run.

Scan shift and scan input cones
-------------------------------

``make check-scan-shift`` ran on the bank's and the top's tree-stage databases and the scheduler's routed one
(``CHECKS=build/checks_s9b``). The bank's four chains (1,505 flops each, inverting) and the scheduler's four (2,588,
2,588, 2,588 and 2,587) flush with the expected length and inversion. The top's netlist from its tree stage did not
compile, because the trunk's nets carry their buffers' names until the final stage renames them, so the top's
netlist was written again after ``flow/slice_scripts/unique_names.tcl`` and simulated by hand with the same script.
The top's chains run through the partitions in the RTL's order and then through the top's flops: 4,337 flops on
chains 0 to 3, 6,925, 6,925 and 6,924 on chains 4 to 6, and 6,987 on chain 7 with the 64 ``hclk`` flops behind the
lock-up latch. Every chain flushes with the expected length and inversion (``scan_shift: PASS msc_slice: 8
chains``, 7,371 cycles at 100 MHz in about 20 minutes). The scan input cones pass on these netlists as well.

.. image:: msc_seventh_pass_top_layout.png
   :width: 600

.. image:: msc_seventh_pass_top_congestion.png
   :width: 600

The placement density and the congestion map of run D after its tree stage, drawn by
``flow/slice_scripts/images.tcl`` from the tree-stage database. The script routes the database again with two
rounds and its own layer adjustment, so the map is not the flow's route, and the partitions show as full since
they have no capacity below M7 there. The spine between the link hub and the memory hub, and the memory hub
itself, are the most congested parts.

Not run in this pass
--------------------

- No level was taken through its ECO stage, and no routed view of a partition was written.
- The top was not detail-routed, streamed or given a whole run, and its IR drop with the new grid was not measured.
- The own checks other than the scan shift simulation and the scan input cones (flat timing, clock targets, cell
  mix, floorplan targets, four-state simulation outside CI) were not run on this pass's databases.
