=====================
Cavansite-MSC plan
=====================

Cavansite-MSC is one memory-side cache slice of a CXL memory expander. It sits between the link layer and one
DDR5-6400 memory controller and holds a 64 KB, four-way, write-back cache of 64-byte lines, organized as four
banks of 64 sets. The expander has two channels, each behind one slice. The slice is built in ASAP7 for a
900 MHz core clock at the slow corner (SS, 0.63 V, 100 C), as a top level with two kinds of hardened
partition. With read hits spread across the banks it returns one line per cycle, which is
64 B x 900 MHz = 57.6 GB/s.

This page is the specification of the design, its floorplan and its clocking. What is seen at the ports and
registers is specified in ``doc/interface.rst``. Figures marked *estimate* rest on planned cell counts or on
the abstract SRAM models and are corrected by the first synthesis. The outline is fixed at RTL freeze.


Levels and instances
====================

.. list-table::
   :header-rows: 1
   :widths: 16 14 22 14 34

   * - Level
     - Module
     - Instances
     - Planned cells
     - SRAMs
   * - top
     - ``msc_slice``
     - 1
     - 13,000 own
     - none
   * - bank partition
     - ``msc_bank``
     - ``u_bank0`` to ``u_bank3``
     - 20,000 each
     - 4 x ``fakeram7_64x28`` (tag), 4 x ``fakeram_256x128`` (data)
   * - scheduler partition
     - ``msc_sched``
     - ``u_sched``
     - 20,000
     - 8 x ``fakeregfile_64x64`` (write buffer)

The levels hold 53,000 unique and 113,000 placed cells and 40 SRAMs. The only sizing parameter is the
reorder-queue depth ``ROQ_DEPTH`` (allowed 16 to 48). It is 16, the depth at which the scheduler comes
nearest its area budget, because the first synthesis gave about 51,000 cells at 32 and 44,500 at 16. Each
level has its sign-off configuration in ``signoff/`` (``msc_bank``, ``msc_sched``, ``msc_slice``), which
includes the locked limits file of the same name.


Clocks, resets and modes
========================

.. list-table::
   :header-rows: 1
   :widths: 12 10 28 50

   * - Clock
     - Port
     - Period
     - Domain
   * - core
     - ``clk``
     - 1.111 ns (900 MHz)
     - everything except the AHB-Lite slave
   * - fabric
     - ``hclk``
     - 2.5 ns (400 MHz), asynchronous to ``clk``
     - AHB-Lite slave and its half of the register handshake

The core reset ``rst_n`` is an asynchronous pin. A two-flop synchronizer at the top samples both its
assertion and its release, so no path runs from the pin into logic and the reset reaches every flop on a
timed clock edge. Every other core flop uses synchronous reset on the synchronizer's output, because the ASAP7
scan flops have no asynchronous reset. Each outward valid, ready and credit output of the core domain is
ANDed with that flop output, so it is low from the first edge at which the core logic is reset. The top
registers the synchronized reset once for each partition, and each partition registers its ``rst_n`` once
more on entry, so a partition enters and leaves reset two cycles after the top.

The fabric reset ``hresetn`` may be asserted at any time and is released in step with ``hclk`` by the AHB
rule. The slave samples it once in each cycle, on the falling edge of ``hclk``, and every flop of the slave
follows that one sample, so that an assertion near a clock edge cannot leave the state, the bus outputs and the
request flag split. While the sample shows the reset the slave steps as it does when idle, so that a transfer in
the first cycle after reset is not lost even when the release is sampled late. The write data is taken one edge
before the request flag flips, and the flag flips only if the sample between the two edges shows the fabric up. What each reset does at the ports is given in ``doc/interface.rst``.

Two modes are constrained: ``func`` (both clocks at speed) and ``shift`` (scan shift, both clocks at
100 MHz, ``scan_en`` = 1, ``test_mode`` = 1). In ``shift`` the reset synchronizer's output is held
inactive by ``test_mode``. Scan replaces every functional flop outside the synchronizers. Chains 0 to 6
stay in the ``clk`` domain. Chain 7 ends with the ``hclk`` flops behind a lock-up latch, so in a shift
``hclk`` must rise together with ``clk``, within half a shift period. Because the ASAP7 scan flop has only an
inverted output, chains invert.


Address map
===========

A request carries a 36-bit byte address. The line address is ``addr[35:6]`` (30 bits), and bits
``[5:0]`` are ignored. The fields below are bits of the line address.

.. list-table::
   :header-rows: 1
   :widths: 18 14 68

   * - Field
     - Bits
     - Use
   * - bank
     - ``[1:0]``
     - selects ``u_bank0`` to ``u_bank3``, so consecutive lines go to different banks
   * - set
     - ``[7:2]``
     - 64 sets in each bank
   * - tag
     - ``[29:8]``
     - 22 bits, stored with valid, dirty, prefetched and parity in a 28-bit tag word
   * - DRAM column
     - ``[4:0]``
     - 32 lines (2 KB) in one DRAM row
   * - DRAM bank
     - ``[9:5]``
     - 32 DRAM banks, each with its own open-row and timing state in the scheduler
   * - DRAM row
     - ``[29:10]``
     - row address

The register map of the AHB-Lite slave is in ``doc/interface.rst``.


Data flow and units
===================

The top accepts one request per cycle on the link port and sends it to the bank that its line address
selects. Each bank reads its four tags, compares them in the same cycle and, on a hit, reads the line from
its four data SRAMs (128 bits each). Misses, prefetches and dirty victims leave the bank as memory requests.
The top merges the four banks' memory requests into the scheduler, which orders them for DRAM. Fills come
back from the scheduler, and the top hands each one to the bank that asked for it.

