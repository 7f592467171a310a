Fifth pass
==========

This pass runs on the fourth pass's builds again: the scheduler's routed database gets a whole sign-off run,
the top is detailed-routed at placement density 0.30 and taken to GDS and a whole run, and the bank's ECO
stage is tried with every net routed again. Timing is at SS with 5% OCV unless a corner is named, and rests
on the typical-only SRAM views, so each figure is an *estimate*. No level was built again from synthesis.

Scheduler whole run before its ECO stage
----------------------------------------

``signoff run signoff/msc_sched.toml -D results=build/msc_sched/results/asap7/msc_sched/base`` on the routed
scheduler of the fourth pass (clean route, files of 84e6bed, before its ECO stage), with the sign-off files of
this pass's commits, 3 jobs, 3,773 s. A first attempt at 4 jobs was stopped after 2,863 s, when the top's detailed
route and the bank's ECO route left 5 GB of memory, and the run was made again whole. It ends SIGNOFF FAIL: 24
checks pass; electrical and record fail; slack and clocks are open (listed in ``signoff/pending``).

================  ===============================================================================
Check             Result
================  ===============================================================================
routing           passes (the route is clean)
lvs, drc          pass
ir                passes: 0.71% static drop on VDD, 0.68% on VSS (limit 1%)
slack             setup -53.9 ps at SS, 193 of 21,401 endpoints, all ``mc_rsp_data`` into the fill
                  buffer; hold passes at every corner (+1.6 ps)
electrical        91 pins over 250 ps of slew at SS (worst 373 ps at the fill buffer's data inputs)
clocks            one clock pin of the intake at 71.2 ps of slew at TT (limit 60 ps); the port
                  registers' arrivals pass
record            cell area 7,893.7 um2, setup -53.9 ps and wire length 559,100 um against the
                  second pass's ECO result (8,210.6 um2, -5.7 ps, 522,520 um)
bench, mutants,   pass
coverage,
gatesim
================  ===============================================================================

The setup and slew misses are the ones that the ECO stage's first round starts from (fourth pass: setup -52.3 ps,
91 slew violations), so the scheduler's open items wait on an ECO route that finishes.

Bank ECO stage, every net routed again
---------------------------------------

Around the kept wiring, the fourth pass's ECO route of the bank's 4,251 changed nets stalled near 1,000
markers after twelve rounds, while the bank's first route of all its nets had 120 markers after its sixth.
In the router's public source (``FlexDR::main``) a net that arrives with wiring is held fixed in the first three
rounds only; from the fourth round the router repairs markers over the whole block as in a first route. A
probe on the routed bank (fresh session, wiring taken off 85 nets, no other change) stopped in its first round
on DRT-1231 for a scan-enable pin of the response queue: with the neighbours' wiring in place, the router found
no access point for a pin that had one in the first route. So ``flow/scripts/eco.tcl`` now takes the wiring
off every signal net when ``ECO_ROUTE_FRESH`` is set, and the bank's ECO sets it.

The first such run (4 threads) repaired as before (setup -3.6 ps, hold +1.2 ps, 1,710 cells inserted, 427
resized) and left 20,212 markers after its first round (33 minutes, 14.0 GB), against 23,067 for the route
around the kept wiring and 18,012 for the bank's first route. It was stopped in its second round, when the
top's detailed route rose to 28.6 GB and only 3 GB of the machine's memory were left.

The stage was then run again after the top's route had ended (``make bank-eco NUM_CORES=6``, four rounds,
``ECO_ROUTE_ITERATIONS=3``); its first round gave the same 20,212 markers on six threads as on four:

==========================  ==================  ==================  ==================
Router round                Bank's first route  ECO, kept wiring    ECO, fresh route
==========================  ==================  ==================  ==================
0                           18,012              23,067              20,212
1                           3,430               5,370               4,572
2                           2,753               4,701               3,935
3                           364                 1,933               1,217
==========================  ==================  ==================  ==================

Routing every net again ends its fourth round with 1,217 markers, against 1,933 around the kept wiring, but the
placement with the ECO's 1,710 cells routes worse than the bank's own first route. The stage took 94 minutes
(peak 15.4 GB). After the route the flow's own extraction gives setup -128.0 ps (TNS -886 ps), hold -1.1 ps and
315 slew violations, against -3.6 ps, +1.2 ps and 112 before routing. The repair was judged on the first route's
wiring for the unchanged nets and a wire-load estimate for the changed ones; routing every net again changes
the wiring of all of them, so a repair made before a full reroute does not hold (which paths moved was not
read). The bank's whole run on this result follows below.

