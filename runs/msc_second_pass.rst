Second full pass
================

This pass routed the bank to GDS and gave it a whole sign-off run, found why the top's global route could not
use M7 over the partitions, raised the spine, and built a first clock trunk for the top. Timing is at SS with
5% OCV unless a corner is named. Figures rest on the typical-only SRAM views, so each is an *estimate*. The
bank's figures come from ``build/msc_bank`` made from commit 9205774 (the partition RTL is that of the freeze,
fa3cb84).

Bank pin fields
---------------

The first pass stopped the bank's detailed route at 2,122 markers, all in the port band under the outer data
SRAMs, where a pin can rise only on M5 between the grid's straps. ``flow/scripts/pins_bank.tcl`` now starts
the link field at data SRAM 0's east edge (bank x 18.3 um) and ends the memory field at data SRAM 3's west
edge (181.5 um). The fields keep their order and the gap for the top's keep-out. ``scripts/check_floorplan.tcl``
holds the fields to x 17.8 to 85 um and 118 to 182 um.

Scan chains by clock leaf
-------------------------

Chains are stitched by location after global placement, before the tree exists, so neighbours in a chain
often hang on different leaf buffers, and the skew between leaves makes a direct QN-to-SI link a hold miss.
After the tree, ``flow/scripts/scan_restitch.tcl`` takes each chain's flops leaf net by leaf net, in the
order in which the leaf nets first appear along the chain. Chains keep their flops, ends and lengths, and the
floorplan check's chain items pass on the result.

=========================================  ===========  ===========
Bank, at the tree stage                    Before       After
=========================================  ===========  ===========
Links between two clock nets (of 6,016)    4,256        438
Hold cells, share of cell area             12.6%        7.93%
Global route overflow (15 rounds)          7,156        4,039
Global route wire length                   502,546 um   464,411 um
=========================================  ===========  ===========

The "before" column is the first pass, whose pin fields differed too, so the overflow and wire length do not
come from the chain order alone.

Bank route and sign-off
-----------------------

Detailed routing ended clean in eight rounds, in 1 hour 19 minutes on 8 threads with a peak of 14.8 GB::

   [INFO DRT-0199]   Number of violations = 17050.
   [INFO DRT-0199]   Number of violations = 2666.
   [INFO DRT-0199]   Number of violations = 2086.
   [INFO DRT-0199]   Number of violations = 115.
   [INFO DRT-0199]   Number of violations = 0.

``make bank-views`` wrote the hand-off views (``build/views/msc_bank``), and ``make bank-image`` the picture
below. A whole ``signoff run signoff/msc_bank.toml`` (23 minutes) ended in ``SIGNOFF FAIL`` with 21 checks
passed, among them drc, lvs, equiv, routing, gatesim (22 runs), bench, coverage, crossings and power. The
structure check failed only on ``test_mode``, which the bank does not read, and passes with it listed under
``[[allow]]`` (``--only structure``). These failed:

.. list-table::
   :header-rows: 1

   * - Check
     - Figure
     - Cause
   * - slack
     - setup -390 ps (625 endpoints), hold -157 ps (874 at SS, 1,517 at FF), output hold -8.7 ps
     - the response queue's and fill buffer's gated branches reach their registers up to 270 ps after the
       port registers at FF. Their first tree buffers drive 46 to 54 fF of wire (the tree stage had reported
       115 to 297 ps with both corners loaded). The worst setup path also carries two hold cells into a data
       SRAM's write data.
   * - clocks
     - port skew 85 ps at SS (limit 55.6 ps), clock-pin slew 90 ps at TT on 6 pins
     - the same gated branches
   * - electrical
     - 685 pins over 250 ps at SS, worst 789 ps
     - the bank has no repair after global routing (skipped, since its incremental reroute stalled in the first
       pass), so long nets keep the transitions of placement
   * - ir
     - 1.17% on VDD, 1.21% on VSS (limit 1%)
     - near tag SRAM 1 at the north edge
   * - mutants (open)
     - 23 of 30
     - see ``signoff/pending``

The long wires were read from the routed database: the fill buffer's first gated-clock buffer stands at bank
x 102.8 um and its only load, the next tree buffer, at x 65.6 um on the same row, 37 um apart across data
SRAM 1, which blocks M1 to M4 there, yet the net carries 54 fF of wire, about 300 um. The tree stage estimated
these nets as straight wires, so its latencies (115 to 297 ps) did not foresee the routed ones. The bank's tree
must keep its buffers on one side of an SRAM, or route those nets first on M5 and M6, before its timing can
be judged again.