.. list-table::
   :header-rows: 1
   :widths: 22 10 68

   * - Unit
     - Level
     - Function
   * - intake
     - top
     - link request register, bank select and the request bus to the banks. Prefetches use idle slots. A
       confirmed stream whose latest demand read missed may take at most one slot in four ahead of new
       demands.
   * - stream prefetcher
     - top
     - 16-entry stream table. A stream is confirmed after two sequential demand reads and then prefetches
       up to eight following lines, never past the end of its DRAM row.
   * - return network
     - top
     - four bank responses to the link response port, one per cycle
   * - memory hub
     - top
     - merges the four bank memory-request ports into the scheduler, one per cycle, and distributes fills
       to the addressed bank
   * - AHB-Lite slave and registers
     - top
     - 32-bit slave on ``hclk``. Configuration and counters live in the core domain and are reached by a
       toggle handshake.
   * - tag pipeline
     - bank
     - tag read, four-way compare, hit-way select and parity check in one cycle. Pseudo-LRU per set in
       flip-flops.
   * - miss table
     - bank
     - 8 entries, of which two are kept for demand misses. A demand read miss to a line with an outstanding
       prefetch merges onto that entry, unless a demand read has merged onto it already. An entry stays
       visible for one cycle after its fill is installed.
   * - data path
     - bank
     - write hits, fills, victim reads and read hits share the four data SRAMs
   * - reorder queue
     - scheduler
     - ``ROQ_DEPTH`` entries of fills, prefetches and writebacks, picked by promotion first, then open
       row, then age, subject to each DRAM bank's timing state. An entry passed over ``SCHED.age_limit``
       times is promoted and blocks younger picks to its DRAM bank until it is issued.
   * - write buffer
     - scheduler
     - eight 64x64 1R1W SRAMs, one 64-bit slice of a line each, holding 64 lines awaiting write. A
       64-entry address list holds every waiting writeback in arrival order, and a writeback enters the
       reorder queue when an entry frees. A fill or prefetch of a line that waits here is served from here.
   * - controller port
     - scheduler
     - credit-based requests with 512-bit write data, and 512-bit read data with its own credits

Requests meet on one line or one resource in the following places, and ``doc/interface.rst`` gives the
outcome of each: a demand miss on an outstanding prefetch; a read, write or flush behind an outstanding
miss; a lookup in flight while an older request or a fill updates the same set (a write hit, a flush, a
victim replacement, an install); a write to a line that was just chosen as a victim; a fill or prefetch of a
line whose dirty victim still waits in the write buffer; and two writebacks of one line. The ordering models
below check them before the RTL is written.

With read misses spread over the four banks and the 32 DRAM banks, and a controller that grants 40 request
credits and answers one cycle after each request, the slice answers 4 read misses in 7 cycles (0.571 lines
per cycle, 32.9 GB/s), and one bank alone one in 5 cycles. The banks' slots set this rate, because every
miss needs a lookup, which owns two cycles, and an install, which needs the two edges before it free of
lookups. One DDR5-6400 channel of 64 bits carries up to 0.89 lines per ``clk`` cycle (51.2 GB/s).


Read-hit pipeline
=================

A read hit passes the following registers. Edge 0 is the edge at which the link transfers the request.

.. list-table::
   :header-rows: 1
   :widths: 8 62 30

   * - Edge
     - Register
     - Level
   * - 0
     - request accepted into the intake register, and the request register loaded for the bank
     - top, link hub
   * - 1
     - bank request register
     - bank
   * - 2
     - tag SRAMs capture the set
     - bank
   * - 3
     - hit register (tag read, compare and way select in the cycle from 2 to 3)
     - bank
   * - 4
     - data SRAMs capture ``{way, set}``
     - bank
   * - 5
     - bank response register, 512 bits
     - bank
   * - 6
     - response landing entry of the bank, 512 bits (added register)
     - top, link hub
   * - 7
     - return register, which drives ``lk_rsp_*``
     - top, link hub
   * - 8
     - response transferred
     - link
   * - miss
     - memory request register, loaded from the granted landing entry, drives ``mreq_*`` of the scheduler
       (added register)
     - top, memory hub
   * - prefetch
     - chosen-stream register of the prefetcher, one cycle ahead of the candidate register (added register)
     - top, link hub

Without contention a hit therefore returns 8 cycles after acceptance, in every bank. The limit is 10 cycles,
farthest bank included, so at most two more registers can be added on long top-level wires. Any register
added on a top wire must be entered in this table, with its edge and place. The last two rows are off the
read-hit path and add no cycle to a hit.

The landing entry at edge 6 was added after the trial placement of the top, in which the path from the
response pins of a far bank through the round-robin grant and the 512-bit select into the return register
failed setup by 155 ps. Every response now lands before arbitration, so the return register selects only
among flops of the link hub. The intake keeps edge 0 for the bank request register because it chooses the
owner of each request-bus slot one cycle ahead: the request register is loaded at the same edge as the
intake register, from the request that the link is transferring or from the one already held.

The tag SRAMs have one port. Every lookup owns the tag SRAM at edge 3 for its tag write (a write hit that
sets dirty, a hit that clears prefetched, a victim replacement, a flush, a parity invalidation), whether it
writes or not, and owns the data SRAMs at edge 4. A bank therefore starts a lookup at most every other
cycle, and every lookup reads tags that already hold the previous lookup's write. A fill install has
priority over lookups, needs the two edges before it free of them, and answers one cycle after the install.
Because of these slots no same-set interlock is needed. A miss entry still stays visible for one cycle
after its install, although no lookup can reach it in that cycle.


Hops and credits
================