``signoff run signoff/msc_bank.toml -D results=build/bank_eco`` (4 jobs) on this result:

================  ===============================================================================
Check             Result
================  ===============================================================================
slack             setup -175.7 ps at SS (74 endpoints, the response queue's read pointer to its data
                  register) and -37.9 ps at TT (5); hold -1.1 ps at FF (1 endpoint); before the stage
                  (third pass) -215.8 ps at 592 endpoints and hold -85.1 ps at 520
electrical        477 pins over the slew limit at SS (813 before), 4 over their capacitance limit
clocks            port registers up to 84.4 ps from the mean at SS (522 of 2,155), as before; the clock
                  pins' slew now passes
routing, lvs      1,197 rule violations, 96 shorts
equiv, rtl, ir,   pass (IR 0.84%)
bench, coverage,
gatesim, macros,
grid, crossings
drc               FAIL: 8 layout rules (M4 bends and spacing, M5, M6, V3 to V5), at the bank's south edge
                  near x 120 to 125 um and at (88.6, 20.9) um
mutants           23 of 30 (bar 26), as before
record            cell area 4,329.3 um2, setup -175.7 ps and hold -1.1 ps against the second pass's
                  recorded 4,115.8 um2, -389.7 and -157.3 ps
================  ===============================================================================

The run ends SIGNOFF FAIL: 20 checks pass, drc fails, and mutants, routing, lvs, slack, clocks, electrical and
record are open (listed in ``signoff/pending``).

So the stage trades the route's cleanliness for timing: hold and most setup misses are gone, and the bank now
needs an ECO that keeps the first route's wiring where nothing changed and still finds pin access for the rest,
or a repair before the first route.

Top detailed route at placement density 0.30
--------------------------------------------

The top was detailed-routed from the fourth pass's global route at placement density 0.30 (4,150 overflow),
on the third pass's partition views, on 10 threads, with four rounds and the router's marker report after each
round from the second on (``flow/msc_slice/config.mk``):

==========================  =========  ==========  ===========
Router round                Markers    Time        Peak memory
==========================  =========  ==========  ===========
0                           31,591     56 min      27.6 GB
1                           7,952      58 min      29.7 GB
2                           5,071      20 min      29.7 GB
3                           1,610      19 min      29.7 GB
==========================  =========  ==========  ===========

At density 0.45 the first round had left 84,927 markers, two thirds of them on M6 and M7; at 0.30 the upper
layers kept under a tenth. After the second round (report ``5_route_drc.rpt-1.rpt``, binned by floorplan area
with a short script outside the repository) the markers lay in the spine on M2 (2,965), M3 (1,379) and M4
(1,120), and in 20 um tiles most densely at the link hub's east end (x 80 to 100 um, y 180 to 240 um, M2 and
M4), at the memory hub (x 280 to 320 um, y 180 to 220 um, M2) and at u_bank3's north-west corner (x 280 to
300 um, y 160 to 180 um, M5 to M7), where the memory hub's buses leave the spine on M7 over the lower east bank.
Those are the places where the global route overflowed.

The net most often named was the scan enable, in 897 of the 7,952 markers. The top's functional constraints
held it low by case analysis in the flow as well as at sign-off, so the flow saw a constant net and never
buffered it: it drove 10,674 scan flops, 17 clock gates and the five partitions' scan-enable pins straight
from its port. The partitions hold it low only in sign-off sessions and get a buffer tree. The top's
constraints now do the same (``sdc/msc_slice_func.sdc``), which takes effect from the top's next placement;
this route still has the unbuffered net.

After the fourth round (the router's end report) 1,610 markers remain: 958 in the spine (834 of them on M2 to
M4), 493 over u_bank3 and 116 over u_bank2. 431 lie at u_bank3's north-west corner (x 280 to 300 um, y 140 to
180 um), mostly on M5 to M7. Four nets take part in over 600 of them (``bank_fill_data[54]``, ``bank_fill_data[503]``,
``sched_mreq_data[292]``, ``sched_fill_data[316]``), and two buffered nets there were routed into u_bank3's
obstruction (shorts with the instance on M2 to M6). The route is not clean; the markers are the next work at
the top (pending row ``msc_slice:routing`` once the whole run below lists it).

The route took 2 hours 39 minutes. After it the flow's antenna repair and check ran single-threaded for over 20
minutes in the check's shape merge (``ant::wiresToPolygonSetMap``) on one net, which could only be the scan enable,
and the session's call stack did not move. The kit has no antenna rules, so the routed database was written from
the running session (its ``write_db`` called through the debugger) and the session was stopped; the saved
database has all 47,321 nets routed. The top's flow now skips the antenna repair after routing
(``SKIP_ANTENNA_REPAIR_POST_DRT``); its final antenna check still runs, which the buffered scan enable should make
quick (not yet run).

