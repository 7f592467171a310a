=========================
Cavansite-MSC interface
=========================

This page specifies what is seen at the ports and registers of the slice (``msc_slice``) and of its two
partitions (``msc_bank``, ``msc_sched``), fully enough to verify from. All core-domain signals are sampled
at the rising edge of ``clk`` and all fabric signals at the rising edge of ``hclk``. A transfer happens at
the edge at which its condition holds.


Link port
=========

The link sends one request per cycle on a valid/ready channel and receives one response per cycle on
another.

* A request is transferred at an edge where ``lk_req_valid`` and ``lk_req_ready`` are both 1. The link
  holds ``lk_req_valid`` and the request fields stable until the transfer.
* ``lk_req_ready`` never depends on ``lk_req_valid`` and may fall without a transfer.
* A response is transferred at an edge where ``lk_rsp_valid`` and ``lk_rsp_ready`` are both 1. The slice
  holds ``lk_rsp_valid`` and the response fields stable until the transfer, except in a core reset.
* ``lk_rsp_ready`` may stay low for any time. No response is lost or repeated while it is low.
* Every accepted request gets exactly one response, except across a core reset. Responses to different
  tags may return in any order. The link never has two outstanding requests with one tag.
* Without contention and with ``lk_rsp_ready`` held at 1, a read hit is transferred on the response port
  8 cycles after its request was transferred, in every bank.

.. list-table:: Request opcodes (``lk_req_opcode``)
   :header-rows: 1
   :widths: 10 14 76

   * - Code
     - Request
     - Effect
   * - 0
     - read
     - returns the line. A hit answers status 0. A miss allocates a miss entry and a victim way, fetches
       the line, installs it and answers status 1 with the fill data.
   * - 1
     - write
     - writes the full line from ``lk_req_wdata`` (write-allocate without fetch). A hit sets dirty and
       answers status 0. A miss chooses a victim as a read miss does, writes the line valid and dirty, and
       answers status 1. No memory read is made.
   * - 2
     - flush
     - a dirty line is written back and invalidated, a clean line is invalidated (status 0). An absent line
       is left alone (status 1).
   * - 3
     - illegal
     - answered by the top with status 3 and zero data through the return network. No bank sees it, and
       the cache is not changed.

.. list-table:: Response status (``lk_rsp_status``)
   :header-rows: 1
   :widths: 10 30 60

   * - Code
     - Meaning
     - ``lk_rsp_data``
   * - 0
     - OKAY, hit (flush: line was present)
     - read: the line. Write, flush: 0.
   * - 1
     - OKAY, miss (read: served after a fill, write: allocated, flush: line was absent)
     - read: the line. Write, flush: 0.
   * - 2
     - ERROR, tag parity
     - 0
   * - 3
     - ERROR, illegal opcode
     - 0

The cache is write-back. Victims are chosen per set by pseudo-LRU (3 bits in flops), an invalid way first.
Bit 0 chooses between ways 0 and 1 (0) and ways 2 and 3 (1), and bits 1 and 2 the way within each pair.
All are 0 after a core reset. Every read or write hit and every allocation points bit 0 and the bit of its
pair away from its way. A miss takes the lowest invalid way, else the pseudo-LRU way, else the lowest way.
A way that is allocated to an outstanding miss is never chosen as a victim and never hits. A demand read hit
on a line with the prefetched bit clears the bit and counts as a useful prefetch. A write hit on such a line
also clears the bit, but does not count as useful.

A tag parity error is found when any valid way of the looked-up set has a tag word whose parity bit does not
give even parity over bits 24:0. Every such way is invalidated and its data is lost, even if dirty. The
request has no other effect and answers status 2, and ``evt_parity_error`` pulses once. A prefetch gets
no response.


Controller port
===============

The controller port uses valid plus credit in both directions, with a ready level each way for reset.

* The slice sends a request (``mc_req_valid`` for one cycle) only while it holds a request credit. Each
  ``mc_req_credit`` pulse grants one credit. The slice holds up to ``MC_REQ_CREDITS_MAX`` = 255 request
  credits, so the controller must never have more than 255 granted and not yet used.
* The controller sends read data (``mc_rsp_valid`` for one cycle) only while it holds a read-data credit.
  Each ``mc_rsp_credit`` pulse grants one. The slice grants ``SCHED_MCRSP_DEPTH`` = 5. Only read data uses
  these credits. Writes get no response.
