# Oncilla-UTX

Oncilla-UTX validates UTF-8 text, applies simple case folding and transcodes
it to UTF-8 or UTF-16LE at one 512-bit AXI4-Stream beat per cycle of a
1.0625 GHz clock. It is one flat block, `oncilla_utx`, in ASAP7 with eight
fold-table SRAMs and four elastic-buffer SRAMs, configured over a 32-bit
AXI4-Lite port. The specification is in [doc/plan.rst](doc/plan.rst), the
ports and registers in [doc/interface.rst](doc/interface.rst), and the
integration notes in [doc/integration.rst](doc/integration.rst).

![Routed base revision](runs/routed_base.png)

**Status: not signed off.** The base revision is routed to GDS. The whole
sign-off run on layout 10 (commit b1ebde1) passed 27 checks and failed one,
electrical, on 14 scan-enable pins up to 13.8 ps over the slew limit at SS.
Layout 11 (commit 04a1037, the flow as committed) mends them: the sign-off's
slack and electrical checks pass on it, and the whole run on it has not been
made yet. Every item that does not pass stands in
[signoff/pending](signoff/pending). The narrow revision has been placed and
routed from the same netlist, without a sign-off run. The records are in
[runs/signoff_base.rst](runs/signoff_base.rst) and
[runs/runs.rst](runs/runs.rst).

**RTL freeze.** The RTL is frozen as of commit b8707ea, its last change.
The base revision built from it (layout 11, commit 04a1037) measures a die
of 371.142 x 248.130 um (92,091 um2) and a core of 368.982 x 245.970 um
(90,758 um2), at 44.00% utilization at the floorplan and 47.45% routed.
From here on an RTL change needs a reason from a report, a review or a
failing test, written in its commit.

## Targets and measured results

Figures name the commit and the run that gave them. "Sign-off" marks a
figure of the sign-off command's whole run on layout 10; the other figures
come from the flow's reports and the project's own scripts. The block is one
flat level, so its flat timing is its own timing.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Setup at SS, 5% OCV, both modes | 941 ps, slack >= 0 | +34.2 ps (sign-off); +34.2 ps on layout 11 | b1ebde1, run 10; 04a1037, run 11 (slack check) |
| Hold at SS, TT and FF, both modes | slack >= 0 | +5.8 ps (sign-off); +5.3 ps on layout 11 | b1ebde1, run 10; 04a1037, run 11 (slack check) |
| Slew, capacitance | Liberty limits | slew: 14 pins over at SS, worst 333.8 ps against 320 (sign-off); 0 over on layout 11 | b1ebde1, run 10; 04a1037, run 11 (electrical check) |
| Placed setup before repair | within 47 ps of the period | -125.0 ps (ideal clocks, no timing repair); missed, see pending | 04a1037, run 11 |
| Peak rate, peak-eligible text | >= 68.0 GB/s | 68.01 GB/s (sign-off goal) | b1ebde1, bench run workload |
| First output byte, no back-pressure | <= 18 cycles | 13 (workload), 18 worst over the checked runs; one 7-pass case gives 19, see pending | b1ebde1, bench runs |
| Static IR drop | <= 3% per rail | VDD 1.97%, VSS 1.86% (sign-off; SRAM power from the specification's figures, an estimate) | b1ebde1, run 10 |
| Power on the workload | -- | 93.28 mW at TT (sign-off; SRAM views typical only, an estimate) | b1ebde1, run 10 |
| Start utilization, base | 44% | 44.00% | 04a1037, run 11 |
| Routed utilization, base | <= 48% | 47.45% | 04a1037, run 11, scripts/utilization.py |
| Cell growth after scan insertion | about 5% | 13% (25,310 against 22,212 um2 of cells, sign-off's cell area of layout 10); missed, see pending | b1ebde1, run 10 |
| Outline | about 1.5:1, wider east-west | core 368.982 x 245.970 um (1.50:1) | 04a1037, run 11 |
| Narrow revision | <= 48% at the end | 47.05% at the floorplan, 48.60% placed, 50.78% routed; missed, see pending | 809f0d3, runs/narrow_first.rst |
| Narrow pins | west, east and south pins as the base revision's | 1,229 pins compared, none differs | 809f0d3, make pin-compare |
| SLVT share | <= 28% of instances | 14.73% routed | 04a1037, run 11, scripts/slvt_share.py |
| Cells | about 52,000 (estimate), 104,000 ceiling for synthesis | 140,816 after synthesis; see pending | 783d4de and later, synthesis |
| Scan | 16 balanced chains, shift simulated | 16 x 1,609 to 1,610 flip-flops; shift passes on the routed netlist | 04a1037, run 11, make scan-check |
| Reset | no control output unknown after reset | passes on the routed netlist | 04a1037, run 11, tools/fourstate.sh |
| Coverage | 90% line and branch, all runs | lines 96.8%, branches 95.0%, no exclusion (sign-off) | b1ebde1, run 10 |
| Mutants | survivors get better tests | 47 of 50 caught; 3 survivors argued equivalent, no formal proof | 5a057f4 and later, runs/mutants.rst |
| DRC, LVS, routing | no error beyond a stock block's | pass (sign-off; DRC on 190 of 950 windows, SRAMs black boxes) | b1ebde1, run 10 |
| Sign-off | SIGNOFF PASS, both revisions | FAIL on electrical only (base, layout 10); narrow not run | b1ebde1, run 10 |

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

rebuilds the base revision from a clean checkout to GDS, runs the whole
sign-off on it, the scan shift, four-state, utilization, SLVT and floorplan
checks on the routed layout, places the narrow revision and compares its
west, east and south pins with the base revision's. It runs outside CI and
takes several hours, most of them in the sign-off command's DRC.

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
