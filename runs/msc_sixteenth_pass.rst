Sixteenth pass
==============

This pass kept the machine and build folder of the fifteenth. It mended the AHB slave's handling of the fabric reset
(caac637), padded the ``hclk`` tree to the core registers' target in the flow's tree stage, and started top run L from
synthesis with both. Run L had reached its detailed route when the pass ended, so it has no final stage and no whole
run yet, and every sign-off figure of the top in the README is still run K's, made with the slave before the mend.
Timing is at SS with 5% OCV unless a corner is named, and rests on the typical-only SRAM views.

The AHB slave and the fabric reset
----------------------------------

The slave had two faults against the AHB-Lite rule that ``hresetn`` may be asserted at any time. A word write cut by the reset in its data phase was performed with the data that ``ahb_hwdata`` carried during
the reset: at the first edge that sampled ``hresetn`` low the state was still CAPTURE (its reset acts at that edge),
and the launch, which no longer included ``hresetn``, raised the request with the bus's value. And the state,
``ahb_hreadyout``, ``ahb_hresp`` and ``ahb_hrdata`` each took ``hresetn`` as a synchronous reset of its own, so an
assertion inside one edge's capture window could leave them split (for example ``ahb_hreadyout`` at 1 while the state
waits for an acknowledge), after which the first access of the master is not taken.

The slave now takes one sample of ``hresetn`` in each cycle, on the falling edge of ``hclk``
(``rtl/common/msc_sync_falling.sv``), and every flop of the slave follows that sample at the next rising edge.
While it shows the reset the slave steps as it does in IDLE. The master drives IDLE transfers during a reset, so the
slave is idle, and a release that the sample sees one cycle late still takes the first access. The write data is
loaded at the first edge of the data phase (a new LAUNCH state), and the request flag, index and direction move at
the next edge, only if the sample between the two edges shows the fabric up. A write is then performed with its own
data or not at all. Each register access takes one more ``hclk`` cycle; the bench's accesses after a cut took 5 to
6 wait states (limit 8). ``hresetn`` must stay low for one ``hclk`` cycle, as its row in the port table now says.

The sampler is timed from ``hresetn``'s 1.1 ns budget to the falling edge, 150 ps later, so the constraints give that
path until the next falling edge (``set_multicycle_path -setup 2`` with its hold at the first edge, reason in
``sdc/msc_slice_interfaces.sdc``). The bench case that stands for it releases ``hresetn`` 1.5 ns after a rising edge,
behind the falling edge, and writes in the next cycle. A copy of the slave that resets on the sample instead of
stepping as in IDLE fails it (``register 0x10 reads 0x001c0720, expected 0x001c0931``); the committed slave passes.

The bench test (``fabric_reset``, task ``fabric_reset_write_data``) writes DRAM_TIMING and SCHED, cuts each write
with a reset that falls just after h0, h1 or h2 and lasts 2 to 5 edges, drives other data on ``ahb_hwdata`` from the
fall on, checks ``ahb_hreadyout`` = 1, ``ahb_hresp`` = 0 and ``ahb_hrdata`` = 0 after each edge of the reset, and reads
the register back. On the slave of a6e5edb it fails at its first case::

    BENCH FAIL fabric_reset: DRAM_TIMING write of 0x00100720 cut after h0 by a 2-edge reset reads 0x0010041a,
    the value on ahb_hwdata during the reset (at 4812.870 ns)

On the mended slave every case reads the old or the written value::

    fabric_reset: writes cut after h0: 8 kept the old value, 0 took the written one
    fabric_reset: writes cut after h1: 8 kept the old value, 0 took the written one
    fabric_reset: writes cut after h2: 0 kept the old value, 8 took the written one
    fabric_reset: write after the late release took 6 wait states

``signoff run signoff/msc_slice.toml --only lock,design,bench,coverage,mutants`` on the mended RTL passes (bench 15 of
15 items, coverage 5 of 5, mutants 30 of 30 and 18 of 20 in control logic, as before), ``scripts/xcheck.sh`` passes,
and ``.ci/run`` on a clean clone of caac637 passed 12 of 12 steps. A split of the state and the bus outputs cannot be shown by RTL
simulation at the rated clocks, so no test shows it; the mend removes its cause, since no flop of the slave other than
the sampler reads ``hresetn``. With the request raised one edge later, the fabric-reset tests whose one-cycle reset falls just after the first
data-phase edge now stop the request before it is raised, so the case that the handshake trials were written for (a
request raised and then cut, with the next access in the first cycle after the release) was no longer reached. Their
code is kept and their comments now say what they do, and the same trials run a second time with the reset one edge
later (``fabric_reset_raised``, one task with the first set, ``test_fabric_reset_cut_read``): 5 of 8 trials put the
core's pickup of the cut read after the next write's address phase. A copy of the slave whose index and direction
follow the address phase instead of moving with the request flag fails them (``BENCH FAIL tag 72 line 003c213c opcode
1: status 2``); the slave before the fourteenth pass's mend does not, because it raised the request at the first edge
and its core took it before the next write. The other two fabric-reset steps (a read waiting for its acknowledge, and
a write behind a raised request) still cut before the request and were not moved.

The ``hclk`` tree padded to the core registers' target
------------------------------------------------------