* The controller performs requests to one line in issue order. Read data may return in any order and is
  matched by ``mc_rsp_id``. The id of a read is ``{1'b0, bank, entry}``, the bank (line address bits 1:0)
  and its miss-table entry (3 bits). A miss entry has at most one read outstanding, so the slice never
  reuses an id before its read data has returned. The id of a write is 0 and has no meaning.
* Two successive requests to one DRAM bank (line address bits 9:5) are sent at least ``DRAM_TIMING.t_row_hit``
  cycles apart when the second is to the row of the first, and otherwise at least ``t_row_miss`` cycles
  apart, or the larger of ``t_row_miss`` and ``t_write_recovery`` when the first was a write. The first
  request to a DRAM bank after a core reset is not held back.
* Each side drives a ready level (``mc_slice_ready`` out, ``mc_ctrl_ready`` in) that is 0 while that side
  is in reset. Each side's credit count starts at 0. A side grants its initial credits, one pulse per cycle,
  only after it has seen the other side's level at 1. When the other side's level falls, a side stops
  granting and sets every credit count to 0.
* Whichever side leaves reset first, no initial credit is lost, because neither side grants before it sees
  the other's level.

The integration resets the controller with ``rst_n``. A fall of ``mc_ctrl_ready`` while the slice is not in
reset is outside that rule. The slice then drops its request credits, discards read data that has landed
but not yet left as a fill, and sends no request. The level must stay low for at least 5 ``clk`` cycles.
Requests and ``mc_rsp_credit`` pulses sent before the slice saw the fall can still reach the pins for 4
cycles after the first edge at which the level is 0. A controller in reset ignores them, so those requests
are lost with its own state. When the level rises again it grants its 5 read-data credits again. The
misses that waited for the lost reads keep their entries, and so their ids, and stay unanswered until the
next core reset.


Hops between levels
===================

Inside the slice every hop between the top and a partition is a register-to-register transfer with valid
plus credit. The credit rule is the same on every hop.

* The sender's credit count resets to 0. The receiver grants its initial credits, one pulse per cycle, one
  per landing-buffer entry, only once it knows that the sender is out of reset. A partition grants its
  credits after it has left reset (a bank after its tag walk). The top grants credits to a partition only
  after that partition's first credit pulse has arrived.
* A transfer (``*_valid`` for one cycle) uses one credit. A credit is returned as a one-cycle pulse when
  the transfer leaves its landing position, at the landing edge when it goes straight on. A bank response
  always takes its landing entry, so its credit returns when it moves to the return register, at the
  earliest one edge after it lands. A bank request also always takes a landing entry, and its credit
  returns when its lookup has passed the data SRAMs (edge 4 of a read hit) or it has moved to the miss
  table.
* A bank spends a response credit in the cycle in which it samples the ``rsp_credit`` pulse, so it can
  send the next response at the following edge. The round trip is 4 cycles, and with one landing entry per
  bank the four banks can return exactly one line per cycle.
* Transfers on one hop arrive in the order sent.

.. list-table:: Landing depths (credits granted by the receiver)
   :header-rows: 1
   :widths: 30 20 20 30

   * - Hop
     - Credit signal
     - Granted by
     - Depth
   * - bank requests
     - ``req_credit``
     - bank
     - ``BANK_REQ_DEPTH`` = 2
   * - bank fills
     - ``fill_credit`` (bank)
     - bank
     - ``BANK_FILL_DEPTH`` = 2
   * - bank responses
     - ``rsp_credit``
     - top
     - ``TOP_RSP_DEPTH`` = 1 per bank
   * - bank memory requests
     - ``mreq_credit`` (bank)
     - top
     - ``TOP_MREQ_DEPTH`` = 1 per bank
   * - merged memory requests
     - ``mreq_credit`` (scheduler)
     - scheduler
     - ``SCHED_MREQ_DEPTH`` = 4
   * - fills to the top
     - ``fill_credit`` (scheduler)
     - top
     - ``TOP_FILL_DEPTH`` = 3
   * - controller read data
     - ``mc_rsp_credit``
     - scheduler
     - ``SCHED_MCRSP_DEPTH`` = 5


Ports
=====

``msc_slice``
-------------

.. list-table::
   :header-rows: 1
   :widths: 22 7 7 9 55

   * - Port
     - Dir
     - Width
     - Clock
     - Meaning
   * - ``clk``
     - in
     - 1
     -
     - core clock, 900 MHz
   * - ``rst_n``
     - in
     - 1
     - async
     - core reset, active low. Must stay low for at least 4 ``clk`` cycles with ``clk`` running.
   * - ``hclk``
     - in
     - 1
     -
     - fabric clock, 400 MHz
   * - ``hresetn``
     - in
     - 1
     - ``hclk``
     - fabric reset, active low, asserted at any time and released in step with ``hclk``. Must stay low for
       at least one ``hclk`` cycle.
   * - ``scan_en``
     - in
     - 1
     - static
     - scan shift enable, 0 in ``func``
   * - ``test_mode``
     - in
     - 1
     - static
     - 1 in ``shift``, holds the core reset synchronizer inactive. 0 in ``func``.
   * - ``scan_in``
     - in
     - 8
     - per chain
     - scan chain inputs. Chains 0 to 6 stay in the ``clk`` domain. Chain 7 ends with the ``hclk`` flops
       behind a lock-up latch, so in a shift ``hclk`` must rise together with ``clk``, within half a shift
       period.
   * - ``scan_out``
     - out
     - 8
     - per chain
     - scan chain outputs
   * - ``lk_req_valid``
     - in
     - 1
     - ``clk``
     - request valid
   * - ``lk_req_ready``
     - out
     - 1
     - ``clk``
     - request can be accepted. 0 in core reset and until every bank and the scheduler are up.
   * - ``lk_req_addr``
     - in
     - 36
     - ``clk``
     - byte address, bits 5:0 ignored
   * - ``lk_req_opcode``
     - in
     - 2
     - ``clk``
     - 0 read, 1 write, 2 flush, 3 illegal
   * - ``lk_req_tag``
     - in
     - 8
     - ``clk``
     - link tag, returned with the response
   * - ``lk_req_wdata``
     - in
     - 512
     - ``clk``
     - line data of a write, ignored otherwise
   * - ``lk_rsp_valid``
     - out
     - 1
     - ``clk``
     - response valid
   * - ``lk_rsp_ready``
     - in
     - 1
     - ``clk``
     - link can take the response
   * - ``lk_rsp_tag``
     - out
     - 8
     - ``clk``
     - tag of the request answered
   * - ``lk_rsp_status``
     - out
     - 2
     - ``clk``
     - 0 hit, 1 miss, 2 parity error, 3 illegal opcode
   * - ``lk_rsp_data``
     - out
     - 512
     - ``clk``
     - line data of a read with status 0 or 1, otherwise 0
   * - ``mc_req_valid``
     - out
     - 1
     - ``clk``
     - controller request, one per cycle, one credit each
   * - ``mc_req_write``
     - out
     - 1
     - ``clk``
     - 1 write (with ``mc_req_wdata``), 0 read
   * - ``mc_req_addr``
     - out
     - 30
     - ``clk``
     - line address
   * - ``mc_req_id``
     - out
     - 6
     - ``clk``
     - read id, returned with the read data. 0 for a write.
   * - ``mc_req_wdata``
     - out
     - 512
     - ``clk``
     - write data, 0 for a read
   * - ``mc_req_credit``
     - in
     - 1
     - ``clk``
     - one request credit per pulse
   * - ``mc_rsp_valid``
     - in
     - 1
     - ``clk``
     - read data valid, one credit each
   * - ``mc_rsp_id``
     - in
     - 6
     - ``clk``
     - id of the read
   * - ``mc_rsp_data``
     - in
     - 512
     - ``clk``
     - read data
   * - ``mc_rsp_credit``
     - out
     - 1
     - ``clk``
     - one read-data credit per pulse
   * - ``mc_slice_ready``
     - out
     - 1
     - ``clk``
     - level, 1 while the scheduler is out of reset
   * - ``mc_ctrl_ready``
     - in
     - 1
     - ``clk``
     - level, 1 while the controller is out of reset
   * - ``ahb_hsel``
     - in
     - 1
     - ``hclk``
     - slave select
   * - ``ahb_haddr``
     - in
     - 32
     - ``hclk``
     - address. Bits 11:0 are decoded, bits 31:12 ignored.
   * - ``ahb_htrans``
     - in
     - 2
     - ``hclk``
     - IDLE, BUSY, NONSEQ, SEQ. NONSEQ and SEQ are handled alike.
   * - ``ahb_hwrite``
     - in
     - 1
     - ``hclk``
     - 1 write, 0 read
   * - ``ahb_hsize``
     - in
     - 3
     - ``hclk``
     - only 2 (word) is accepted
   * - ``ahb_hburst``
     - in
     - 3
     - ``hclk``
     - ignored, each beat is a single access
   * - ``ahb_hprot``
     - in
     - 4
     - ``hclk``
     - ignored
   * - ``ahb_hwdata``
     - in
     - 32
     - ``hclk``
     - write data, in the data phase
   * - ``ahb_hready``
     - in
     - 1
     - ``hclk``
     - bus ready, an address phase is taken only while it is 1
   * - ``ahb_hreadyout``
     - out
     - 1
     - ``hclk``
     - 0 inserts a wait state
   * - ``ahb_hresp``
     - out
     - 1
     - ``hclk``
     - 0 OKAY, 1 ERROR
   * - ``ahb_hrdata``
     - out
     - 32
     - ``hclk``
     - read data, 0 for writes and ERROR responses

``msc_bank``
------------

All ports are on ``clk`` and registered inside the bank, except ``scan_en``, ``test_mode`` and
``scan_in``. A bank request carries the line address without its bank bits, and the top appends the bank
index to a memory request.

.. list-table::
   :header-rows: 1
   :widths: 24 7 7 62

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``clk``
     - in
     - 1
     - core clock from the top's trunk
   * - ``rst_n``
     - in
     - 1
     - synchronized core reset, registered once by the top, timed as data
   * - ``scan_en``, ``test_mode``
     - in
     - 1 each
     - as at the top
   * - ``scan_in``, ``scan_out``
     - in, out
     - 4 each
     - scan chains. ``scan_out`` is tied low in the RTL.
   * - ``req_valid``
     - in
     - 1
     - request, one credit each
   * - ``req_credit``
     - out
     - 1
     - request credit pulse (2 granted after the tag walk)
   * - ``req_op``
     - in
     - 2
     - 0 read, 1 write, 2 flush, 3 prefetch (no response)
   * - ``req_addr``
     - in
     - 28 (29:2)
     - line address bits 29:2
   * - ``req_tag``
     - in
     - 8
     - link tag, 0 for a prefetch
   * - ``req_wdata``
     - in
     - 512
     - line data of a write
   * - ``rsp_valid``
     - out
     - 1
     - response, one credit each
   * - ``rsp_credit``
     - in
     - 1
     - response credit pulse (1 granted by the top)
   * - ``rsp_tag``, ``rsp_status``, ``rsp_data``
     - out
     - 8, 2, 512
     - as ``lk_rsp_tag``, ``lk_rsp_status``, ``lk_rsp_data``
   * - ``mreq_valid``
     - out
     - 1
     - memory request, one credit each
   * - ``mreq_credit``
     - in
     - 1
     - memory-request credit pulse (1 granted by the top)
   * - ``mreq_kind``
     - out
     - 2
     - 0 fill (demand read miss), 1 prefetch, 2 writeback, 3 never sent
   * - ``mreq_addr``
     - out
     - 28 (29:2)
     - line address bits 29:2
   * - ``mreq_id``
     - out
     - 3
     - miss-table entry of a fill or prefetch, 0 for a writeback
   * - ``mreq_data``
     - out
     - 512
     - line data of a writeback, 0 otherwise
   * - ``fill_valid``
     - in
     - 1
     - fill, one credit each
   * - ``fill_credit``
     - out
     - 1
     - fill credit pulse (2 granted after the tag walk)
   * - ``fill_id``
     - in
     - 3
     - miss-table entry that the fill answers
   * - ``fill_data``
     - in
     - 512
     - line data
   * - ``cfg_parity_flip``
     - in
     - 1
     - ``CTRL.parity_flip`` bit of this bank. While 1, every tag write stores inverted parity.
   * - ``evt_read_hit``, ``evt_read_miss``, ``evt_write_hit``, ``evt_write_miss``
     - out
     - 1 each
     - one-cycle pulse per event, at most one per kind per cycle
   * - ``evt_writeback``, ``evt_prefetch_fill``, ``evt_prefetch_useful``, ``evt_parity_error``
     - out
     - 1 each
     - one-cycle pulse per event, at most one per kind per cycle
   * - ``ready``
     - out
     - 1
     - level, 0 in reset and during the 64-set tag walk, 1 from 71 cycles after the bank leaves reset

``msc_sched``
-------------

All ports are on ``clk`` and registered inside the scheduler. The ``mc_*`` ports pass through one top
register in each direction to the slice's pins, and their rules are those of the controller port.

.. list-table::
   :header-rows: 1
   :widths: 24 7 7 62

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``clk``, ``rst_n``, ``scan_en``, ``test_mode``
     - in
     - 1 each
     - as for a bank
   * - ``scan_in``, ``scan_out``
     - in, out
     - 4 each
     - scan chains. ``scan_out`` is tied low in the RTL.
   * - ``mreq_valid``
     - in
     - 1
     - merged memory request, one credit each
   * - ``mreq_credit``
     - out
     - 1
     - credit pulse (4 granted after reset)
   * - ``mreq_kind``, ``mreq_id``, ``mreq_data``
     - in
     - 2, 3, 512
     - as at the bank
   * - ``mreq_addr``
     - in
     - 30
     - full line address, bank index in bits 1:0
   * - ``fill_valid``
     - out
     - 1
     - fill, one credit each
   * - ``fill_credit``
     - in
     - 1
     - credit pulse (3 granted by the top)
   * - ``fill_bank``, ``fill_id``, ``fill_data``
     - out
     - 2, 3, 512
     - bank and miss entry that the fill answers (``mc_rsp_id`` bits 4:3 and 2:0 for read data), line
       data
   * - ``mc_req_*``, ``mc_rsp_*``, ``mc_slice_ready``, ``mc_ctrl_ready``
     - 
     - 
     - as at the slice
   * - ``cfg_age_limit``
     - in
     - 4
     - ``SCHED.age_limit``, 0 means 16
   * - ``cfg_t_row_miss``, ``cfg_t_row_hit``, ``cfg_t_write_recovery``
     - in
     - 6, 4, 6
     - ``DRAM_TIMING`` fields, in ``clk`` cycles
   * - ``evt_row_hit``, ``evt_wbuf_forward``, ``evt_age_promotion``
     - out
     - 1 each
     - one-cycle pulses
   * - ``wbuf_waiting``
     - out
     - 7
     - registered level, lines waiting in the write buffer (0 to 64)

``cfg_*`` inputs are static between register writes.


Registers
=========

The registers are 32-bit words in a 4 KB window. Only word accesses (``ahb_hsize`` = 2) to aligned
addresses are accepted. Configuration registers and counters live in the core domain, so a core reset
restores their reset values. Counters are 32 bits wide, wrap, and count the events of all banks, up to four
in one cycle. Fields not listed read as 0 and ignore writes.

.. list-table::
   :header-rows: 1
   :widths: 9 20 8 14 49

   * - Offset
     - Name
     - Access
     - Reset
     - Fields
   * - 0x00
     - ID
     - RO
     - 0x4D534301
     -
   * - 0x04
     - CTRL
     - RW
     - 0x00000001
     - [0] prefetch_enable, [7:4] parity_flip (one bit per bank)
   * - 0x08
     - STATUS
     - RO
     - state
     - [0] core_ready: core out of reset and all four tag walks done
   * - 0x0C
     - SCHED
     - RW
     - 0x00000008
     - [3:0] age_limit, times an entry may be passed over before it is promoted (0 means 16)
   * - 0x10
     - DRAM_TIMING
     - RW
     - 0x001B051C
     - [5:0] t_row_miss (28), [11:8] t_row_hit (5), [21:16] t_write_recovery (27), in ``clk`` cycles
   * - 0x20
     - READ_HITS
     - RO
     - 0
     - read hits
   * - 0x24
     - READ_MISSES
     - RO
     - 0
     - read misses, merges included
   * - 0x28
     - WRITE_HITS
     - RO
     - 0
     - write hits
   * - 0x2C
     - WRITE_MISSES
     - RO
     - 0
     - write misses
   * - 0x30
     - WRITEBACKS
     - RO
     - 0
     - writebacks sent by the banks
   * - 0x34
     - PREFETCHES
     - RO
     - 0
     - prefetch fills installed, merged ones included
   * - 0x38
     - PREFETCH_USEFUL
     - RO
     - 0
     - demand read hits or merges on prefetched lines
   * - 0x3C
     - PARITY_ERRORS
     - RO
     - 0
     - lookups that found a tag parity error
   * - 0x40
     - ROW_HITS
     - RO
     - 0
     - scheduler issues to an open row
   * - 0x44
     - WBUF_FORWARDS
     - RO
     - 0
     - fills and prefetches served from the write buffer
   * - 0x48
     - AGE_PROMOTIONS
     - RO
     - 0
     - issues that promoted entries at the age limit: an issue that promotes several entries at once counts once
   * - 0x4C
     - WBUF_WAITING
     - RO
     - 0
     - lines now waiting in the write buffer (level)

A request answered with status 2 or 3 counts only in PARITY_ERRORS or nowhere. A request that waits behind a
miss and is replayed counts once, at the lookup that completes it. An entry of the reorder queue is passed
over each time a younger entry, to any DRAM bank, is issued.

Register handshake
------------------

The slave takes an access's address phase at ``hclk`` edge A and then uses these edges:

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Edge
     - Action
   * - load, A + 1 or later
     - the first edge after A at which the previous request has been acknowledged. The slave takes the write
       data here. This is A + 1, the first edge of the data phase, unless an earlier access is still open in
       the core (for example one cut short by a fabric reset).
   * - launch, load + 1
     - the slave toggles the request flag into ``clk`` through a two-flop synchronizer, with the index and
       direction, if the fabric sample between load and launch shows the fabric up and the slave still sees
       the core side open
   * - end
     - the first edge at which the slave sees the acknowledge flag equal to the request flag (OKAY, with the
       read data), or sees the core in reset (ERROR)

The core side performs the access and toggles an acknowledge flag back, with the read data held stable. The
slave holds ``ahb_hreadyout`` low until the end edge. An access to a mapped register therefore takes a few wait
states, and never more than 8. A configuration write reaches the partitions before its OKAY response ends the
transfer.

AHB-Lite responses
------------------

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Access
     - Response
   * - IDLE or BUSY transfer, or ``ahb_hsel`` = 0
     - OKAY, no wait state, no effect
   * - word read of a mapped register
     - OKAY after the handshake, with its value
   * - word write of an RW register
     - OKAY after the handshake, register written
   * - word write of an RO register
     - OKAY after the handshake, ignored
   * - ``ahb_hsize`` other than 2, or ``ahb_haddr[1:0]`` not 0
     - ERROR
   * - offset not in the map (0x14 to 0x1C, 0x50 and above)
     - ERROR
   * - any access while the slave sees the core in reset
     - ERROR

An ERROR response takes two cycles, the first with ``ahb_hreadyout`` = 0 and ``ahb_hresp`` = 1, the second
with both 1. It starts in the first cycle of the data phase and raises no handshake, so the access has no
effect.


Requests that meet
==================

Requests to one line all go to one bank, and take effect in the order in which the link transferred them. A
bank starts a lookup at most every other cycle, because every lookup owns the tag SRAM for its tag write and
then the data SRAMs, whether it uses them or not. A read returns the data of the latest write to that line
transferred before it, or the memory's data if there was none. Requests to different lines may complete in
any order. The table gives the outcome wherever two requests meet on one line or one resource. Where it says
the order is free, every listed outcome is allowed, and the testbench must accept each one.

.. list-table::
   :header-rows: 1
   :widths: 38 62

   * - Case
     - Outcome
   * - demand read miss on a line with an outstanding prefetch
     - merges onto the prefetch entry if no demand read has merged onto it yet. No second memory read.
       Answered when the fill arrives, status 1, with the fill data. The line is installed with
       prefetched = 0. Counts in READ_MISSES, PREFETCHES and PREFETCH_USEFUL. A further demand read of the
       line waits as in the next row.
   * - read, write or flush to a line with an outstanding demand miss, or write or flush to a line with an
       outstanding prefetch
     - waits and is replayed until the entry has retired (one cycle after the install), then is performed as
       on a present line: a read or write answers status 0, a flush status 0. Requests waiting on one line
       keep their order. Every retire and every writeback that the bank sends wakes all waiting requests,
       and a request that decides to wait in the cycle of such an event is replayed at once, so no request
       waits after the traffic that it waits for has ended.
   * - lookup while an older request or fill updates the same set (write hit, flush, victim replacement,
       prefetched clear, parity invalidation, install)
     - the lookup acts on the updated tags, because lookups are two cycles apart and a fill install keeps
       the two lookup slots before it free. For requests the result equals doing them one at a time in
       transfer order, except that a request that waits is passed by younger requests to other lines of
       its set, which see the set before it acts. Whether a lookup of another line sees an install in the
       same set before or after it is free. It changes only which way a later miss evicts.
   * - demand read of P whose lookup comes just before P's prefetch fill is installed
     - free between a merge (status 1) and a hit after the install (status 0). The data is the fill's, P is
       fetched once, held in one way, and the read is answered once.
   * - write hit on a line followed by a flush of it
     - the flush writes back the written data and invalidates the line. Write status 0, flush status 0.
   * - flush of a line followed by a write to it
     - the flush acts on the old line. The write misses, allocates (status 1) and leaves the line dirty.
   * - write to a line L just chosen as the victim of an older miss
     - the write misses and allocates another way (status 1). Ways held by outstanding misses are skipped,
       so it never takes the way of the older miss. The old copy of L, if dirty, is written back.
       A later read of L returns the write's data, and memory ends with it once L is evicted again.
   * - write to L transferred before the miss that evicts L
     - the write hits (status 0), and the eviction's writeback carries the written data.
   * - fill or prefetch of a line whose writeback still waits in the write buffer, including a demand read
       of L while an older writeback of L is held back by DRAM timing
     - served from the write buffer, with the waiting writeback's data. No DRAM read. Counts in
       WBUF_FORWARDS. A writeback waits until its write has been sent to the controller. A fill that
       arrives after that goes to DRAM, and the controller performs it after the write.
   * - two writebacks of one line
     - if the first has not been sent to the controller, the second replaces its data and keeps its place,
       and one DRAM write is made. Otherwise the second is a new entry and is written after the first.
       Memory ends with the newer data.
   * - writebacks while the write buffer holds 64 lines
     - wait in the scheduler's landing buffer, with every memory request behind them, until a line is
       written to DRAM. None is lost, and each bank's memory requests keep their order.
   * - a bank's writeback of L and a later fill of L from the same bank (for example write, flush and read
       of L)
     - the bank sends the writeback first and holds the fill request while the writeback's data is still
       being read. The fill returns the written-back data (from the write buffer or from DRAM).
   * - read miss while every miss entry is busy
     - waits and is replayed
   * - miss in a set whose four ways are all allocated to outstanding misses
     - waits and is replayed until one of them has retired.
   * - prefetch of a line that is present or has an outstanding entry, or that finds fewer than three free
       miss entries, no way that may be evicted, or a dirty victim while the writeback buffer is busy
     - dropped, with no memory request and no response
   * - prefetch and demand for one intake slot
     - demand first, except that a confirmed stream whose tracked demand read missed takes at most one slot
       in four. Prefetches are not visible at the link. The prefetcher follows these rules:

       * A demand read that matches no stream allocates one of the 16 streams, replaced round robin. The
         next sequential demand read confirms it.
       * A confirmed stream prefetches up to eight lines ahead of its latest demand read, never past the
         end of that read's DRAM row. A prefetch, in a forced slot or an idle one, is always for a line
         beyond every demand read of its stream that the link has already transferred.
       * When the stream's demand reads stop, each of the eight lines after the last one, up to the end of
         its row, is fetched once as soon as slots and miss entries are free.
       * Each stream tracks one demand tag. It records a new one only after the response to the tracked
         tag has returned, and keeps that response's status: status 1 means missed.
       * While ``CTRL.prefetch_enable`` is 0, demand reads still train the streams, but no prefetch is
         made. Once the bit is set again, each confirmed stream fetches the lines after its latest demand
         read.
   * - data SRAMs wanted in one cycle by a read hit, a write hit, a fill and a victim read
     - the order is free. Only latency changes.
   * - responses of four banks for the return register
     - one per cycle, round robin, so a waiting response is sent within four transfers of the return register
   * - memory requests of four banks for the memory hub
     - one per cycle, round robin. Each bank's order is kept.
   * - fills to different banks
     - order free. Fills to one bank keep the scheduler's order.
   * - scheduler picks among waiting entries
     - promoted entries first, oldest first, then the open row, then age, within each DRAM bank's timing.
       The next entry is chosen at each issue, from the queue before that issue and without the DRAM banks
       issued in that cycle and the two before it, or in any cycle while none is chosen, and is kept until a
       request credit issues it. A promotion therefore acts from the following choice. Every issue passes
       each older unpromoted entry, to any DRAM bank, once. An entry passed ``SCHED.age_limit`` times
       (0 means 16) is promoted. AGE_PROMOTIONS counts the issue once, however many entries it promotes
       (``evt_age_promotion`` is a one-cycle pulse, one bit wide). A promoted entry in one of the four oldest
       queue positions blocks younger entries of its DRAM bank until it is issued. Entries are promoted
       oldest first, so every entry reaches those positions. At the reset values an entry is issued within
       2,000 cycles, as derived below.
   * - configuration write while requests are in flight
     - requests in flight use the old or the new value, order free. Requests transferred after the OKAY use
       the new value. The spacing after a request sent before a new DRAM_TIMING value reaches the scheduler
       may follow the old value.
   * - counter read while events occur
     - the value includes every event up to some cycle between the request's arrival in the core and the
       acknowledge. Order free.