Every partition port is registered inside its partition, and every hop between partitions is registered
at the top, so each hop runs from one register to one register across two separately built clock trees.
Because a ready signal cannot cross two registers in time, every hop between levels uses valid plus credit
return, as the controller port does. The receiver has a landing buffer whose depth equals the credits it
grants. A transfer that finds the next stage free goes straight into it (the landing buffer is bypassed),
and the credit pulse is registered at that same edge. A transfer that has to wait takes a landing entry, and
its credit returns at the edge at which it leaves. Two hops are exceptions. Every bank response takes its
landing entry, and its credit returns at the edge at which it moves to the return register. Every bank
request takes a landing entry too, and keeps it until its lookup has passed the data SRAMs (edge 4 for a hit)
or it has moved to the miss table.

The top drives each hop to the banks from a register. One request register drives the request bus of all
four banks, with a valid flop per bank. One fill register (``fill_data`` and ``fill_id``) drives the fill
inputs of all four banks, with a ``fill_valid`` flop per bank, and is loaded from the fill landing buffer
when the addressed bank holds a fill credit. One fill can leave per cycle. A credit that a bank returns
counts in the cycle in which the top's register holds it, so the fill register adds a cycle to a miss but
none to the credit round trip. The hop down to the scheduler is built the same way. The memory hub loads
the granted memory request into its request register, which drives ``mreq_*``, and counts a scheduler
credit in the cycle in which its port register holds it. The request register therefore adds a cycle to
every memory request but none to the round trip, and ``SCHED_MREQ_DEPTH`` stays at 4.

The shortest round trip of a credit is therefore 3 cycles: launch at edge *t*, landing and credit pulse at
*t* + 1, credit captured by the sender's port register at *t* + 2, next launch at *t* + 3. With *D* credits
one sender can move at most *D* transfers in 3 cycles. The controller port has one top register in each
direction, which adds 2 cycles.

.. list-table::
   :header-rows: 1
   :widths: 24 18 10 10 38

   * - Hop
     - Sender to receiver
     - Depth
     - Round trip
     - Sustained rate
   * - bank request
     - top to bank
     - 2
     - 6 for a hit
     - 2 in 6 cycles into one bank, and a bank looks up at most every other cycle. Spread requests need 1
       in 4 per bank.
   * - bank response
     - bank to top
     - 1
     - 4
     - 1 in 4 cycles from one bank, 4 in 4 from all four, so the link's one per cycle is met exactly
   * - bank memory request
     - bank to top
     - 1
     - 3
     - 1 in 3 cycles from one bank, 4 in 3 from all four
   * - merged memory request
     - top to scheduler
     - 4
     - 3 (4 if the scheduler holds an entry for a cycle)
     - 1 per cycle
   * - fill
     - scheduler to top
     - 3
     - 3
     - 1 per cycle, above the channel's 51.2 GB/s peak
   * - bank fill
     - top to bank
     - 2
     - 3
     - 2 in 3 cycles into one bank
   * - controller read data
     - controller to scheduler, through a top register
     - 5
     - 5 or more
     - 1 per cycle when the controller's own part of the round trip is 0
   * - controller request
     - scheduler to controller, through a top register
     - set by the controller
     - 5 plus the controller's own
     - 1 per cycle if the controller grants at least the round trip

The bank response hop has the longest round trip. A response launched at edge *t* lands at *t* + 1 and
moves to the return register at *t* + 2, where its credit pulse is registered. The bank's port register
takes the credit at *t* + 3, and the bank spends it in that same cycle, so the next response is launched at
*t* + 4. With one landing entry per bank the four banks together return exactly one line per cycle
(57.6 GB/s) when hits are spread evenly. A bank that counted the credit first would launch at *t* + 5 and
the slice would return only 4 lines in 5 cycles (46.1 GB/s). A second landing entry per bank would give
margin at a cost of about 2,100 flops and is not built.

The landing buffers and hop registers are counted in the cell estimates. The fill hop was first sized at
2 entries and the controller read-data hop at 4, which capped fills at 38.4 and 46.1 GB/s, below the
channel's 51.2 GB/s. They were deepened to 3 and 5 entries so that both carry one line per cycle. The
testbench measures only the hit rate (run ``workload``). The hops are sized above the miss rate under
"Data flow and units" and do not limit it.


Partitions and floorplan
========================

Die and regions
---------------

The die is derived from the partitions' outlines, stacked from the south: the scheduler, a 3.6 um gap, the
lower bank row, a 104 um spine and the upper bank row. With the outlines below (scheduler 230.04 x 81.54 um,
bank 199.8 x 95.04 um) that gives 379.22 um of rows, and one free row at the north and south edges makes a
die 1,407 rows tall (379.89 um). A die of *n* rows of 0.27 um is 1.4 x *n* x 0.27 um wide, so the 1.4 ratio
is exact on the site grid: 531.846 x 379.89 um. The monitor keep-out (25 x 25 um, no cells and no routing
below M7) is centred 35% of the width from the west and 60% of the height from the south, so it covers
x 173.646 to 198.646 and y 215.434 to 240.434 in the spine.

.. list-table::
   :header-rows: 1
   :widths: 18 22 60

   * - Region
     - Place (um)
     - Content
   * - upper bank row
     - y 284.45 to 379.49
     - ``u_bank0`` at x 81.36 (R0), ``u_bank1`` at x 292.986 (MY), ports on their south edges
   * - spine
     - y 180.45 to 284.45
     - link hub fence at the west end (intake, return network, prefetcher), the keep-out, the memory hub
       fence from 4 um east of the keep-out across the memory fields, and the core clock trunk
   * - lower bank row
     - y 85.41 to 180.45
     - ``u_bank2`` at x 81.36 (MX), ``u_bank3`` at x 292.986 (R180), ports on their north edges
   * - south band
     - y 0.38 to 81.92
     - ``u_sched`` at x 172.08 to 402.12, under the channel between the bank columns. AHB-Lite slave,
       registers, reset synchronizer and clock entry to its west. Controller-port pins, buffers and
       registers to its east.

