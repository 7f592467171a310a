Fourteenth pass
===============

The machine of the thirteenth pass was replaced before this pass began, and its build folder with it. This pass
mended three bugs in the RTL, kept the hold check between ``clk`` and ``hclk`` in the shift mode, gave the top's
legalizer its intended bound, and built every level again from synthesis with these changes: the bank by ``make
bank-views`` and the scheduler by ``make sched-final`` (5 threads each), and the top (run K) on views of the partitions
after their tree stages, so that it could start before their routes ended. Timing is at SS with 5% OCV unless a corner
is named, and rests on the typical-only SRAM views.

RTL, constraints and flow
-------------------------

=====================================  =================================================================================
Change                                 What it mends
=====================================  =================================================================================
Request credits in eight bits          The scheduler's controller port counted request credits in six bits, so the 64th
(cf6b9de, 524f959)                     outstanding credit wrapped the count to 0 and no request left until more credits
                                       came (128 alike). The count is sized from ``MC_REQ_CREDITS_MAX`` = 255, which the
                                       Controller port section now gives as the most a controller may have granted.
Fill requests take turns with          A bank sent a fill or prefetch request only while its writeback buffer was free, so
writebacks (45a1ffc)                   under a stream of writes and flushes of one open row a read miss of another row
                                       was never sent. A request now waits only for a writeback of its own line, and
                                       against a writeback of another line the bank's memory-request credit alternates
                                       between the two.
Register index and direction held      The AHB slave loaded the index and direction at every accepted address phase, so
with the request flag (ac4aedf)        an access just after a one-edge fabric reset overwrote them while the core had yet
                                       to perform the access cut short. They now move to the core side on the edge that
                                       flips the flag, with the write data, on one enable that ``hresetn`` does not
                                       enter.
Shift-mode hold between the clocks     The hold false paths between ``clk`` and ``hclk`` were in the file that both modes
(5f01f6b)                              read; they are now in the functional mode's alone.
Legalizer bound in microns             ``-max_displacement {2000 400}`` was read as 2,000 by 400 um. It is now
(574dbfd, 0f387f4)                     ``{108 108}``, in ``DETAIL_PLACEMENT_ARGS`` and in ``legalize.tcl``, since the flow
                                       exports that variable to the placement stage alone (run K's tree stage first
                                       stopped on it).
=====================================  =================================================================================

The bench gained three tests (65b7452), each inside an existing run, since the design check allows 12 runs and 11
are used: ``credit_count`` in ``credits``, ``read_behind_writebacks`` in ``starvation`` and ``fabric_reset_handshake``
in ``fabric_reset``. On the RTL before the mends, at slice, scheduler and bank:

- ``credits``: "with 64 request credits held, the read of line 003a0139 was not answered within 2000 cycles of its
  acceptance (0 controller requests sent)"; 128 fails alike, 63, 65 and 255 pass.
- ``starvation``: "round 1: read of line 207c08f0 not answered within 2000 cycles of its acceptance while 465 writes
  of row A reached the controller" (3 of 8 rounds; 4 to 6 of 8 with seeds 1 to 4).
- ``fabric_reset``: "tag 81 line 003c0145 opcode 1: status 2, expected 0 or 1", a write answered with a tag parity
  error after the handshake trial performed the cut-short read as a write of CTRL.

With the mends all three pass at every level (bench 15 of 15 at the slice, 14 of 14 at bank and scheduler), every
read behind the writebacks answered in 200 to 223 cycles. Coverage passes at bank and scheduler. The bank's mutants
read 24 of 30 (bar 26, the same six survivors as before) and pass in control logic, with one new survivor there: the
reset of the turn flag (``fill_turn``), whose value after a reset only decides which side takes the first contested
credit, which the specification leaves free.