The issue bound holds at the reset values of SCHED and DRAM_TIMING, with ``ROQ_DEPTH`` = 16, while the
controller keeps granting request credits. An entry has at most 15 older entries. At most 8 younger ones
are issued before it is promoted, and one more that was chosen at the issue that promotes it. The oldest
entry is never blocked, so while entries wait each issue follows the previous one within 28 cycles, the
longest DRAM spacing (``t_row_miss``, above the 27 cycles of ``t_write_recovery``). Once the entry is
promoted, so are all older ones, and each of them is issued within 28 cycles of becoming the oldest. The
entry therefore leaves the queue within (15 + 9 + 1) x 28 = 700 cycles. The specification's bound of
2,000 cycles also covers the way from the link into the queue, the controller's latency and the fill, and
the testbench's run ``starvation`` checks it from the acceptance of a read to its response.

With ``CTRL.prefetch_enable`` = 0, and in each set no two overlapping misses and no waiting request, the
status of every request follows from the transfer order alone. Otherwise status 0 and 1 may both be right
for a read, as the table says, but the data never varies.


Resets
======

No port accepts a transfer while the logic behind it is in reset. At every level an outward valid, ready or
credit output is 0 from the first edge at which its logic is reset until the logic has left reset, and a
receiver grants no credit until it knows that its sender is out of reset. Data outputs have no meaning while
their valid is 0.