Own checks on the routed bank: hold cells 7.93% and SLVT 8.61% of cells (``scripts/cell_mix.tcl``),
utilization 53.5% (``scripts/floorplan_targets.tcl``). No ECO was run on the bank.

.. image:: msc_bank_route.png
   :width: 600

Why the top could not use M7
----------------------------

The first pass found the top's global route overflowing by over 220,000 and the nets that descend to the
scheduler put on M3 and M5 over the partitions, which the partitions block. Probes on run B's tree database
(one net routed, then only the scheduler's nets, then only the spine's) showed the cause. For a master of
class BLOCK whose obstructions reach the layer just below the top routing layer, the global router also
blocks the top routing layer over it. The partition views block M2 to M6 and the top routes up to M7, so M7
was closed over all five partitions, and M7 is the only layer on which the top may cross them.

==========================================  ======================  =====================
Probe on run B (three rounds)               Partitions as BLOCK     Typed CORE for route
==========================================  ======================  =====================
M7 blocked over a partition                 100%                    36.5% (derate, straps)
Overflow, scheduler's nets alone            90,145                  5
Nets descending to the scheduler on M7      53 of 843               799 of 929
Overflow, all nets                          252,584                 92,321
==========================================  ======================  =====================

The resource table of the global router is printed after obstructions are applied, so its reduction column
only ever shows the layer derate. The first pass read it as "no reduction for the partitions", which was
wrong, and a region adjustment over the partitions changed nothing because those tiles were already at zero.

``flow/slice_scripts/global_route.tcl`` now types the partition masters as core cells for the global route
only, and sets them back to blocks afterwards, also on an error. Their obstructions then block M2 to M6 as
drawn, M7 keeps its tracks between the power straps, and nothing routes above M7.

The 92,321 that remained lay in the spine's horizontal layers at the memory hub (x 220 to 340 um), where the
routed demand was 102 to 114% of the tracks left after blockage and derate over the whole 68 um of the spine,
and in its spill-over on M4 and M6 next to the channel. Only M2, M4 and M6 run east to west at the top, and
the partitions block them, so the spine's height sets that capacity.

Spine raised to 88 um
---------------------

``flow/slice_scripts/die_area.tcl`` and ``floorplan.tcl`` now plan an 88 um spine, 29% more horizontal tracks,
enough for the hub's columns at about 85% of what is left after the derate. The die becomes 509.544 x 363.96 um
(1.4 to 1), the keep-out (165.84, 205.876) to (190.84, 230.876), the bank columns at x 73.584 and 285.21 um
with an 11.8 um channel, and the scheduler at x 164.304 um. The bump array was written again for the new die
(``scripts/bumps.py``).

Top run D placed the committed top RTL on this floorplan, with the bank's views from its tree database (same
pins as the routed bank) and the routed scheduler's views, built the stock clock tree and routed globally
with the partitions typed as core cells.

Run C, the same placement flow on the old 68 um spine with the bank's new pins and without the typing, had
overflowed 272,675 after three rounds. Run D's global route, two rounds::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2             2426879        867800           35.76%             6 /  1 / 6422
   M3             3076514        941925           30.62%             1 /  6 / 73
   M4             2434112        913038           37.51%             6 /  0 / 3156
   M5             2315619        352152           15.21%             0 /  3 / 38
   M6             1653647        515653           31.18%             6 /  0 / 7770
   M7             3213035        217578            6.77%             1 /  2 / 17
   Total         15119806       3808146           25.19%            20 / 12 / 17476

M7 now carries 217,578 units of demand against 28,156 in run B. What overflows is horizontal, in the spine
next to the memory hub and on M4 and M6 over the inner bank columns beside the channel. A first run with eight
rounds stopped in its third round with ``GRT-0229`` (a vertical edge usage of 65,535, limit 3,400) at four
edges near the lower banks' pin edge (x 164.2 and 246.8 um), an internal count that wrapped, so the top now
takes two rounds. The congestion report written at that stop held 14,073 of real overflow once those four
edges were set aside.

Core clock trunk
----------------

``flow/slice_scripts/clock_trunk.tcl`` (sourced at the end of ``pre_cts.tcl``) builds the trunk that the clock
plan describes: a chain of BUFx12f buffers from the ``clk`` pin along the south band, one rise over
``u_bank2`` to the spine, buffers along the band below the keep-out, and one drop over ``u_bank3`` to the
controller port. Each partition's ``clk`` pin gets a buffer beside it, and each of the top's register groups
(link hub, memory hub, south-west, south-east) a tap buffer at the centre of its sinks. The tree builder then
gets only the tap nets, the clock gates' outputs and ``hclk`` (``-clk_nets``), so it builds the leaf levels
alone. ``clock_trunk_post.tcl`` (first in ``post_cts.tcl``) pads each early partition pin and tap with delay
cells towards its budget. Clock wires are estimated with M5's resistance, since the trunk's spans over the
partitions and the keep-out can only route on M7.

