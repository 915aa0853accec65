# Oncilla-UTX

Oncilla-UTX validates UTF-8 text, applies simple case folding and transcodes
it to UTF-8 or UTF-16LE at one 512-bit AXI4-Stream beat per cycle of a
1.0625 GHz clock. It is one flat block, `oncilla_utx`, in ASAP7 with eight
fold-table SRAMs and four elastic-buffer SRAMs, configured over a 32-bit
AXI4-Lite port. The specification is in [doc/plan.rst](doc/plan.rst), the
ports and registers in [doc/interface.rst](doc/interface.rst), and the
integration notes in [doc/integration.rst](doc/integration.rst).

![Routed base revision](runs/routed_base.png)

**Engineering change 1 (release 1.2, not yet released), signed off.** The
read-only register `CNT_EXTRA_PASSES` at 0x094 and the ID version byte 0x02
(specification, section 8) are applied to both routed layouts of release
1.1 by a scripted stage (`make eco`, [eco.mk](eco.mk)), with the RTL, model
and testbench changes as patches in [eco/](eco/) and their own sign-off
configuration, [signoff/oncilla_utx_eco.toml](signoff/oncilla_utx_eco.toml).
The changed layouts of commit 60c3274 give `SIGNOFF PASS
oncilla_utx-eco-base: 29 passed` and `SIGNOFF PASS oncilla_utx-eco-narrow:
29 passed` under that configuration, with hold at +4.3 and +3.4 ps against
the change's target of +2 ps and 44.88% and 47.90% utilization; both
revisions' hand-off packages are built and checked, and the project's own
checks pass on both. The two runs were made target by target in one build
folder, one at commit 60c3274 (narrow) and one at commit 7498f29 (base),
and their figures are in `runs/signoff.csv` from commit 9c42e03. The record
is [runs/eco1.rst](runs/eco1.rst), with pictures of the change's region,
[runs/eco_base.png](runs/eco_base.png) and
[runs/eco_narrow.png](runs/eco_narrow.png). Release 1.2 is not complete
([runs/release.rst](runs/release.rst)): `make signoff RELEASE=1` on a clean
clone of commit d7fab8d rebuilt both changed layouts from the committed
files with the recorded counts, and the narrow revision then printed
`SIGNOFF PASS oncilla_utx-eco-narrow: 30 passed` under the release bars
(record 17 of 17, with the configuration of commit 6820177). The base
revision's release run failed: the sign-off's constraint audit did not end
within its 60-minute time-out, so clocks, sdc, constrained, exceptions and
record failed while every other check passed. The configuration now gives
every tool four times its default time-out (commit 2fd1ae2), and the base
revision's release run has not been made again.

**Release 1.1 (commit 56db56e), signed off.** Layout 17. Both revisions
come from one netlist of the RTL frozen at commit d5fe5d0, synthesized by
commit 0e6ab6e without the registers that are constant or equal to another
from reset on, and placed with the setting that gives spare setup slack
back for area ([runs/area17.rst](runs/area17.rst)). `make signoff
RELEASE=1` in a clean clone printed `SIGNOFF PASS oncilla_utx-base: 29
passed` and `SIGNOFF PASS oncilla_utx-narrow: 29 passed` under the
release bars, with nothing open, and ended `20 passed, 0 failed`
([runs/release.rst](runs/release.rst)). The clone built its layouts at
commit b737fbd and was brought to commit 56db56e, which adds only records
and documents, before that call. The figures below come from the recording
`make signoff` before it, of commit 3372635 on a clean checkout of commit
34f5bb0, whose routed layouts are byte for byte the release's
([runs/layout17.rst](runs/layout17.rst)). The narrow revision ends at
47.87% routed utilization against the 48% that the requirements allow
(48.39% at layout 16, 49.61% at layout 15), and
[signoff/pending](signoff/pending) is empty. Its hold at sign-off passes by
only 0.13 ps.

**Release 1.0 (commit 0d674cd), not signed off.** Both revisions of layout
15 were built and signed off by `make signoff` from a clean checkout of
commit 0d674cd ([runs/release.rst](runs/release.rst)), and `make
signoff` in a checkout of that commit builds it again; that was not rerun
for layout 16 or release 1.1. Its narrow revision ended at 49.61% routed
utilization.

**RTL freeze.** The RTL was frozen at commit 09aaac8 and changed once after
that, in commits 6eb9268 and d5fe5d0, because the `multipass` bench run
failed: the beat accepted behind an 8-pass beat took 20 cycles against 18
(`BENCH FAIL latency 20 cycles for input beat 114`, commit b16cda0). A
folded beat with three lead bytes in a lane now drops `in_tready` for the
next cycle. The freeze commit is now d5fe5d0. The outline is fixed at the
base revision's die of layout 14, 370.548 x 247.860 um, so later netlists
move the starting utilization (42.82% at layout 17) and not the die.

## Targets and measured results

