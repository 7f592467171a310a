Seventeenth pass
================

This pass began on a new machine with an empty build folder. It mended the register handshake across a core reset
of the least low time, let the top's hold repair see the crossings between the clocks that the shift mode times, and
built every level again: the bank and the scheduler from synthesis, and top run M from synthesis with the slave of
the sixteenth pass and this pass's mend. Timing is at SS with 5% OCV unless a corner is named, and rests on the
typical-only SRAM views.

The register handshake and the core reset
-----------------------------------------

A register write that a core reset of 4 ``clk`` cycles met, just after its address phase or up to 3 ns before it,
could be performed after the reset although the slave answered it with ERROR. The slave sees the core through the
top's reset synchronizer and two ``hclk`` flops, so it can flip the request flag up to about three ``hclk`` cycles
after the core reset has begun. The register file followed the request flag only while its reset lasted, and with
``rst_n`` low for 4 ``clk`` cycles a flip made in that time could pass its synchronizer after the register file had
left reset, which then performed the write on the reset registers.

The same lag had a second form. The slave clears the request flag when it sees both resets, and it saw the core in
reset for two to three ``hclk`` cycles after the register file had stopped following the flag. A fabric reset that
began in that time could clear a flag of 1, and the register file took the change as a new request and performed the
last access again after the core reset.

The mend puts the settling on the core side (``rtl/top/msc_reg_file.sv``). The acknowledge follows the request flag
during the reset and for 24 ``clk`` cycles after it, and two flops tell the slave, each through a two-flop
synchronizer of its own, when requests are taken again (``requests_open``, at the end of the 24 cycles) and while the
flag may be cleared (``flag_clear_open``, which closes 16 cycles before the following ends). The slave's view of the
core now comes from ``requests_open`` instead of the synchronized core reset, and it flips the flag only if that view
still shows the core open at the flip's own edge (state LAUNCH goes to ERROR_FIRST otherwise). The bounds behind the
two counts, at the rated clocks:

===============================================  =====================================================
Worst case                                       Time
===============================================  =====================================================
last flip after the core reset began             ``requests_open`` falls at the register file's first
                                                 reset edge, the slave sees it within three ``hclk``
                                                 cycles (7.5 ns), and the flip is acted on within four
                                                 ``clk`` edges (4.4 ns): 11.9 ns, against at least 27
                                                 ``clk`` cycles (30.0 ns) to the last followed edge
last clear of the flag                           the slave sees ``flag_clear_open`` fall within 7.5 ns
                                                 and the register file acts on the clear within 4.4 ns:
                                                 11.9 ns, against 15 cycles (16.7 ns) to the last
                                                 followed edge
first flip of an access taken after the reset    after ``requests_open`` rises, when the following has
                                                 ended
===============================================  =====================================================

The core's own reset is unchanged: the partitions, the link and the controller port leave reset as before, and only
the register slave answers ERROR for about 27 ns longer.

The bench test (``core_reset``, task ``core_reset_cut_writes``) writes SCHED or DRAM_TIMING with ``rst_n`` falling
for exactly 4 ``clk`` periods, 40 times within the first ``hclk`` cycle of the data phase (every 25 ps up to 0.6 ns
after the address-phase edge, then every 125 ps to 2.45 ns) and 30 times in the 3 ns before the address phase (every
100 ps), with the fall's phase against ``clk`` spread over the period, and reads the register's reset value once the
slave takes accesses again. On the RTL of 78d199a it fails 59 of 70 trials, every one answered ERROR and holding the
written value::

    BENCH FAIL core_reset: 59 of 70 registers written as a core reset began were off their reset value after it,
    rst_n falling at (ns from h0, negative before it): 0.000 (SCHED 0x0000000a, ERROR) 0.025 (DRAM_TIMING
    0x001d061e, ERROR) ...

