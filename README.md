# Cavansite-MSC

Cavansite-MSC is one memory-side cache slice of a CXL memory expander, in ASAP7 at 900 MHz. It holds a
64 KB, four-way, write-back cache of 64-byte lines between the link layer and one DDR5-6400 memory
controller. The top level `msc_slice` holds the intake, a 16-entry stream prefetcher, the return network,
the memory hub and an AHB-Lite register slave. It places two hardened partitions: the bank `msc_bank`
(four copies, each with four 64x28 tag SRAMs and four 256x128 data SRAMs) and the scheduler `msc_sched`
(a reorder queue and a 64-line write buffer in eight 64x64 register files).

![The top on its second-pass floorplan: four bank copies, the scheduler, the 88 um spine with the monitor keep-out, and the pin fields (run: top run D with the clock trunk, second pass)](runs/msc_second_pass_top_layout.png)

The specification is in [doc/plan.rst](doc/plan.rst) and [doc/interface.rst](doc/interface.rst), the
review of the plan in [doc/design_review.rst](doc/design_review.rst), and the record of runs in
[runs/](runs/README.rst).

## Status

The design is **not signed off**. The RTL is frozen at commit fa3cb84 (see below). Both partitions are now
routed without a DRC marker, streamed to GDS, given hand-off views and a whole `signoff run`, and both runs
FAIL. The bank (second pass) fails on setup by 390 ps and hold by 157 ps, because the gated branches of its
clock tree arrive up to 270 ps after its port registers, and on slew and IR drop. The scheduler, after a
scripted ECO on its routed database, fails on setup by 5.7 ps, hold by 8.6 ps, one port register's skew by
0.1 ps and IR drop (before the ECO: 40.9 ps, 1.2 ps, 49 slew pins and clock slew). The top's global route was blocked
from M7 over the partitions by the router's own rule for blocks; routed with the partitions typed as core cells
and with the spine raised to 88 um, it overflows 17,476 after two rounds (from 272,675). Its detailed route
came to 33,796 markers after two rounds and was stopped, so the top has no GDS or whole run yet. Timing figures rest on the typical-only SRAM
views and, unless a run says otherwise, on placement or global-route parasitics: they are estimates. Every open
item is listed in [signoff/pending](signoff/pending). The bank's figures come from commit 9205774, the top's
global route from d52e20e, the scheduler's from ebaf14c to fa3cb84 (the partitions' RTL differs between them
only by one declaration in the scheduler's intake) with the ECO stage of de76329, and the mutant figures from
c0f51cc.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Hit throughput, hits spread across banks | at least 57.6 GB/s | 57.61 GB/s | bench `+test=workload` under `signoff run --only design,bench` |
| Read-hit latency, farthest bank | at most 10 cycles | 8 cycles | bench `+test=workload` |
| Coverage, lines and branches | at least 90% | 100% at every level | `signoff run --only coverage` |
| Mutants caught | 26 of 30 and 14 of 20 | top 30 and 18; scheduler 27 and 19; bank 23 and 19 (**missed**, the seven survivors change nothing at the slice's ports) | `signoff run --only mutants` |
| Core clock 900 MHz at SS, setup | slack at least 0 | bank -390 ps routed (**missed**, whole run); scheduler -5.7 ps routed after its ECO (**missed**, whole run); top -103 ps after global route (first pass, run A, ideal clock) | [second pass](runs/msc_second_pass.rst), [first pass](runs/msc_first_pass.rst) |
| Hold at SS and FF | slack at least 0 | bank -157 ps (**missed**, 1,517 endpoints at FF); scheduler -8.6 ps at FF after its ECO (**missed**, six endpoints); top not repaired | [second pass](runs/msc_second_pass.rst), [first pass](runs/msc_first_pass.rst) |
| Insertion delay | at most 595 ps | partitions alone: bank 225 to 346 ps and scheduler 354 to 476 ps at their trees; top trunk in a session of its own on the first pass's placement (placement parasitics): bank flops 562 to 571 ps mean, data SRAMs up to 654 ps (**missed**) | [second pass](runs/msc_second_pass.rst) |
| Skew across the core domain | at most 100 ps | scheduler alone 122 ps, bank port registers 85 ps before the mean; trunk estimate 130 ps flat (**missed**) | [second pass](runs/msc_second_pass.rst) |
| Hold buffers | under 10% of cell area | bank 7.93% routed, scheduler 8.37% after its ECO | [second pass](runs/msc_second_pass.rst) |
| Utilization bank / scheduler | 54% / 52% | 53.5% routed / 54.3% after its ECO | [second pass](runs/msc_second_pass.rst) |
| Plain channels between partitions | at most 12 um | 11.8 um between the bank columns (top run D); the die's margins beside the outer banks and south of the lower banks are plain and wider (**missed** by the own check) | [second pass](runs/msc_second_pass.rst) |
| SLVT share | at most 28% of cells | bank 8.6%, scheduler 5.9% | [second pass](runs/msc_second_pass.rst) |
| Scan | every chain flushes | bank 4 and scheduler 4 chains; top 8 chains through the partitions, 4,336 to 6,987 flops (placed netlists, first pass) | `make check-scan-shift` |
| Static IR drop | 3% (2% top, 1% partition) | bank 1.17% VDD, 1.21% VSS; scheduler 1.59% VDD, 1.42% VSS (**missed**); top not measured | [second pass](runs/msc_second_pass.rst) |
| Spine cuts of the plan | routable | global route of the top overflows 17,476 after two rounds (88 um spine, run D) | [second pass](runs/msc_second_pass.rst) |

Found in this pass and not yet fixed:

- The bench found that the scheduler counts AGE_PROMOTIONS once for each issue that promotes entries, not once
  for each promoted entry as [doc/interface.rst](doc/interface.rst) states (with the age limit at 2 and 16
  reads queued, the counter rose by 2 while 10 entries were promoted). Either the RTL or the specification must
  change at the next scheduler build; the check was not added to the bench.
- The clock plan's budget cannot be met as written: the bank's data SRAMs take 346 ps inside the partition,
  which leaves 249 ps of the 595 ps for the trunk, and the trunk reaches the banks' pins at about 300 ps.
- The bank's gated clock branches (response queue, fill buffer) have first buffers that drive 46 to 54 fF of
  wire, and arrive up to 270 ps after the port registers once routed. Their tree must be rebuilt.

The RTL was frozen at commit fa3cb84 after the memory hub's request register, the pipelined prefetcher pick,
the scheduler's landing-entry clock gates and the scan chains through the partitions. The partitions'
outlines at the freeze are 199.8 x 95.04 um (bank) and 230.04 x 81.54 um (scheduler), derived in
[doc/plan.rst](doc/plan.rst) ("Outlines at RTL freeze"). The die was 481.572 x 343.98 um at the freeze and is
509.544 x 363.96 um since the spine was raised to 88 um in the second pass ("Die and regions"). After the freeze an RTL
change needs a reason from a report, a review or a failing test.

Synthesis gave 20,242 cells for the bank, 43,617 for the scheduler at `ROQ_DEPTH` 16 and about 26,900 for
the top's own logic, against the plan's 20,000, 20,000 and 13,000. The scheduler's excess is storage that
the function needs ([runs/msc_sched_timing.rst](runs/msc_sched_timing.rst)).

## Building

You need the tools installed on the machine: OpenROAD-flow-scripts in `$FLOW_HOME` with its asap7
platform, Yosys with `read_slang`, Verilator, Icarus Verilog, rumur (for `make model`), and the `signoff`
command, which is the project's sign-off and is not part of this repository.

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
| `make check-all` | the checks beside sign-off (flat timing, clock targets, cell mix, floorplan targets, four-state and scan shift simulation) |
| `scripts/bumps.py WIDTH HEIGHT` | writes the bump array into `signoff/msc_slice.toml` after a die change |

`make ci` runs `signoff lock`; `signoff run --only lock,design,bench,coverage,mutants` at each level;
`signoff run --early` at each level (the bank on its placed database, the scheduler and the top on their
synthesized netlists); the bank through placement; the floorplan and scan check on the placed bank; and the
four-state simulation. It closes with a line `ci: N passed, N failed`. The scan shift simulation of the top
takes about half an hour, so it is in `make check-all`, not in CI.

Build results go to `build/`, which is not part of the repository.
