# Cavansite-MSC

Cavansite-MSC is one memory-side cache slice of a CXL memory expander, in ASAP7 at 900 MHz. It holds a
64 KB, four-way, write-back cache of 64-byte lines between the link layer and one DDR5-6400 memory
controller. The top level `msc_slice` holds the intake, a 16-entry stream prefetcher, the return network,
the memory hub and an AHB-Lite register slave. It places two hardened partitions: the bank `msc_bank`
(four copies, each with four 64x28 tag SRAMs and four 256x128 data SRAMs) and the scheduler `msc_sched`
(a reorder queue and a 64-line write buffer in eight 64x64 register files).

![The routed top without its power grid: four bank copies, the scheduler, the spine with the memory hub's buses on M6 (cyan) and M7 (pink) (run: eighth pass, top run E, 10,834 markers left)](runs/msc_eighth_pass_top_route.png)

The specification is in [doc/plan.rst](doc/plan.rst) and [doc/interface.rst](doc/interface.rst), the
review of the plan in [doc/design_review.rst](doc/design_review.rst), and the record of runs in
[runs/](runs/README.rst).

## Status

The design is **not signed off**. The eighth pass ([runs/msc_eighth_pass.rst](runs/msc_eighth_pass.rst)) took the
bank and the top to GDS and a whole run for the first time since the fifth pass; figures below name their pass.

- Top (eighth pass, run E: run D's tree stage of f627d4e, routed with the files of 03b6b49): hold repair after the
  global route now runs one pass (314 buffers, -6.7 ps estimated), the global route keeps 2,489 overflow, and the
  detailed route was given three rounds so that the pass could reach a GDS: it left 10,834 markers, most of them
  around the memory hub in the spine. Whole run with the routed partitions' views and the sign-off files of
  b254eeb (86 minutes): SIGNOFF FAIL, 19 checks pass, constrained fails only on a pending row that had nothing
  left to hold (since removed), and macros, routing, ir, drc, lvs, slack, clocks, electrical, levels and record
  are open. Setup misses by 84.2 ps (50 endpoints, memory hub landing to request data), hold by 46.1 ps at FF
  (1,096 endpoints, the scheduler's fill data into the memory hub, since the top was balanced to the scheduler's
  tree-stage view, whose clock is 21 to 32 ps later than the routed one's); 11,087 routing violations, 328 shorts
  in lvs, 12 layout rules in drc (46,412 M5 bends the most), 1,142 pins over the slew limit, and static drop
  5.85% (VDD) and 4.92% (VSS) with each partition's current fed into one node. Flat timing across the three
  levels reads setup -505.4 ps at the upper banks' request data and hold -84.6 ps at FF. Every scan chain of the
  routed levels flushes.
- Bank (eighth pass, repaired after its tree only again, routed with 14 markers after twenty rounds; whole run
  with the sign-off files of 03b6b49): SIGNOFF FAIL, 20 checks pass. drc passes (it failed only because its
  pending row had nothing left to hold; the row is now removed), 10 routing violations and 4 shorts beside data
  SRAM 1's pins, setup -215.8 ps (592 endpoints, fill buffer to the data SRAMs' write data), hold -85.1 ps at FF,
  813 slew pins. Its ECO stage was not run.
- Scheduler (seventh pass, routed clean; whole run with the sign-off files of c1eb31f): SIGNOFF OPEN, 24 checks
  pass; setup misses by 53.9 ps at 193 port captures of `mc_rsp_data`, 91 pins exceed the slew limit and one clock
  pin its slew limit, and the record differs. Its ECO stage was not run; views of its routed database were written
  for the top in the eighth pass.

Timing figures rest on the typical-only SRAM views and, unless a run says otherwise, on placement or
global-route parasitics: they are estimates. Every open item is listed in [signoff/pending](signoff/pending).

| Target | Limit | Measured | Run |
|---|---|---|---|
| Hit throughput, hits spread across banks | at least 57.6 GB/s | 57.61 GB/s (fd13cef) | bench `+test=workload` under `signoff run --only design,bench` |
| Read-hit latency, farthest bank | at most 10 cycles | 8 cycles (fd13cef) | bench `+test=workload` |
| Coverage, lines and branches | at least 90% | 100% at every level; top again at fd13cef | `signoff run --only coverage` |
| Mutants caught | 26 of 30 and 14 of 20 | top 30 and 18; scheduler 27 and 19; bank 24 and 19 (**missed**, the six survivors change nothing at the slice's ports within the specification; seventh pass, c1eb31f) | `signoff run --only mutants` |
| Core clock 900 MHz at SS, setup | slack at least 0 | top -84.2 ps (whole run of routed top run E, 50 endpoints; eighth pass, **missed**), flat across the levels -505.4 ps at the upper banks' request data (**missed**); bank -215.8 ps (whole run, routed, before its ECO stage, 592 endpoints, **missed**; eighth pass); scheduler -53.9 ps, whole run of the routed scheduler before its ECO stage (193 port captures, **missed**; seventh pass) | [eighth pass](runs/msc_eighth_pass.rst), [seventh pass](runs/msc_seventh_pass.rst) |
| Hold at SS and FF | slack at least 0 | top -46.1 ps at FF (whole run, 1,096 endpoints, scheduler fill data into the memory hub; flat -84.6 ps) (**missed**); bank -85.1 ps at FF (whole run, 520 endpoints, **missed**); scheduler passes (whole run, seventh pass) | [eighth pass](runs/msc_eighth_pass.rst), [seventh pass](runs/msc_seventh_pass.rst) |
| Insertion delay | at most 595 ps | flat timing of the routed levels (eighth pass, SS): top register groups 548 to 663 ps, bank registers up to 371 ps after pins at 272 to 328 ps, scheduler registers 314 to 379 ps after its pin at 163 ps (**missed** at the top's groups and the upper banks) | `make check-flat-timing`, [eighth pass](runs/msc_eighth_pass.rst) |
| Skew across the core domain | at most 100 ps | 223 ps across 45,090 sinks of `clk`, flat timing of the routed levels (eighth pass, `make check-clock-targets`), the banks' registers spreading over about 155 ps below their pins (**missed**) | [eighth pass](runs/msc_eighth_pass.rst) |
| Hold buffers | under 10% of cell area | eighth pass, routed: bank 8.08%, scheduler 4.45% (seventh pass's route), top 14.94% (13,203 cells, **missed**) | `make check-cell-mix`, [eighth pass](runs/msc_eighth_pass.rst) |
| Utilization bank / scheduler | 54% / 52% | routed: bank 53.7%, scheduler 52.6% (eighth pass) | `make check-floorplan-targets`, [eighth pass](runs/msc_eighth_pass.rst) |
| Plain channels between partitions | at most 12 um | 11.8 um between the bank columns; the die's margins beside the outer banks (73.6 and 24.5 um) and south of the lower banks (85.4 um) are plain and wider (**missed**; routed top, eighth pass) | `make check-floorplan-targets`, [eighth pass](runs/msc_eighth_pass.rst) |
| SLVT share | at most 28% of cells | routed: bank 8.95%, scheduler 6.30%, top 9.16% (eighth pass) | `make check-cell-mix`, [eighth pass](runs/msc_eighth_pass.rst) |
| Scan | every chain flushes | routed levels (eighth pass): bank 4 chains of 1,505, scheduler 4 of 2,587 to 2,588, top 8 chains through the partitions in the RTL's order, then the top's flops, 4,337 to 6,987 flops, chain 7 ending on the 64 `hclk` flops behind a lock-up latch; scan input cones pass | `make check-scan-shift`, [eighth pass](runs/msc_eighth_pass.rst) |
| Static IR drop | 3% (2% top, 1% partition) | top 5.85% VDD, 4.92% VSS in the whole run of run E, worst under the scheduler, where the check feeds the partition's whole current into one node (**missed**; the sixth pass's estimate with the current spread along the pins was 1.46%); bank passes (whole run, eighth pass); scheduler 0.71% VDD, 0.68% VSS (seventh pass) | [eighth pass](runs/msc_eighth_pass.rst), [sixth pass](runs/msc_sixth_pass.rst) |
| Spine cuts of the plan | routable | run E (eighth pass): global route 2,489 overflow, detailed route of three rounds left 10,834 markers, most around the memory hub in the spine (x 250 to 350 um, y 100 to 250 um); whole run: 328 shorts (**missed**) | [eighth pass](runs/msc_eighth_pass.rst) |

Found in the third to eighth passes and not yet fixed:

- The top's detailed route from 2,489 overflow left 10,834 markers after three rounds (eighth pass); it needs
  more rounds, or less overflow around the memory hub, before its lvs and drc can pass.
- The top was built on views of the partitions after their trees. The routed scheduler's clock arrives 21 to 32 ps
  earlier, so the top misses hold at the scheduler's fill data by up to 46 ps; the top needs building again on
  the routed partitions' views.
- Flat timing reads setup -505.4 ps from the intake into the upper banks' request data registers, which the top's
  whole run on the banks' Liberty does not show; not yet traced.
- The bank misses setup by 215.8 ps from the fill buffer's read pointer to the data SRAMs' write data, with two of
  the tree stage's hold cells on the path; the port band in its south-west is 77 to 88% full of cells, nearly 40%
  of them the tree stage's hold cells (not yet traced to the paths that they serve).
- The top's remaining overflow lies in the spine, on `bank_fill_data`, `bank_req_wdata` and `bank_rsp_data`, and
  at the partitions' pin edges; the fifth pass's detailed route left its markers at the same places.
- The partitions' clock trees spread over about 160 ps below their pins, so the latest partition registers miss the
  595 ps insertion limit and the core domain misses its skew limit. The top's own registers spread over 302 ps under
  the taps' leaf trees (third pass).
- The south-east register groups hang at the far end of the serial clock trunk, which runs up to the spine and back
  down, so their taps can be padded but never brought earlier.
- The top's drop with the new grid reads 5.85% in its whole run, worst under the scheduler. Sign-off's IR check
  feeds each partition's current into one node at the centre of its supply pins, which adds about 49 mV there
  (sixth pass analysis); no check of the project's own stands in for it yet.
- Neither partition's ECO stage was run on its routed database in the eighth pass. The bank's routes every net
  again, which undid part of its repair in the fifth pass.
- The bench's check of AGE_PROMOTIONS on the starvation stream rests on its one seed, which passes the row B
  read eight times before it leaves.

The RTL was frozen at commit fa3cb84 after the memory hub's request register, the pipelined prefetcher pick,
the scheduler's landing-entry clock gates and the scan chains through the partitions. One change has been
made since, with its reason: the memory hub merges each bank column before the centre (fd13cef), for the top's
congestion report. AGE_PROMOTIONS now counts, as the RTL does, each issue that promotes entries once, and the
bench checks it. The partitions' outlines at the freeze are 199.8 x 95.04 um (bank) and 230.04 x 81.54 um
(scheduler), derived in [doc/plan.rst](doc/plan.rst) ("Outlines at RTL freeze"). The die was 481.572 x 343.98 um
at the freeze and is 509.544 x 363.96 um since the spine was raised to 88 um in the second pass ("Die and
regions"). After the freeze an RTL change needs a reason from a report, a review or a failing test.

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
| `make slice-synth` to `make slice-final` | the top through each ORFS stage, on the delivered partition views (`make slice-views` writes views of placed partitions until then) |
| `make signoff` | every level to GDS, a whole `signoff run` at each level (partitions first), then `make check-all` |
| `make check-all` | the checks beside sign-off (flat timing, clock targets, cell mix, floorplan targets, four-state and scan shift simulation, and the scan input cones that the functional mode's false path from `scan_in` rests on) |
| `scripts/bumps.py WIDTH HEIGHT` | writes the bump array into `signoff/msc_slice.toml` after a die change |

`make ci` runs `signoff lock`; `signoff run --only lock,design,bench,coverage,mutants` at each level;
`signoff run --early` at each level (the bank on its placed database, the scheduler and the top on their
synthesized netlists); the bank through placement; the floorplan and scan check on the placed bank; and the
four-state simulation. It closes with a line `ci: N passed, N failed`. The scan shift simulation of the top
takes about half an hour, so it is in `make check-all`, not in CI.

Build results go to `build/`, which is not part of the repository.