Core reset alone
----------------

``rst_n`` is sampled on both edges by the two-flop synchronizer. Call R the edge at which the synchronized
reset first reads 0 in the top's logic. R is the second or third rising ``clk`` edge after ``rst_n`` falls.

* ``lk_req_ready``, ``lk_rsp_valid``, ``mc_req_valid``, ``mc_rsp_credit`` and ``mc_slice_ready`` are 0 at R
  and after, so no transfer takes place at R or later. The partitions reset two edges after R.
* A link request transferred before R is voided and gets no response. The integration resets the link with
  ``rst_n``, and the link retires every unanswered tag. A response that was presented but not transferred
  is withdrawn.
* Every tag is invalidated by the 64-set walk. Dirty lines are lost and not written back. Miss entries,
  the reorder queue, the write buffer and all landing buffers are emptied.
* The controller is reset with the slice. Neither side keeps credits or outstanding ids.
* Configuration registers return to their reset values and counters to 0.
* The fabric side keeps running. Any access that the slave takes while it sees the core in reset gets an
  ERROR response without a handshake. The register file's acknowledge flag follows the request flag from R
  until 24 ``clk`` cycles after the top leaves reset, and only then does the register file show the slave
  that it takes requests again. An access already waiting for its acknowledge when the core reset begins, or
  taken by the slave after ``rst_n`` has fallen but before the slave sees the core in reset, is therefore
  dropped, whatever the low time of ``rst_n``. It ends with OKAY or ERROR, order free, and has no effect that
  outlasts the reset.

