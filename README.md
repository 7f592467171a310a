# Cavansite-MSC

Cavansite-MSC is one memory-side cache slice of a CXL memory expander, in ASAP7 at 900 MHz. It holds a
64 KB, four-way, write-back cache of 64-byte lines between the link layer and one DDR5-6400 memory
controller. The top level `msc_slice` holds the intake, a 16-entry stream prefetcher, the return network,
the memory hub and an AHB-Lite register slave. It places two hardened partitions: the bank `msc_bank`
(four copies, each with four 64x28 tag SRAMs and four 256x128 data SRAMs) and the scheduler `msc_sched`
(a reorder queue and a 64-line write buffer in eight 64x64 register files).

![The routed top without its power grid: four bank copies, the scheduler, the spine with the memory hub's buses on M6 and M7 (run: seventeenth pass, top run M, files of 09e0a54, 31 markers left)](runs/msc_seventeenth_pass_top_route.png)

The specification is in [doc/plan.rst](doc/plan.rst) and [doc/interface.rst](doc/interface.rst), the
review of the plan in [doc/design_review.rst](doc/design_review.rst), and the record of runs in
[runs/](runs/README.rst).

## Status

The design is **not signed off**. The seventeenth pass ([runs/msc_seventeenth_pass.rst](runs/msc_seventeenth_pass.rst)) mended the register handshake across a core reset of the least low time (3967c2c): a write that `rst_n` met just before or after its address phase could be performed after the reset although answered ERROR, and a fabric reset just after a core reset could repeat the last access. The register file now follows the request flag for 24 `clk` cycles after its reset and tells the slave when it takes requests again and while the flag may be cleared; two `core_reset` bench steps fail on the RTL before the mend and pass after it. The bench's idle check in a fabric reset now follows the interface at power-up (a2d2002), and the top's hold repair now times the crossings between the clocks that the shift mode checks (09e0a54). On a new machine with an empty build folder it built the bank (repeats the fourteenth pass: 2 shorts, setup -280.5 ps) and the scheduler (routed clean) again and started top run M from synthesis with the files of 09e0a54, which carries both the sixteenth pass's fabric-reset mend and this pass's. Run M was routed (31 markers after six rounds, 46 min on 12 threads) and had its whole sign-off run with this pass's sign-off files (`build/signoff/msc_slice`): setup is met at every corner and mode (+30.8 ps at SS), the three reset-gated controller outputs among them; every path between `hclk` and `clk` now meets hold in the shift mode (run K -362.1 ps); hold misses by 3.2 ps at FF (3 endpoints, a register-file scan input); 89 slew pins, one clock pin at 70.1 ps, 31 routing rule violations with 6 shorts in routing and 2 in lvs, and ir on its `tool:` row are open. It ends SIGNOFF FAIL with 20 checks passed: macros failed only on its pending row, now removed, and drc on 2 M5 spacing markers at the south edge where the router left markers on `ahb_haddr[2]` and `ahb_haddr[10]` (new pending row); levels (partitions not PASS) and record are open. Own checks on run M: hold cells 8.07%, all 8 chains flush, static drop 1.57% (VDD) and 1.15% (VSS) with the partitions' current spread, all passing. Both mends are thus laid out and have had a whole sign-off run, which does not pass; its open items are on pending rows. Top figures that name run M come from the files of 09e0a54, and older figures name the run that made them. The sixteenth pass ([runs/msc_sixteenth_pass.rst](runs/msc_sixteenth_pass.rst)) mended the AHB slave's handling of the fabric reset (caac637): a write cut by `hresetn` was performed with the data that `ahb_hwdata` carried during the reset, and the state and bus outputs each took `hresetn` as a reset of their own. The slave now samples `hresetn` once a cycle on the falling edge of `hclk` and every flop of it follows that sample; the bench's `fabric_reset` test cuts writes with other data on the bus and fails on the slave before the mend. The flow now pads the `hclk` tree to the core registers' target, for the shift mode's hold between the clocks (-362.1 ps in run K; about +25 ps at SS and -58 ps at FF at run L's tree stage, placement parasitics). Top run L, with both changes, reached its detailed route and was stopped in its second round by the end of the pass; run M of the seventeenth pass replaces it. The fifteenth pass ([runs/msc_fifteenth_pass.rst](runs/msc_fifteenth_pass.rst)) routed top run K (the fourteenth pass's mended RTL, constraints and legalizer bound; 41 markers left after six rounds) and ran its final stage and whole sign-off run on the delivered partition views: SIGNOFF FAIL only on the drc check's pending row, whose items now pass (removed), so 21 checks pass and every other check is open on a pending row. Setup is met at every corner and mode (+25.7 ps at SS), the three reset-gated controller outputs among them; hold misses in the functional mode by up to 35.4 ps at FF (the scheduler's fill data into the memory hub), and the shift mode's hold check between `hclk` and `clk`, run on a routed top for the first time, misses by 362.1 ps at SS (64 endpoints) and at `scan_out[7]` by 332.0 ps, because the `hclk` tree is about 470 ps shorter than the top's `clk` taps and the flow repairs hold on the functional constraints alone. That miss is listed, not mended. The scheduler's ECO stage was started again and stopped for memory in its detailed route, so its views by `make` are still not written. The bank's worst setup path (-280.5 ps) was traced to 84 um of wire between the response queue's select and its output registers, driven by one BUFx3. The fourteenth pass ([runs/msc_fourteenth_pass.rst](runs/msc_fourteenth_pass.rst))
mended three RTL bugs (a request-credit count that wrapped at 64, fill requests held without bound behind writebacks of
their bank, and the register handshake across a fabric reset), each with a bench test that fails on the RTL before the
mend; kept the hold check between `clk` and `hclk` in the shift mode; and gave the top's legalizer its 108 um bound in
microns. It built every level again on a new machine: the bank (2 markers left, was 27; whole run open on setup
-280.5 ps, hold, slew, 2 shorts and mutants), the scheduler (routed clean; whole run before its ECO stage SIGNOFF OPEN, setup -57.9 ps, 25 clock pins over their
slew limit; the ECO stage not run), and top run K to its
global route (62 overflow, setup missed only at the three reset-gated controller outputs). Run K's detailed route,
final stage and sign-off did not end within the pass, so no top of this pass is signed off, and the shift mode's new
hold check between the clocks was not run on a routed top in that pass. The thirteenth pass ([runs/msc_thirteenth_pass.rst](runs/msc_thirteenth_pass.rst))
began on a new machine with an empty build folder and built every level again: the bank repeated the twelfth pass's
build exactly, the scheduler was routed clean again (its ECO stage was stopped for memory), and top run J, with buffers
at the ends of the gap over the scheduler, routed to 115 markers (run I 675) and had its whole run; run J2, with the
legalizer's move of repair-buffer chains corrected, reached 80 overflow in its first global route (run J 456) and 20
markers after its detailed route (run J 115). The twelfth pass ([runs/msc_twelfth_pass.rst](runs/msc_twelfth_pass.rst)) routed
the top on the 104 um spine for the first time (run I, 675 markers left) and built the bank from synthesis with
copies of the fill buffer's read pointer (setup -88.6 ps, was -182.7 ps); run I's whole sign-off run had not ended
when the machine that held it was replaced, so its verdict was not read. The eleventh pass ([runs/msc_eleventh_pass.rst](runs/msc_eleventh_pass.rst)) made
the whole sign-off run of top run G, replaced the top's IR figure by a check of the project's own where sign-off's
model cannot serve the partitions, raised the spine to 104 um with the top's clock gates padded one by one and its
hold repair split into functional and shift paths (runs H, H2 and H3, not yet routed), and clocked the bank's data
SRAMs early. Figures below name their pass and run.