On the mended RTL all 70 read the reset value (all answered ERROR, 3 to 6 wait states, at most 3 reads refused
afterwards). The trials add about 5 us of simulated time to the ``core_reset`` run.

A second test (``core_reset``, task ``core_reset_then_fabric_reset``) starts each trial from both resets together,
so that the request flag is known to be 0, makes two or three accesses (the last a write of SCHED = 0xA answered
OKAY), resets the core alone for exactly 4 ``clk`` periods and asserts ``hresetn`` for three ``hclk`` edges at 27
offsets from 4 ns before to 14.4 ns after ``rst_n`` rises, each with the flag at 0 and at 1. On the RTL of 78d199a 8
of the 54 trials fail, every one with the flag at 1 and ``hresetn`` falling at 3.0 ns after ``rst_n`` rises or
earlier, and read SCHED = 0xA after the reset (the run stops at the first test there, so these figures come from a
copy of the bench that runs this step alone, which is not part of the repository). On the mended RTL all 54 read 8.
The ``core_reset`` run grows from 7.4 us to 21.8 us of simulated time.

The idle check at power-up
--------------------------

The bank's whole run of this pass failed gate simulation in every bench run, from every random start and from all
ones, at the bench's check that the slave is idle while ``hresetn`` is low (``AHB slave not idle with OKAY and zero
data while hresetn is low (at 2.870 ns)``). The slave of caac637 goes idle at the first rising edge after a falling
edge that samples ``hresetn`` low, which at power-up is the edge at 2.87 ns; the check, which counted every rising
edge, judged at that edge the outputs set at 0.37 ns from the starting state. The RTL runs start from zeros, which
look idle. The check now counts only edges after a low sample (a2d2002). With random starts (Verilator's
``--x-initial unique``, seeds 1 to 20) the old check failed seeds 3 and 6 and the new one passes every seed; a copy
of the slave that keeps ``ahb_hreadyout`` low in the reset still fails at 5.37 ns, the first edge that the interface
allows. A copy that leaves ``ahb_hrdata`` uncleared in the reset passes ``fabric_reset`` from a zero start, because
every reset of that run follows an accepted address phase, which clears the read data; ``core_reset`` and the random
starts catch it.

``signoff run signoff/msc_slice.toml --only lock,design,bench,coverage,mutants`` on 3967c2c passed (bench 15 of 15,
coverage 5 of 5, mutants 30 of 30 and 18 of 20 in control logic, the same two survivors as before), and
``scripts/xcheck.sh`` passes.

The hold repair and the shift mode's crossings
----------------------------------------------

The flow repaired hold on the functional constraints alone, where the paths between ``clk`` and ``hclk`` are false,
while the shift mode clocks both from one waveform and times them: run K's whole run missed there by 362.1 ps, and
run L's estimates by up to 52.5 ps after the ``hclk`` tree was padded. Both modes define the clocks from time 0 with
the same port delays, so the functional clocks give these paths the shift mode's hold requirement. The every-path
step of the top's hold repair (``flow/slice_scripts/hold_repair.tcl``, 09e0a54) now lifts the false paths between
the clocks for its own repair and sets them again after it. Run M is the first run with it.

Partitions built again
----------------------

``make bank-views NUM_CORES=5`` and ``make sched-final NUM_CORES=5`` started together on the empty build folder.
The scheduler's first detailed route was killed by the kernel for memory 32 min in (20.5 GB, beside the bank's route,
two bench builds of 4 GB and a sign-off bench build), and ran again from its tree stage alone.

=====================  ==========================================  ==========================================
Partition              Bank                                        Scheduler
=====================  ==========================================  ==========================================
synthesis to the tree  11 min                                      16 min
route stage            81 min, 2 markers after its rounds (M6      76 min when run alone again, clean
                       shorts at data SRAM 1's west pin edge, as
                       in the fourteenth pass)