Measured in sessions of their own on the first pass's placement (run B, 68 um spine), one corner loaded at a
time, with placement parasitics (*estimates*):

===========================================  =========  ============================  ======================
Group                                        Budget     SS                            FF
===========================================  =========  ============================  ======================
bank ``clk`` pins                            240        299 to 308                    206 to 222
bank flops, flat (pin plus partition part)   503        mean 562 to 571, max 619      mean 383 to 399
bank data SRAM clock pins, flat              573        up to 654                     n.a.
``u_sched`` pin                              110        173                           117
top's own registers (10,614)                 500        539 to 596                    351 to 409
===========================================  =========  ============================  ======================

From the ``clk`` pin at the die's south-west corner the trunk cannot reach the banks' pins within 240 ps, so
the script moves every target by the amount that the latest bank pin is late (65 ps there), which keeps the
spread but puts the banks' flops and SRAMs over 595 ps. With the pin at x 150 um the bank pins came to 244 to
259 ps and the flat maximum to 605 ps (data SRAMs). ``pins.tcl`` now puts ``clk`` at the east end of the south
field. Even so the budget table cannot be met as written: the bank's data SRAMs take 346 ps inside the
partition, which leaves 249 ps for the trunk under 595 ps. The core domain's spread came to 130 ps at SS and
146 ps at FF, against 100 ps.

The trunk then ran inside the flow's tree stage on run D's placement (``build/flow_top6``, ``clk`` still at
x 11.6 um): the latest bank pin came to 317.5 ps, so every target moved 77.5 ps later.

Scheduler ECO
-------------

``flow/scripts/eco.tcl`` is a scripted stage on a routed database, with its settings in ``ECO_*`` variables,
so that either partition can use it (``make sched-eco`` for the scheduler). It reads the routed database with
sign-off's parasitics at SS and FF, and the sequential views without the ``when`` condition on the clock gate's
clock arc, as sign-off reads them (it then reproduced sign-off's starting figures: -40.9 ps, -1.2 ps, 49 slew
pins). It repairs slew, splits every leaf clock net with a pin over 55 ps of slew at SS into groups of up to
eight on a new BUFx8, repairs setup and then hold in two rounds, legalizes only new and resized cells, routes the
changed nets again (global route incremental, then detailed route), fills, and writes the database, DEF,
netlist, SPEF and GDS. Changed nets get a wire load from their bounding box until they are extracted, since a
bare pin load made a buffered port look 70 ps fast at hold. From ``eco.log``::

   eco    1 min: before: setup -40.9 ps (tns -359.2), hold -1.2 ps, 49 slew and 0 capacitance violations, 114 clock pins over 55 ps
   eco    2 min: after clock split: setup -40.9 ps (tns -359.2), hold -1.2 ps, 0 slew and 0 capacitance violations, 0 clock pins over 55 ps
   eco    3 min: after hold repair round 1: setup 0.1 ps (tns 0.0), hold -0.1 ps, 0 slew and 0 capacitance violations, 0 clock pins over 55 ps
   eco    3 min: edits: 61 cells inserted (22 clock buffers), 24 resized, 0 removed
   eco   71 min: detailed route done
   eco   73 min: after route, flow extraction: setup -0.3 ps (tns -0.3), hold -0.1 ps, 0 slew and 0 capacitance violations, 0 clock pins over 55 ps

The 24 resized cells are Vt swaps and one size-up on the write-back list's clock-gate enable logic. Detailed
routing of the 151 changed nets took 67 minutes on 4 threads (13 of them in pin access) with a peak of 20.7 GB,
and ended with 0 markers. Hold cells are 8.37% of the cell area and SLVT 5.98% of cells afterwards. The run
was made by the script as it stood before its last edits, and its last step, the GDS, stopped with a Tcl error
(``invalid bareword "gds_files"``) whose cause was not found. The GDS was streamed with the script's two
commands by hand. ``make sched-eco`` has not been run from end to end.

``signoff run --only slack,electrical,clocks`` on the result: electrical passes (no pin over 250 ps), and setup
misses by 5.7 ps at 12 port captures (``mc_rsp_data[215]`` into the fill buffer) and hold by 8.6 ps at 6
(``mreq_data[481]`` into the intake). Sign-off's extraction reads 5 to 9 ps worse than the flow's on these
paths, and the ECO's margins (4 ps for hold, 0 for setup) leave no room for that. A second round with wider
margins was started and stopped, since its detailed route could not share the machine's memory with the
top's.

