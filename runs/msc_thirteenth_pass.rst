Thirteenth pass
===============

The machine of the twelfth pass was replaced before this pass began, and its build folder with it. This pass built
every level again from the committed files: the bank and the scheduler by ``make bank-views`` and ``make sched-views``
(4 threads each, from synthesis), and the top (run J) on views of the partitions after their tree stage, so that it
could start before their routes ended. Timing is at SS with 5% OCV unless a corner is named, and rests on the
typical-only SRAM views.

Top run J: gap buffers, a setup margin and two hold passes
----------------------------------------------------------

Run I's detailed route left 456 of its 675 markers on two nets of the south band that the router took across the
scheduler on M6. The top routes no horizontal layer above M6 and the scheduler's abstract obstructs M1 to M6, so a
net that joins pins west and east of the scheduler, all of them south of its north edge, can only pass through the
3.5 um gap between the scheduler and the lower bank row; the first global route's two rip-up rounds leave such a net
straight across. ``flow/slice_scripts/gap_buffers.tcl`` (0e4438f) now finds every such net before the first global
route and gives it a buffer at the gap's end on its driver's side, which drives the pins on the far side. The same
commit repairs setup at the global route to a margin of 40 ps (run I reached +0.7 ps there and read -68.4 ps in its
whole run once routed), a margin that the hold steps do not see, and gives the every-path hold step two passes
(run I's one pass left -29.7 ps at the memory hub's scan inputs).

Run J ran from synthesis with the files of 0e4438f on 8 threads, with the partitions' views written after their tree
stages by ``make slice-views`` (``SLICE_WORK=build/flow_top_s15``, the views passed as ``SLICE_BANK_VIEWS`` and
``SLICE_SCHED_VIEWS``), one session for each corner.

======================  ================================  ================================
Step                    Run I (twelfth pass)              Run J
======================  ================================  ================================
Placement's repair      1,865 slew violations,            1,810, 3,869 buffers
                        4,019 buffers
Tree stage hold cells   4,212 functional, 4,121 every     359 functional, 4,123 every path
                        path
Gap buffers             none                              4 nets (the core reset branch to
                                                          the controller port among them)
First global route      1,159 (M2 80, M4 885, M6 189)     456 (M2 63, M4 80, M6 307)
Repair after it         slew 599 pins, 984 buffers;       slew 613 pins, 1,098 buffers;
                        setup -230.9 to +0.7 ps           setup -740.7 to -518.7 ps
Hold repair after it    functional -8.3 ps left; every    functional 904 endpoints, 574
                        path 621 buffers, -29.7 ps left   buffers, +8.2 ps; every path 215
                                                          endpoints, 174 buffers, -7.9 ps
Global route stage      82 min                            42.5 min, 4.2 GB
======================  ================================  ================================

The first global route's overflow lies where the scheduler's fill and request buses meet the lower channel (283 of
456 in x 250 to 300 um, y 50 to 100 um): in gcells over the scheduler's north edge and over u_bank2's east edge with no
horizontal track, and by one or two tracks in the gap itself, which the fill data share with the gap buffers' nets.

The setup miss after the global route's repair comes from a few nets. With placement parasitics on the stage's
database, 10 endpoints fail: the memory hub's fill registers of bits 506 and 508 in all three landing slots (-414.2 ps
at worst) and four of the scheduler's ``mreq_data`` inputs (-111.3 ps at worst). The path of bit 506 leaves the
scheduler's pin at (397.1, 81.9) um and runs through a chain of the repair's wire buffers at (79.4, 82.6),
(302.8, 182.8), (164.2, 79.7), (165.5, 75.6) and then along the spine: the repair put them along the net's Steiner
tree over the lower bank row, the gap and the channel, where no cell may stand, and the move that takes cells off
those obstacles (``region_buffers.tcl``) sent each to the free place nearest the centre of its nets' other pins,
which for a chain of buffers that all stand on obstacles lies anywhere along the chain. The setup repair then went
back and forth on the same endpoint (172 iterations between -537.9 and -725.0 ps) and left it.

The detailed route ran its six rounds in 1 h 14 min on 8 threads (peak 28.0 GB): 24,688, 3,439, 2,032, 168, 118
and 115 markers (run I: 27,381 to 675). None lies on a net across the scheduler. The 115 lie at the lower channel's
mouth (102 in x 250 to 300 um, y 75 to 125 um), 72 of them M6 shorts, on the nets that the first global route
already overflowed there (over the scheduler's north edge and u_bank2's east edge) and on the supply nets beside them.
The final stage read the delivered views: the bank's by ``make bank-views`` and the scheduler's written from its routed
database before its ECO stage (``build/views_base/msc_sched``, ``flow/scripts/views.tcl``, one session a corner), and
was run with the flow's own targets (``do-finish do-gds``) and the variables that ``make slice-final`` passes, since
the stage chain's hash counts the partitions' views from synthesis on.

.. image:: msc_thirteenth_pass_top_route.png
   :alt: routed top run J without its power grid

