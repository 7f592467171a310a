# Cavansite-MSC

Cavansite-MSC is one memory-side cache slice of a CXL memory expander, in ASAP7 at 900 MHz. It holds a
64 KB, four-way, write-back cache of 64-byte lines between the link layer and one DDR5-6400 memory
controller. The top level `msc_slice` holds the intake, a 16-entry stream prefetcher, the return network,
the memory hub and an AHB-Lite register slave. It places two hardened partitions: the bank `msc_bank`
(four copies, each with four 64x28 tag SRAMs and four 256x128 data SRAMs) and the scheduler `msc_sched`
(a reorder queue and a 64-line write buffer in eight 64x64 register files).

![The top on its floorplan: four bank copies, the scheduler, the 88 um spine with the monitor keep-out, and the placement density of the top's own cells (run: top at placement density 0.30, fourth pass, after global route)](runs/msc_fourth_pass_top_layout.png)

The specification is in [doc/plan.rst](doc/plan.rst) and [doc/interface.rst](doc/interface.rst), the
review of the plan in [doc/design_review.rst](doc/design_review.rst), and the record of runs in
[runs/](runs/README.rst).

## Status

The design is **not signed off**. The third pass rebuilt every level from synthesis
([runs/msc_third_pass.rst](runs/msc_third_pass.rst)); the fourth and fifth passes
([runs/msc_fourth_pass.rst](runs/msc_fourth_pass.rst), [runs/msc_fifth_pass.rst](runs/msc_fifth_pass.rst)) ran
on the same builds. Every level now has a routed database, a GDS and a whole `signoff run` (the bank's from the
third pass, the scheduler's and the top's from the fifth).

- Top (fifth pass: the fourth pass's placement at density 0.30, routed, filled and streamed with the flow files
  of 0d8e20a, the final database then given the name step of 414b922): detailed-routed for the first time, with
  1,610 router markers left after four rounds (958 in the spine, 431 at u_bank3's north-west corner). It was
  placed and routed on the third pass's views of the placed partitions and streamed with the routed partitions'
  GDS (before their ECO stages). Its whole run FAILS on routing (1,612 violations) and lvs (109
  shorts) from those markers; on electrical and slack (setup -218.3 ps, hold -126.5 ps on scan shift paths),
  since the flow held the scan enable constant and never buffered it, and the top has no timing repair after its
  tree; on equiv and rtl (the partitions' scan inputs, stitched behind the top's flops, and prefetcher and
  register-file registers that the rtl check could not match by name); on grid and ir (supply pins of the clock
  trunk's cells, since tied in the flow; run alone after that, IR reads 15.7%, limit 2%); on macros (the views' LEF), clocks (one port register 0.7 ps over) and
  constrained (a constant id bit). Bench, coverage, mutants, crossings, structure, sdc and exceptions pass.
  The run also fails drc (15 rules at the route's markers), levels (the partitions' runs fail) and record (no
  recorded row yet); gatesim passes (SIGNOFF FAIL: 16 pass, 14 fail; 274 mW).
- Scheduler (routed database of 84e6bed, before its ECO stage; fifth pass whole run): routing, drc, lvs, IR
  (0.71%), bench, coverage and mutants pass; setup misses by 53.9 ps at 193 port captures of `mc_rsp_data`, 91
  pins exceed the slew limit and one clock pin its slew limit; hold passes. Its ECO stage, which repairs these
  before routing, has no finished route yet.
- Bank (routed database of 50681c7): its whole run of the third pass FAILS on routing (14 markers at data SRAM 1),
  lvs, slack (setup -215.8 ps, hold -85.1 ps), clocks, electrical and the record. The ECO stage now routes every
  net again (`ECO_ROUTE_FRESH`), since its route around the kept wiring stalled near 1,000 markers.
  The stage's fifth-pass run (94 minutes on 6 threads) left 1,217 markers after four rounds (1,933 around the kept
  wiring). The whole run of its result (fifth pass): setup -175.7 ps at SS (74 endpoints), hold -1.1 ps at FF
  (1 endpoint), 477 pins over the slew limit, port-register skew 84.4 ps, 1,197 routing violations and 96 LVS
  shorts, and 8 layout rules at the bank's south edge where those markers lie (drc); equiv, rtl, IR (0.84%), bench,
  coverage and gatesim pass (SIGNOFF FAIL: 20 pass; drc fails; mutants, routing, lvs, slack, clocks, electrical
  and record are open).

The bank's whole run of the third pass judged its routed database before the ECO stage, with the sign-off files of
commit d87b0df. The scheduler's and the top's whole runs of the fifth pass judged their routed databases with the
sign-off files of this pass's commits (scheduler: 0c9d7cb; top: cc51d2a). The table keeps earlier passes'
figures where this pass has none. Timing figures rest on the typical-only SRAM views and, unless a run says otherwise, on placement or global-route parasitics:
they are estimates. Every open item is listed in [signoff/pending](signoff/pending). The mutant figures come
from c0f51cc, and the top's coverage and mutant runs pass again in the fifth pass's whole run.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Hit throughput, hits spread across banks | at least 57.6 GB/s | 57.61 GB/s (fd13cef) | bench `+test=workload` under `signoff run --only design,bench` |
| Read-hit latency, farthest bank | at most 10 cycles | 8 cycles (fd13cef) | bench `+test=workload` |
| Coverage, lines and branches | at least 90% | 100% at every level; top again at fd13cef | `signoff run --only coverage` |
| Mutants caught | 26 of 30 and 14 of 20 | top 30 and 18; scheduler 27 and 19; bank 23 and 19 (**missed**, the seven survivors change nothing at the slice's ports) | `signoff run --only mutants` |
| Core clock 900 MHz at SS, setup | slack at least 0 | fifth pass whole runs of routed databases: top -218.3 ps (392 endpoints, no repair at the top, **missed**); scheduler -53.9 ps before its ECO stage (193 port captures, **missed**); bank -175.7 ps after its ECO stage with every net routed again (74 endpoints, **missed**; -215.8 ps and 592 endpoints before it, third pass) | [fifth pass](runs/msc_fifth_pass.rst), [third pass](runs/msc_third_pass.rst) |
| Hold at SS and FF | slack at least 0 | fifth pass whole runs: top -126.5 ps at SS and -115.2 ps at FF (2,002 and 3,597 endpoints on scan shift paths, no hold repair at the top, **missed**); scheduler passes (+1.6 ps) before its ECO stage; bank -1.1 ps at FF after its ECO stage (1 endpoint, **missed**; -85.1 ps and 520 endpoints before it, third pass) | [fifth pass](runs/msc_fifth_pass.rst), [third pass](runs/msc_third_pass.rst) |
| Insertion delay | at most 595 ps | third pass, top tree stage (placement parasitics): bank pins 261 to 267 ps and scheduler pin 194 ps, top registers 276 to 578 ps, partition registers about 500 ps on average | [third pass](runs/msc_third_pass.rst) |
| Skew across the core domain | at most 100 ps | top registers alone spread over 302 ps at the top's tree stage (**missed**) | [third pass](runs/msc_third_pass.rst) |
| Hold buffers | under 10% of cell area | second pass: bank 7.93% routed, scheduler 8.37% after its ECO | [second pass](runs/msc_second_pass.rst) |
| Utilization bank / scheduler | 54% / 52% | third pass: bank 55.6% routed before its ECO stage, scheduler 54.5% after global route | [third pass](runs/msc_third_pass.rst) |
| Plain channels between partitions | at most 12 um | 11.8 um between the bank columns; the die's margins beside the outer banks and south of the lower banks are plain and wider (**missed** by the own check) | [second pass](runs/msc_second_pass.rst) |
| SLVT share | at most 28% of cells | second pass: bank 8.6%, scheduler 5.9% | [second pass](runs/msc_second_pass.rst) |
| Scan | every chain flushes | bank 4 and scheduler 4 chains; top 8 chains through the partitions, 4,336 to 6,987 flops (placed netlists, first pass) | `make check-scan-shift` |
| Static IR drop | 3% (2% top, 1% partition) | bank 0.84% with M5 straps every 2.7 um (third pass, whole run); scheduler 0.71% VDD, 0.68% VSS (fifth pass, whole run of the routed scheduler before its ECO stage); top 15.7% VDD, 14.7% VSS, worst at the scheduler (fifth pass, `--only ir` on the routed top given the supply step, with the bump array of 86b5150; **missed**, not yet analysed) | [third pass](runs/msc_third_pass.rst), [fifth pass](runs/msc_fifth_pass.rst) |
| Spine cuts of the plan | routable | detailed-routed (fifth pass, from the global route with 4,150 overflow at placement density 0.30): 1,610 markers after four rounds, 958 in the spine and 431 where the memory hub's buses leave it over u_bank3 (**missed**) | [fifth pass](runs/msc_fifth_pass.rst), [fourth pass](runs/msc_fourth_pass.rst) |

Found in the third to fifth passes and not yet fixed:

- The denser M5 straps left 14 markers at one corner of the bank's data SRAM 1, where the SRAM's read data and
  the nets under it meet on M4 and M6.
- The top's remaining overflow (fourth pass) lies in the memory hub's lower half, mostly on `bank_fill_data`
  and the hub's merged request data, and at the link hub's east end, where the east banks' link buses leave it;
  the detailed route's markers (fifth pass) gather at the same places and at u_bank3's north-west corner.
- The top's scan enable was never buffered (10,674 scan flops on its port), so the routed top misses slew by
  hundreds of nanoseconds and its scan shift paths were never hold-repaired. The constraints now leave it free in
  the flow (8d11bc6); the top's placement has not been run again since.
- The top's flops are stitched ahead of the partitions' chains, so the partitions' scan inputs differ from the
  RTL's and the synthesized netlist's (equiv, rtl). The rtl check also could not match 94 prefetcher and
  register-file registers by name, and 65 of their neighbours' next states then differ (not yet traced).
- The bank's ECO stage repairs timing on the first route's wiring and then routes every net again, which
  undoes part of the repair (setup -3.6 ps before the reroute, -175.7 ps in sign-off after it).
- The top's own registers spread over 302 ps under the taps' leaf trees, so the core domain misses its skew
  limit at the top alone.
- The partitions' timing views give the scheduler's tree as 181 to 239 ps, against 312 ps in the flow's own tree
  stage, and the difference is not explained.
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