views                  by make, 1 h 38 min from the start          written from the routed database before
                                                                   the ECO stage (``build/views_base/msc_sched``,
                                                                   the Makefile's commands), 2 h 27 min from the
                                                                   start
=====================  ==========================================  ==========================================

The bank repeated the fourteenth pass's build: its whole run (``signoff run signoff/msc_bank.toml -j 3 --out
build/signoff/msc_bank_s19``) reads the same figures, setup -280.5 ps at SS (323 endpoints, ``rsp_data[393]``),
-13.7 ps at TT, output ``scan_out[1]`` -7.6 ps, hold -8.7 ps at FF (22 endpoints), 535 slew pins, the 2 shorts in
routing and lvs, mutants 24 of 30, and 21 checks pass. gatesim failed on the bench's idle check above.

The scheduler's whole run on its routed database before the ECO stage (``signoff run signoff/msc_sched.toml -j 2 -D
results=build/msc_sched/results/asap7/msc_sched/base --out build/signoff/msc_sched_s19``) reads SIGNOFF OPEN, 24
checks pass, with slack (setup -57.9 ps at SS, 184 endpoints, ``mc_rsp_data`` into the fill buffer; hold -10.3 ps
at FF, one endpoint), clocks (25 clock pins over their slew limit at TT, worst 133.2 ps), electrical (210 slew pins
at SS) and record open on their pending rows, as in the fourteenth pass. The bank's gate simulation, run
again with the mended idle check (``--only gatesim``), passes 22 of 22. The scheduler's ECO stage was not run.

Top run M
---------

``make slice-final SLICE_WORK=build/flow_top_m SLICE_CORES=12 SLICE_SCHED_VIEWS=build/views_base/msc_sched``
(files of 09e0a54) ran from synthesis on the delivered views of the bank and on the scheduler's views from its routed
database before its ECO stage, as run L did.

.. list-table::
   :header-rows: 1
   :widths: 16 50 34

   * - Stage
     - Run M
     - Run L (sixteenth pass)
   * - synthesis to placement
     - 10 min
     -
   * - tree stage
     - 21 min; ``hclk`` registers at 506.9 to 509.3 ps (target 500 ps); functional hold 2,390 endpoints, 4,423
       cells to +20.0 ps; every path with the crossings between the clocks 4,145 endpoints, 4,164 cells to +10.0 ps
     - 60 min; functional hold 4,221 cells; every path 4,137 endpoints, 4,141 cells
   * - global route
     - 26 min; first route 45 overflow (M6 23, M2 14); 1,005 slew buffers in 622 nets; setup after its repair
       -125.6 ps at the three reset-gated controller outputs (``mc_rsp_credit`` worst); functional hold 712
       endpoints, 376 cells to +17.0 ps; every path 163 endpoints, 134 cells to +2.3 ps
     - 64 min; 90 overflow; setup -76.7 ps at the same three outputs; hold 544 and 335 cells
   * - detailed route
     - 46 min on 12 threads, peak 28.3 GB; six rounds left 23,954, 3,414, 1,878, 89, 32 and 31 markers
     - first round 24,253 markers in 47 min; stopped in its second round
   * - final stage
     - 11 min
     -

Timed on run M's global-route database with the shift constraints and placement parasitics (an openroad script of
this pass, not part of the flow), the register paths between the clocks now meet hold: from ``hclk`` into ``clk``
+62.0 ps at SS and +16.4 ps at FF (``u_reg_file/t_write_recovery[2]``), from ``clk`` into ``hclk`` +30.6 ps and
+8.5 ps (``u_ahb_slave/ahb_hrdata[0]``), against -10.4 ps and -5.2 ps for run L. The same script reads the outputs
``scan_out[7]`` and ``scan_out[3]`` at -57.6 ps and -40.1 ps at FF, but it reads the SDC's mean clock arrivals
before the clocks are propagated, so its port figures are not comparable with the flow's or sign-off's; sign-off's
figures on the routed run are the ones that count.

