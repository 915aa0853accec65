# Oncilla-UTX

Oncilla-UTX validates UTF-8 text, applies simple case folding and transcodes
it to UTF-8 or UTF-16LE at one 512-bit AXI4-Stream beat per cycle of a
1.0625 GHz clock. It is one flat block, `oncilla_utx`, in ASAP7 with eight
fold-table SRAMs and four elastic-buffer SRAMs, configured over a 32-bit
AXI4-Lite port. The specification is in [doc/plan.rst](doc/plan.rst), the
ports and registers in [doc/interface.rst](doc/interface.rst), and the
integration notes in [doc/integration.rst](doc/integration.rst).

![Routed base revision](runs/routed_base.png)

**Release 1.0 (commit 0d674cd), not signed off.** Both revisions of
layout 15 come from one netlist of commit d5fe5d0 and were built and
signed off by `make signoff` from a clean checkout of commit 0d674cd (two
calls on one build; [runs/release.rst](runs/release.rst)). The sign-off command printed
`SIGNOFF PASS oncilla_utx-base: 28 passed` and `SIGNOFF PASS oncilla_utx-narrow: 28 passed`. The block is not signed off, because
the project's own utilization and floorplan checks fail on the narrow
revision: it ends at 49.61% routed utilization against the 48% that the
requirements allow. Three attempts at the causes that the counts showed
(hold buffers, the placer's buffering, area recovery) took it from 50.17%
and are recorded in [runs/closure.rst](runs/closure.rst). The other open
items are the cell growth (9.9% against about 3.8%) and the placed setup of
both revisions (-100.4 and -126.8 ps against -47 ps, closed after the
tree). Each stands in [signoff/pending](signoff/pending) with its figure.
The sign-off command's release run (`--release`) was not made: it fails on
any open item, and three stand.

Closed since layout 14: the worst beat of the pass planner (8 passes) is in
the bench, and the beat behind it meets the 18-cycle limit after an RTL
change; the hold buffers fell from 9,918 to 2,727 in the base revision; the outline is
frozen at the base die of the RTL freeze (91,844 um2, within the
specification's 91,845); one `make signoff` builds and signs off both
revisions and writes the hand-off package of each. The records are
[runs/layout15.rst](runs/layout15.rst), [runs/closure.rst](runs/closure.rst),
[runs/latency.rst](runs/latency.rst) and [runs/mutants.rst](runs/mutants.rst).

**RTL freeze.** The RTL was frozen at commit 09aaac8 and changed once after
that, in commits 6eb9268 and d5fe5d0, because the `multipass` bench run
failed: the beat accepted behind an 8-pass beat took 20 cycles against 18
(`BENCH FAIL latency 20 cycles for input beat 114`, commit b16cda0). A
folded beat with three lead bytes in a lane now drops `in_tready` for the
next cycle. The freeze commit is now d5fe5d0. The outline is fixed at the
base revision's die of layout 14, 370.548 x 247.860 um, so the changed
netlist moved the starting utilization (43.96%) and not the die.

## Targets and measured results

Both revisions are measured on layout 15 (commit 0d674cd, netlist of
commit d5fe5d0). "Sign-off" marks a figure of the sign-off command's whole
run of that revision in the same `make signoff` call; the other figures
come from the flow's reports and the project's own scripts on the same
build (runs/layout15.rst).

| Target | Limit | Base | Narrow | Source |
|---|---|---|---|---|
| Sign-off | SIGNOFF PASS | PASS, 28 checks passed | PASS, 28 checks passed | sign-off, 0d674cd |
| Setup at SS, 5% OCV, both modes | 941 ps, slack >= 0 | +32.2 ps (sign-off) | +35.9 ps (sign-off) | sign-off, 0d674cd |
| Hold at SS, TT and FF, both modes | slack >= 0 | +1.9 ps (sign-off) | +2.4 ps (sign-off) | sign-off, 0d674cd |
| Port skew | 47.05 ps at SS (5% of the period) | 10.5 ps | 41.2 ps | sign-off, 0d674cd |
| Slew, capacitance, fanout | Liberty limits | electrical passes, 0 pins over; worst slew 261.4 ps of 320 at SS | electrical passes, 0 pins over; worst slew 262.5 ps of 320 at SS | sign-off, 0d674cd |
| Static IR drop | <= 3% per rail | VDD 1.72%, VSS 1.76% (an estimate: SRAM power from the specification) | VDD 1.84%, VSS 2.05% | sign-off, 0d674cd |
| Power on the workload | -- | 90.06 mW at TT (estimate) | 88.97 mW | sign-off, 0d674cd |
| Peak rate, peak-eligible text | >= 68.0 GB/s | 68.01 GB/s | 68.01 GB/s | sign-off bench, 0d674cd |
| First output byte, no back-pressure | <= 18 cycles | 18 worst over every bench run (multipass, pauses, tables, resets and others); 13 in the workload | same RTL | bench, d5fe5d0, runs/latency.rst |
| Outline | die at most 91,845 um2, about 1.5:1 | 91,844 um2, core 368.388 x 245.700 um (1.50:1) | 85,941 um2, core 368.388 x 229.770 um | sign-off, 0d674cd |
| Start utilization | 44% (base) | 43.96% | 46.99% | layout 15 |
| Routed utilization | <= 48% | 46.40% | **49.61%, missed** | layout 15, scripts/utilization.py |
| Cell growth after scan insertion | about 3.8% (the narrow revision's 48%) | **9.9%, missed** (24,242.2 um2) | **9.9%, missed** (24,253.6 um2) | layout 15, scripts/cell_tally.py |
| Placed setup | within 47 ps | **-100.4 ps, missed** | **-126.8 ps, missed** | layout 15, flow/place_report.tcl |
| Narrow pins | west, east and south pins as the base's | 1,229 pins compared, none differs (routed) | the same compare | layout 15, scripts/pin_compare.py |
| SLVT share | <= 28% of instances | 8.11% | 10.92% | layout 15, scripts/slvt_share.py |
| Cells | planned 135,700 (specification 7.1); the sign-off allows 1.5 x 104,000 | 134,995 (sign-off count) | same netlist | sign-off, 0d674cd |
| Scan | 16 balanced chains, shift simulated | 16 chains of 1,610 to 1,611 flip-flops, shift passes | same chains, shift passes | layout 15, make scan-check |
| Reset | no control output unknown after reset | passes | passes | layout 15, tools/fourstate.sh |
| Coverage | 90% line and branch | lines 96.8%, branches 95.2% | same RTL | sign-off, 0d674cd |
| Mutants | survivors get better tests | 47 of 50 caught; survivors 18, 93 and 99 without a formal proof (99: the checker's counterexample needs byte enables with gaps, which the specification forbids) | same RTL | sign-off, 0d674cd; runs/mutants.rst |
| DRC, LVS, routing | no error beyond a stock block's | pass (DRC 0 beyond the stock rules on the 190 of 950 windows that the deck ran, 114,644 stock markers; LVS and routing pass) | pass (DRC 0 beyond the stock rules on 183 of 912 windows, 108,900 stock markers; LVS and routing pass) | sign-off, 0d674cd |
| Hand-off package | views, reports, pins, manifest | written and checked, 12 of 12 items | written and checked, 12 of 12 items | layout 15, make handoff |

## Test command

```
make test
```

runs the reference model's unit tests; the sign-off command's lock, design,
testbench, mutant and coverage checks; synthesis and the flow through
placement with its checks; the equivalence check of the placed netlist
against the RTL; the early sign-off run on the placed layout; and the
floorplan, scan and SLVT checks. CI runs it from `.ci/run`.

```
make signoff
```

rebuilds both revisions from a clean checkout to GDS and writes and checks
their hand-off views, compares the west, east and south pins of the two
routed layouts, runs the whole sign-off on each revision in turn (each
recording its figures into `runs/signoff.csv`), runs the scan shift,
four-state, utilization, SLVT, floorplan and buffer scripts on each routed
layout, and writes the hand-off package of each revision. It fails if any
step fails and lists the failed steps. It runs outside CI. On this machine
the layouts take about six minutes each on 8 threads and each sign-off run
about 70 minutes.

```
make handoff
```

gathers the hand-off package of each revision under
`build/handoff/<revision>`: the GDS, the final netlist, the LEF abstract,
Liberty at SS, TT and FF, the SPEF, each mode's SDC, the pin table, the
sign-off's timing and IR-drop reports and a manifest with checksums, and
checks it with `scripts/handoff_check.py`. It needs the routed layout, its
views and the revision's whole sign-off run, and fails, naming the file, if
one is missing. `make flow-views VARIANT=<revision>` writes the views alone,
and `make flow-buffers VARIANT=<revision>` counts the inserted cells by kind.

## Tools

The project needs the installed `signoff` command (sign-off), OpenROAD and
OpenROAD-flow-scripts with the ASAP7 platform, Yosys, Verilator, KLayout and
Python 3.11. Synthesis, the router, the simulator and the equivalence
checker are described in [tools/README.rst](tools/README.rst), which also
says which tool runs each step.

## Layout of the repository

| Folder | Contents |
|---|---|
| rtl/ | SystemVerilog RTL, one module per file |
| tb/ | top-level testbench, four-state and scan shift benches, SRAM models |
| model/ | Python reference model, fold-table generator, case generator |
| tests/ | model unit tests and generated testbench cases |
| constraints/ | SDC of the func and shift modes |
| flow/, flow.mk | floorplan, macro, pin, power-grid, scan, placement, clock-tree and routing scripts |
| tools/ | tool commands, synthesis script, equivalence jobs, simulation runners |
| scripts/ | the project's own layout checks and the test and sign-off steps |
| signoff/ | sign-off configuration, locked limits, pending items |
| doc/ | specification, interface, fold-table format, integration notes, design review |
| runs/ | run table, run records, layout pictures, report excerpts |