Engineering change 1 is measured on the changed layouts of commit 60c3274:
sign-off figures from each revision's whole run (narrow at commit 60c3274,
base at commit 7498f29, recorded in commit 9c42e03) and the project's own
scripts on both ([runs/eco1.rst](runs/eco1.rst)).

| Target of the change | Limit | Base | Narrow | Source |
|---|---|---|---|---|
| Sign-off, change's configuration | SIGNOFF PASS | PASS, 29 checks passed; the release run failed on the constraint audit's time-out and is not made again yet | PASS, 29 checks passed; 30 with the record check in the release run | sign-off, 7498f29 (base), 60c3274 (narrow); release runs, d7fab8d (base), 6820177 (narrow) |
| Hold at SS, TT and FF, both modes | >= +2 ps | +4.3 ps | +3.4 ps | sign-off |
| Setup at SS, 5% OCV | slack >= 0 | +30.3 ps | +29.7 ps | sign-off |
| Routed utilization | <= 48% | 44.88% | 47.90% | sign-off goals; scripts/utilization.py |
| Frozen: ports, pins, pin order, outline, placement, tree but new sinks | unchanged | frozen passes (7 of 7); 0 cells moved or resized | frozen passes (7 of 7); 0 cells moved or resized | sign-off; scripts/pin_compare.py (1,229 pins, 0 differ) |
| Cells added, removed, nets routed again | at most 700, 400, 2,500 (patch: 420 and 335) | 553, 360, 1,729 | 632, 344, 1,824 | sign-off goals |
| Scan | 16 chains within one flip-flop, shift passes | 1,577 to 1,578, passes | 1,577 to 1,578, passes | tools/scan_shift.sh |
| Reset | no control output unknown | passes | passes | tools/fourstate.sh |
| SLVT share | <= 28% | 11.60% | 11.67% | scripts/slvt_share.py |
| Equivalence to the patched RTL's netlist and to the patched RTL | proved | equiv and rtl pass | equiv and rtl pass | sign-off |
| Bench, coverage, mutants on the patched RTL | pass, 90%, survivors get tests | bench 15 of 15; 96.9% lines, 95.2% branches; 47 of 50 | bench 15 of 15; 96.9% lines, 95.2% branches; 47 of 50 | sign-off |
| IR drop, power | <= 3% | VDD 1.73%, VSS 1.55%; 79.70 mW (estimates) | VDD 1.46%, VSS 1.53%; 80.56 mW (estimates) | sign-off |

The surviving mutants are 18, 93 and 98 of the change's draw (98 is the
release draw's 99); see runs/eco1.rst.

The table below is release 1.1's.

Both revisions are measured on layout 17. The sign-off figures come from
the whole sign-off runs of the `make signoff` of commit 3372635 on the
layouts that its clean checkout at commit 34f5bb0 built; the other figures
come from the flow's reports and the project's own scripts on the same
build (runs/layout17.rst).