After ``rst_n`` rises, the top leaves reset two or three edges later, and the partitions two edges after
the top. ``mc_slice_ready`` rises within 10 ``clk`` cycles of ``rst_n`` rising. Each bank walks its 64 sets
and then raises ``ready`` and grants its credits. ``lk_req_ready`` rises within 80 ``clk`` cycles of
``rst_n`` rising, once every bank is ready and the scheduler's first credit has arrived. It does not wait for
``mc_ctrl_ready``. A request transferred in the first cycle in which ``lk_req_ready`` is 1 is performed
normally. Since every tag is invalid, a read misses and is answered once the controller port is up. The
first register access that the slave takes after it sees the core out of reset (two ``hclk`` edges after the
register file opens, 24 ``clk`` cycles after the top leaves reset) is performed normally. STATUS.core_ready
reads 0 until every tag walk has finished.

Fabric reset alone
------------------

The slave samples ``hresetn`` once in each cycle, on the falling edge of ``hclk``, and every flop of the slave
follows that one sample at the next rising edge. From the first rising edge after a falling edge at which
``hresetn`` is 0, and until it rises, the slave is idle, with ``ahb_hreadyout`` = 1, ``ahb_hresp`` = 0 and
``ahb_hrdata`` = 0. The master must drive IDLE transfers during the reset, as AHB-Lite requires. The cache, its
configuration and its counters are untouched. The core side sees no false handshake, because the request flag
keeps its value through a fabric reset, and the slave compares the flags, so a late acknowledge is not taken as
the answer to a new access.

An access whose data phase was cut short by the reset is performed by the core at most once, and its result is
discarded. A write is performed with its own data or not at all, whatever ``ahb_hwdata`` carries once the reset
has begun, because the slave raises the request one edge after it takes the write data, and only if the sample
between the two edges shows the fabric up. The first access after ``hresetn`` rises,
in its first cycle included, is taken and performed. That holds also when the release comes after the falling
edge of its cycle, because while the sample shows the reset the slave takes an address phase as it does when
idle. The access may wait a few more cycles (within the limit of 8) while an access cut short by the reset
completes in the core.

Both resets
-----------

At power-up both resets must be asserted together, with both clocks running, and may be released in either
order. ``rst_n`` must then stay low for at least 16 ``clk`` cycles, so that the register handshake settles
on both sides. Alone it needs at least 4, as the port table says. The request flag of the handshake keeps
its value through either reset alone. The slave clears it only while it sees ``hresetn`` low and the register
file allows it, which ends 8 ``clk`` cycles after the top leaves reset, 16 cycles before the register file stops
following the flag, so that a cleared flag never reaches the register file as a new request. Scan shift
(``test_mode`` = 1) holds the core logic out of reset and is not a functional state.
