Twelfth pass
============

This pass routed the top with the 104 um spine for the first time (run I) and made its whole sign-off run, and built
the bank again from synthesis with copies of the fill buffer's read pointer. The build folder of the eleventh pass
had survived. Timing is at SS with 5% OCV unless a corner is named, and rests on the typical-only SRAM views. The
top ran on 10 threads, the bank on 4.

Top run I: the placer's second timing-driven round
--------------------------------------------------

Run H3's first global route overflowed by 4,576, along the scheduler's north edge and in gcells over the scheduler,
where no horizontal track is free. Its congestion report named the nets: the scheduler's ``mreq_data`` inputs, whose
placement-repair buffers stood at the scheduler's north-west corner (x 166 to 170 um, y 75 to 82 um) and whose routes
then ran east over the scheduler to its pins, and four long wires from the south band's west side to its east side.
Those buffers came from the placement's repair, not the placer. The placer's second timing-driven round, which
keeps its buffers inside the placement, runs at 20% overflow by default. Run G reached it (19.2%, 4,469 buffers) and
its placement's repair found 2 slew violations. Runs H2 and H3 stop the placer at 20% (eleventh pass), before that
round, so their placement's repair buffered 3,470 nets after the placer and the legalizer parked the buffers beside
the partitions.

Run I (704f39f) takes the round at 30% overflow (``flow/slice_scripts/global_place.tcl``). It ran from run H3's
synthesis and floorplan (run G's synthesis, the files of 3ced7bd), with the ninth pass's bank views and the eighth
pass's scheduler views. Its detailed route ran six rounds (``flow/slice_scripts/detail_route.tcl``, three before).
Because config.mk changed after its earlier stages had run, the route and final stages were started with the
flow's own targets (``do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc``, then ``do-finish do-gds``) and the
same variables that ``make slice-route`` passes. A checkout of 704f39f runs all stages again from synthesis.

======================  ================================  ================================
Step                    Run H3 (eleventh pass)            Run I
======================  ================================  ================================
Second timing round     not reached (stop at 20%)         at 29.4% overflow: 4,837 buffers
                                                          kept (12,840 out, 10,847 in)
Placement's repair      3,568 slew violations,            1,865, 4,019 buffers
                        7,967 buffers
Tree stage hold cells   6,943                             8,333 (4,212 functional, 4,121
                                                          every path), 26 min
First global route      4,576 (M2 119, M4 1,918,          1,159 (M2 80, M4 885, M6 189)
                        M6 2,532)
Repair after it         slew 746 pins; setup -701.1 to    slew 599 pins, 984 buffers;
                        -269.3 ps                         setup -230.9 to +0.7 ps
Hold repair after it    61 min for 53 insertions, then    functional: 2,053 endpoints,
                        stopped                           2,983 buffers, 50 min, -8.3 ps
                                                          left; every path: 621 buffers,
                                                          13 min, -29.7 ps left at
                                                          ``u_mem_hub/mreq_data[467]/SI``
Detailed route          none                              6 rounds in 72 min (28.6 GB):
                                                          27,381, 6,195, 3,730, 895, 727,
                                                          675 markers
======================  ================================  ================================

Run G's three rounds had left 10,889 markers. Of run I's 675, 456 come from two nets that the router took east to
west across the scheduler on M6, which the scheduler's abstract obstructs: ``core_rst_n`` from the reset
synchroniser (x 161.7 um, y 19.7 um) to the controller port, and ``parity_flip[3]`` from the register file to the
east band. The first global route had already drawn such nets across the scheduler through gcells of no capacity,
since its two rip-up rounds end before it detours them (a third round stopped the router in an earlier pass,
GRT-0229). Most of the other markers lie at the lower channel's mouth (187, x 250 to 300 um, y 150 to 200 um).

.. image:: msc_twelfth_pass_top_route.png
   :alt: routed top run I without its power grid

The picture (``flow/scripts/layout_image.tcl`` on run I's final database) shows the scheduler's buses rising on M7
over the lower banks to the memory hub, and the crossing nets in the south band.

Whole run of top run I
----------------------

The whole run (``signoff run signoff/msc_slice.toml -j 8 -D results=build/flow_top_s14/results/asap7/msc_slice/base
-D sched_views=build/views_s11/msc_sched``, signoff 1.6d, started at 22:26) had not ended when the machine that held
it was replaced: routing, drc, levels and record had not reported, and no verdict was read. Its log and reports were
lost with the machine. The figures below were read from the checks that had ended.

===========  ======================================================================================================
Check        Run I
===========  ======================================================================================================
pass         lock, size, structure, placement, design, crossings (11 of 11), grid, bench, gatesim, power, corners,
             rtl, macros, mutants, exceptions, constrained, sdc
slack        setup -68.4 ps at SS (37 endpoints, memory hub ``landing_valid[1]`` to ``mreq_data[445]``); output
             ``mc_slice_ready`` -249.7 ps at SS from the reset synchroniser's second stage through the core reset
             branch that crosses the scheduler; hold -36.7 ps at FF (60 endpoints, the memory hub's landing
             registers into ``mreq_data`` scan inputs), -13.6 ps at TT
electrical   122 pins over the slew limit at SS (97 at TT, 88 at FF), worst ``u_sched/mreq_data[460]`` at 1.004 ns
clocks       3 pins over the clock slew limit, worst ``u_reset/bank_rst_n[3]`` CLK at 95.7 ps at TT
ir           ``tool:`` row, tried again with signoff 1.6d: the check still feeds each partition's current into one
             node; VDD 6.54% at ``u_sched`` (287.1, 40.2) um, VSS 3.57% at ``u_bank0``
lvs          10 shorts, among them VDD to VSS and a signal net
routing,     not reported before the machine was replaced
drc, levels,
record
===========  ======================================================================================================

The project's own checks on run I (``make check-cell-mix`` and ``make check-scan-shift`` on the run's results)
passed: hold cells 9,247, 8.99% of the top's cell area (limit under 10%; run G 14.15%), SLVT 8.27%
of cells; the bank's (ninth pass) 8.14% and the scheduler's 4.45%; all 8 chains of the top flush (4,337 to 6,987
flops), and the scan input cones pass. ``make check-ir-spread``, ``check-flat-timing`` and ``check-clock-targets``
were not run on run I.

Bank with read-pointer copies
-----------------------------

The eleventh pass's bank missed setup by 182.7 ps at the response queue's registers, selected from the fill buffer's
head by one read-pointer register through five levels of buffers. Four copies of the pointer now select a quarter of
the head each (4bf6792); ``flow/scripts/synth_keep_copies.tcl`` keeps them through synthesis and asserts their count
(it failed when asked for three). ``signoff --only design,bench`` passes at the bank and at the slice (57.61 GB/s).
The bank was built from synthesis (``make bank-final BUILD=build/s14 NUM_CORES=4``, about 2 h 36 min, 2 h 4 min of it in a
detailed route of 21 rounds at 14.9 GB) and run whole (``signoff run signoff/msc_bank.toml -j 4 -D
results=build/s14/msc_bank/results/asap7/msc_bank/base -D synth_results=...``, 23 min).

=====================  ==============================================  ===========================================
Whole run              Read-pointer copies (build/s14)                 Early data SRAM clocks (eleventh pass)
=====================  ==============================================  ===========================================
setup                  -88.6 ps, 227 endpoints, TNS -7,093 ps,         -182.7 ps, 220 endpoints, TNS -4,434 ps
                       the tag pipeline's ``i_demand`` to the
                       response queue's ``rsp_data[448]``
output setup           -62.1 ps (``rsp_data[466]``, 60 ports)          -43.0 ps (``rsp_data[495]``, 3 ports)
hold at FF             -96.0 ps, 715 endpoints                         -79.8 ps, 430 endpoints
port skew              125.6 ps (``rsp_data[108]`` at 403 ps,          89.9 ps
                       mean 277.4)
slew pins at SS        556 (``rsp_data[448]`` D at 1.159 ns)           694
routing, lvs           27 markers, 16 shorts, 8 in lvs, between        2 shorts on M6
                       data SRAMs 0 and 1 (x 83 to 87 um,
                       y 12 to 19 um)
cell area              3,993.6 um2                                     4,021.4 um2
verdict                SIGNOFF FAIL, 21 checks pass                    SIGNOFF FAIL, 21 checks pass
=====================  ==============================================  ===========================================

The copies halve the setup miss, and the worst path now starts in the tag pipeline. The response queue's
``rsp_data`` registers still bind the rest: their D pins see over 1 ns of transition, they are clocked up to 126 ps
after the port registers' mean, and their scan inputs miss hold. This build placed the bank anew, so the hold, skew
and routing figures are not a measure of the RTL change. The ninth pass's bank stays the top's views.

Bank mutants
------------

``signoff run signoff/msc_bank.toml --only mutants -j 2`` on the RTL of 4bf6792 catches 24 of 30 (bar 26) and 19 of
20 in control logic, with survivors 6, 7, 11, 16, 24 and 25 (and 93 in control logic). Each survivor was traced in
the RTL, and no test was added, since none changes a slice port in a reachable state:

- 6: the request kind follows the unsent entry while ``mreq_valid`` is low; the memory hub loads bank fields only
  with the valid, and the specification gives them no meaning without it.
- 7: the write-back data register loads at the falling edge; the SRAM's output is stable for the cycle, and that
  cycle cannot send.
- 11: way 0's tag SRAM is read in extra cycles; only the lookup's compare cycle uses the read.
- 16: set 11's tree is not reset; a full set is reached only by writes that set all three tree bits first.
- 24: miss entry 6's demand flag stuck at 1; a prefetch needs three free entries, so entry 6 is always a demand
  miss.
- 25: the oldest-entry pointer with one live entry points at the free entry; the candidate is the same.
- 93: the landing entry's replay write not gated by reset acts in a reset's first cycle only, and ``rst_n`` is held
  low for at least four cycles.

Not run in this pass
--------------------

- The scheduler's rebuild, its ECO stage and its views by ``make`` (memory: the top's detailed route took 28.6 GB).
- An ECO stage of the top (the two crossing nets, hold at the memory hub's scan inputs).
- ``make check-flat-timing``, ``check-clock-targets`` and ``check-ir-spread`` on run I.