The spine cuts of run D's global route (``flow/slice_scripts/spine_cuts.tcl``, the same windows as in the
first pass, moved with the floorplan):

==============================================  ==========================  =====  ===========================
Cut                                             Window (um)                 Nets   Share of tracks
==============================================  ==========================  =====  ===========================
keep-out, band above                            x 178.3, y 230.9 to 268.4   1,083  46% of 2,344 (M2, M4, M6)
keep-out, band below                            x 178.3, y 180.4 to 205.9   941    59% of 1,585 (M2, M4, M6)
channel between bank columns                    x 279.3, y 180.4 to 268.4   3,356  61% of 5,489 (M2, M4, M6)
descent to the scheduler                        y 132.9, x 173.5 to 385.1   812    646 on M7 (25% of 3,307)
==============================================  ==========================  =====  ===========================

The 166 descending nets on M3 and M5 run down the channel between the bank columns, where the top may use
those layers.
The tree stage took 26 minutes on 2 threads. Measured afterwards one corner at a time with placement
parasitics and M5 clock wires (*estimates*, partition parts from the first pass's table):

=================================  ==========================  ==========================
Group                              SS (ps)                     FF (ps)
=================================  ==========================  ==========================
bank ``clk`` pins                  316 to 324                  212 to 232
``u_sched`` pin                    154                         104
top's own registers (10,614)       547 to 597, mean 578        349 to 407, mean 376
top's clock-pin slew, worst        52 ps                       47 ps
core domain, flat (implied)        508 to 670                  349 to 503
=================================  ==========================  ==========================

Each of the seven tap groups' mean landed within 4.3 ps of its target. The top's own registers stay within
50 ps of each other and under 597 ps at SS, but the bank's flops and SRAMs reach 635 and 670 ps, so insertion
and the core domain's skew are missed until the clock pin moves and the budget is written again. This tree
was not routed: run D's route uses the stock tree.

Top detailed route
------------------

Run D went on to detailed routing on 8 threads, bounded at four rounds (``DETAILED_ROUTE_END_ITERATION``),
from its global route with 17,476 of overflow and the stock clock tree. Pin access took 14 minutes, and the
first round 67 minutes with a peak of 28.9 GB::

   [INFO DRT-0199]   Number of violations = 57534.
   [INFO DRT-0267] cpu time = 08:13:17, elapsed time = 01:06:54, memory = 25086.88 (MB), peak = 28879.69 (MB)
   [INFO DRT-0199]   Number of violations = 33796.
   [INFO DRT-0267] cpu time = 10:36:04, elapsed time = 01:26:21, memory = 25108.86 (MB), peak = 29606.80 (MB)

The route was stopped early in its third round, at the end of this pass, so the top has no GDS and no whole
sign-off run. At this rate it would not have come near zero within four rounds: the global route's overflow
must come down first. A route of
this size cannot share the machine with a partition's detailed route (15 to 21 GB each).

Scheduler sign-off after the ECO
--------------------------------

``make``'s views of the ECO database were written by hand with the recipe's commands (``build/views/msc_sched``),
and a whole ``signoff run signoff/msc_sched.toml`` read the ECO database through ``[vars] results``
(``build/signoff/msc_sched_eco``). Against the first pass, electrical now passes and the clock-pin slew is
gone; slack, clocks (one port register 0.1 ps over its skew limit) and IR stay open:

==========================  ===============================  ===============================
Check                       First pass (routed)              After the ECO stage
==========================  ===============================  ===============================
setup, SS                   -40.9 ps, 53 endpoints           -5.7 ps, 12 endpoints
hold, FF                    -1.2 ps, 2 endpoints             -8.6 ps, 6 endpoints
slew                        49 pins, worst 275 ps            none
clock-pin slew, TT          118 ps on 31 pins                within 60 ps
port skew                   within limit                     55.66 ps on one register (55.55)
IR drop                     1.59% VDD, 1.42% VSS             1.59% VDD, 1.42% VSS
==========================  ===============================  ===============================

.. image:: msc_second_pass_top_layout.png
   :width: 600

The top's floorplan of run D after the tree stage with the trunk (``build/flow_top6``): the four bank copies,
the scheduler under the channel, the spine with the monitor keep-out, and the pin fields on the west, east
and south edges. The top's own cells are too small to show at this scale.

Continuous integration
----------------------

``.ci/run`` ran on a clean clone of de76329 with an empty ``HOME`` and ``CI_THREADS=4``, beside the top's
detailed route: 12 passed, 0 failed, 57 minutes (the checks' own times). The commits after it change only
documents, records and ``signoff/pending``.
