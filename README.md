# Oncilla-UTX

Oncilla-UTX validates UTF-8 text, applies simple case folding and transcodes
it to UTF-8 or UTF-16LE at one 512-bit AXI4-Stream beat per cycle of a
1.0625 GHz clock. It is one flat block, `oncilla_utx`, in ASAP7 with eight
fold-table SRAMs and four elastic-buffer SRAMs, configured over a 32-bit
AXI4-Lite port. The specification is in [doc/plan.rst](doc/plan.rst), the
ports and registers in [doc/interface.rst](doc/interface.rst), and the
integration notes in [doc/integration.rst](doc/integration.rst).

![Routed base revision](runs/routed_base.png)

**Status: base revision signed off (SIGNOFF PASS); narrow revision signed off (SIGNOFF PASS).**
Layout 14 (commit e264215, rebuilt identically by commit 23ecece) is routed
to GDS in both revisions. Its base revision's whole sign-off run printed
`SIGNOFF PASS oncilla_utx-base: 28 passed`. Placed setup of the base
revision is -35.3 ps at the slow corner, within the 47 ps margin, after an
RTL change that shortened the two paths that missed it (commit 09aaac8).
The narrow revision, refit from the same netlist to a core 16 um lower,
printed `SIGNOFF PASS oncilla_utx-narrow: 28 passed` in its own whole run.
Every item that does not pass stands in
[signoff/pending](signoff/pending): the cell count, the narrow
revision's placed setup (-197.7 ps), cell growth, and the
narrow revision's utilization (50.17% routed against 48%). The records are
in [runs/layout14.rst](runs/layout14.rst),
[runs/signoff_base.rst](runs/signoff_base.rst) and
[runs/runs.rst](runs/runs.rst).

**RTL freeze.** The RTL is frozen as of commit 09aaac8, its last change,
which the placed timing report of layout 13 called for (two register groups
beyond the 47 ps margin). Both revisions of layout 14 come from its one
netlist. The base revision measures a die of 370.548 x 247.860 um (91,844
um2) and a core of 368.388 x 245.700 um (90,513 um2), at 43.98% utilization
at the floorplan and 47.07% routed. From here on an RTL change needs a
reason from a report, a review or a failing test, written in its commit.

## Targets and measured results