The west bank column is placed so that the keep-out lies between the banks' link and memory pin fields. The
channel between the bank columns (x 281.16 to 292.986) is 11.8 um, and the gap between the lower bank row and
``u_sched`` is 3.5 um. Both hold no cells: soft blockages keep the placer's logic out, and from detailed placement on
hard blockages between the rows' end caps keep repair, hold and tree buffers out too, so the buses cross them on
their wires alone. The strip east of the bank rows is 39.1 um. The spine was first planned at 60 um and
raised to 68 um after the first global routes of the top overflowed in the spine. At 68 um the memory hub's
columns still needed 102 to 114% of the spine's horizontal tracks, because only M2, M4 and M6 run east to west
at the top and the partitions block them, so the spine was raised to 88 um, with 29% more of those tracks. At
88 um the global route of the tenth pass's routed top still overflowed by 5,992 on those layers, most of it around
the memory hub, so since the eleventh pass the spine is 104 um (18% more of those tracks), and the memory hub's
overflow is gone in the first global routes on it (runs H2 and H3 of the eleventh pass). The
placements and global routes of the top on the earlier floorplans are recorded in
``runs/msc_slice_place_grt.rst`` and ``runs/msc_first_pass.rst``, and on this one in ``runs/msc_second_pass.rst``.

Partition sizes
---------------

The outlines follow from the planned cell counts, an average cell area of 0.166 um\ :sup:`2` (*estimate*,
about one quarter scan flops at 0.36 um\ :sup:`2` and the rest small logic) and the utilization targets,
where utilization counts cells and SRAMs against the outline.

.. list-table::
   :header-rows: 1
   :widths: 30 16 16 16 22

   * - Figure
     - Bank
     - Scheduler
     - Top
     - Basis
   * - cells
     - 20,000
     - 20,000
     - 13,000
     - *estimate*
   * - cell area (um\ :sup:`2`)
     - 3,320
     - 3,320
     - 2,160
     - *estimate*
   * - SRAM area (um\ :sup:`2`)
     - 4 x 1,404.5 + 4 x 87.8 = 5,969
     - 8 x 234.1 = 1,873
     - 0
     - LEF sizes 16.72 x 84, 14.63 x 6, 8.36 x 28
   * - utilization target
     - 54%
     - 52%
     - n/a
     - requirement
   * - outline area (um\ :sup:`2`)
     - 9,289 / 0.54 = 17,200
     - 5,193 / 0.52 = 9,990
     - n/a
     -
   * - outline (um)
     - 191 x 90
     - 175 x 57
     - 420 x 300 die
     - height set by the rows
   * - cells that fit at the target
     - 19,960
     - 19,960
     - n/a
     - *estimate*

This table is the plan before synthesis. The first synthesis gave 20,242 cells for the bank, which fits its
outline at 58% when placed, and 51,085 cells for the scheduler at ``ROQ_DEPTH`` 32 and 43,617 at 16, most
of it storage that the function needs. ``ROQ_DEPTH`` is therefore 16, the allowed depth nearest 20,000
cells, and the scheduler's outline grew to 230.58 x 83.7 um at 52%, which moved the die above. The top's 13,000 cells are mostly registers: its landing
buffers and hop registers alone are about 8,500 flops (4 x 523 response, 4 x 546 memory request, 2 x 518
fill, plus the intake, return, memory hub, fill and controller-port registers), so its own count is the
least certain of the three (*estimate*).

Outlines at RTL freeze
~~~~~~~~~~~~~~~~~~~~~~

The outlines were sized again from the partitions' first clock trees, which include the tree, the hold
delay cells and the port registers, at the specified utilizations. The figures are from
``scripts/floorplan_targets.tcl`` on the clock-tree databases of the first full pass.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Figure
     - Bank
     - Scheduler
     - Basis
   * - cell area after the tree (um\ :sup:`2`)
     - 4,429
     - 8,269
     - ``4_cts.odb``
   * - SRAM area (um\ :sup:`2`)
     - 5,969
     - 1,873
     - LEF sizes
   * - utilization target
     - 54%
     - 52%
     - requirement
   * - outline
     - 199.8 x 95.04 um (18,989 um\ :sup:`2`)
     - 230.04 x 81.54 um (18,757 um\ :sup:`2`)
     - site and row grid
   * - utilization, placed / after the tree
     - 51.1% / 54.8%
     - 48.8% / 54.1%
     - within 3 points of the target

The bank's outline is 9.96 um taller than the data SRAMs need, which leaves a band of rows under them for the
port registers and the wiring along the port edge, and 8.6 um wider, for a 12.6 um channel between the inner
data SRAMs. The die that these outlines give is the one under "Die and regions".

Bank arrangement
----------------

The four data SRAMs stand as full-height columns (84 of 92.88 um of core) in two facing pairs, against
the north edge. In each pair the west SRAM is placed MY and the east one R0, so their pins face the logic
column between them. This is the peripheral macro arrangement that the paper comparing island, peripheral
and donut macro placement for the last-level cache block of a DDR subsystem found best (section 3.3,
Floor-plan methodology). Keeping macros regular and against the outline, with room left where pins need
routing, is also the approach of the thesis *Congestion-aware Macro Placer Through A Fast Cell Placement for
Large-scale Mixed-size Designs* (abstract). The four tag SRAMs are stacked (14.63 x 27.2 um) at the top of the
link column, beside the tag compare logic, placed R0. The columns below are for the R0 bank.

