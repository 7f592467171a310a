Eleventh pass
=============

This pass made the whole sign-off run of top run G, replaced the top's IR figure by a check of the project's own
where sign-off's model cannot serve the partitions, raised the spine to 104 um, padded the top's clock gates one by
one, split the top's hold repair into functional and shift paths, and clocked the bank's data SRAMs early. The build
folder of the tenth pass had survived. Timing is at SS with 5% OCV unless a corner is named, and rests on the
typical-only SRAM views. Tops ran on 10 threads, the bank on 4.

Whole run of top run G
----------------------

``signoff run signoff/msc_slice.toml -j 6 -D results=build/flow_top_s12/results/asap7/msc_slice/base
-D sched_views=build/views_s11/msc_sched`` (sign-off files of 8094f8d, signoff 1.6d, about 80 minutes, 78 of them in
drc): **SIGNOFF FAIL**, 20 checks pass; crossings failed; routing, ir, drc, lvs, slack, clocks, electrical, levels
and record are open.

===========  ==================================================================================================
Check        Run G (run F's whole run in brackets)
===========  ==================================================================================================
crossings    fails: chain 7 now ends on ``u_ahb_slave.ahb_hrdata[26]``, and the entry named ``state[2]``, the last
             flop of run F (passed). The entry now names every flop of the slave into ``scan_out`` (f6adc37), and
             ``--only crossings`` on run G passes 11 of 11.
slack        setup passes at every corner, +8.4 ps at SS (-26.4 ps); hold -12.8 ps at FF, 67 endpoints,
             ``u_sched/fill_data[435]`` into ``u_mem_hub/g_fill[1].data[435]`` (-22.8 ps); +4.1 ps at SS
electrical   217 pins over the slew limit at SS (227), the worst ``u_sched/mreq_data[328]`` at 858 ps
clocks       one clock pin at 63.0 ps at TT, ``u_reset/bank_rst_n[3]`` (62.0 ps); port registers within 47.3 ps of
             the mean at FF (limit 55.6)
routing      10,767 router rule violations (15,758); the trace finds 2,081 shorts
lvs          525 shorts (499); VDD, VSS and two fill-data nets still join at (9.99, 181.98) um on M5
drc          19 rules fail (12): M5 bends 45,148, V6 spacing 11,338 (not failing in run F), M4 spacing 456, M6
             spacing 206, M4 and M6 bends 223, and smaller counts
ir           5.85% on VDD, 4.92% on VSS, at the scheduler's one node, as in runs E and F (see below)
===========  ==================================================================================================

The V6 spacing errors stand at the top grid's M7 straps (x 312.44 and 317.48 um and every 10.08 um), where the
cell rails' M2 to M7 via stacks use pdngen's default V6 array. The stacks now take a cut pitch of 78 nm
(806b1ed); pdngen then gives 46 nm between V6 cuts (deck: 45), tried on run H2's floorplan, where every VDD shape
stays connected. No routed top has it yet.

IR drop with the partitions' current spread
-------------------------------------------

Sign-off's ir check lists each partition as one node of its voltage file, the scheduler (65.4 mW) at (279.3, 40.2)
um, its centre, and reads the worst drop there. The partition's current enters the top's grid through the vias that
join its 19 M6 supply stripes to the top's M7 straps over its whole area, and the check has no setting for that. The
pending row ``msc_slice:ir`` is now a ``tool:`` row, and ``make check-ir-spread`` (``scripts/ir_spread.py`` and
``scripts/ir_spread.tcl``) stands in:

- It reads the routed top, the top's cell power from a sign-off run's ``power/instances.tsv`` and each partition's
  power from the partition's own sign-off report (``power_mw``), as sign-off's check takes it, and the bumps' feed
  points from the top's sign-off file.
- Sheet resistance is the platform's resistance per um (``setRC.tcl``) at each layer's minimum width, M8 and M9 as
  the flow's ``layer_rc.tcl`` sets them; via resistance per cut from ``setRC.tcl``.
- Each partition's power goes in equal parts to sinks at the M6 to M7 vias over it (345 to 360 vias a partition),
  one-pin cells made in a first session, solved by OpenROAD's ``analyze_power_grid`` in a second, since the timer
  knows no cell made after it read the database (the first attempt in one session crashed in the solver).

On run G with run G's power (273.3 mW): **1.33% on VDD (9.3 mV) and 1.70% on VSS (11.9 mV)**, within the 2% limit.
With each partition's current at the one via nearest its centre (``--mode centre``, which ``make check-cases``
expects to fail) it reads 26.0% and fails; that is harsher than sign-off's one node (5.85%), which the solver ties
to more of the grid than one via.

Top hold cells
--------------