The 31 markers are 27 shorts, 3 metal spacings and one end-of-line spacing. 28 of them lie in the channel between
the bank columns, on u_bank2's east edge (x 279 to 281 um) and u_bank3's west edge (x 292 to 296 um) at y 162 to
174 um, where run K's 41 markers stood; one stands at (85.6, 211.4) um on M3 and two at (156.2, 0.2) um on M5 by
the south edge. After the final stage the top holds 7,728 hold cells, 765.8 um2 or 8.07% of 9,490.0 um2 of cells
(limit under 10%), and 4,984 SLVT cells, 8.67% of 57,453 (``make check-cell-mix``). The layout picture is
``runs/msc_seventeenth_pass_top_route.png``.

Top run M: whole run
--------------------

``signoff run signoff/msc_slice.toml -j 8 -D results=build/flow_top_m/results/asap7/msc_slice/base -D
sched_views=build/views_base/msc_sched --out build/signoff/msc_slice`` (sign-off files of this pass):

===========  ======================================================================================================
Check        Top run M (run K's whole run, fifteenth pass, in brackets)
===========  ======================================================================================================
pass         lock, size, placement, structure, design, crossings, equiv, grid, bench, parasitics, corners, rtl,
             coverage, gatesim, power, mutants, exceptions, constrained, sdc, goals
slack        setup met at every corner and mode: +30.8 ps at SS (``u_mem_hub/fill_return_q[2]`` into
             ``bank_fill_data[322]``), the three reset-gated controller outputs among the passing paths [+25.7 ps];
             hold +15.2 ps at SS, +9.5 ps at TT and -3.2 ps at FF in both modes (3 of 26,794 endpoints,
             ``u_reg_file/parity_flip[2]`` into the scan input of ``u_reg_file/events[5][3]``) [-35.4 ps at FF in the
             functional mode, -362.1 ps at SS in the shift mode between the clocks]; no path between ``hclk`` and
             ``clk`` misses hold in the shift mode
electrical   89 pins over the slew limit at SS, 35 at TT, 28 at FF (worst the scheduler's ``scan_in[2]``, 830 ps)
clocks       one clock pin at 70.1 ps of slew at TT (``u_reset/bank_rst_n[3]``, limit 60 ps)
routing      31 rule violations (27 shorts, 3 metal spacings, one end-of-line spacing), 6 shorts [41]
lvs          2 shorts (VDD, VSS, ``bank_fill_data[502]`` and ``sched_fill_data[284]`` joined; ``net48371`` to the
             inside of u_bank2) [2]
ir           6.54% VDD, 3.57% VSS under the one-node model (``tool:`` row)
macros       failed only because nothing fails under its pending row (the thirteenth pass's tree-stage
             abstracts), which is removed
drc          2 markers of M5.S.2 at (156.20, 0.23) um, at the router's markers on ``ahb_haddr[2]`` and
             ``ahb_haddr[10]`` by the south edge; the other rules pass (new pending row)
levels       open: the bank's whole run ends FAIL (gate simulation, before the mended idle check) and the
             scheduler's OPEN
verdict      SIGNOFF FAIL, 20 checks pass; failed macros and drc; open routing, ir, lvs, slack, clocks,
             electrical, levels, record
===========  ======================================================================================================

The exceptions check notes that the multicycle path from ``hresetn`` to the slave's falling-edge sampler is not
proved by the tool; its written reason is in ``sdc/msc_slice_interfaces.sdc``, and the bench's late-release case in
``fabric_reset`` stands for it. Own checks on run M's final database: ``make check-cell-mix`` passes (above),
``make check-scan-shift`` passes (all 8 chains flush, 4,340 to 6,995 flops, and the scan input cones), and
``make check-ir-spread`` reads 1.57% VDD and 1.15% VSS and passes (limit 2%). Flat timing (``make
check-flat-timing``, ``make check-clock-targets``) was not run.