- Top run K (fourteenth pass to its global route with the files of 0f387f4 on the partitions' views after their tree stages; detailed route, final stage on the delivered views, the scheduler's before its ECO stage, and whole run with the sign-off files of 5896839, fifteenth pass): 41 markers after six rounds of detailed route (2 h 31 min on 8 threads, 26.3 GB), on seven nets at the upper banks' inner edges. Whole run: SIGNOFF FAIL only on the drc check's pending row, whose items now pass (the row is removed), so 21 checks pass and the rest are open on pending rows. Setup +25.7 ps at SS, met at every corner and mode; functional hold -35.4 ps at FF (813 endpoints), -21.2 ps at TT and -2.2 ps at SS, the scheduler's fill data into the memory hub (the top was repaired against the scheduler's tree-stage views); shift-mode hold between `hclk` and `clk` -362.1 ps at SS (64 endpoints) and `scan_out[7]` -332.0 ps; 51 slew pins (worst `u_sched/mreq_data[242]`, 366.6 ps); 10 clock pins over 60 ps at TT (worst `u_reset/bank_rst_n[3]`, 119.2 ps); lvs 2 shorts at the router's markers; routing 41 rule violations and 5 shorts in the trace, the router's markers; drc passes (411 of 2,052 windows); ir (`tool:` row, tried again: 6.54% and 3.57% at one node for each partition); macros (the tree-stage abstracts); levels and record. Hold cells 8.16%, all 8 chains flush and the scan input cones pass, and the IR drop with the partitions' current spread reads 1.75% and 1.35% (own checks).
- Top (run G, built in the tenth pass with the files of 8da25aa on the ninth pass's bank views and the eighth
  pass's scheduler views; whole run with the sign-off files of 8094f8d, eleventh pass): SIGNOFF FAIL, 20 checks
  pass. crossings failed on an entry that named the last flop of chain 7 in run F; the entry now names every
  flop of the AHB slave into `scan_out` (f6adc37), and `--only crossings` on run G passes. Open: setup passes at
  every corner (+8.4 ps at SS), hold misses by 12.8 ps at FF (67 endpoints, the scheduler's fill data into the
  memory hub); 217 slew pins (worst the scheduler's `mreq_data`, 858 ps); one clock pin at 63.0 ps; 10,767 routing
  violations, 525 shorts in lvs, 19 layout rules in drc (M5 bends 45,148, V6 spacing 11,338 at the grid's via
  stacks, now given a wider cut pitch); IR 5.85% (VDD) and 4.92% (VSS) under sign-off's one-node model, which is
  now a `tool:` row: the project's own check with the partitions' current spread reads 1.33% and 1.70%
  (`make check-ir-spread`); levels and record. Hold cells 14.15% (`make check-cell-mix`), scan shift of all 8
  chains passes (`make check-scan-shift`).
- Top run J (thirteenth pass, files of 0e4438f, from synthesis by `make slice-grt` and `make slice-route` on the
  partitions' views after their tree stages, final stage and whole run on the delivered views, the scheduler's from
  its routed database before its ECO stage): 4 nets buffered at the gap's ends, first global route 456 overflow,
  115 markers after six rounds (none across the scheduler; 102 at the lower channel's mouth). Whole run (sign-off
  files of 6e15de4): setup -162.6 ps at SS (11 endpoints, the scheduler's fill data bits 506 and 508 through a
  chain of repair buffers that the legalizer's move scattered), hold -41.0 ps at FF (552 endpoints, the scheduler's
  fill data into the memory hub, repaired against the tree-stage views), 154 slew pins (worst the scheduler's
  `mreq_data[445]`, 819 ps), 2 clock pins (74.3 ps), 1 short in lvs (was 10), routing 140 rule violations over
  u_bank2's east edge, drc 2 rules at one place in the spine (run G 19 rules), ir (`tool:` row), levels (both
  partitions OPEN), record, and macros, which fails because the layout was made with the tree-stage abstracts (they
  differ in the threshold-voltage layers' obstructions only): SIGNOFF FAIL, 20 checks pass. Hold cells 7.81%
  (`make check-cell-mix`).
- Top run J2 (thirteenth pass, files of 6e15de4 from run J's floorplan): the move of cells off the partitions now
  counts a partition's pin where it stands and walks through chains of buffers; first global route 80 overflow, setup
  after its repair -90.9 ps at `mc_req_valid` (3 endpoints), hold -26.7 ps at the memory hub's scan inputs. Its first
  detailed route was killed for memory beside run J's whole run and CI; run again alone, six rounds left 20 markers
  on four nets (run J 115), at a peak of 37.8 GB. Its partial run (`--only slack,electrical,clocks,lvs,routing`):
  every register path meets setup at every corner (+0.4 ps at SS), the three reset-gated controller outputs miss by
  20.8 ps, hold -33.0 ps at FF (380 endpoints, the scheduler's fill data into the memory hub), 47 slew pins (worst
  the scheduler's `scan_in[1]`, 833 ps), 3 clock pins (73.4 ps), 2 shorts in lvs and 20 routing rule violations, the router's markers (run J 140); the
  other checks were not run on it.
- Bank and scheduler built again (thirteenth pass, by make from 704f39f's flow): the bank repeats the twelfth pass
  (27 markers, SIGNOFF OPEN with every open item on a pending row, setup -88.6 ps); the scheduler's whole run on its
  routed database before the ECO stage reads SIGNOFF OPEN, 24 checks pass, setup -76.6 ps (106 endpoints,
  `mc_rsp_data` into the fill buffer), hold -2.5 ps at FF, 93 slew pins, one clock pin at 72.6 ps.
- Top run I (twelfth pass, files of 704f39f from run H3's synthesis and floorplan, on the ninth pass's bank views and
  the eighth pass's scheduler views): the placer's second timing-driven round at 30% overflow kept 4,837 buffers in
  the placement, the first global route overflowed by 1,159 (run H3 4,576), and six rounds of detailed route left 675
  markers, 456 of them on two south-band nets (a core reset branch to the controller port and `parity_flip[3]`) that
  the router took across the scheduler on M6. Its whole run passed 17 checks before the machine was replaced; open
  when it stopped: setup -68.4 ps at SS (37 endpoints) and -249.7 ps at the output `mc_slice_ready` through that reset
  branch, hold -36.7 ps at FF, 122 slew pins, 3 clock pins, lvs 10 shorts, ir (`tool:` row, 6.54% at one node);
  routing, drc, levels and record had not reported. Hold cells 8.99% and all 8 chains flush (own checks).
- Top with a 104 um spine (eleventh pass, runs H, H2, H3 from run G's synthesis, files of 3ced7bd for H3): the
  memory hub's overflow is gone (about 50 in run H2, run G about 3,700), and the tree stage leaves 6,091 to 6,943
  hold cells (run G 10,023). Run H3's first global route overflows by 4,576 (run G 5,992), now at the scheduler's
  north edge and the lower channel's mouth, and its repair leaves setup -269.3 ps at the memory hub's fill
  registers, against run G's +0.9 ps. Run H stopped after its placer spread the cells (85,802 overflow), run H2 after
  its link hub overflowed (60,090). None is routed and signed off yet.
- Bank (ninth pass, with the RTL change b8b7530 and the flow of 764ff2f, routed with no marker after seventeen
  rounds; whole run with the sign-off files of dcaea2a): SIGNOFF FAIL, 21 checks pass; routing, lvs and drc pass
  (routing and lvs failed only on their pending rows, now removed). Setup -181.6 ps (342 endpoints, the lookup
  entry's select of the write data through three hold cells to the data SRAMs; eighth pass -215.8 ps), hold
  -61.8 ps at FF, 601 slew pins, port registers up to 70.1 ps from the mean. Its ECO stage (repair on
  sign-off's parasitics, every net routed again) left 120 markers after twenty rounds, and its whole run reads
  setup -479.5 ps and 16 shorts, so the base route stands.
- Bank with read-pointer copies (twelfth pass, 4bf6792, from synthesis; whole run with the sign-off files of 704f39f):
  SIGNOFF FAIL, 21 checks pass. Setup -88.6 ps (227 endpoints, the tag pipeline into the response queue), output
  setup -62.1 ps, hold -96.0 ps at FF, port skew 125.6 ps, 556 slew pins, and 27 router markers with 8 shorts in lvs
  between data SRAMs 0 and 1. The ninth pass's bank stayed run I's views.
- Bank with early data SRAM clocks (eleventh pass, flow of d8ed4c9, from the ninth pass's placement; whole run with
  the sign-off files of c7d7aa9): SIGNOFF FAIL, 21 checks pass. The data SRAMs' write data no longer binds
  (worst -7.3 ps, ninth pass -181.6 ps); setup -182.7 ps at the response queue's select (220 endpoints, TNS
  -4,434 ps against -11,720 ps), hold -79.8 ps at FF, port skew 89.9 ps, 694 slew pins, 2 shorts left by the
  router. The ninth pass's bank stays the top's views.
- Scheduler (seventh pass, routed clean; whole run with the sign-off files of c1eb31f): SIGNOFF OPEN, 24 checks
  pass; setup misses by 53.9 ps at 193 port captures of `mc_rsp_data`, 91 pins exceed the slew limit and one clock
  pin its slew limit, and the record differs. Its ECO stage was not run. The ninth pass's slew repair in the
  partitions' tree stage and the eighth pass's change to the global route hook make its next `make sched-route`
  run again from its tree stage. In the eleventh pass that rebuild's detailed route was killed for memory beside
  three other runs, and was not run again.

Timing figures rest on the typical-only SRAM views and, unless a run says otherwise, on placement or
global-route parasitics: they are estimates. Every open item is listed in [signoff/pending](signoff/pending).

| Target | Limit | Measured | Run |
|---|---|---|---|
| Hit throughput, hits spread across banks | at least 57.6 GB/s | 57.61 GB/s (fd13cef) | bench `+test=workload` under `signoff run --only design,bench` |
| Read-hit latency, farthest bank | at most 10 cycles | 8 cycles (fd13cef) | bench `+test=workload` |
| Coverage, lines and branches | at least 90% | 100% at every level; top again at fd13cef | `signoff run --only coverage` |
| Mutants caught | 26 of 30 and 14 of 20 | top 30 and 18; scheduler 27 and 19; bank 24 and 19 (**missed**, the six survivors change nothing at the slice's ports within the specification; seventh pass, c1eb31f) | `signoff run --only mutants` |
| Core clock 900 MHz at SS, setup | slack at least 0 | top run M +30.8 ps, met at every corner and mode, the three reset-gated controller outputs among them (whole run, seventeenth pass, files of 09e0a54); top run K +25.7 ps, met at every corner and mode, the three reset-gated controller outputs among them (whole run, fifteenth pass); scheduler -57.9 ps before its ECO stage (184 endpoints, whole run, fourteenth pass, **missed**); bank -280.5 ps (323 endpoints, whole run, fourteenth pass, **missed**); top run K -90.2 ps at global route, only at the three reset-gated controller outputs (fourteenth pass, **missed**); top run J2 +0.4 ps at registers, -20.8 ps at three reset-gated controller outputs (partial run, thirteenth pass, **missed**); top run J -162.6 ps (11 endpoints, whole run, thirteenth pass, **missed**); scheduler -76.6 ps before its ECO stage (whole run, thirteenth pass, **missed**); top run I -68.4 ps (37 endpoints) and -249.7 ps at `mc_slice_ready` (whole run, not finished, twelfth pass, **missed**); bank -88.6 ps with read-pointer copies (whole run, twelfth pass, **missed**); top run G +8.4 ps (whole run of routed run G, eleventh pass); run H3 -269.3 ps at global route (104 um spine, eleventh pass, **missed**); top -26.4 ps (whole run of routed top run F, 6 endpoints; ninth pass), flat across the levels -51.3 ps into u_bank3's request data, -215.8 ps inside the eighth pass's bank (**missed**); bank -181.6 ps (whole run, routed, before its ECO stage, 342 endpoints, **missed**; ninth pass), -182.7 ps with early data SRAM clocks (220 endpoints, eleventh pass, **missed**); scheduler -53.9 ps, whole run of the routed scheduler before its ECO stage (193 port captures, **missed**; seventh pass) | [ninth pass](runs/msc_ninth_pass.rst), [seventh pass](runs/msc_seventh_pass.rst) |
| Hold at SS and FF | slack at least 0 | top run M -3.2 ps at FF in both modes (3 endpoints, a register-file scan input), every path between `hclk` and `clk` met in the shift mode (whole run, seventeenth pass, **missed**); top run K -35.4 ps at FF (813 endpoints, the scheduler's fill data into the memory hub) and -2.2 ps at SS in the functional mode; shift mode -362.1 ps at SS between `hclk` and `clk` (64 endpoints) and -332.0 ps at `scan_out[7]` (whole run, fifteenth pass, **missed**); scheduler -10.3 ps at FF (1 endpoint, fourteenth pass, **missed**); bank -8.7 ps at FF (22 endpoints, whole run, fourteenth pass, **missed**); top run J2 -33.0 ps at FF (380 endpoints, partial run, thirteenth pass, **missed**); top run J -41.0 ps at FF (552 endpoints, whole run, thirteenth pass, **missed**); scheduler -2.5 ps at FF (thirteenth pass, **missed**); top run I -36.7 ps at FF (60 endpoints, whole run, twelfth pass, **missed**); bank -96.0 ps at FF (twelfth pass, **missed**); top run G -12.8 ps at FF (67 endpoints, whole run, eleventh pass, **missed**); top -22.8 ps at FF (whole run of run F, 70 endpoints, scheduler fill data into the memory hub; passes at SS; flat -84.6 ps at FF inside the banks, -44.9 ps at the scheduler's fill data) (**missed**); bank -61.8 ps at FF (whole run, 310 endpoints, **missed**; ninth pass), -79.8 ps with early data SRAM clocks (eleventh pass); scheduler passes (whole run, seventh pass) | [ninth pass](runs/msc_ninth_pass.rst), [seventh pass](runs/msc_seventh_pass.rst) |
| Insertion delay | at most 595 ps | flat timing of run F with the eighth pass's routed partitions (ninth pass, SS): latest 718 ps at u_bank3's response queue; bank pins at 285 to 347 ps and their registers 217 to 371 ps after them, scheduler pin at 230 ps, top register groups 559 to 711 ps (**missed**) | `make check-clock-targets`, [ninth pass](runs/msc_ninth_pass.rst) |
| Skew across the core domain | at most 100 ps | 216 ps across 45,090 sinks of `clk`, flat timing of run F (ninth pass, `make check-clock-targets`), the banks' registers spreading over about 155 ps below their pins (**missed**) | [ninth pass](runs/msc_ninth_pass.rst) |
| Hold buffers | under 10% of cell area | routed top run M 8.07% (7,728 cells, `make check-cell-mix`, seventeenth pass); routed top run K 8.16% (7,861 cells, `make check-cell-mix`, fifteenth pass); routed top run J 7.81% (7,544 cells), bank 3.98%, scheduler 4.32% (`make check-cell-mix`, thirteenth pass); routed top run I 8.99% (9,247 cells, `make check-cell-mix`, twelfth pass); routed: bank 8.14% (ninth pass), scheduler 4.45% (seventh pass's route), top 14.51% (12,454 cells in run F, **missed**); run G 14.15% (12,309 cells, `make check-cell-mix`, eleventh pass, **missed**); runs H2 and H3 after the tree stage 6,091 and 6,943 cells (run G 10,023 there), not routed | `make check-cell-mix`, [ninth pass](runs/msc_ninth_pass.rst) |
| Utilization bank / scheduler | 54% / 52% | routed: bank 53.9% (ninth pass), scheduler 52.6% (seventh pass's route) | `make check-floorplan-targets`, [ninth pass](runs/msc_ninth_pass.rst) |
| Plain channels between partitions | at most 12 um | 11.8 um between the bank columns; the die's margins beside the outer banks (73.6 and 24.5 um) and south of the lower banks (85.4 um) are plain and wider (**missed**; routed top run F, ninth pass) | `make check-floorplan-targets`, [ninth pass](runs/msc_ninth_pass.rst) |
| SLVT share | at most 28% of cells | routed top run M 8.67%, bank 8.36%, scheduler 6.48% (`make check-cell-mix`, seventeenth pass); routed: bank 8.57%, top 8.91% (ninth pass), scheduler 6.30% (seventh pass's route) | `make check-cell-mix`, [ninth pass](runs/msc_ninth_pass.rst) |
| Scan | every chain flushes | routed top run M with this pass's bank and scheduler (seventeenth pass): all 8 chains flush (4,340 to 6,995 flops), bank 4 chains of 1,506 to 1,507, scheduler 4 of 2,588 to 2,589, scan input cones pass; routed top run K with the fourteenth pass's bank and scheduler (fifteenth pass): bank 4 chains of 1,506 to 1,507, scheduler 4 of 2,588 to 2,589, top 8 of 4,339 to 6,997 flops, scan input cones pass; routed top run J with this pass's bank and scheduler (thirteenth pass): bank 4 chains of 1,506, scheduler 4 of 2,587 to 2,588, top 8 of 4,339 to 6,989 flops, scan input cones pass; routed levels (eleventh pass, on the ninth pass's bank, the seventh pass's scheduler and top run G; tenth pass on run F): bank 4 chains of 1,505, scheduler 4 of 2,587 to 2,588, top 8 chains through the partitions in the RTL's order, then the top's flops, 4,337 to 6,987 flops, chain 7 ending on the 64 `hclk` flops behind a lock-up latch; scan input cones pass | `make check-scan-shift`, [tenth pass](runs/msc_tenth_pass.rst) |
| Static IR drop | 3% (2% top, 1% partition) | top run M: 6.54% VDD, 3.57% VSS under sign-off's one node for each partition (`tool:` row); 1.57% VDD, 1.15% VSS with the partitions' current spread (`make check-ir-spread`, passes, seventeenth pass); top run K: 6.54% VDD, 3.57% VSS under sign-off's one node for each partition (`tool:` row tried again, fifteenth pass); 1.75% VDD, 1.35% VSS with the partitions' current spread (`make check-ir-spread`, passes); top run J: 6.54% VDD, 3.57% VSS, one node for each partition (`tool:` row, thirteenth pass); top run I: 6.54% VDD, 3.57% VSS under the one-node model again with signoff 1.6d (`tool:` row, twelfth pass); top run G: 5.85% VDD, 4.92% VSS in its whole run under sign-off's one node for each partition (pending `tool:` row); 1.33% VDD, 1.70% VSS with each partition's current spread over its supply vias (`make check-ir-spread`, eleventh pass), which stands in; bank passes (whole run, ninth pass); scheduler 0.71% VDD, 0.68% VSS (seventh pass) | [eleventh pass](runs/msc_eleventh_pass.rst), [ninth pass](runs/msc_ninth_pass.rst) |
| Spine cuts of the plan | routable | run M (seventeenth pass): global route 45 overflow, 31 markers after six rounds, 28 of them at the lower banks' inner edges; whole run 31 routing rule violations, 6 shorts in routing and 2 in lvs (**missed**); run K (fourteenth and fifteenth passes): global route 62 overflow, 41 markers after six rounds on seven nets at the upper banks' inner edges; whole run 41 routing rule violations, 2 shorts in lvs (**missed**); run J (thirteenth pass): global route 456 overflow, 115 markers after six rounds, none across the scheduler, 102 at the lower channel's mouth; whole run 140 rule violations and 29 shorts in routing, 1 in lvs (**missed**); run J2: 80 overflow at its first global route; run I (twelfth pass): global route 1,159 overflow, six rounds of detailed route left 675 markers, 456 on two nets across the scheduler and 187 at the lower channel's mouth (**missed**); run G (tenth pass): global route 5,992 overflow, detailed route of three rounds left 10,889 markers, most in the spine around the memory hub (x 250 to 350 um, y 150 to 300 um), 525 shorts in its whole run (**missed**); run H3 with a 104 um spine (eleventh pass): first global route 4,576 overflow, nearly none in the spine, most at the scheduler's north edge (**missed**) | [tenth pass](runs/msc_tenth_pass.rst), [eleventh pass](runs/msc_eleventh_pass.rst) |

Found in the third to seventeenth passes and not yet fixed:

- The shift mode's hold between `hclk` and `clk` (fifteenth pass, run K): the `hclk` tree reached its registers 45 to 94 ps after
  the port, the top's `clk` registers about 500 ps after theirs, and with one tester waveform on both clocks the paths from `hclk`
  into `clk` missed hold by 362.1 ps at SS (64 endpoints) and `scan_out[7]` by 332.0 ps. The flow now pads the `hclk` tree's root to the
  core registers' target (caac637); at run L's tree stage the crossings read +24.9 ps and -9.8 ps at SS, -1.3 ps, -4.9 ps and
  -58.0 ps (`scan_out[7]`) at FF with placement parasitics. The top's hold repair now lifts the functional false paths between the
  clocks for its every-path step (09e0a54); run M is the first run with it, and no routed top shows its effect yet.

- Run J's setup miss: the repair buffers a long net of the scheduler's fill data in a chain over the lower bank row,
  the gap and the channel, and the move of cells off those obstacles sent the chain's links to x 79, 303, 164 and
  165 um in turn (414 ps at global route, -162.6 ps in the whole run). 6e15de4 corrects the move; run J2 shows its
  effect at global route only.
- The controller port's outputs `mc_req_valid` and `mc_slice_ready` are ANDed with the core reset, which the reset
  synchroniser at the south band's west end drives across the gap to the port at its east end: -90.9 ps in run J2's
  global route, -249.7 ps in run I's whole run.
- Run J's hold misses at FF (552 endpoints) lie on the scheduler's fill data into the memory hub, which the top's
  repair saw through the scheduler's views after its tree stage; the delivered views give the paths less delay.
- Run G's routed top (88 um spine) keeps 10,889 markers, most in the spine around the memory hub. With a 104 um
  spine (eleventh pass) that overflow is gone, but run H3's first global route overflows by 4,576 at the
  scheduler's north edge and the lower channel's mouth, and the scheduler's fill data into the memory hub then
  detours: setup -269.3 ps after the repair at global route (run G +0.9 ps). The placement's repair of runs H2 and
  H3 inserted 6,702 and 7,967 buffers against run G's 7, which was not traced.
- The global placer with the 104 um spine spread the cells over the die in its last iterations (run H); stopped at
  20% overflow it also stops each fence at 20%, which needed the link hub's fence enlarged (runs H2 and H3).
- The scheduler's `mreq_data` pins lead the top's 217 slew misses (858 ps).
- The bank's write data no longer binds with early data SRAM clocks (eleventh pass); its worst path is now the
  response queue's select from the fill buffer's read pointer (-182.7 ps), whose D pins see up to 1.02 ns and whose
  registers are clocked 90 ps after the mean (port skew 89.9 ps, and shift hold -79.8 ps into them at FF). The
  tenth pass's read-pointer copies shortened that select from 541 to 187 ps and are the next change. The bank's ECO
  stage routed every net again and did not converge in the ninth pass.
- The scheduler's fill data misses hold at the memory hub by 12.8 ps at FF in run G's whole run. Most of the top's
  hold cells mend shift paths: run H2's tree stage mended 1,980 functional endpoints with 124 insertions and then
  4,105 shift endpoints with 4,098, at a margin of 10 ps.
- The partitions' clock trees spread over about 160 ps below their pins, so the latest partition registers miss the
  595 ps insertion limit and the core domain misses its skew limit; the top's register groups arrive at 559 to
  711 ps against their 539 ps budget (run F's flat timing).
- The south-east register groups hang at the far end of the serial clock trunk, which runs up to the spine and back
  down, so their taps can be padded but never brought earlier.
- Sign-off's IR check feeds each partition's current into one node (pending `tool:` row); the project's own check
  stands in. Current density is not checked.
- lvs on the top joins VDD, VSS and two signal nets at (9.99, 181.98) um on M5 in runs E, F and G, where the
  GDS's metal is the enclosure of the grid's VIA45 on a VDD stack, wider than the database's; not traced further.
- The scheduler's ECO stage was stopped for memory in the thirteenth pass before its detailed route and in the
  fifteenth pass in its first round's detailed route (16,972 markers at 80% of the first round, for 341 nets), so its
  views by `make` (from the ECO stage's second round) were not written; runs J and K read in their final stages and
  whole runs views written from its routed database before the ECO stage.
- Since caac637 the slave raises a request at the second edge of the data phase, so the `fabric_reset` steps whose
  one-cycle reset falls just after the first edge (a read waiting for its acknowledge, and a write behind a raised
  request) now cut before the request is raised and no longer reach the case their names give; the handshake trials
  run again with the reset one edge later (`fabric_reset_raised`), but those two steps were not moved (sixteenth pass).
  The handshake trials model a late request flag by a slowed core clock, under which the next write took up to 9
  wait states; the limit of 8 at the rated clocks was not checked for that case. A split of the slave's flops by an
  assertion inside a capture window cannot be shown by RTL simulation, so no test shows its mend. Every fabric reset
  of the `fabric_reset` run follows an accepted address phase, which clears `ahb_hrdata`, so a slave that leaves the
  read data uncleared in the reset passes that run from a zero start; `core_reset` and gate simulation from random
  starts catch it (seventeenth pass).
- The register file's settling after a core reset (24 `clk` cycles, the clear window closing 16 cycles before its
  end) rests on the rated clocks: its bounds allow three `hclk` cycles of the slave's synchronizer, and a slower
  `hclk` would need more. The bench's core-reset steps run at the rated clocks only, and no write of theirs ended
  with OKAY, so that response is allowed but not exercised (seventeenth pass).
- The bank's fill-turn flag after a reset survives as a control mutant; which side takes the first contested credit
  is left free by the specification.
- The bank's worst setup path (the tag pipeline's fill push into the response queue) read -280.5 ps in the fourteenth
  pass's build against -88.6 ps in the thirteenth. Traced in the fifteenth pass: the response queue's output registers
  stand by their ports on the bank's south edge and their select beside the fill buffer, 84 um away, and one BUFx3 of
  the placement's repair drives that wire (973 ps of transition, 326 ps of wire delay at `rsp_data[393]`); the same
  nets make the bank's 535 slew pins. The flow's slew repair did not split them.
- The bench's check of AGE_PROMOTIONS on the starvation stream rests on its one seed, which passes the row B
  read eight times before it leaves.

The RTL was frozen at commit fa3cb84 after the memory hub's request register, the pipelined prefetcher pick,
the scheduler's landing-entry clock gates and the scan chains through the partitions. Two changes have been
made since, each with its reason: the memory hub merges each bank column before the centre (fd13cef), for the top's
congestion report; and the bank's data SRAMs take their write-data and address selects from the lookup slot's
registers (b8b7530), for the setup miss of 215.8 ps at the data SRAMs' write data in the eighth pass's whole run of
the bank, with no change to any SRAM access. A third, one copy of the bank's selects for each data SRAM (2b6102d),
was built, found worse and reverted (63c1952). A fourth gives the bank four copies of the fill buffer's read pointer
(4bf6792), for the response queue's select from it, which missed setup by 182.7 ps in the eleventh pass's bank. The fourteenth pass mended three bugs, each found by a failing input: the scheduler's request-credit count
(cf6b9de), the bank's fill requests behind writebacks (45a1ffc) and the AHB slave's handshake across a fabric reset
(ac4aedf). The sixteenth pass mended the slave's fabric reset again, with a test that fails before it (caac637). The seventeenth pass mended the register handshake across a core reset of 4 `clk` cycles, with two tests that fail before it (3967c2c). AGE_PROMOTIONS now counts, as the RTL does, each issue that promotes entries once, and the
bench checks it. The partitions' outlines at the freeze are 199.8 x 95.04 um (bank) and 230.04 x 81.54 um
(scheduler), derived in [doc/plan.rst](doc/plan.rst) ("Outlines at RTL freeze"). The die was 481.572 x 343.98 um
at the freeze, 509.544 x 363.96 um once the spine was raised to 88 um in the second pass, and is 531.846 x 379.89 um
with the 104 um spine of the eleventh pass ("Die and regions"). After the freeze an RTL change needs a reason from a report, a review or a failing test.

Synthesis gave 20,242 cells for the bank, 43,617 for the scheduler at `ROQ_DEPTH` 16 and about 26,900 for
the top's own logic, against the plan's 20,000, 20,000 and 13,000. The scheduler's excess is storage that
the function needs ([runs/msc_sched_timing.rst](runs/msc_sched_timing.rst)).

## Building

You need the tools installed on the machine: OpenROAD-flow-scripts in `$FLOW_HOME` with its asap7
platform, Yosys with `read_slang`, Verilator, Icarus Verilog, rumur (for `make model`), Xvfb (`xvfb-run`, for the
layout pictures), and the `signoff` command, which is the project's sign-off and is not part of this repository.

| Command | What it does |
|---|---|
| `make ci` | the test command: CI's checks (below) |
| `make sim` | the bench's runs on the RTL (`signoff run --only design,bench` at the top) |
| `make model` | both ordering models (outside CI) |
| `make bank-place`, `make sched-place` | a partition through placement (likewise `-cts`, `-route`, `-final`) |
| `make sched-eco` | the scheduler's ECO stage on its routed database (`flow/scripts/eco.tcl`), whose result the scheduler's views and sign-off read |
| `make bank-views`, `make sched-views` | a partition to GDS and its hand-off views under `build/views`: LEF, GDS, Liberty at each corner, netlist, SPEF and constraints |
| `make slice-synth` to `make slice-final` | the top through each ORFS stage, each stage run again only when the content of its inputs changes, on the delivered partition views (`make slice-views` writes views of placed partitions until then) |
| `make slice-handoff` | the top's hand-off views under `build/views/msc_slice`: Liberty at each corner (one session each, inputs limited to 250 ps of transition), abstract, GDS, netlist, SPEF and constraints |
| `make signoff` | every level to GDS and its hand-off views, a whole `signoff run` at each level (partitions first), then `make check-all`; not yet run end to end |
| `make check-all` | the checks beside sign-off (flat timing, clock targets, cell mix, floorplan targets, four-state and scan shift simulation, the scan input cones that the functional mode's false path from `scan_in` rests on, and the top's static drop with the partitions' current spread) |
| `make check-ir-spread` | the top's static drop with each partition's current spread over the vias that join its supply pins to the top's straps; it stands in for sign-off's ir check at the top, whose one node for each partition is a pending `tool:` row, and reads the power of the top's and the partitions' sign-off runs |
| `make check-cases` | each own check on a bad input, which it must fail |
| `scripts/bumps.py WIDTH HEIGHT` | writes the bump array into `signoff/msc_slice.toml` after a die change |

`make ci` runs `signoff lock`; `signoff run --only lock,design,bench,coverage,mutants` at each level;
`signoff run --early` at each level (the bank on its placed database, the scheduler and the top on their
synthesized netlists); the bank through placement; the floorplan and scan check on the placed bank; and the
four-state simulation. It closes with a line `ci: N passed, N failed`. The scan shift simulation of the top
takes about half an hour, so it is in `make check-all`, not in CI.

Build results go to `build/`, which is not part of the repository.