Figures name the commit and the run that gave them. "Sign-off" marks a
figure of the sign-off command's whole run on layout 14 (the base revision's
at commit e264215, the narrow revision's at 23ecece, on the same files);
the other figures come from the flow's reports and the project's own
scripts. The block is one flat level, so its flat timing is its own timing.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Setup at SS, 5% OCV, both modes | 941 ps, slack >= 0 | +58.8 ps (sign-off) | e264215, layout 14 |
| Hold at SS, TT and FF, both modes | slack >= 0 | +7.1 ps (sign-off, worst) | e264215, layout 14 |
| Slew, capacitance | Liberty limits | 0 pins over; worst slew 263.1 ps against 320 (sign-off) | e264215, layout 14 |
| Port buffers | every port meets a buffer | 0 ports without one (sign-off) | e264215, layout 14 |
| Placed setup | within 47 ps of the period | base -35.3 ps (SS, ideal clocks, after the placer's own buffering, before the repair after the tree); narrow -197.7 ps, missed, see pending | e264215, run 14, runs/layout14.rst |
| Peak rate, peak-eligible text | >= 68.0 GB/s | 68.01 GB/s (sign-off goal) | e264215, bench run workload |
| First output byte, no back-pressure | <= 18 cycles | 13 (workload, e264215); every bench run checks 18 and passes; 18 worst over the checked runs at d5fe5d0, where the beat behind an 8-pass beat is no longer accepted right behind it (20 before) | bench runs, runs/latency.rst |
| Static IR drop | <= 3% per rail | VDD 2.36%, VSS 2.08% (sign-off; SRAM power from the specification's figures, an estimate) | e264215, layout 14 |
| Power on the workload | -- | 92.71 mW at TT (sign-off; SRAM views typical only, an estimate) | e264215, layout 14 |
| Start utilization, base | 44% | 43.98% | e264215, run 14 |
| Routed utilization, base | <= 48% | 47.07% | e264215, run 14, scripts/utilization.py |
| Cell growth after scan insertion | about 5% | 12.5% (24,846.6 against 22,083.3 um2 of cells; the sign-off's cell area is 24,847); missed, see pending | e264215, layout 14, scripts/cell_tally.py |
| Outline | about 1.5:1, wider east-west | core 368.388 x 245.700 um (1.50:1) | e264215, run 14 |
| Narrow revision | <= 48% at the end | 47.03% at the floorplan, 48.43% placed, 50.17% routed; missed, see pending | e264215, layout 14 (narrow) |
| Narrow pins | west, east and south pins as the base revision's | 1,229 pins compared, none differs, placed and routed | e264215, layout 14, scripts/pin_compare.py |
| SLVT share | <= 28% of instances | 12.05% routed (narrow 12.74%) | e264215, layout 14, scripts/slvt_share.py |
| Cells | about 52,000 (estimate); the sign-off allows 1.5 times its planned 104,000 | 135,759 after synthesis (sign-off's count 135,747); see pending | 09aaac8, synthesis |
| Scan | 16 balanced chains, shift simulated | 16 x 1,610 to 1,611 flip-flops; shift passes on both routed netlists | e264215, layout 14, make scan-check |
| Reset | no control output unknown after reset | passes on both routed netlists | e264215, layout 14, tools/fourstate.sh |
| Coverage | 90% line and branch, all runs | lines 96.8%, branches 95.0%, no exclusion (sign-off) | e264215, layout 14 |
| Mutants | survivors get better tests | 47 of 50 caught; survivor 99 not equivalent by a trace of the equivalence checker, 18 and 93 argued equivalent without formal proof | 09aaac8, e264215 and a3e3d33, runs/mutants.rst |
| DRC, LVS, routing | no error beyond a stock block's | pass (sign-off; DRC on 190 of 950 windows, SRAMs black boxes) | e264215, layout 14 |
| Hand-off views | LEF, Liberty (SS, TT, FF), SPEF, SDC of each mode | written and checked for both revisions (20 of 20 items) | 773d5d4, layout 14, make flow-views |
| Hand-off package | views, GDS, netlist, pin table, sign-off reports, manifest | narrow: written, check 12 of 12 items; base: waits for its next whole sign-off run | 32aabd0, layout 14, make handoff, runs/handoff.rst |
| Sign-off | SIGNOFF PASS, both revisions | base: SIGNOFF PASS, 28 checks passed; narrow: SIGNOFF PASS, 28 checks passed (setup +49.7 ps, hold +7.9 ps, IR 1.83% and 1.60%, 94.93 mW) | e264215 and 23ecece, layout 14 |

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

rebuilds the base revision from a clean checkout to GDS, writes and checks
its hand-off views, runs the whole sign-off on it, the scan shift,
four-state, utilization, SLVT and floorplan checks on the routed layout,
places the narrow revision and compares its west, east and south pins with
the base revision's; `VARIANT=narrow` does the same for the narrow
revision. It runs outside CI. On this machine the layout takes about ten
minutes on 8 threads and the whole sign-off 60 to 75 minutes, most of them in
its timing audits and DRC.

```
make flow-views VARIANT=base
```

writes the LEF abstract, the Liberty views at SS, TT and FF, the SPEF and
the constraints of each mode of a routed revision under
`build/<variant>/views` and checks them against its DEF (see the
integration notes).

```
make handoff
```

gathers the hand-off package of each revision under
`build/handoff/<revision>`: the views, the GDS, the final netlist, the pin
table, the sign-off's timing and IR-drop reports and a manifest, and checks
it with `scripts/handoff_check.py`. It needs the routed layout, its views
and the revision's whole sign-off run (`build/signoff/full-<revision>`), and
fails, naming the file, if one is missing; it never runs them itself.
`make handoff-narrow` makes one revision's package.
`make signoff-excerpt VARIANT=<revision> SIGNOFF_RUN='layout N, <revision> revision, commit C'`
writes the short report excerpts kept in `runs/`.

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