The picture (``flow/scripts/layout_image.tcl`` on run J's final database) no longer shows run I's long M6 wires across
the scheduler.

Whole run of top run J
----------------------

``signoff run signoff/msc_slice.toml -j 8 -D results=build/flow_top_s15/results/asap7/msc_slice/base -D
sched_views=build/views_base/msc_sched --out build/signoff/msc_slice_s15`` (signoff 1.6d, sign-off files of 6e15de4,
1 h 21 min): SIGNOFF FAIL, 20 checks pass; macros fails; routing, ir, drc, lvs, slack, clocks, electrical, levels and
record are open.

===========  ======================================================================================================
Check        Run J
===========  ======================================================================================================
pass         lock, size, placement, structure, design, crossings (11 of 11), equiv, coverage, bench, parasitics,
             corners, gatesim, grid, power, rtl, mutants, exceptions, constrained, sdc, goals
macros       fails: the partitions' abstracts differ from those that the layout was made with, in the obstructions
             on the threshold-voltage layers (LVTN to SLVTP) only, since the layout was made with the views written
             after the partitions' tree stages
slack        setup -162.6 ps at SS (11 endpoints, ``u_sched/fill_data[508]`` into the memory hub's fill registers),
             -23.2 ps at TT; hold -41.0 ps at FF (552 endpoints, the scheduler's fill data into the memory hub's
             fill registers), -26.2 ps at TT (67), -9.1 ps at SS (7)
electrical   154 pins over the slew limit at SS (113 TT, 109 FF), worst ``u_sched/mreq_data[445]`` at 819 ps
clocks       2 pins, worst ``u_reset/bank_rst_n[3]`` CLK at 74.3 ps at TT
routing      140 rule violations (M6 shorts 91, 7 shorts on each of M2 to M5 and M7, V6 cut spacing 6, M6 end of
             line 4), nearly all over u_bank2's east edge (x 262 to 281 um, y 88 to 109 um) on the placement's
             buffer nets there; 29 shorts in the trace, among them VSS and VDD to signal nets on V6
lvs          1 short: VDD to VSS to net25388 and net25491 (run I 10, run G 525)
drc          2 rules on 411 of 2,052 windows: M6 spacing (2) and V5 spacing (1), both at (165.3, 297.0) um in the
             spine; run G had 19 rules
ir           ``tool:`` row: one node for each partition, VDD 6.54% at ``u_sched``, VSS 3.57% at ``u_bank0``
levels       both partitions' whole runs of this pass end SIGNOFF OPEN
record       no row for the top
===========  ======================================================================================================

The setup miss is the chain of fill data bit 506 and 508 seen at the global route. The hold misses at FF are new: run
J's repair saw the scheduler's fill data through its views after its tree stage, whose outputs leave later than the
routed scheduler's. Hold cells are 7.81% of the top's cell area (``make check-cell-mix`` on run J's final database). ``make check-scan-shift``
on run J with this pass's bank and scheduler (about 35 minutes) flushes every chain: bank 4 of 1,506, scheduler 4 of
2,587 to 2,588, top 8 of 4,339 to 6,989 flops (45,125 scan flops); the scan input cones pass.
Figures: 30,295 cells at synthesis, 9,459.9 um2 of cells, 1.96 m of wire, 274.6 mW.

Partitions built again
----------------------

The bank (``make bank-views NUM_CORES=4``, files of 704f39f for the bank, RTL of 4bf6792) repeated the twelfth pass's
build exactly: 21 rounds of detailed route in 2 h 7 min (14.6 GB) to the same 27 markers between the data SRAM 1's
west pin edge and the logic beside it (x 83.8 to 87.1 um, y 13.1 to 19.0 um, M6 shorts among rdata pins of data SRAMs
0 and 1), and a whole run (``signoff run signoff/msc_bank.toml -j 4 --out build/signoff/msc_bank_s15``) with the same
figures: SIGNOFF OPEN, 21 checks pass, open only on pending rows (mutants, routing, lvs, slack, clocks, electrical,
record); setup -88.6 ps, hold -96.0 ps, 3,993.6 um2 of cells, 48.1 mW, 57.61 GB/s. That both builds agree is the
measure that a bank build at 4 threads repeats.

The scheduler (``make sched-views NUM_CORES=4``, files of 704f39f) was routed clean after its detailed route of
1 h 27 min (20.6 GB). Its ECO stage's first round read setup -76.7 ps, hold -2.5 ps, 93 slew pins and 60 clock pins
over 55 ps on sign-off's parasitics, and after its repairs, before routing, setup -16.5 ps and hold -19.4 ps. It was
then waiting for 22 GB to route, and was stopped, so that run J2's detailed route (below) could have the memory.
The scheduler's views by make (from the ECO stage's second round) were therefore not written in this pass.

The scheduler's whole run on its routed database before the ECO stage (``signoff run signoff/msc_sched.toml -j 4 -D
results=build/msc_sched/results/asap7/msc_sched/base --out build/signoff/msc_sched_s15``, 19 min) ends SIGNOFF OPEN
with 24 checks passed, open only on pending rows: setup -76.6 ps at SS (106 endpoints, ``mc_rsp_data`` into the fill
buffer's entries; seventh pass -53.9 ps), hold -2.5 ps at FF (2 endpoints), 93 pins over the slew limit (worst the
fill buffer's ``stored_data[33]`` D pins at 305 ps), one clock pin at 72.6 ps at TT, and the record.

Top run J2: the chain move in region_buffers.tcl
------------------------------------------------

``region_buffers.tcl`` moves each cell that stands on a partition or a closed channel to the free place, in one of four
directions, nearest the centre of the pins that its nets join. It counted a partition's pin at the partition's origin
(the scheduler's at x 172.1, y 0.4 um), and a neighbour that stood on an obstacle too at that place. 6e15de4 counts a
partition's pin where it stands, and walks through buffers that stand on obstacles to the pins beyond them. Put back
over u_bank3 on run J's database, the first link of the fill data bit 506's chain now goes north to the spine (397.0,
181.4 um) instead of west to (170.1, 83.0 um); the other three links go north in both versions.

Run J2 ran from run J's synthesis and floorplan (its results copied to ``build/flow_top_s15b``) with the files of
6e15de4, on the same views and threads. Its placement's repair is run J's (1,810 slew violations, 3,869 buffers), as
are its tree stage's hold cells (359 and 4,123).

======================  ================================  ================================
Global route stage      Run J                             Run J2
======================  ================================  ================================
First global route      456                               80
Slew repair             613 pins, 1,098 buffers           505 pins, 779 buffers
Setup repair            -740.7 to -518.7 ps (fill data    -232.0 to -90.9 ps (3 endpoints,
(40 ps margin)          bit 506)                          ``mc_req_valid``, TNS -268.8 ps)
Hold, functional        574 cells, +8.2 ps                983 cells, +1.2 ps
Hold, every path        174 cells, -7.9 ps                226 cells, -26.7 ps (``u_mem_hub``
                                                          fill data scan input)
Stage                   42.5 min, 4.2 GB                  42.0 min, 4.3 GB
======================  ================================  ================================

The setup miss left in run J2 is the controller port's outputs ``mc_req_valid`` and ``mc_slice_ready``, each an AND
of its register with the core reset, which the reset synchroniser at the south band's west end drives across the gap
to the controller port at its east end (run I: -249.7 ps at ``mc_slice_ready`` in its whole run).

Run J2's first detailed route was killed by the kernel for memory (26.0 GB at its first round's 60%) beside run J's
whole run and CI. Started again alone, its six rounds took 1 h 21 min on 8 threads at a peak of 37.8 GB (run J 28.0
GB): 24,199, 3,356, 1,784, 85, 20 and 20 markers (run J 115). The 20 lie on four nets: ``sched_fill_data[271]`` and
one buffer net against u_bank3's west edge in the lower channel (x 293 um, y 162 and 173 um, a short on each of M2 to
M6), a buffer net beside a VSS strap in the spine (307.3, 240.5 um) and one beside VDD (312.4, 275.4 um). None lies
over u_bank2's east edge, where run J's 102 were.

Run J2's final stage ran as run J's did (delivered views, the flow's own targets), and a partial run ``signoff run
signoff/msc_slice.toml -j 8 --only slack,electrical,clocks,lvs,routing -D results=build/flow_top_s15b/results/asap7/
msc_slice/base -D sched_views=build/views_base/msc_sched --out build/signoff/msc_slice_s15b`` followed:

- slack: every register path meets setup at SS, TT and FF (worst +0.4 ps at SS, ``u_bank3/scan_out[1]`` into
  ``u_sched/scan_in[1]``; run J -162.6 ps); the outputs ``mc_req_valid``, ``mc_rsp_credit`` and ``mc_slice_ready``
  miss by 20.8 ps at SS, each from the reset synchroniser's second stage through the core reset ANDed into the
  output; hold -33.0 ps at FF (380 endpoints, the scheduler's fill data into the memory hub's fill registers) and
  -14.4 ps at TT (30); SS passes (+7.8 ps).
- electrical: 47 pins over the slew limit at SS (26 TT, 21 FF; run J 154), the worst the scheduler's ``scan_in[1]``
  at 833 ps.
- lvs: 2 shorts, VDD to net35114 and ``sched_fill_data[271]``, and net47555 to u_bank3's inside, both among the
  router's 20 markers (run J 1).
- clocks: 3 pins over the clock slew limit at TT, the worst ``u_reset/bank_rst_n[3]`` CLK at 73.4 ps.
- routing: 20 rule violations (M6 shorts 4, M6 spacing 3, shorts on M2 to M5 against u_bank3's west edge), the
  router's 20 markers, and 2 shorts in the trace (run J 140 and 29). The partial run ended SIGNOFF PARTIAL with these
  five checks open; the other checks were not run on run J2.