.. list-table::
   :header-rows: 1
   :widths: 22 18 60

   * - Bank x (um)
     - Width (um)
     - Content
   * - 1.08 to 17.8
     - 16.72
     - data SRAM 0 (bits 127:0), MY
   * - 17.8 to 84.0
     - 66.2
     - link column: tag SRAMs, tag pipeline, request landing, response queue, read data for bits 255:0
   * - 84.0 to 100.7
     - 16.72
     - data SRAM 1 (bits 255:128), R0
   * - 100.7 to 113.4
     - 12.64
     - middle channel, control pins below it
   * - 113.4 to 130.1
     - 16.72
     - data SRAM 2 (bits 383:256), MY
   * - 130.1 to 182.0
     - 51.9
     - memory column: miss table, memory-request register, fill landing, victim data
   * - 182.0 to 198.7
     - 16.72
     - data SRAM 3 (bits 511:384), R0

The rows under the data SRAMs (y 1.08 to 9.72) run the whole width, so the pin fields also lie under the inner
data SRAMs, but not under the outer ones, where a pin could rise only on M5 between the grid's straps (the first
detailed route stalled there). On the port edge the link-side ports (``req_*``, ``rsp_*``) lie in the outer
field (bank x 18.3 to 82) and the memory-side ports (``mreq_*``, ``fill_*``) in the inner field (bank x 119.4
to 181.5), on M3 and M5. Clock,
reset, scan, ``cfg_*``, ``evt_*`` and ``ready`` lie between them. Because the east banks are mirrored, the
four memory-side fields meet around the channel at the die's centre, under and over the memory hub. The
link fields of ``u_bank0`` and ``u_bank2`` lie west of the keep-out, and those of ``u_bank1`` and
``u_bank3`` at the east end of the spine.

Scheduler arrangement
---------------------

The eight write-buffer SRAMs stand in a row along the scheduler's south edge, in four facing pairs (MY and
R0) with a logic column between the two of each pair. The north half holds the landing buffers, the reorder
queue and the address list. ``mreq_*`` and ``fill_*`` lie on the north edge, ``mc_*`` on the east edge.

Pins
----

.. list-table::
   :header-rows: 1
   :widths: 30 10 26 14 20

   * - Edge field
     - Pins
     - Length and layers
     - Spacing
     - Slots used
   * - top west, link port
     - 1,084
     - 278.5 um (y 85.4 to 364), M4 and M6
     - one track
     - 1,084 of 10,150 (11%)
   * - top east, controller port (south band)
     - 1,073
     - 85.4 um, M4 and M6
     - one track
     - 1,073 of 3,113 (34%)
   * - top south, AHB-Lite, clocks, resets, scan
     - 135
     - x 2 to 162.3, M5
     - one track
     - under 10%
   * - bank link field
     - 1,076
     - 63.7 um (x 18.3 to 82), M3 and M5
     - one track
     - 1,076 of 3,097 (35%)
   * - bank memory field
     - 1,064
     - 62.1 um (x 119.4 to 181.5), M3 and M5
     - one track
     - 1,064 of 3,019 (35%)
   * - scheduler north
     - 1,110
     - 225.9 um, M3 and M5
     - one track
     - 1,110 of 10,981 (10%)
   * - scheduler east, ``mc_*``
     - 1,073
     - 77.4 um, M4 and M6
     - one track
     - 1,073 of 2,821 (38%)

The figures are those of the first full pass's outlines. Every field uses one-track spacing
(``PLACE_PINS_ARGS``), and the pins are placed by script. The bank's fields reach under its outer data SRAMs,
where the detailed route stalled in the first full pass (``runs/msc_first_pass.rst``); the next run ends them
at those SRAMs' inner edges, which leaves about 64 um a field (35% of the slots).

Cuts through the spine
----------------------

Two cuts carry the most nets. At the keep-out, the east banks' request bus (about 560 nets, shared by
``u_bank1`` and ``u_bank3``) passes above it and their merged response bus (about 525 nets) below it, each in
a band of 17.5 um. A band offers 364 M4 and 273 M6 tracks, so the two buses use 88% and 82% of M4 and M6,
and about half once M2 is counted (486 tracks). At the channel between the bank columns only those two
buses cross the full 60 um (2,187 M4 and M6 tracks, 50%), because memory traffic never travels along the
spine. The memory hub sends one merged request bus and one fill bus (about 1,070 nets) down to the
scheduler's north edge on M7, over the inner halves of ``u_bank2`` and ``u_bank3`` and through the channel,
which offers about 3,200 M7 tracks (34%). Global routing of the top must confirm both cuts before the outline
is frozen. The keep-out bands are the tighter of the two. On the first full pass's floorplan the bands above and below the keep-out
carried 1,135 and 566 nets at 62% and 68% of their M2, M4 and M6 tracks, and the channel cut 2,970 nets at
70%, but the top's global route as a whole still overflows, so neither cut is confirmed
(``runs/msc_first_pass.rst``).

Routing layers
--------------

.. list-table::
   :header-rows: 1
   :widths: 12 14 74

   * - Layer
     - Direction
     - Use
   * - M1, M2
     - V, H
     - cell pins and standard-cell rails, at every level
   * - M3, M5
     - V
     - signals at every level. Partition pins on horizontal edges.
   * - M4, M6
     - H
     - signals at every level. SRAM pins and SRAM rails (M4). Pins on vertical edges. Partition grid straps
       and supply pins (M6 with M5).
   * - M7
     - V
     - top only: signals, which cross a partition only north to south, and vias from the top grid to the
       partitions' supply pins
   * - M8, M9
     - H, V
     - power only: the top's grid, fed from the bump array

Partitions route on M1 to M6 and the top on M1 to M7.


Clock plan
==========

