=============
Design review
=============

The plan was reviewed against the requirements before design work began, and again after the reset and
controller-port changes. The architecture changes made after the first synthesis and placement (R15 to R17)
were worked through in the same way, and rows M1 to M4 are faults of the plan's bank rules that the bank
pipeline model showed. Each row gives a failing case that the review showed, its severity, the fix that
the plan and ``doc/interface.rst`` now carry, and the test or run that must show the fix. A bench run is
named by its plusargs, as listed in the bench entry of ``designs/msc_slice.json``, and you start it with
``+test=NAME``. An entry marked planned has not yet passed against the RTL.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 32 22

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - The cut between the bank columns had to carry the east banks' link buses and the west banks' memory
       buses on their way to the scheduler, 2,150 to 3,200 nets in 60 um, up to 120% of the tracks.
     - serious
     - East banks mirrored (MY, R180) so that all memory fields meet at the centre. Memory hub in the spine
       centre, scheduler at the centre of the south band, reached on M7.
     - top global route, second pass, run D (``runs/msc_second_pass.rst``): with M7 open over the partitions
       and an 88 um spine the channel cut carries 3,356 nets at 61% of its tracks and 646 of the 812 nets that
       descend to the scheduler run on M7. Third pass (``runs/msc_third_pass.rst``): the route after the tree
       stage overflows 11,454 (17,476 in run D), almost all horizontal at the memory hub's centre (x 250 to
       310 um), so the fix is not yet shown. With the memory hub merging each bank column first, 8,358.
       Fourth pass (``runs/msc_fourth_pass.rst``): separate fences for each column's landing registers gave
       9,305, the overflow moving to the hub's centre; at placement density 0.30, 4,150. Fifth pass
       (``runs/msc_fifth_pass.rst``): the top's detailed route from that global route ends its four rounds
       with 1,610 markers, 958 in the spine and 431 at u_bank3's north-west corner, where the memory hub's
       buses leave the spine on M7, so the cuts are routed but not yet clean. Seventh pass
       (``runs/msc_seventh_pass.rst``): with the partitions' views counting their own trees, the global route
       after the tree stage overflows 2,489 after two rounds (M2 1,417, M6 538, M4 499); not yet detail-routed.
       Eighth pass, top run E (``runs/msc_eighth_pass.rst``): from 2,489 overflow, three rounds of detailed
       route left 10,834 markers, most of them around the memory hub (x 250 to 350 um, y 100 to 250 um), and
       the whole run found 328 shorts, so the fix is still not shown. Eleventh pass
       (``runs/msc_eleventh_pass.rst``): run G's whole run (88 um spine, tenth pass's route) finds 525 shorts,
       most around the memory hub; with a 104 um spine the first global route of run H3 overflows 4,576, nearly
       none in the spine and most at the scheduler's north edge, where the memory hub's buses drop from M7; not
       yet detail-routed, so the fix is still not shown. Twelfth and thirteenth passes (the records "Twelfth
       pass" and "Thirteenth pass", sections on top runs I and J): on the 104 um spine six rounds of detailed
       route left 675 markers in run I and 115 in run J, whose whole run finds 29 shorts in routing and 1 in lvs,
       none in the spine; they lie over u_bank2's east edge at the lower channel's mouth, where the scheduler's
       buses turn into the channel, so the cuts are routed but not yet clean.
   * - R2
     - With registered valid and ready, ready arrived two edges late. A bank sent a response that the top
       could not hold when ``lk_rsp_ready`` fell, so it was lost or sent twice.
     - serious
     - Valid plus credit on every hop between levels, landing buffers equal to the credits, bypassed when
       empty and counted in the cell estimates.
     - ``+test=backpressure``: hits to every bank with ``lk_rsp_ready`` held low, then toggled (passes)
   * - R3
     - The single-port tag SRAMs had no write slot and no same-set interlock. A late prefetch fill led to a
       second copy or an unanswered read, a write hit then flush lost data, a fill overwrote a write to a
       fresh victim.
     - serious
     - Every lookup owns the tag SRAM at edge 3 for its write and the data SRAMs at edge 4, so lookups are
       two cycles apart and each sees the last one's tag write. An install has priority and keeps the two
       lookup slots before it free. A miss entry stays visible one cycle after install.
     - ``model/bank_pipeline.m``. ``+test=ordering``: late prefetch hits, write then flush, write to a fresh
       victim (passes). ``+test=model_cases`` cases a to d, see M1 to M4 (passes)
   * - R4
     - A core reset in mid-traffic left read data and credits at the controller, and a stale read for a
       reused id installed the wrong line afterwards.
     - serious
     - The controller is reset with the core, neither side keeps credits or ids, and read-data credits are
       granted only after the scheduler is out of reset.
     - ``+test=core_reset``: reset with reads outstanding at the controller, then new misses (passes)
   * - R5
     - Open-row-first picking let a read of L go to DRAM ahead of an older, timing-blocked writeback of L, so
       stale data was installed. The message model showed that the arrival-order list of R9 reorders them
       even without DRAM timing: write L0, write L1 (evicts dirty L0), read L0, and the read enters the queue
       ahead of both listed writebacks.
     - serious
     - A fill or prefetch of a line with a waiting writeback is served from the write buffer.
     - ``model/messages.m``. ``+test=ordering``: dirty victim read back at once, reads served from the write
       buffer while the controller holds its credits (passes). ``+test=model_cases`` case f: a read behind two
       waiting writebacks of its set (passes)
   * - R6
     - A register access during a core reset waited for the whole reset and then wrote into freshly reset
       registers.
     - serious
     - The slave sees, through a synchronizer, whether the register file is open and answers ERROR at once,
       without a handshake, while it is not. The register file follows the request flag until 24 ``clk``
       cycles after its reset, so that an access raised before the slave sees the reset is dropped.
     - ``+test=registers``: access in flight when the core reset begins, accesses during it and in the first
       cycle after it. ``+test=core_reset``: accesses during the reset, writes met by a reset of 4 ``clk``
       cycles falling up to 3 ns before the address phase or in the first data-phase cycle, and a fabric reset
       just after a core reset with the request flag at 1 (all pass)
   * - R7
     - A release synchronizer on ``hresetn`` held the slave in reset two cycles too long, so a write in the
       first cycle was answered OKAY and not performed.
     - serious
     - ``hresetn`` sampled once a cycle on the falling edge of ``hclk``, every flop of the slave following that
       sample, and the slave stepping as when idle while the sample shows the reset.
     - ``+test=fabric_reset``: write and read in the first cycle after ``hresetn`` rises (passes)
   * - R8
     - ``lk_req_ready`` stayed high for an edge after the reset took effect, so a request was accepted into a
       register that the reset then cleared.
     - serious
     - Outward ready and credit outputs gated by the reset synchronizer's output. Revised by S4: ready is low
       from the edge at which the logic resets, not from the cycle in which ``rst_n`` falls.
     - ``+test=core_reset``: reset in mid-traffic with a request offered, outputs checked low from the third
       edge (passes)
   * - R9
     - Each writeback held a reorder-queue entry until issued, so only ``ROQ_DEPTH`` lines could wait in the
       64-line write buffer and writebacks blocked fills.
     - serious
     - A 64-entry address list keeps waiting writebacks in arrival order, and each enters the reorder queue
       when an entry frees.
     - ``+test=ordering``: writeback burst into a controller that holds its credits, WBUF_WAITING reads 64
       (passes)
   * - R10
     - The scheduler sat in the south-east corner, leaving no top area for the 1,071 controller-port pins'
       buffers and registers.
     - serious
     - Scheduler at the centre of the south band, with about 110 um of top area to its east.
     - floorplan check of pin sides; top electrical check in the ninth pass's whole run of routed top run F
       (``runs/msc_ninth_pass.rst``): 227 pins over the slew limit at SS (eighth pass 1,142), the worst the
       partitions' unbuffered ``test_mode`` pins, one in the controller port (``u_mc_port``); not met
   * - R11
     - A 70/30 port split used the whole period, so 50 ps of arrival difference gave -39 ps in flat timing
       although each level passed alone.
     - minor
     - Partition 30%, top 55%, 15% (167 ps) kept for arrival difference and OCV, entered in the latency
       budget.
     - flat timing with extracted parasitics on the routed levels (``make check-flat-timing`` on the whole
       runs' exports): in the ninth pass (top run F, ``runs/msc_ninth_pass.rst``) the east banks' request data
       misses setup by up to 51.3 ps (eighth pass 505.4 ps, traced to the partition views' unlimited input
       transition), the banks' memory requests miss hold by up to 22.3 ps at FF and the scheduler's fill data by
       44.9 ps; not met
   * - R12
     - The bank's memory field did not fit on M5 alone, and the top's link and controller pins filled 98 to
       99% of two-track slots.
     - minor
     - Memory field from bank x 130 on M3 and M5. Top edge pins at one-track spacing on M4 and M6, placed by
       script.
     - floorplan check (passes on the placed bank of the second pass, with the fields now clear of the outer
       data SRAMs). Top global route, second pass, run D (``runs/msc_second_pass.rst``): the keep-out bands
       carry 1,083 and 941 nets at 46% and 59% of their tracks, and every partition copy is on track, but the
       route overflows 17,476 (11,454 at the third pass, at the memory hub's centre), so not yet shown.
       Seventh pass: 2,489 after two rounds (``runs/msc_seventh_pass.rst``), still not shown clean. Eighth
       pass: the bank's routed whole run finds 10 routing violations, all beside data SRAM 1's pins, none in
       the memory field; the top's detailed route is not clean (``runs/msc_eighth_pass.rst``)
   * - R13
     - A bank built once and placed four times could not produce address bits 1:0 of a writeback.
     - minor
     - The bank port is ``mreq_addr[29:2]`` and the top appends the bank index.
     - ``+test=ordering``: writebacks from every bank reach the controller (passes)
   * - R14
     - Prefetches used only idle intake slots, so a stream arriving at full rate was confirmed but never
       prefetched.
     - minor
     - A waiting confirmed stream gets at most one slot in four ahead of new demands (narrowed by S3).
     - ``+test=prefetch``: a confirmed stream of misses at full rate gets useful prefetches, and the eight
       lines after a stopped stream are fetched (passes, seeds 1 to 9)
   * - S1
     - The slice and the controller leave reset at different times, and the initial credits that one side
       granted before the other could count them were lost.
     - serious
     - A ready level each way (``mc_slice_ready``, ``mc_ctrl_ready``). Each side grants its initial credits
       only after it sees the other's level, and drops all counts when it falls.
     - ``model/messages.m``, which loses the first read when the levels are removed. ``+test=core_reset``:
       controller up 120 cycles after the slice. ``+test=model_cases`` case e: first read after a reset with
       one credit and the controller up before, with or after the slice (both pass)
   * - S2
     - Open-row-first picking let a stream of row hits starve an older request to the same DRAM bank.
     - serious
     - An entry passed over ``SCHED.age_limit`` times blocks younger picks to its DRAM bank until issued.
     - ``+test=starvation``: read to another row of a DRAM bank kept busy by row hits (passes)
   * - S3
     - Forced prefetch slots took one slot in four from a sequential stream of hits, cutting it to
       43.2 GB/s against 57.6 GB/s.
     - serious
     - The forced slot is used only if the stream's latest demand read missed, otherwise prefetches use idle
       slots.
     - ``+test=prefetch``: sequential hits at 57.61 GB/s (passes, seeds 1 to 9)
   * - S4
     - The asynchronous assertion of ``rst_n`` reached synchronous logic and outputs without timing.
     - serious
     - The reset synchronizer samples both edges, and every outward valid, ready and credit output is gated
       by its flop output. Revises R8.
     - ``+test=core_reset`` (passes), four-state simulation ``scripts/xcheck.sh`` in CI (passes), and the
       crossings check of the eighth pass's whole run of the routed top (passes, 11 of 11, with ``rst_n`` listed
       as a synchronizer crossing in the functional mode)
   * - S5
     - Link requests outstanding when a core reset began had no agreed outcome.
     - serious
     - A core reset voids every request accepted before ``lk_req_ready`` fell, with no response. The
       integration gives the link the same reset.
     - ``+test=core_reset``: requests accepted before the reset are voided, no response (passes)
   * - R15
     - The trial placement failed the path from a far bank's response pins through the return arbiter into
       the return register by 155 ps, so a response landing register was added at the top (edge 6, hit
       latency 8 of the allowed 10). With it a bank that counted a response credit before spending it had a
       round trip of 5 cycles, and the slice returned 4 lines in 5 cycles (46.1 GB/s against 57.6 GB/s).
     - serious
     - The bank spends a response credit in the cycle in which it arrives. The round trip is 4 cycles, and
       the four banks return exactly one line per cycle.
     - ``+test=workload``: 57.61 GB/s of read hits (passes)
   * - R16
     - Fill landing at the top 2 deep and controller read-data landing 4 deep, over round trips of 3 and 5
       cycles, capped fills at 38.4 and 46.1 GB/s, below the channel's 51.2 GB/s.
     - serious
     - 3 and 5 entries, so both hops carry one line per cycle.
     - derivation in the plan's Hops and credits section only, because the testbench measures the hit rate
       and not the fill rate
   * - R17
     - The scheduler synthesized to about 51,000 cells at ``ROQ_DEPTH`` 32 and 44,500 at 16, against the
       plan's 20,000. Its outline at 52% no longer fitted the 60 um south band.
     - serious
     - ``ROQ_DEPTH`` 16, the allowed depth nearest 20,000 cells. Scheduler outline grown and the die
       re-derived (see the plan's floorplan section).
     - scheduler synthesis at 16 (44,460 cells). Outline sized again at 52% after the first tree (230.04 x
       81.54 um, 54.1% with the tree), placed and given a floorplan check (passes) in the first full pass
       (``runs/msc_first_pass.rst``)
   * - M1
     - Lost wake-up. Write L1, write L0 (evicts dirty L1), read L1. The read needs the writeback buffer for
       its dirty victim L0 and decides to wait in the cycle in which L1's writeback leaves. Once traffic stops
       it waits forever.
     - serious
     - Every retire and writeback sent wakes all waiting requests. A request that decides to wait in a cycle
       with a wake event stays ready.
     - ``model/bank_pipeline.m``. ``+test=model_cases`` case a (passes)
   * - M2
     - Write L0, flush L0, read L0. The bank sent the read's fill request before the flush's writeback, so
       the read returned stale data.
     - serious
     - Writebacks are sent first. A fill request is held while a writeback's data is still being read.
     - ``model/bank_pipeline.m``. ``+test=model_cases`` case b (passes)
   * - M3
     - A victim is invalidated at its miss, so with invalid ways chosen first a second miss took the same
       way and the first fill landed on a live line.
     - serious
     - Victim choice skips ways held by outstanding misses. If every way is held, the request waits.
     - ``model/bank_pipeline.m``. ``+test=model_cases`` case c (passes)
   * - M4
     - A second demand read merged onto a prefetch that already carried one, and the first was never
       answered.
     - serious
     - A demand read merges only onto a prefetch with no demand attached. Others wait.
     - ``model/bank_pipeline.m``. ``+test=model_cases`` case d (passes)