Counted on run G's final database (a script of this pass, not ``make check-cell-mix``), the 12,309 hold cells end
mostly at the memory hub's fill and landing registers (2,305 and 2,180), the return network's landing registers
(1,968) and the controller port (1,736). Run G's clock gates under the memory hub's tap spread from 367 ps (fill
landing 0) to 422 ps (fill registers) at FF with routed parasitics, since the tree builder does not balance gated
branches and the trunk step padded only each tap's mean. The tree stage's hold repair then found 9,843 endpoints
at a margin of 20 ps; in run H's, half of the sampled worst endpoints were scan inputs (483 SI against 510 D in the
repair's progress lines).

Two changes follow (f9966a0):

- ``clock_trunk_post.tcl`` pads each clock gate of a gate tap to the register target, in front of the gate. Run H2's
  tree stage put the gated branches' means within 521.3 to 538.1 ps (target 527.7 ps) on placement parasitics.
- ``hold_repair.tcl`` repairs hold first with the scan flops' SI checks disabled at the functional margin of
  20 ps, then every path at 10 ps, which leaves the shift paths (QN to the next SI, timed by sign-off's shift mode
  at 10 ns) to the smaller margin. Run H2's tree stage: 1,980 functional endpoints (124 insertions, -5.1 ps left at
  ``u_mem_hub/bank_fill_data[471]``), then 4,105 shift endpoints (4,098 insertions), and **6,091 hold cells
  (621.6 um2) against run G's 10,023 (1,022.9 um2)** on the tree stage's database.

Spine at 104 um: runs H, H2 and H3
----------------------------------

Run G's global route overflowed by 5,992 on M2, M4 and M6 (the horizontal layers) around the memory hub, where its
cells took about 22% of the spine's area. The spine is now 104 um tall (f9966a0): the die becomes 531.846 x
379.89 um (from 509.544 x 363.96), the keep-out (173.6 to 198.6 um, 215.4 to 240.4 um) stays in the spine, and the
bank pins' trunk target moves 8 ps later (277.3 ps). Each run started from run G's synthesis (same inputs).

======================  ===========================  ===========================  ===========================
Step                    Run H                        Run H2                       Run H3
======================  ===========================  ===========================  ===========================
Changes on run G        spine 104 um, gates padded   and: placer stops at 20%     and: link hub fence for
                        one by one                   overflow, hold in two        25% of cells (30%),
                                                     steps, chains north to       rails' V6 pitch 78 nm
                                                     south
Global placement        ran to 9.2% overflow; wire   20.0%; 1.75 m; link hub      20%; link hub stopped at
                        1.76 m to 2.92 m in its      stopped at 20.0% (target     19.8%; 1.87 m after
                        last 30 iterations           density 1.19 there)          legalization
Placement's repair      5,944 slew violations,       3,194, 6,702 buffers         3,568, 7,967 buffers
                        13,731 buffers
Tree stage              setup from -590.7 ps to      setup repaired to +9.96 ps;  setup +8.5 ps; 6,943 hold
                        -86.8 ps (``scan_out[6]``    6,091 hold cells             cells (708.5 um2); 22 min
                        from the memory hub);
                        4,040 hold insertions
First global route      85,802 overflow; stopped     60,090 overflow: about 50    4,576 (M2 119, M4 1,918,
                                                     around the memory hub        M6 2,532); most at the
                                                     (run G about 3,700), about   scheduler's north edge
                                                     49,000 over the link hub     and the lower channel's
                                                                                  mouth
Repair after it         n.a.                         n.a.                         slew 746 pins; setup from
                                                                                  -701.1 to -269.3 ps
                                                                                  (``u_mem_hub/g_fill[1]``
                                                                                  data, 19 endpoints)
======================  ===========================  ===========================  ===========================

In run G the global placer detected divergence and went back to its state at 19.2% overflow (1.63 m of wire); in
run H it went on to 9.2% and its last iterations spread the cells over the larger die, so the placement's repair
buffered thousands of long nets. Run H2 stops the placer at 20% overflow (``global_place.tcl``), which also stops
each fence's own placement at 20%: the link hub, whose fence at 30% of cells was 78.5 um wide in the taller spine
(92.8 um in run G), was inflated by the routability mode to a target density of 1.19 and stopped there, and the
first global route overflowed over it. The memory hub's overflow was gone. Run H3 sizes the link hub's fence for
25% of cells (9,795 um2, 94.2 um wide, 3ced7bd) and takes the rails' new V6 pitch from its floorplan on.

Run H3's first global route overflows by 4,576, against run G's 5,992; the spine is nearly free:

=========  =====  =====  =====  =====  =====  =====  =====  =====
y \\ x um   50     100    150    200    250    300    350    400
=========  =====  =====  =====  =====  =====  =====  =====  =====
250        0      6      0      2      1      3      3      0
200        2      10     8      1      166    110    0      0
150        0      6      0      115    1,649  618    1      0
100        0      0      53     230    180    0      0      0
50         0      0      1,180  1,743  1,136  88     87     2
0          0      0      147    264    264    264    261    6
=========  =====  =====  =====  =====  =====  =====  =====  =====

(Overflow of run H3's congestion report in 50 um squares by the lower left corner of each gcell.) The overflow has
moved to the scheduler's north edge (y 50 to 100 um), where the memory hub's request and fill buses drop from M7
to the scheduler's pins, and to the lower channel's mouth. The repair after the global route then found setup
missing by 701.1 ps at the memory hub's fill registers of the scheduler's fill data and left -269.3 ps (19
endpoints), against run G's +0.9 ps: the fill data's routes detour around that overflow. The stage's hold repair
then took 61 minutes for the functional paths (53 insertions, -13.1 ps left at ``u_mem_hub/g_fill[0].data[240]``,
whose setup bars more) and was still mending the shift paths when the pass ended; run H3 has no detailed route.

.. image:: msc_eleventh_pass_top_h3_cts.png
   :alt: floorplan of top run H3 with the 104 um spine after its tree stage

The picture (``flow/scripts/layout_image.tcl`` on run H3's tree-stage database) shows the floorplan with the 104 um
spine; the cells are too small to show at this scale, and no wire is routed yet.

Bank with early data SRAM clocks
--------------------------------

The ninth pass's bank missed setup by 181.6 ps at data SRAM 3's write data, 0.50 ns of which were four delay cells
that its hold repair had put between the write-data select and the pin, where the SRAM's 50 ps hold time needs a
delay. The data SRAMs' read paths had 243 to 414 ps to spare. Their clock buffers now take their input one level
above the nearest leaf's input (d8ed4c9), so the SRAMs are clocked before the registers that write them. The bank
was built again from its tree stage (``make bank-final BUILD=build/s13``, from the ninth pass's placement): hold
repair found 1,431 endpoints (1,797), the global route kept 5,577 overflow (5,519), and the detailed route left 2
markers after twenty rounds (78 min on 4 threads, peak 14.4 GB).

=====================  ==============================================  ===========================================
Whole run              Bank with early data SRAM clocks                Ninth pass's bank
=====================  ==============================================  ===========================================
data SRAM clock        231.0 to 246.4 ps                               271.9 to 308.7 ps
write data slack       -7.3, +52.7, +97.6, +151.4 ps                   +57.5, +90.9, -59.5, -181.6 ps
setup                  -182.7 ps, 220 endpoints, TNS -4,434 ps,        -181.6 ps, 342 endpoints, TNS -11,720 ps
                       fill buffer read pointer to the response
                       queue's ``rsp_data[397]``
hold at FF             -79.8 ps, 430 endpoints                         -61.8 ps, 310 endpoints
                       (``req_wdata_q[96]`` to ``rsp_data[36]/SI``)
port skew              89.9 ps (``rsp_data`` registers at              70.1 ps
                       352.9 ps, mean 263.0)
slew pins at SS        694 (``rsp_data[397]`` D at 1.02 ns)            601
routing, lvs           2 shorts on M6 (the router's 2 markers)         clean
cell area              4,021.4 um2                                     4,192.3 um2
verdict                SIGNOFF FAIL, 21 checks pass                    SIGNOFF FAIL, 21 checks pass
=====================  ==============================================  ===========================================

(``signoff run signoff/msc_bank.toml -j 4 -D results=build/s13/msc_bank/results/asap7/msc_bank/base -D
synth_results=...``, 17 min.) The write data no longer binds; the bank's worst path is now the response queue's
select, whose D pins see up to 1.02 ns of transition and whose registers are clocked 90 ps after the mean, the
second failing group of the ninth pass too (-176.8 ps there). The tenth pass's copies of the read pointer shortened
that select from 541 to 187 ps, and are the next change. The ninth pass's bank stays the top's views: this bank has
two shorts and worse hold and port skew.

Scheduler
---------

``make sched-final`` ran its tree stage again (2 min 48 s) and its global route, and its detailed route was killed by
the kernel for memory at 60% of its first round (15.8 GB), with the top's whole run, the bank's detailed route and
run H beside it. It was not run again in this pass; the top still uses the eighth pass's scheduler views.

Not run in this pass
--------------------

- A detailed route of any spine-104 run; the whole run on run H2 or H3.
- The scheduler's rebuild, its ECO stage and its views by ``make``.
- ``make check-scan-shift``, ``check-flat-timing``, ``check-clock-targets`` and ``check-cell-mix`` on run G.
- The bank's read-pointer copies; an ECO stage of the top.
