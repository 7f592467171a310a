# Cavansite-MSC

Cavansite-MSC is one memory-side cache slice of a CXL memory expander, in ASAP7 at 900 MHz. It holds a
64 KB, four-way, write-back cache of 64-byte lines between the link layer and one DDR5-6400 memory
controller. The top level `msc_slice` holds the intake, a 16-entry stream prefetcher, the return network,
the memory hub and an AHB-Lite register slave. It places two hardened partitions: the bank `msc_bank`
(four copies, each with four 64x28 tag SRAMs and four 256x128 data SRAMs) and the scheduler `msc_sched`
(a reorder queue and a 64-line write buffer in eight 64x64 register files).

![The top on its floorplan: four bank copies, the scheduler, the 88 um spine with the monitor keep-out, and the placement density of the top's own cells (run: seventh pass, top run D after its tree stage)](runs/msc_seventh_pass_top_layout.png)

The specification is in [doc/plan.rst](doc/plan.rst) and [doc/interface.rst](doc/interface.rst), the
review of the plan in [doc/design_review.rst](doc/design_review.rst), and the record of runs in
[runs/](runs/README.rst).

## Status

The design is **not signed off**. The seventh pass ([runs/msc_seventh_pass.rst](runs/msc_seventh_pass.rst)) built
every level again from synthesis with the files of this pass's commits, since the sixth pass's builds
([runs/msc_sixth_pass.rst](runs/msc_sixth_pass.rst)) were lost. The earlier whole runs of the bank (third and fifth
passes) and of the top (fifth pass) judged databases that no longer exist, and their figures stay in the table
only where this pass has none.

- Top (seventh pass, run D, files of f627d4e): synthesized, placed, given its tree and routed globally on views
  of the partitions after their trees. Those views had read the partitions' clocks as ideal, so that every
  partition output looked one tree early; with that corrected, the global route's overflow fell from 29,825 (run C)
  to 2,489, and the repair after it met setup (+0.8 ps, from -235.4 ps at 198 endpoints). Its hold repair after
  the global route then stalled at -12.2 ps on one fill-data register and was stopped, so no global-route
  database was saved. The top has not been detailed-routed in this pass, so it has no GDS and no whole run; the fifth pass's routed top failed its whole run
  on fourteen checks (SIGNOFF FAIL). Its scan order now keeps the RTL's partition inputs, the reset block's five
  flops survive synthesis, the setup check from `scan_in` is dropped in the functional mode with a check of the
  scan input cones, and the power grid and bumps are new (not yet measured).
- Scheduler (seventh pass, rebuilt and routed clean; whole run with the sign-off files of c1eb31f): SIGNOFF OPEN,
  24 checks pass; setup misses by 53.9 ps at 193 port captures of `mc_rsp_data`, 91 pins exceed the slew limit
  and one clock pin its slew limit, and the record differs. The rebuild gave the fifth pass's figures to the last
  digit. Its ECO stage, which repairs these, was not run in this pass.
- Bank (seventh pass, rebuilt and repaired after its global route): the global route overflowed 5,386, and the
  detailed route did not converge (2,097 markers after its seventeenth round, 3,989 after its nineteenth). The fifth pass's whole run of the bank
  after its ECO stage failed routing, lvs, slack (-175.7 ps), clocks, electrical, drc and record.

Timing figures rest on the typical-only SRAM views and, unless a run says otherwise, on placement or
global-route parasitics: they are estimates. Every open item is listed in [signoff/pending](signoff/pending).

| Target | Limit | Measured | Run |
|---|---|---|---|
| Hit throughput, hits spread across banks | at least 57.6 GB/s | 57.61 GB/s (fd13cef) | bench `+test=workload` under `signoff run --only design,bench` |
| Read-hit latency, farthest bank | at most 10 cycles | 8 cycles (fd13cef) | bench `+test=workload` |
| Coverage, lines and branches | at least 90% | 100% at every level; top again at fd13cef | `signoff run --only coverage` |
| Mutants caught | 26 of 30 and 14 of 20 | top 30 and 18; scheduler 27 and 19; bank 24 and 19 (**missed**, the six survivors change nothing at the slice's ports within the specification; seventh pass, c1eb31f) | `signoff run --only mutants` |
| Core clock 900 MHz at SS, setup | slack at least 0 | scheduler -53.9 ps, whole run of the routed scheduler before its ECO stage (193 port captures, **missed**; seventh pass); top +0.8 ps after the repair on its global route (run D, estimate, not routed); bank -6.2 ps after the repair on its global route (estimate, route not converged); fifth pass whole runs: top -218.3 ps, bank -175.7 ps after its ECO stage (**missed**) | [seventh pass](runs/msc_seventh_pass.rst), [fifth pass](runs/msc_fifth_pass.rst) |
| Hold at SS and FF | slack at least 0 | scheduler passes (whole run, seventh pass); top -3.6 ps after the repair after its tree (run D, 3,858 buffers), then repaired again on its global route; bank -13.0 ps after the repair on its global route (**missed**, estimate); fifth pass whole runs: top -126.5 ps, bank -1.1 ps (**missed**) | [seventh pass](runs/msc_seventh_pass.rst), [fifth pass](runs/msc_fifth_pass.rst) |
| Insertion delay | at most 595 ps | seventh pass, run D tree stage (placement parasitics): bank pins 269 to 276 ps and scheduler pin 146.7 ps, top register groups 535 to 551 ps on average; the partitions' views give their trees as 190 to 350 ps (bank) and 316 to 473 ps (scheduler), so their latest registers arrive near 619 ps (**missed**) | [seventh pass](runs/msc_seventh_pass.rst) |
| Skew across the core domain | at most 100 ps | each partition's registers spread over about 160 ps below its pin (views of the seventh pass), and the top's own registers over 302 ps (third pass) (**missed**) | [seventh pass](runs/msc_seventh_pass.rst), [third pass](runs/msc_third_pass.rst) |
| Hold buffers | under 10% of cell area | second pass: bank 7.93% routed, scheduler 8.37% after its ECO | [second pass](runs/msc_second_pass.rst) |
| Utilization bank / scheduler | 54% / 52% | third pass: bank 55.6% routed before its ECO stage, scheduler 54.5% after global route | [third pass](runs/msc_third_pass.rst) |
| Plain channels between partitions | at most 12 um | 11.8 um between the bank columns; the die's margins beside the outer banks and south of the lower banks are plain and wider (**missed** by the own check) | [second pass](runs/msc_second_pass.rst) |
| SLVT share | at most 28% of cells | second pass: bank 8.6%, scheduler 5.9% | [second pass](runs/msc_second_pass.rst) |
| Scan | every chain flushes | bank 4 chains of 1,505 and scheduler 4 of 2,587 to 2,588; top 8 chains through the partitions in the RTL's order, then the top's flops, 4,337 to 6,987 flops, chain 7 ending on the 64 `hclk` flops behind a lock-up latch (seventh pass, tree-stage netlists of the bank and top, routed scheduler) | `make check-scan-shift`, [seventh pass](runs/msc_seventh_pass.rst) |
| Static IR drop | 3% (2% top, 1% partition) | scheduler 0.71% VDD, 0.68% VSS (seventh pass, whole run); bank 0.84% (third pass, whole run); top 15.7% VDD, 14.7% VSS with the fifth pass's grid (**missed**). The grid and bumps of 95ca786 are estimated at 1.46% with the partitions' current spread along their pins, and not yet measured | [seventh pass](runs/msc_seventh_pass.rst), [sixth pass](runs/msc_sixth_pass.rst), [fifth pass](runs/msc_fifth_pass.rst) |
| Spine cuts of the plan | routable | global route of run D (seventh pass): 2,489 overflow after two rounds (M2 1,417, M6 538, M4 499), not yet detail-routed; the fifth pass's detailed route from 4,150 overflow left 1,610 markers (**missed**) | [seventh pass](runs/msc_seventh_pass.rst), [fifth pass](runs/msc_fifth_pass.rst) |

Found in the third to seventh passes and not yet fixed:

- The bank's detailed route does not converge since the bank is repaired after its global route (5,386 overflow,
  3,989 markers after nineteen rounds). Its earlier route, repaired after its tree only, left 14 markers.
- The top's remaining overflow lies in the spine, on `bank_fill_data`, `bank_req_wdata` and `bank_rsp_data`, and
  at the partitions' pin edges; the fifth pass's detailed route left its markers at the same places.
- The partitions' clock trees spread over about 160 ps below their pins, so the latest partition registers miss the
  595 ps insertion limit and the core domain misses its skew limit. The top's own registers spread over 302 ps under
  the taps' leaf trees (third pass).
- The south-east register groups hang at the far end of the serial clock trunk, which runs up to the spine and back
  down, so their taps can be padded but never brought earlier.
- The top has been placed with the new power grid (M8 and M9 two-thirds metal) but its drop has not been measured.
  Sign-off's IR check feeds each partition's current into one node at the centre of its supply pins, which adds
  about 49 mV under the scheduler (sixth pass analysis).
- The bank's ECO stage routes every net again, which undid part of its repair in the fifth pass, and the
  scheduler's ECO stage has no finished route.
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