``clk`` enters on the south edge at die x 160.1 um, west of the scheduler, and rises on M7 to a horizontal
trunk in the spine (y 197.9 um, between the spine's south edge at y 180.45 and the keep-out). The trunk runs
east from the link hub to the east banks' pins, at x 461.4 um. Trunk buffers stand at x 160.1, 223.6, 287.1,
391.0 and 461.4 um (104 um spine, eleventh pass; with the 88 um spine of runs E to G the trunk ran at y 193.2 um
from x 152.3 to 446.4 um). The top drives each partition's ``clk`` pin and its own register groups from the trunk
through taps (link hub, memory hub, south-west and south-east registers, each split into free-running
registers and clock gates), and each partition builds its own tree. SRAM clock pins are balanced to their
own partition's flops, not left on a separate macro tree. ``hclk`` has its own small tree in the south-west, behind delay cells that bring its registers to the core
registers' target at their mean, because in a shift both clocks come from one waveform and chain 7 and the
register handshake cross between them.
The trunk is built by ``flow/slice_scripts/clock_trunk.tcl`` before the flow's tree builder, which then makes
only the leaf levels under each tap.

Every core-domain register is balanced to 500 ps at SS on average. Each partition pin therefore gets 500 ps
less the partition's own insertion, and the top's register groups are padded to 500 ps at their mean. The
partition's insertion is the mean of the shortest and longest clock tree paths in its slow timing view, because
the top is timed on those views, and ``flow/slice_scripts/clock_trunk.tcl`` reads it from the view when it
builds the trunk. Where the trunk cannot reach a bank pin within its budget, every target moves later by the same
amount. Every sink must stay at or below 595 ps, and flat timing with extracted parasitics must show each figure
within 25 ps (``scripts/flat_timing.tcl`` reads this table). The figures below are those of the seventh pass's
top run D, on the views of the partitions after their tree stages (placement parasitics), so they are
*estimates* and move when the routed partitions deliver their views. The bank pins could not arrive before
269 ps, 39 ps after their budget of 230 ps, so every target moved 39 ps later, to 539 ps.

.. list-table::
   :header-rows: 1
   :widths: 40 14 16 12 18

   * - Group
     - Top part (ps)
     - Partition part (ps)
     - Total (ps)
     - View's tree paths (ps)
   * - ``u_bank0`` to ``u_bank3`` flops
     - 269
     - 270
     - 539
     - 190 to 350
   * - ``u_bank0`` to ``u_bank3`` data SRAM clock pins (16)
     - 269
     - 270
     - 539
     - on the flops' tree
   * - ``u_bank0`` to ``u_bank3`` tag SRAM clock pins (16)
     - 269
     - 270
     - 539
     - on the flops' tree
   * - ``u_sched`` flops
     - 145
     - 395
     - 540
     - 316 to 473
   * - ``u_sched`` write-buffer SRAM clock pins (8)
     - 145
     - 395
     - 540
     - on the flops' tree
   * - top link hub (intake, prefetcher, return network)
     - 539
     - n/a
     - 539
     -
   * - top memory hub
     - 539
     - n/a
     - 539
     -
   * - top controller-port registers
     - 539
     - n/a
     - 539
     -
   * - top registers, counters and reset (AHB-Lite side on ``clk``)
     - 539
     - n/a
     - 539
     -
   * - ``hclk`` tree (own domain)
     - 539
     - n/a
     - 539
     -

Until the seventh pass the trunk was balanced to the partitions' own tree stages (bank 236 ps, scheduler 312 ps,
third pass), and the views read the partitions' clocks as ideal. Each partition's registers spread over about
160 ps below its pin, so its latest registers arrive near 619 ps, over the 595 ps limit, and the skew limit across
the core domain is not met. In the third pass's tree stage, the top's own registers also spread over 302 ps,
because single registers under a tap's leaf trees stay far from the group's mean.

Power plan
==========

M8 and M9 carry the top's grid, fed from the bump array. The array is not part of the layout. It is given
to sign-off as the grid's power sources, in the ``[power]`` table of ``signoff/msc_slice.toml``, which
``scripts/bumps.py`` writes from the die size (run it again whenever the die changes). The M8 and M9 straps are
2.0 um wide at a 6 um pitch, VSS centred at x 2 um and VDD at 5 um, so each layer is two-thirds metal. The M7
straps are 0.16 um pairs every 10.08 um, which block 16 of every 315 M7 tracks and give each cell rail a via
stack every 10 um. Each rail has a 16 um bump every 60 um across, in rows 50 um apart centred on the die, with
the VSS bumps 27 um east of the VDD bumps. A bump is fed at three points 8 um apart along its strap, since one
point alone overstates the drop under the pad. The die of 531.846 x 379.89 um (104 um spine) takes seven rows
(y 39.9 to 339.9 um) of 9 VDD and 9 VSS bumps, 63 of each. The figures of runs E to G, on the die of 509.544 x
363.96 um, used seven rows (y 32 to 332 um) of 9 VDD and 8 VSS bumps.

The grid of the fifth pass (M8 and M9 straps 1.6 um wide every 30 um, bumps from 25 um to 275 um up) read 15.7%
of static drop. With the partitions' current spread along their supply pins it read 8.66%, so the straps, not
the bumps alone, were too weak. Note that sign-off's IR check feeds each partition's whole current into one node
at the centre of its supply pins, which adds about 49 mV under the scheduler against the same current spread
along the pins (sixth pass).
Each partition has its own grid up to M6 (M1 and M2 rails, M5 and M6 straps) with supply pins on M6, and the
top joins them through M7. The top's own cell areas have the same lower grid. No supply wire enters the
keep-out below M7.

The static drop is limited to 3% on each rail and shared between the levels, since their drops add: 2% for
the top's grid from the bumps to the partitions' pins and 1% inside each partition. At the typical corner's
0.7 V this is 14 mV for the top and 7 mV for a partition.

.. list-table::
   :header-rows: 1
   :widths: 34 16 16 16 18

   * - SRAM (estimated power)
     - Per bank
     - Banks (x4)
     - Scheduler
     - Slice
   * - ``fakeram_256x128`` (4 mW)
     - 4 x 4 = 16 mW
     - 64 mW
     -
     - 64 mW
   * - ``fakeram7_64x28`` (1 mW)
     - 4 x 1 = 4 mW
     - 16 mW
     -
     - 16 mW
   * - ``fakeregfile_64x64`` (2 mW)
     -
     -
     - 8 x 2 = 16 mW
     - 16 mW
   * - total
     - 20 mW
     - 80 mW
     - 16 mW
     - 96 mW

