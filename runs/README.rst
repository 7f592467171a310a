Runs
====

Each row is a run that decided something. Timing is at SS with 5% OCV. Every figure rests on the
typical-only SRAM views and, before a clock tree, on ideal clocks, so each is an estimate. Hold is with
an ideal clock unless a tree is named. Overflow is the global router's total, or the placer's estimate of
overflowed tiles where no global route was run.

.. list-table::
   :header-rows: 1
   :widths: 16 12 12 9 10 9 12 6 14

   * - Run
     - Level
     - Stage
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Cells, utilization
   * - `trial <msc_slice_trial_grt.rst>`_
     - top on stand-ins
     - global route
     - -426
     - -641,000
     - +6
     - 308,815
     - n.a.
     - stand-in partitions
   * - `bank first <msc_partitions_place.rst>`_
     - ``msc_bank``
     - placement
     - -154.6
     - -2,927
     - +11.6
     - 11.7% of tiles
     - n.a.
     - 24,511, 58.3%
   * - `sched first <msc_partitions_place.rst>`_
     - ``msc_sched``, ROQ 32
     - placement
     - -37.0
     - -230
     - +11.2
     - n.a.
     - n.a.
     - 59,513, 53.3%
   * - `bank place2 <msc_partitions_port_registers.rst>`_
     - ``msc_bank``
     - placement
     - +0.2
     - 0
     - +11.2
     - n.a.
     - n.a.
     - 24,641, 58.2%
   * - `bank r3 <msc_partitions_port_registers.rst>`_
     - ``msc_bank``
     - placement
     - +35.6
     - 0
     - +11.1
     - 10.9% of tiles
     - n.a.
     - 24,750, 58.4%
   * - `sched r3 <msc_partitions_port_registers.rst>`_
     - ``msc_sched``, ROQ 16
     - placement
     - -29.6
     - -66
     - +10.3
     - n.a.
     - n.a.
     - 49,462, 49.1%
   * - `sched run 4 <msc_sched_timing.rst>`_
     - ``msc_sched``, ROQ 16
     - placement
     - -14.3
     - -22.5
     - n.a.
     - n.a.
     - n.a.
     - 50,949, 50%
   * - `bank tree 4 <msc_bank_clock_tree.rst>`_
     - ``msc_bank``
     - clock tree
     - met
     - 0
     - repaired, 9,894 buffers
     - n.a.
     - n.a.
     - 35,328, 63.6%
   * - `top placed <msc_slice_place_grt.rst>`_
     - top on placed partitions
     - global route
     - +29.7 placed, -101 routed
     - 0 placed, -386 routed
     - +6.9
     - 373,855
     - n.a.
     - 38,240 placed
   * - `bank, first pass <msc_first_pass.rst>`_
     - ``msc_bank``, 199.8 x 95.04 um
     - clock tree, global route
     - +119.6 placed
     - 0 placed
     - +1.9 at the tree (margin 8 not met)
     - 7,156
     - n.a.
     - 29,001, 54.8% (12.6% hold cells)
   * - `sched, first pass <msc_first_pass.rst>`_
     - ``msc_sched``, 230.04 x 81.54 um
     - routed, whole sign-off run
     - -40.9
     - -376
     - -1.2 (FF)
     - 0
     - 0
     - 54,953, 54.2% (8.4% hold cells)
   * - `top run A <msc_first_pass.rst>`_
     - top on placed partitions, no scan
     - global route, ideal clock
     - +17.6 placed, -103.1 routed
     - 0 placed, -515 routed
     - +6.9
     - 221,039
     - n.a.
     - 44,976 nets
   * - `top run B <msc_first_pass.rst>`_
     - top on partitions' tree views, scan
     - clock tree, global route
     - not timed
     - not timed
     - not repaired
     - 252,223
     - n.a.
     - 41,379 after the tree
   * - `bank, second pass <msc_second_pass.rst>`_
     - ``msc_bank``, pin fields clear of the outer SRAMs
     - routed, whole sign-off run
     - -389.7
     - -42,680
     - -157.3 (FF)
     - 4,039
     - 0
     - 26,682, 53.5% (7.93% hold cells)
   * - `top run C <msc_second_pass.rst>`_
     - top, 68 um spine, new bank pins
     - clock tree, global route
     - not timed
     - not timed
     - not repaired
     - 272,675
     - n.a.
     - stock tree
   * - `top run D <msc_second_pass.rst>`_
     - top, 88 um spine, partitions typed as core cells for the route
     - clock tree, global route (two rounds)
     - not timed
     - not timed
     - not repaired
     - 17,476
     - see record
     - 50,414 nets
   * - `bank, third pass <msc_third_pass.rst>`_
     - ``msc_bank``, gates by column, M5 straps every 2.7 um
     - routed (20 rounds), before its ECO stage
     - -215.8
     - -38,009
     - -85.1
     - 5,386
     - 14
     - 29,608, 55.6%
   * - `top, third pass <msc_third_pass.rst>`_
     - top, wire estimate from M4 and M5, trunk budgets from insertion
     - clock tree, global route (two rounds)
     - not timed
     - not timed
     - not repaired
     - 11,454
     - n.a.
     - 1,913 placement buffers
   * - `top, hub merge trial <msc_third_pass.rst>`_
     - top, memory hub merged by column
     - clock tree, global route (two rounds)
     - not timed
     - not timed
     - not repaired
     - 8,358
     - n.a.
     - placed HPWL 1.617 m
   * - `scheduler, fourth pass <msc_fourth_pass.rst>`_
     - ``msc_sched``, M5 straps every 2.7 um
     - routed (6 rounds), before its ECO stage
     - -55.3
     - -2,169
     - not read
     - 0
     - 0
     - flow report after routing
   * - `top, column fences <msc_fourth_pass.rst>`_
     - top, a fence for each bank column's landing registers
     - clock tree, global route (two rounds)
     - not timed
     - not timed
     - not repaired
     - 9,305
     - n.a.
     - legalized HPWL 1.639 m; not kept
   * - `top, density 0.30 <msc_fourth_pass.rst>`_
     - top, placement density 0.30
     - clock tree, global route (two rounds)
     - not timed
     - not timed
     - not repaired
     - 4,150
     - n.a.
     - legalized HPWL 1.746 m
   * - `top, first detailed route <msc_fourth_pass.rst>`_
     - top, hub merge trial's global route (density 0.45)
     - detailed route, first round, stopped
     - not timed
     - not timed
     - not repaired
     - 8,358
     - 84,927
     - peak 23.0 GB
   * - `scheduler whole run, fifth pass <msc_fifth_pass.rst>`_
     - ``msc_sched``, routed, before its ECO stage
     - whole ``signoff run``
     - -53.9
     - -1,960
     - +1.6
     - 0
     - 0
     - 7,893.7 um2 of cells; SIGNOFF FAIL (electrical, record)
   * - `bank ECO, every net routed again <msc_fifth_pass.rst>`_
     - ``msc_bank``, ECO stage with ``ECO_ROUTE_FRESH``
     - repair, four rounds of detailed route, GDS
     - -128.0
     - -886
     - -1.1
     - n.a.
     - 1,217
     - flow extraction after the route (-3.6 ps before it); 94 min on 6 threads
   * - `top, detailed route at density 0.30 <msc_fifth_pass.rst>`_
     - top, placement density 0.30
     - detailed route (four rounds), fill, GDS
     - see the whole run
     - see the whole run
     - not repaired
     - 4,150
     - 1,610
     - 2 h 39 min on 10 threads, peak 29.7 GB
   * - `top A, scan behind the partitions <msc_sixth_pass.rst>`_
     - top, 7049191, repair after the tree and after global route
     - global route with repair
     - -19.1
     - not read
     - -3.8
     - 2,670
     - n.a.
     - 53,901 cells
   * - `top B, register arrays per entry <msc_sixth_pass.rst>`_
     - top, 53d47d2
     - global route with repair
     - -52.3
     - -131.8
     - +14.2
     - 4,263
     - n.a.
     - setup at ``u_bank1`` ``scan_in[0]``
   * - `bank, repair after global route <msc_sixth_pass.rst>`_
     - ``msc_bank``, rebuilt from synthesis
     - global route with repair
     - -6.2
     - not read
     - repaired at 1,050 endpoints
     - 5,386
     - not finished
     - detailed route not finished
   * - `scheduler rebuilt, seventh pass <msc_seventh_pass.rst>`_
     - ``msc_sched``, rebuilt from synthesis, routed clean
     - whole ``signoff run``
     - -53.9
     - -1,960
     - passes
     - 0
     - 0
     - equal to the fifth pass's figures; SIGNOFF OPEN (slack, clocks, electrical, record)
   * - `bank rebuilt, seventh pass <msc_seventh_pass.rst>`_
     - ``msc_bank``, repaired after global route
     - global route with repair, detailed route
     - -6.2
     - -6.2
     - -13.0
     - 5,386
     - see the record
     - detailed route not converged
   * - `top C, ideal partition views <msc_seventh_pass.rst>`_
     - top, 95ca786 and 5f8c291
     - tree stage, global route
     - not reached
     - not reached
     - -98.4 after the tree
     - 29,825
     - n.a.
     - 6,565 hold buffers at the tree stage; stopped in its repair
   * - `top D, views with propagated clocks <msc_seventh_pass.rst>`_
     - top, f627d4e
     - global route with repair
     - +0.8
     - 0
     - -12.2 (one endpoint; repair stalled and stopped)
     - 2,489
     - n.a.
     - 3,858 hold buffers at the tree stage; wire length 1.953 m
   * - `bank routed, eighth pass <msc_eighth_pass.rst>`_
     - ``msc_bank``, repaired after its tree only, 03b6b49
     - whole ``signoff run``
     - -215.8
     - -37,700
     - -85.1 (FF)
     - 5,386
     - 14
     - 4,154.7 um2 of cells; SIGNOFF FAIL (drc only for a stale pending row; routing, lvs, slack, clocks, electrical, mutants, record open)
   * - `top E, routed <msc_eighth_pass.rst>`_
     - top, run D's tree stage, 03b6b49
     - global route with one-pass hold repair, three rounds of detailed route, GDS
     - +0.8 (estimate at global route)
     - 0
     - -6.7 (estimate, 314 buffers)
     - 2,489
     - 10,834
     - detailed route 1 h 16 min on 8 threads, peak 25.3 GB
   * - `top E whole run <msc_eighth_pass.rst>`_
     - top E with the routed partitions' views, b254eeb
     - whole ``signoff run``
     - -84.2
     - -1,230
     - -46.1 (FF)
     - 2,489
     - 10,834
     - 8,487.1 um2 of top cells, 272.6 mW; SIGNOFF FAIL (constrained only for a stale pending row; macros, routing, ir, drc, lvs, slack, clocks, electrical, levels, record open)
   * - `bank routed, ninth pass <msc_ninth_pass.rst>`_
     - ``msc_bank``, data SRAM select from the lookup slot (b8b7530), slew repair after the tree, dcaea2a
     - whole ``signoff run``
     - -181.6
     - -11,720
     - -61.8 (FF)
     - 5,519
     - 0
     - 4,192.3 um2 of cells, 48.1 mW; detailed route clean after 17 rounds (59 min on 4 threads); SIGNOFF FAIL (routing and lvs only for stale pending rows; slack, clocks, electrical, mutants, record open)
   * - `top F, on the routed views <msc_ninth_pass.rst>`_
     - top from synthesis on the eighth pass's routed views limited to 250 ps at their inputs, dcaea2a
     - global route with repair, three rounds of detailed route, GDS
     - +0.3 (estimate at global route)
     - 0
     - -2.1 (estimate, 2,265 insertions)
     - 6,267
     - 15,362
     - 1,095 hold insertions at the tree stage (10,170 delay cells); detailed route 1 h 12 min on 8 threads, peak 25.5 GB
   * - `bank ECO stage, ninth pass <msc_ninth_pass.rst>`_
     - ``msc_bank``, ``make bank-eco`` on the routed bank, 7183efc
     - repair on sign-off's parasitics, every net routed again (20 rounds), whole ``signoff run``
     - -479.5
     - n.a.
     - -41.1 (FF)
     - n.a.
     - 120
     - route not converged (2 h 36 min, 14.6 GB); 16 shorts; the base route stands
   * - `top F whole run <msc_ninth_pass.rst>`_
     - top F with the eighth pass's routed views limited at their inputs, 7183efc
     - whole ``signoff run``
     - -26.4
     - -109
     - -22.8 (FF)
     - 6,267
     - 15,362
     - 8,295.9 um2 of top cells, 272.4 mW; SIGNOFF FAIL (macros only for a stale pending row; routing, ir, drc, lvs, slack, clocks, electrical, levels, record open)
   * - `top G1, channels closed <msc_tenth_pass.rst>`_
     - top from synthesis on the ninth pass's bank views, cells moved to the nearest free edge, 33f14d8
     - global route
     - n.a.
     - n.a.
     - n.a.
     - 11,682
     - n.a.
     - stopped after its global route: 4,211 overflow over the scheduler, where its buffers were moved to its sides
   * - `top G, channels closed <msc_tenth_pass.rst>`_
     - top from synthesis on the ninth pass's bank views, cells moved to the free place nearest their nets, 8da25aa
     - global route with repair, three rounds of detailed route, GDS
     - +0.9 (estimate at global route)
     - 0
     - -2.0 (estimate)
     - 5,992
     - 10,889
     - 4,276 hold insertions at the tree stage; 12,309 hold cells (14.15%); detailed route 60 min on 10 threads, peak 26.4 GB
   * - `bank with select copies <msc_tenth_pass.rst>`_
     - ``msc_bank``, one copy of the selects for each data SRAM (2b6102d, reverted)
     - whole ``signoff run``
     - -210.1
     - -3,241
     - -183.5 (FF)
     - 4,878
     - 0
     - 4,157.2 um2 of cells, 48.5 mW; routed clean after 12 rounds (55 min); port skew 198 ps; SIGNOFF FAIL (equiv against the ninth pass's netlist; slack, clocks, electrical, mutants, record open)
   * - `top G whole run <msc_eleventh_pass.rst>`_
     - top run G (8da25aa), sign-off files of 8094f8d
     - whole ``signoff run``
     - +8.4
     - 0
     - -12.8 (FF)
     - n.a.
     - 10,767
     - SIGNOFF FAIL, 20 checks pass; 525 shorts in lvs, 19 layout rules in drc (V6 spacing 11,338); ir 5.85% at one node, 1.33% with the partitions' current spread (own check)
   * - `top H, spine 104 um <msc_eleventh_pass.rst>`_
     - top from run G's synthesis, spine 104 um, clock gates padded one by one
     - global route
     - -86.8 (tree stage)
     - n.a.
     - n.a.
     - 85,802
     - n.a.
     - stopped: the placer ran to 9.2% overflow and its wire grew from 1.76 m to 2.92 m; 13,731 buffers in the placement's repair
   * - `top H2, placer stopped at 20% <msc_eleventh_pass.rst>`_
     - as run H, placer target 20% overflow, hold in two steps, chains north to south, f9966a0
     - global route
     - +10.0 (tree stage)
     - 0
     - +10.0 (tree stage)
     - 60,090
     - n.a.
     - stopped: about 50 overflow around the memory hub (run G about 3,700), about 49,000 over the link hub; 6,091 hold cells after the tree (run G 10,023)
   * - `bank, early data SRAM clocks <msc_eleventh_pass.rst>`_
     - ``msc_bank`` from the ninth pass's placement, d8ed4c9
     - whole ``signoff run``
     - -182.7
     - -4,434
     - -79.8 (FF)
     - 5,577
     - 2
     - 4,021.4 um2 of cells; write data slack -7.3 ps at worst (ninth pass -181.6 ps); response queue's select binds; port skew 89.9 ps; 2 shorts; SIGNOFF FAIL, 21 checks pass
   * - `top H3, link hub fence at 25% <msc_eleventh_pass.rst>`_
     - as run H2, link hub fence for 25% of cells, rails' V6 pitch 78 nm, 3ced7bd
     - global route with repair (not finished)
     - -269.3 (global route)
     - -1,484 (global route)
     - -13.1 (estimate)
     - 4,576
     - n.a.
     - 6,943 hold cells after the tree; overflow at the scheduler's north edge; the hold repair at global route took 61 min for its functional step and was still running when the pass ended
   * - `top I, second timing round at 30% <msc_twelfth_pass.rst>`_
     - top from run H3's synthesis and floorplan, 704f39f, ninth pass's bank views, eighth pass's scheduler views
     - detailed route, whole ``signoff run`` (not finished)
     - -68.4 (whole run)
     - n.a.
     - -36.7 (FF)
     - 1,159
     - 675
     - 9,247 hold cells (8.99%); detailed route six rounds, 72 min on 10 threads, 28.6 GB; 456 markers on two nets across the scheduler; whole run: 17 checks pass, lvs 10 shorts, routing, drc, levels and record not reported when the machine was replaced
   * - `bank, read-pointer copies <msc_twelfth_pass.rst>`_
     - ``msc_bank`` from synthesis, 4bf6792
     - whole ``signoff run``
     - -88.6
     - -7,093
     - -96.0 (FF)
     - n.a.
     - 27
     - 3,993.6 um2 of cells; port skew 125.6 ps; 556 slew pins; 16 shorts between data SRAMs 0 and 1; SIGNOFF FAIL, 21 checks pass
   * - `top J, gap buffers <msc_thirteenth_pass.rst>`_
     - top from synthesis, 0e4438f, on the partitions' views after their tree stages; final stage and whole run on the delivered views
     - whole ``signoff run``
     - -162.6
     - n.a.
     - -41.0 (FF)
     - 456
     - 115
     - 7,544 hold cells (7.81%); detailed route six rounds, 74 min on 8 threads, 28.0 GB; 1 short in lvs; 140 routing rule violations over u_bank2's east edge; macros fails on the tree-stage abstracts
   * - `top J2, chain move <msc_thirteenth_pass.rst>`_
     - run J's floorplan, 6e15de4
     - detailed route
     - -90.9 (global route)
     - -268.8 (global route)
     - -26.7 (estimate)
     - 80
     - 20
     - setup miss at ``mc_req_valid`` through the core reset; first detailed route killed for memory, the second 81 min on 8 threads, 37.8 GB
   * - `sched, routed again <msc_thirteenth_pass.rst>`_
     - ``msc_sched`` from synthesis, 704f39f's flow
     - whole ``signoff run`` before the ECO stage
     - -76.6
     - n.a.
     - -2.5 (FF)
     - n.a.
     - 0
     - SIGNOFF OPEN, 24 checks pass; 93 slew pins; ECO stage stopped for memory
   * - `bank, fill turns <msc_fourteenth_pass.rst>`_
     - ``msc_bank`` from synthesis, 45a1ffc, 5 threads
     - whole ``signoff run``
     - -280.5
     - n.a.
     - -8.7 (FF)
     - n.a.
     - 2
     - 4,027.1 um2 of cells; clocks pass (port skew 35.1 ps); 535 slew pins; 2 M6 shorts at data SRAM 1's west pin edge; SIGNOFF FAIL only on a pending row whose items now pass (removed)
   * - `top K, legalizer bound <msc_fourteenth_pass.rst>`_
     - top from synthesis, 0f387f4 with the mended RTL, on the partitions' views after their tree stages
     - global route
     - -90.2
     - -266.9
     - +10.0 (estimate)
     - 62
     - n.a.
     - legalized within 108 um at every stage; 3 gap buffers; setup miss only at the three reset-gated controller outputs; stage 53 min, 4.2 GB
   * - `sched, request credits <msc_fourteenth_pass.rst>`_
     - ``msc_sched`` from synthesis, cf6b9de, 5 threads
     - whole ``signoff run`` before the ECO stage
     - -57.9
     - n.a.
     - -10.3 (FF)
     - n.a.
     - 0
     - SIGNOFF OPEN, 24 checks pass; 210 slew pins; 25 clock pins over 60 ps (133.2 ps); ECO stage not run
   * - `top K, routed <msc_fifteenth_pass.rst>`_
     - run K's global route (0f387f4); final stage on the delivered views, the scheduler's before its ECO stage
     - whole ``signoff run``
     - +25.7
     - n.a.
     - -35.4 (FF); shift -362.1 (SS)
     - 62
     - 41
     - 7,861 hold cells (8.16%); detailed route six rounds, 2 h 31 min on 8 threads, 26.3 GB; 2 shorts in lvs; shift-mode hold between ``hclk`` and ``clk`` missed; drc passes; SIGNOFF FAIL only on drc's pending row (removed), 21 checks pass
   * - `top L <msc_sixteenth_pass.rst>`_
     - ``msc_slice`` from synthesis, caac637 (the AHB slave's fabric reset mended, ``hclk`` padded), delivered views, 12 threads
     - global route; detailed route stopped in its second round (first round 24,253 markers)
     - -76.7
     - n.a.
     - +1.6 (functional, after its repair)
     - 90
     - n.a.
     - 7,989 hold cells (8.24%) after the global route; shift-mode crossings between the clocks +24.9 / -10.4 ps at SS, -52.5 ps at ``scan_out[7]`` at FF (placement parasitics); setup misses only at the three reset-gated controller outputs
   * - `bank and scheduler, seventeenth pass <msc_seventeenth_pass.rst>`_
     - ``msc_bank`` and ``msc_sched`` from synthesis on a new machine, 5 threads each
     - routed; whole runs
     - bank -280.5, scheduler -57.9 (before its ECO stage)
     - see record
     - bank -8.7, scheduler -10.3 (FF)
     - n.a.
     - bank 2, scheduler 0
     - the bank repeats the fourteenth pass's build; gate simulation passes with the mended idle check
   * - `top M <msc_seventeenth_pass.rst>`_
     - ``msc_slice`` from synthesis, 09e0a54 (both slave mends, the register file's settling after a core reset, hold repair across the clocks), delivered views, 12 threads
     - routed, whole sign-off run
     - +30.8
     - 0
     - -3.2 (FF, 3 endpoints)
     - 45
     - 31
     - 7,728 hold cells (8.07%); shift-mode hold between the clocks met; setup met at the three reset-gated controller outputs