Weaknesses of the new tests, as found: the handshake test slows the core clock to 2.2 ns around the trial in place of
a late request flag, which the bench cannot reach; it sees the wrong write only through the parity errors that
follow; case (b) of the fabric reset (``hresetn`` asserted inside an edge's capture window) has no test, since RTL
simulation has no capture window; the credit test grants its credits only at power-up.

The mended slave still resets its state machine and bus outputs synchronously on ``hresetn``. An assertion inside an
edge's capture window that is released before the next edge can leave those flops split between their reset and next
values (for example ``ahb_hreadyout`` at 1 with the state still waiting), which can lose or delay the next access on
the bus. The access itself is no longer split, and one that has raised its flag is not raised twice.

Bank
----

``make bank-views NUM_CORES=5`` (files of 45a1ffc for the bank) took 2 h 30 min in its detailed route (14.3 GB,
beside the scheduler's route and the top's tree and global-route stages) and left 2 markers after its rounds, both M6
shorts at data SRAM 1's west pin edge (84.4, 13.2 um and 84.6, 16.0 um), where the thirteenth pass left 27. Its whole
run (``signoff run signoff/msc_bank.toml -j 3 --out build/signoff/msc_bank_s16``, 56 min):

===========  ======================================================================================================
Check        Bank, fourteenth pass (thirteenth pass in brackets)
===========  ======================================================================================================
pass         lock, placement, grid, size, design, structure, equiv, crossings, power, ir, parasitics, corners,
             coverage, bench, macros, rtl, constrained, sdc, gatesim, drc
clocks       every measured item passes: port registers within 35.1 ps of the mean at SS (limit 55.6 ps), clock
             slew 33.0 ps at TT [125.6 ps and 72.8 ps]; the check failed on its pending row alone, which is removed
slack        setup -280.5 ps at SS (323 endpoints, ``u_tag_pipe.push_from_fill`` into the response queue's
             ``rsp_data[393]``) [-88.6 ps], -13.7 ps at TT; output ``scan_out[1]`` -7.6 ps; hold -8.7 ps at FF
             (22 endpoints, ``req_wdata_q`` into the response queue's scan inputs) [-96.0 ps]
electrical   535 pins over the slew limit at SS (worst ``rsp_data[393]`` D at 973 ps) [556]
routing      2 M6 shorts, the router's markers [27]
lvs          2 shorts, the same two [8]
mutants      24 of 30 (bar 26), the same six survivors; control passes with one new survivor, the reset of
             ``fill_turn`` (which side takes the first contested credit after a reset is free)
record       not recorded (4,027.1 um2, setup -280.5 ps)
===========  ======================================================================================================

The bank's worst path is the one that has bound it since the twelfth pass, the tag pipeline's fill push into the
response queue's data select, not the memory-request port that this pass changed; that it reads 192 ps worse than the
thirteenth pass's build at 4 threads, with the same RTL on that path, is the spread of one build to the next at 5
threads beside other runs, and was not traced further.

Scheduler
---------

``make sched-final NUM_CORES=5`` (files of cf6b9de for the scheduler) routed clean after five rounds of detailed route
(2 h 37 min, 20.7 GB, beside the bank's route and the top). Its ECO stage (``make sched-views``) was not run in this
pass: its detailed route needs about 20 GB, which the top's detailed route needed at the same time. Views were written
from the routed database before the ECO stage, with the commands of the Makefile's ``write_views`` (one session a
corner), to ``build/views_base/msc_sched``.

Top run K: the mended RTL and the legalizer's bound
---------------------------------------------------

Run K ran from synthesis with the files of 0f387f4 (``make slice-grt SLICE_WORK=build/flow_top_s16 SLICE_CORES=8``) on
the partitions' views after their tree stages (``make slice-views``, one session a corner), as run J did. Its tree stage
first stopped on the missing ``DETAIL_PLACEMENT_ARGS`` (574dbfd), which the flow exports to the placement stage alone;
0f387f4 repeats the bound in ``legalize.tcl``, and the stage ran again from the placement. Every legalization kept
within the bound (``DPL-0005: Max displacement: +/- 2000 sites horizontally, +/- 400 rows vertically``, that is
108 um each way), so no stage stopped on it.

======================  ================================  ================================
Step                    Run J2 (thirteenth pass)          Run K
======================  ================================  ================================
Placement's repair      1,810 slew violations,            1,852, 3,986 buffers
                        3,869 buffers
Tree stage hold cells   359 functional, 4,123 every path  3 functional, 4,185 every path
Gap buffers             4 nets                            3 nets
First global route      80                                62 (M2 27, M3 4, M4 11, M6 20)
Slew repair             505 pins, 779 buffers             691 pins, 1,114 buffers
Setup repair            -232.0 to -90.9 ps (3 endpoints,  -248.6 to -90.2 ps (3 endpoints,
(40 ps margin)          ``mc_req_valid``)                 ``mc_req_valid``, TNS -266.9 ps)
Hold, functional        983 cells, +1.2 ps                115 cells, +8.4 ps
Hold, every path        226 cells, -26.7 ps               147 cells, +10.0 ps
Stage                   42.0 min, 4.3 GB                  53.0 min, 4.2 GB
======================  ================================  ================================

The setup left after the repair is again only the three controller outputs ANDed with the core reset (found in the
thirteenth pass and not part of this pass's changes). Run K's detailed route started when the scheduler's had ended
and took 61 min for its first round on 8 threads beside the partitions' whole runs (23,632 markers; run J2 24,199,
peak 25.5 GB). It was stopped in its second round, since its remaining rounds, final stage and sign-off could not end
within the pass; run K's global-route database is kept in its build folder. No top of this pass is routed or signed
off, and the shift mode's hold check between ``clk`` and ``hclk`` (5f01f6b) has not been run on a routed top.

An early run on the synthesized top with the delivered partition views (``signoff run signoff/msc_slice.toml --early``)
passes sdc and constrained, and fails exceptions on one entry: the shift mode's bound from ``hclk`` to ``scan_out[7]``
matches no path, since the synthesized netlist has no scan chains yet (CI's early run, without the partitions'
Liberty, does not judge paths).

The scheduler's whole run on its routed database before the ECO stage (``signoff run signoff/msc_sched.toml -j 3 -D
results=build/msc_sched/results/asap7/msc_sched/base --out build/signoff/msc_sched_s16``, 1 h, beside the bank's whole
run and the top's detailed route) ends SIGNOFF OPEN with 24 checks passed, open only on pending rows: setup -57.9 ps at
SS (184 endpoints, ``mc_rsp_data`` into the fill buffer's entries; thirteenth pass -76.6 ps), hold -10.3 ps at FF (1
endpoint), 210 pins over the slew limit (worst the fill buffer's ``stored_data[22]`` D pins at 372 ps; 93), 25 clock
pins over 60 ps at TT (worst ``u_fill.fill_data[511]`` at 133.2 ps; one pin at 72.6 ps), and the record. Its mutants pass.

Not done in this pass
---------------------

- Top run K's detailed route, final stage and whole run; the shift mode's hold check between the clocks on a routed
  top; the top's own checks beside sign-off (cell mix, scan shift, IR spread).
- The scheduler's ECO stage and its views by make.
- The ``tool:`` row of the top's IR check was not tried again, since no top reached a final database.

CI (``.ci/run`` in a clean clone of 65b7452 with an empty HOME): 12 passed, 0 failed. The commits after it change the
run records, the README and ``signoff/pending`` only.