At 0.7 V the SRAMs draw 137 mA in all, 28.6 mA per bank and 22.9 mA in the scheduler. Each data SRAM draws
5.7 mA through a column 16.72 um wide, so M5 straps run over every data SRAM column to reach its M4 rails. An SRAM's
M4 rails join the grid only where an M5 strap crosses them, so the partitions' M5 straps come every 2.7 um (VDD and
VSS 0.12 um wide, 0.072 um apart), which gives a register file (8.36 um wide) three crossings of each net and a tag
SRAM (14.63 um) five or six. At 5.4 um the second pass measured 1.59% in the scheduler and 1.21% in the bank, both at
SRAMs. The cells'
power is taken from the activity of the testbench's sustained workload and is not estimated here.


Timing budgets
==============

Setup is closed at SS with 33 ps uncertainty and 5% OCV, and hold at SS and FF with 8 ps uncertainty. Hold
buffers must stay under 10% of cell area, and SLVT cells under 28% of cells (LVT is unrestricted).

Each hop between levels shares the 1.111 ns period as follows.

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 30

   * - Part of a hop
     - Share
     - Time
     - Contents
   * - partition side (pin to register, or register to pin)
     - 30%
     - 333 ps
     - clock to output or setup, port logic
   * - top side
     - 55%
     - 611 ps
     - wire, repeaters and muxes between the partition pin and the top register
   * - kept
     - 15%
     - 167 ps
     - 100 ps arrival difference, 33 ps uncertainty, about 23 ps OCV on unshared clock paths (5% of up to
       450 ps), 11 ps spare

A partition is therefore constrained with 778 ps (611 + 167) of input and output delay on every port except
``clk``. Partition ``rst_n`` is timed as data like the other ports.

The top's own ports have the following budgets inside the slice.

.. list-table::
   :header-rows: 1
   :widths: 30 20 20 30

   * - Port
     - External delay
     - Left inside
     - After uncertainty
   * - link (``lk_*``)
     - 445 ps
     - 666 ps
     - 633 ps
   * - controller (``mc_*``)
     - 555 ps
     - 556 ps
     - 523 ps
   * - AHB-Lite (``ahb_*``, ``hresetn``)
     - 1.1 ns
     - 1.4 ns
     - 1.367 ns

``clk`` and ``hclk`` are asynchronous. Only the following paths are exempt from single-cycle timing, each
for the reason given.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Path
     - Treatment and reason
   * - ``rst_n`` pin to the first synchronizer flop
     - not timed, because the pin is asynchronous and the two-flop synchronizer resolves it
   * - register file's open and clear-window flags into the slave's ``hclk`` synchronizers
     - not timed, because each crosses into an asynchronous clock through two flops
   * - request and acknowledge toggles of the register handshake
     - not timed, because each crosses through a two-flop synchronizer
   * - register address, write data and read data across the handshake
     - maximum delay of one period of the receiving clock, without clock skew, because they are held
       stable until the toggle that announces them has passed two flops

The longest top hop runs about 410 um from the link hub to the link fields of ``u_bank1`` and ``u_bank3``
(*estimate*). It is the first candidate for an added register if placement shows it over its 611 ps.

A partition's timing view gives each input a scalar setup and hold value, which holds only for inputs as sharp as
the partition's own constraints assume (a BUFx4 driver, transitions under 250 ps). Every input pin of a view
therefore carries ``max_transition`` 250 ps (``flow/scripts/view_input_slew.tcl``), so that the top's repair and
sign-off hold the top side of each hop to it. Without the limit, the eighth pass's routed top drove the request
data of ``u_bank1`` and ``u_bank3`` through about 600 um of wire (190 um of it on M2) with 1.54 ns of transition
at the pins: the top's timing took the view's 34 ps of setup and passed by 5.5 ps, while flat timing found the
bank's first cell 1.1 ns later and a miss of 505.4 ps.


Area budgets
============

.. list-table::
   :header-rows: 1
   :widths: 24 14 14 16 16 16

   * - Level
     - Cells
     - Placed
     - Outline (um)
     - Utilization
     - SRAMs
   * - ``msc_bank``
     - 20,000
     - 80,000
     - 191 x 90
     - 54%
     - 8
   * - ``msc_sched``
     - 20,000
     - 20,000
     - 175 x 57
     - 52%
     - 8
   * - ``msc_slice`` own
     - 13,000
     - 13,000
     - 420 x 300
     - n/a
     - 0
   * - total
     - 53,000 unique
     - 113,000
     -
     -
     - 40

The top's area outside the partitions and the keep-out is about 46,600 um\ :sup:`2`, against about
2,160 um\ :sup:`2` of its own cells (*estimate*). The spare area is the room that the long buses and their
repeaters need, not a margin for more logic.


Ordering models
===============

The ordering and replay rules of the bank and of the memory side were model-checked before the RTL was
written. Two Murphi models are run by ``make model`` (rumur, C compiled with ``-O2 -mcx16``, 2 threads),
outside CI. ``model/bank_pipeline.m`` follows one bank cycle by cycle, with its landing entries, tag array,
miss table, pseudo-LRU state and writeback buffer, and only the stalls and bypasses that this page states.
``model/messages.m`` follows the messages between the link, a bank, the top, the scheduler with its write
buffer and reorder queue, and the controller, where a message that a state does not expect is an error. Both
check ownership (one copy of a line, one owner of each miss entry and way), data (a read returns the latest
write), order (requests to one line take effect in acceptance order) and deadlock.