.. image:: msc_fifth_pass_top_route.png
   :width: 600

The routed top (``make slice-image`` on this run's final database, power grid hidden): M7 (pink) carries the
memory hub's buses south over both lower banks to the scheduler, and M6 (blue) the spine's buses.

Fill, the final stage and the GDS followed (``do-5_3_fillcell``, ``do-finish``, ``do-gds``; 16 minutes), with the
routed partitions' views (bank and scheduler before their ECO stages, written with ``make bank-views`` and
``make sched-views`` from their routed databases). The first whole run stopped in six checks on the netlist,
whose reader found an instance and a wire both named ``clock_delay_1``: the top's clock trunk names each buffer's
output net after the buffer. The final stage now renames such nets (``flow/slice_scripts/unique_names.tcl``, 52
nets); this run's final database was given the same step. The second whole run then listed 371 crossings of the
register handshake and 48 unread inputs, all of which the specification provides for; the top's sign-off file now
lists them, and ``--only crossings`` and ``--only structure`` on the same database pass (9 of 9, 7 of 7).

Top whole run
-------------

``signoff run signoff/msc_slice.toml -D results=build/flow_top_d30/results/asap7/msc_slice/base`` (sign-off
files of cc51d2a, 8 jobs, 2 hours 17 minutes, most of it the layout rule check in 378 windows) on the routed top with the partitions' views under ``build/views``
(routed databases before their ECO stages):

================  ===============================================================================
Check             Result
================  ===============================================================================
routing           FAIL: 1,612 rule violations, the router's markers
lvs               FAIL: 109 shorts from the same markers
slack             FAIL: setup -218.3 ps at SS (392 endpoints, the memory hub's landing_valid to its
                  request register); hold -126.5 ps at SS, -115.2 ps at FF (2,002 and 3,597 endpoints,
                  scan shift paths QN to SI in the memory hub); shift setup -3.52 ns from scan_in[7]
electrical        FAIL: 13,736 pins over the slew limit at SS, worst 617 ns at scan-enable pins
equiv             FAIL: 8 of 5,420 partition inputs, the scan inputs of u_bank0 and u_bank1
rtl               FAIL: the same 8, and 65 registers of the prefetcher and register file whose next
                  state differs, next to 94 that the check could not match by name
grid              FAIL: 104 supply pins of the clock trunk's cells on no net
ir                could not run, for the same pins
macros            FAIL: the partitions' LEF differs on the threshold-voltage layers' obstructions
clocks            FAIL: one port register 56.2 ps from the mean at TT (limit 55.6 ps)
constrained       FAIL: u_mc_port/mc_req_id[5] untimed (constant from the scheduler)
crossings,        pass (with this pass's listings)
structure
bench, coverage,  pass (bench 15 of 15)
mutants, sdc,
exceptions,
design, size,
placement,
parasitics,
corners, power
drc               FAIL: 15 layout rules at the route's markers (M2 width, M4 and M5 bends, M4 to M6
                  spacing, vias)
levels            FAIL: the partitions' whole runs that it reads end SIGNOFF FAIL
record            could not run: ``runs/signoff.csv`` has no row for the top yet
gatesim           pass (22 of 22)
================  ===============================================================================

It ends SIGNOFF FAIL: 16 checks pass and 14 fail (power 274 mW at the bench's activity). The slew, hold and
shift misses come from the unbuffered scan enable and from the top having no timing repair
after its tree stage (the global route overflowed, so the flow's repair after it was left out). The grid fault
is mended in the final stage (``flow/slice_scripts/pre_final_report.tcl``): the routed top given that step
passes ``--only grid`` (7 of 7, ``build/flow_top_d30/results_fix``). The IR check, run alone on that database
(``--only ir``), then stopped on the bump array, whose sources lay on no M9 strap of the routed grid (VSS is the
first strap at x 5 um, VDD at 20 um, and the straps end at the outermost M8 straps); ``scripts/bumps.py`` now
follows the routed grid (86b5150). With it the IR check ran (``--only ir``, ``build/signoff/top_ir3``): 15.7% static
drop on VDD and 14.7% on VSS, 110 mV and 103 mV, against the top's 2%, worst at the scheduler's outline near
(279.3, 40.2) um. The scheduler alone, with ideal supplies at its M6 pins, reads 0.71%, so the drop lies in the
top's grid or in its joins to the scheduler's pins; where was not yet analysed.