| Target | Limit | Base | Narrow | Source |
|---|---|---|---|---|
| Sign-off | SIGNOFF PASS | PASS, 28 checks passed; 29 with the record check in the release run | PASS, 28 checks passed; 29 in the release run | sign-off, 3372635; release run, 56db56e |
| Setup at SS, 5% OCV, both modes | 941 ps, slack >= 0 | +30.3 ps | +29.7 ps | sign-off |
| Hold at SS, TT and FF, both modes | slack >= 0 | +2.6 ps | +0.1 ps (0.131 ps, thin) | sign-off |
| Port skew | 47.05 ps at SS (5% of the period) | 34.1 ps | 22.2 ps | sign-off |
| Slew, capacitance, fanout | Liberty limits | electrical passes, 0 pins over; worst slew 264 ps of 320 at SS | electrical passes, 0 pins over; worst slew 263 ps of 320 at SS | sign-off |
| Static IR drop | <= 3% per rail | VDD 1.73%, VSS 1.55% (an estimate: SRAM power from the specification) | VDD 1.46%, VSS 1.53% | sign-off |
| Power on the workload | -- | 79.62 mW at TT (estimate) | 80.46 mW (80.02 and 80.96 mW at layout 16) | sign-off |
| Peak rate, peak-eligible text | >= 68.0 GB/s | 68.01 GB/s | 68.01 GB/s | sign-off bench |
| First output byte, no back-pressure | <= 18 cycles | 18 worst over every bench run (multipass, pauses, tables, resets and others); 13 in the workload | same RTL | bench, d5fe5d0, runs/latency.rst |
| Outline | die at most 91,845 um2, about 1.5:1 | 91,844 um2, core 368.388 x 245.700 um (1.50:1) | 85,941 um2, core 368.388 x 229.770 um | sign-off |
| Start utilization | 44% (base) | 42.82% | 45.77% | layout 17 |
| Routed utilization | <= 48% | 44.86% | 47.87% | layout 17, scripts/utilization.py |
| Cell growth after scan insertion | 8.8% with this netlist (the narrow revision's 48%) | 8.6% (22,842.4 um2) | 8.3% (22,775.5 um2) | layout 17, scripts/utilization.py |
| Placed setup (flow figure) | within 47 ps at layout 16; no requirement | -141.2 ps (`in_tdata` to `in_tready`) | -101.8 ps | layout 17, flow/place_report.tcl |
| Clock gates | at most 64 registers each (specification 3.4) | 580 inferred, most 64 registers, each with scan_en as test enable | same netlist | layout 17, make flow-gates (base, after the tree) |
| Narrow pins | west, east and south pins as the base's | 1,229 pins compared, none differs (placed and routed) | the same compare | layout 17, scripts/pin_compare.py |
| SLVT share | <= 28% of instances | 11.59% | 11.66% | layout 17, scripts/slvt_share.py |
| Cells | 132,000 (specification 7.1); the sign-off allows 1.5 x 104,000 | 131,915 (sign-off count) | same netlist | sign-off |
| Scan | 16 balanced chains, shift simulated | 16 chains of 1,575 to 1,576 flip-flops, shift passes | same chains, shift passes | layout 17, make scan-check |
| Reset | no control output unknown after reset | passes | passes | layout 17, tools/fourstate.sh |
| Coverage | 90% line and branch | lines 96.8%, branches 95.2% | same RTL | sign-off |
| Mutants | survivors get better tests | 47 of 50 caught; survivors 18, 93 and 99 without a formal proof (99: the checker's counterexample needs byte enables with gaps, which the specification forbids) | same RTL | sign-off; runs/mutants.rst |
| DRC, LVS, routing | no error beyond a stock block's | pass (DRC 0 beyond the stock rules on the 190 of 950 windows that the deck ran, 133,856 stock markers; LVS and routing pass) | pass (DRC 0 beyond the stock rules on 183 of 912 windows, 124,414 stock markers; LVS and routing pass) | sign-off |
| Hand-off package | views, reports, pins, manifest | written and checked, 12 of 12 items | written and checked, 12 of 12 items | layout 17, make handoff |

## Test command

```
make test
```

runs the reference model's unit tests; the sign-off command's lock, design,
testbench, mutant and coverage checks; the lock, design and testbench
checks of engineering change 1 on the patched copy (`make eco-quick`);
synthesis and the flow through placement with its checks; the equivalence check of the placed netlist
against the RTL; the early sign-off run on the placed layout; and the
floorplan, scan and SLVT checks. CI runs it from `.ci/run`. A clean
clone of commit d7fab8d ran `.ci/run` with an empty environment in 29
minutes, beside the first steps of a release build on the same machine:
the sign-off checks 644 s, the early sign-off run 659 s, synthesis and
placement 257 s, the equivalence check 94 s, the change's checks 50 s and
the rest under 30 s.

```
make signoff
```

rebuilds both revisions of release 1.1 from a clean checkout to GDS,
applies engineering change 1 to each (register compare, layout change,
repair, sign-off extraction, hold step, final report and GDS), writes and
checks the changed layouts' hand-off views, compares the west, east and
south pins of the two changed layouts, runs the whole sign-off of the
change on each revision in turn (each recording its figures into
`runs/signoff.csv`), runs the scan shift, four-state, utilization, SLVT and
floorplan scripts on each changed layout, and writes the hand-off package
of each revision. Release 1.1's own sign-off is `make signoff` at its
commit, 56db56e. It fails if any
step fails and lists the failed steps. `make signoff RELEASE=1` runs the
sign-off under its release bars instead, which fail on any open item, and
records nothing: its record check compares the figures with the committed
`runs/signoff.csv` of a recording run. It runs outside CI. On this machine
the release layouts took about 6 and later 8 to 11 minutes each on 8
threads, the change 20 to 32 minutes a revision (most of it the sign-off's
extraction), and each sign-off run 60 to 70 minutes at first and 95 to 111
minutes in the release 1.2 runs, where the constraint audit alone ran
about 80 minutes (runs/release.rst).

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
At any stage (`FLOW_STAGE=4_cts`, `5_1_grt` or `6_final`), `make
flow-stage-summary` gives the area by kind and the utilization, `make
flow-net-buffers` counts the timing buffers by the net that they serve,
and `make flow-gates` reports every clock gate with the tree behind it and
fails on an inferred gate of more than 64 registers.

## Tools

The project needs the installed `signoff` command (sign-off), OpenROAD and
OpenROAD-flow-scripts with the ASAP7 platform, Yosys, Verilator, KLayout and
Python 3.11. The register compare of the engineering change also needs the
SMT solver `z3` (outside CI). Synthesis, the router, the simulator and the equivalence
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
| eco/, eco.mk | engineering change 1: RTL, model and testbench patches, and the layout stage |
| flow/, flow.mk | floorplan, macro, pin, power-grid, scan, placement, clock-tree and routing scripts |
| tools/ | tool commands, synthesis script, equivalence jobs, simulation runners |
| scripts/ | the project's own layout checks and the test and sign-off steps |
| signoff/ | sign-off configuration, locked limits, pending items |
| doc/ | specification, interface, fold-table format, integration notes, design review |
| runs/ | run table, run records, layout pictures, report excerpts |