Each counterexample was found by breaking the rule that now prevents it, and each is a case of the bench run
``model_cases`` (``+test=model_cases``, and ``+cases=`` selects some of cases a to f). The decisions are
entered where their rules are specified, mostly in ``doc/interface.rst``.

.. list-table::
   :header-rows: 1
   :widths: 14 40 30 16

   * - Model
     - Result, counterexample or decision
     - Outcome in the specification
     - Test
   * - ``bank_pipeline.m``
     - One set, two ways, two lines, two miss entries (one kept for demand misses): 742,056 states in
       183 s, no error. With one way, so that every miss evicts: 34,636 states in 6 s, no error. The run
       takes 3 min 25 s with compilation.
     - Leaves out parity, the tag walk, other sets, response back-pressure and credit delays, and the
       response register stage. At two ways liveness is too slow, so a rule closes the intake and a closed
       bank that stops changing before it has drained is reported as a deadlock.
     -
   * - ``bank_pipeline.m``
     - Lost wake-up. A read of L1 needs the writeback buffer for its dirty victim and decides to wait in
       the cycle in which the buffer sends the writeback of L1. Once traffic stops it waits forever.
     - A request that decides to wait in a cycle with a wake event stays ready.
     - ``model_cases`` a
   * - ``bank_pipeline.m``
     - Fill ahead of a writeback. Write L0, flush L0, read L0. The fill is sent before the writeback, so
       the read returns stale data.
     - Writebacks are sent first. A fill request is held while a writeback's data is still being read.
     - ``model_cases`` b
   * - ``bank_pipeline.m``
     - Reused victim way. A victim invalidated at miss time looks empty, so a second miss takes it and the
       first fill lands on a live line.
     - Victim choice skips ways held by outstanding misses. If every way is held, the request waits.
     - ``model_cases`` c
   * - ``bank_pipeline.m``
     - Double merge. A second demand read merges onto a prefetch that already carries one, and the first
       is never answered.
     - A demand read merges only onto a prefetch with no demand attached. Others wait.
     - ``model_cases`` d
   * - ``bank_pipeline.m``
     - Decision: tag and data SRAM slots
     - Every lookup owns the tag SRAM at edge 3 and the data SRAMs at edge 4, so a bank starts a lookup at
       most every other cycle. An install has priority and needs the two edges before it free of lookups.
     -
   * - ``bank_pipeline.m``
     - Decision: order and wake-up
     - Requests to one line are performed in acceptance order. Every retire and every writeback sent wakes
       all waiting requests, which replay.
     -
   * - ``bank_pipeline.m``
     - Decision: landing and responses
     - Every request takes a landing entry. A response slot is reserved at issue and released at the
       compare if no response follows. A response credit is spent in the cycle in which it arrives.
     -
   * - ``bank_pipeline.m``
     - Decision: prefetched bit, parity, prefetch drops
     - A write hit clears prefetched. A parity error invalidates every bad valid way and answers status 2.
       Prefetches are dropped as ``doc/interface.rst`` lists.
     -
   * - ``bank_pipeline.m``
     - Decision: details left to the writer
     - Writebacks carry ``mreq_id`` 0. Pseudo-LRU is updated one cycle late. Miss-table fields and the
       writeback address are captured on every lookup. The tag walk ends 71 cycles after reset.
     -
   * - ``messages.m``
     - 5,506,287 states, 159 s of search, 3 min with compilation and the liveness check (every accepted
       request is answered). Six cover properties reached, among them a fill meeting a waiting writeback, a
       second writeback, a merge, a promotion and a reset with a read at the controller.
     - Leaves out the top's relays (one hop each), credit delays inside the slice (only the controller
       port's are kept), prefetches while the link is busy, and a second way, so the controller never holds
       two reads at once. Read data out of order is covered only in simulation.
     -
   * - ``messages.m``
     - Without the ready levels the controller leaves reset first and grants a request credit, which
       reaches the scheduler in reset and is dropped. The first read never issues.
     - Ready level each way, initial credits granted only after the other side's level is seen.
     - ``model_cases`` e, ``core_reset``
   * - ``messages.m``
     - Without forwarding from the write buffer a fill carries stale data. Write L0, write L1 (evicts dirty
       L0), read L0 (evicts L1). The read enters the queue directly and issues ahead of both listed
       writebacks, even without DRAM timing.
     - A fill or prefetch of a line waiting in the write buffer is served from it.
     - ``model_cases`` f, ``ordering``
   * - ``messages.m``
     - Decision: writeback lifetime
     - A writeback waits until its write is sent to the controller. A second writeback of the line replaces
       the first only while the first waits.
     -
   * - ``messages.m``
     - Decision: age limit
     - Each issue passes every older unpromoted entry. Pick order is promoted, open row, age. A promoted
       entry in the four oldest positions blocks younger entries of its DRAM bank.
     - ``starvation``
   * - ``messages.m``
     - Decision: DRAM spacing
     - ``t_row_hit`` on the open row, otherwise ``t_row_miss``, or the larger of ``t_row_miss`` and
       ``t_write_recovery`` if the DRAM bank's last access was a write.
     -
   * - ``messages.m``
     - Decision: queue entry and fills
     - Reads enter the reorder queue before listed writebacks, and fills and prefetches are treated alike. A
       forwarded line leaves ahead of landed read data. A writeback takes a write-buffer slot at most every
       other cycle.
     -
   * - ``messages.m``
     - Decision: controller ids and ready
     - Read id ``{0, bank, miss entry}``, write id 0. A fall of ``mc_ctrl_ready`` drops the request credits
       and the landed read data.
     -

The four-oldest compare is a cut from an exact rule that cost about 5,000 cells. Because entries are
promoted oldest first, every entry still reaches one of the four oldest positions, so nothing starves.
