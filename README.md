# Oncilla-UTX

Oncilla-UTX validates UTF-8 text, applies simple case folding and transcodes
it to UTF-8 or UTF-16LE at one 512-bit AXI4-Stream beat per cycle of a
1.0625 GHz clock. It is one flat block, `oncilla_utx`, in ASAP7 with eight
fold-table SRAMs and four elastic-buffer SRAMs, configured over a 32-bit
AXI4-Lite port. The specification is in [doc/plan.rst](doc/plan.rst), the
ports and registers in [doc/interface.rst](doc/interface.rst), and the
integration notes in [doc/integration.rst](doc/integration.rst).

![Routed base revision](runs/routed_base.png)

**Status: base revision signed off (SIGNOFF PASS); narrow revision open.** The base revision of layout 13 (commit ca36ce9)
is routed to GDS. Its first whole sign-off run passed 27 checks and failed
only electrical, on a stale pending row with nothing left under it; with
the row removed (commit 75ccb77) the second whole run printed `SIGNOFF PASS
oncilla_utx-base: 28 passed`. Every item that does not
pass stands in [signoff/pending](signoff/pending): the cell count, one
7-pass latency case, placed setup before the repair after the tree, cell
growth, and the narrow revision's utilization and sign-off. The narrow revision is routed
from the same netlist; its whole sign-off run fails on one electrical item
(two ports without a port buffer, `cfg_rst_n` and `scan_out[9]`), and it
ends at 50.23% against its 48%. The records are in
[runs/signoff_base.rst](runs/signoff_base.rst),
[runs/placed_setup.rst](runs/placed_setup.rst) and
[runs/runs.rst](runs/runs.rst).

**RTL freeze.** The RTL is frozen as of commit b8707ea, its last change.
The netlist changed since at commit 14b2f87, which lets synthesis find the
configuration clock, and at ca36ce9, which sets synthesis's aim; both
revisions of layout 13 come from that one netlist. The base revision
measures a die of 370.278 x 247.590 um (91,677 um2) and a core of 368.118 x
245.430 um (90,347 um2), at 44.00% utilization at the floorplan and 47.02%
routed. From here on an RTL change needs a reason from a report, a review
or a failing test, written in its commit.

## Targets and measured results

Figures name the commit and the run that gave them. "Sign-off" marks a
figure of the sign-off command's whole run on layout 13 (the second run, at commit 75ccb77); the
other figures come from the flow's reports and the project's own scripts.
The block is one flat level, so its flat timing is its own timing.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Setup at SS, 5% OCV, both modes | 941 ps, slack >= 0 | +46.1 ps (sign-off) | ca36ce9, layout 13 |
| Hold at SS, TT and FF, both modes | slack >= 0 | +8.7 ps (sign-off, FF) | ca36ce9, layout 13 |
| Slew, capacitance | Liberty limits | 0 pins over; worst slew 265.3 ps against 320 (sign-off) | ca36ce9, layout 13 |
| Placed setup | within 47 ps of the period | -93.1 ps (SS, ideal clocks, after the placer's own buffering, before the repair after the tree); -363.2 ps without the placer's changes; missed, see pending | ca36ce9, run 13, runs/placed_setup.rst |
| Peak rate, peak-eligible text | >= 68.0 GB/s | 68.01 GB/s (sign-off goal) | ca36ce9, bench run workload |
| First output byte, no back-pressure | <= 18 cycles | 13 (workload), 18 worst over the checked runs; one 7-pass case gives 19, see pending | ca36ce9, bench runs |
| Static IR drop | <= 3% per rail | VDD 2.30%, VSS 1.92% (sign-off; SRAM power from the specification's figures, an estimate) | ca36ce9, layout 13 |
| Power on the workload | -- | 93.34 mW at TT (sign-off; SRAM views typical only, an estimate) | ca36ce9, layout 13 |
| Start utilization, base | 44% | 44.00% | ca36ce9, run 13 |
| Routed utilization, base | <= 48% | 47.02% | ca36ce9, run 13, scripts/utilization.py |
| Cell growth after scan insertion | about 5% | 12.2% (24,723.5 against 22,027.6 um2 of cells, equal to the sign-off's cell area); missed, see pending | ca36ce9, layout 13, scripts/cell_tally.py |
| Outline | about 1.5:1, wider east-west | core 368.118 x 245.430 um (1.50:1) | ca36ce9, run 13 |
| Narrow revision | <= 48% at the end | 47.05% at the floorplan, 48.54% placed, 50.23% routed; missed, see pending | ca36ce9, layout 13 (narrow) |
| Narrow pins | west, east and south pins as the base revision's | 1,229 pins compared, none differs, placed and routed | ca36ce9, layout 13, scripts/pin_compare.py |
| SLVT share | <= 28% of instances | 11.33% routed (narrow 12.43%) | ca36ce9, layout 13, scripts/slvt_share.py |
| Cells | about 52,000 (estimate); the sign-off allows 1.5 times its planned 104,000 | 135,638 after synthesis; see pending | ca36ce9, synthesis |
| Scan | 16 balanced chains, shift simulated | 16 x 1,609 to 1,610 flip-flops; shift passes on both routed netlists | ca36ce9, layout 13, make scan-check |
| Reset | no control output unknown after reset | passes on both routed netlists | ca36ce9, layout 13, tools/fourstate.sh |
| Coverage | 90% line and branch, all runs | lines 96.8%, branches 95.0%, no exclusion (sign-off) | ca36ce9, layout 13 |
| Mutants | survivors get better tests | 47 of 50 caught; 3 survivors argued equivalent, no formal proof | 5a057f4 and later, runs/mutants.rst |
| DRC, LVS, routing | no error beyond a stock block's | pass (sign-off; DRC on 190 of 950 windows, SRAMs black boxes) | ca36ce9, layout 13 |
| Hand-off views | LEF, Liberty (SS, FF), SPEF | written and checked for both revisions (15 of 15 items) | ca36ce9, layout 13, make flow-views |
| Sign-off | SIGNOFF PASS, both revisions | base: SIGNOFF PASS, 28 checks passed; narrow: SIGNOFF FAIL, 27 passed, electrical failed on 2 port buffers (see pending) | ca36ce9, layout 13 |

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
minutes on 8 threads and the whole sign-off about 76 minutes, most of them in
its timing audits and DRC.

```
make flow-views VARIANT=base
```

writes the LEF abstract, the Liberty views at SS and FF and the SPEF of a
routed revision under `build/<variant>/views` and checks them against its
DEF (see the integration notes).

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