In the shift mode both clocks come from one tester waveform, and chain 7 and the register handshake cross between
them, while the flow repairs hold on the functional constraints, where those paths are false. Run K's ``hclk`` tree
reached its registers 45 to 94 ps after the port, against about 500 ps for the core registers, and missed shift hold
from ``hclk`` into ``clk`` by 362.1 ps at SS. ``flow/slice_scripts/clock_trunk_post.tcl`` now puts delay cells between
the ``hclk`` port and the tree's root buffer until the ``hclk`` registers' mean reaches the core registers' target.
In run L's tree stage nine delay cells (eight HB4 and one HB1) bring the root buffer to 482 ps and the registers to
530 to 560 ps at SS (report_clock_latency after the stage: 280.9 ps at FF, 560.2 ps at SS).

Timed on run L's tree-stage database with placement parasitics and the shift constraints (a script of this pass, not
part of the flow), the crossings between the clocks now read:

=================================  =============  =============
Shift-mode hold                    SS             FF
=================================  =============  =============
``hclk`` into ``clk``              +24.9 ps       -1.3 ps
``clk`` into ``hclk``              -9.8 ps        -4.9 ps
``scan_out[7]``                    +28.9 ps       -58.0 ps
run K's whole run (``hclk`` into   -362.1 ps      -232.0 ps
``clk``)
=================================  =============  =============

The worst ``hclk`` into ``clk`` endpoint is the first flop of the request synchronizer, the worst the other way the
slave's ``ahb_hrdata`` from the register file's read data. The last misses are tens of picoseconds, and the flow's
hold repair still does not see them; sign-off's figures on a routed run L are the ones that count.

Top run L
---------

``make slice-final SLICE_WORK=build/flow_top_s18 SLICE_CORES=12 SLICE_SCHED_VIEWS=build/views_base/msc_sched``
(files of caac637) ran from synthesis on the delivered views of the bank and on the scheduler's views from its routed
database before its ECO stage. Earlier top runs used 8 threads; run L is pinned at 12 to shorten its detailed route.
It is the first top run whose tree stage and global route see the delivered partition views (run K used the views
after the partitions' tree stages up to its global route).

.. list-table::
   :header-rows: 1
   :widths: 16 50 34

   * - Stage
     - Run L
     - Run K
   * - synthesis
     - 53,798.3 um2 of cells including the partitions
     -
   * - tree stage
     - 60 min; functional hold 2,471 endpoints at -89.1 ps (``u_mc_port/sched_rsp_data``), 4,221 hold cells to
       +20.0 ps; every path 4,137 endpoints, 4,141 cells
     - 52 min; functional hold 2,304 endpoints, 3 cells; every path 4,185 cells
   * - global route
     - 64 min; first route 90 overflow (at most 5 horizontal and 2 vertical in a gcell); 1,251 repair buffers;
       setup after its repair -76.7 ps, only at the three reset-gated controller outputs (``mc_req_valid`` worst);
       functional hold 906 endpoints, 544 cells to +1.6 ps; every path 278 endpoints, 335 cells (-22.8 ps left at
       a scan input of the memory hub)
     - 62 overflow; setup -90.2 ps at the same three outputs
   * - detailed route
     - first round 24,253 markers in 47 min on 12 threads (26.6 GB); stopped in its second round by the end of the
       pass
     - six rounds, 2 h 31 min on 8 threads, 41 markers

After the global route the database holds 7,989 hold cells, 780.2 um2 or 8.24% of 9,467.8 um2 of cells (limit under
10%), and 4,923 SLVT cells, 8.60% of 57,215 (``scripts/cell_mix.tcl`` on ``5_1_grt.odb``). Timed on that database
with placement parasitics and the shift constraints (the script above), the crossings between the clocks read as at
the tree stage: +24.9 ps from ``hclk`` into ``clk`` and -10.4 ps from ``clk`` into ``hclk`` (``ahb_hrdata[25]``) at SS,
-1.3 ps, -5.2 ps and -52.5 ps at ``scan_out[7]`` at FF.

The functional hold repair of the tree stage inserted 4,221 cells where run K's inserted 3, on the scheduler's
response data into the controller port and the memory hub's fill data. Run L's tree stage reads the delivered
partition views, where run K's read the partitions' tree-stage views, and run K's whole run, timed on the delivered
views, missed hold on the same paths by up to 35.4 ps at FF.

Run L's detailed route started on 12 threads when its global route ended. Its first round left 24,253 markers in
47 min at a peak of 26.6 GB (run K: 23,632 in 59 min on 8 threads), and its second round was running when the pass
ended; the stop ends it, and a later ``make slice-final`` with the same files starts it again from the saved global
route::

    [INFO DRT-0199]   Number of violations = 24253.
    [INFO DRT-0267] cpu time = 08:26:57, elapsed time = 00:47:18, memory = 21857.86 (MB), peak = 26580.63 (MB)

Not done in this pass
---------------------

- Run L's detailed route, final stage, whole run and own checks (cell mix, scan shift, IR spread), and so the
  sign-off of the mended slave's layout.
- A hold repair of the shift mode's crossings between the clocks in the flow.
- The scheduler's ECO stage and its views by make, flat timing, and the bank's long response-register nets, as
  listed in the fifteenth pass.
