# Oncilla-UTX

Oncilla-UTX validates UTF-8 text, applies simple case folding and transcodes
it to UTF-8 or UTF-16LE at one 512-bit AXI4-Stream beat per cycle of a
1.0625 GHz clock. It is one flat block, `oncilla_utx`, in ASAP7 with eight
fold-table SRAMs and four elastic-buffer SRAMs, configured over a 32-bit
AXI4-Lite port. The specification is in [doc/plan.rst](doc/plan.rst), the
ports and registers in [doc/interface.rst](doc/interface.rst), and the
integration notes in [doc/integration.rst](doc/integration.rst).

![Routed base revision](runs/routed_base.png)

**Layout 18, the repaired RTL, signed off.** Both revisions are laid out
from one netlist of the RTL of commit 48c438a, which holds engineering
change 1's extra-pass counter in the sources and five repairs made after
release 1.2 ([runs/repairs.rst](runs/repairs.rst)): two-pass beats run at
two cycles a beat, the input returns to one beat per cycle after an output
stall, folds of U+023A and U+023E to one byte stay in the crossbar window,
bytes beyond `in_tkeep` no longer flag a beat, and the functional
constraints time `scan_en` to every test-enable pin with three cycles. The
last layout stage mends hold on the sign-off's own extraction. `make
signoff` from a clean clone of commit b5ce18e, with an empty build and
environment, built both revisions and printed `SIGNOFF PASS
oncilla_utx-base: 28 passed` and `SIGNOFF PASS oncilla_utx-narrow: 28
passed`; every own check and the hand-off package of each revision passed
(22 of 22 steps). Its figures are recorded in `runs/signoff.csv` at commit
b190392 ([runs/layout18.rst](runs/layout18.rst), section 5). **Release 1.3
is commit b190392**: `make signoff RELEASE=1` on the same clone at that
commit printed `SIGNOFF PASS` with 29 checks for both revisions, the
record check included, and ended 22 of 22 steps
([runs/release.rst](runs/release.rst)). [signoff/pending](signoff/pending)
is empty.

**Release 1.2 (engineering change 1), not complete.** Release 1.2 applied
the extra-pass counter and the ID version 0x02 to release 1.1's routed
layouts by a scripted change ([runs/eco1.rst](runs/eco1.rst)). A clean clone
rebuilt both changed layouts; the narrow revision passed the release bars
(`SIGNOFF PASS oncilla_utx-eco-narrow: 30 passed`, configuration of commit
6820177), and the base revision's release run was not made again after its
constraint audit timed out ([runs/release.rst](runs/release.rst)). The
change's patches (`eco/`), stage (`eco.mk`), configuration
(`signoff/oncilla_utx_eco*.toml`) and scripts (`flow/eco*.tcl`,
`scripts/eco_*.py`, `tools/eco_repair.tcl`) stay in the tree outside the
build and CI; they run at commit b07ee2d, the last whose `make signoff`
applied them.

**Release 1.1 (commit 56db56e), signed off.** Layout 17, from the RTL frozen
at commit d5fe5d0: `make signoff RELEASE=1` in a clean clone printed
`SIGNOFF PASS` for both revisions ([runs/release.rst](runs/release.rst),
[runs/layout17.rst](runs/layout17.rst)). **Release 1.0 (commit 0d674cd)**,
layout 15, was not signed off (narrow revision at 49.61% utilization).

The outline is fixed at the base revision's die of layout 14, 370.548 x
247.860 um, so a new netlist moves the starting utilization and not the
die.

## Targets and measured results

The table gives layout 18. Sign-off figures come from the two whole
sign-offs of `make signoff` in a clean clone of commit b5ce18e, and own
checks from the steps of the same run (runs/layout18.rst, section 5);
bench figures come from the sign-off's bench check on the RTL of commit
48c438a, the rest from the flow's reports of the same layouts.
Release 1.1's and 1.2's figures are in their run records.

| Target | Limit | Base | Narrow | Source |
|---|---|---|---|---|
| Sign-off | SIGNOFF PASS | PASS, 28 checks passed (3,370 s) | PASS, 28 checks passed (3,966 s) | sign-off |
| Setup at SS, 5% OCV, both modes | 941 ps, slack >= 0 | +31.7 ps | +22.9 ps | sign-off |
| Hold at SS, TT and FF, both modes | slack >= 0 | +2.4 ps (FF), after 10 delay cells of the hold stage | +3.5 ps (FF), after 2 delay cells | sign-off |
| Port skew | 47.05 ps at SS (5% of the period) | 32.4 ps | 36.9 ps | sign-off |
| Slew, capacitance, fanout | Liberty limits | electrical passes, 0 pins over; worst slew 265 ps of 320 at SS | electrical passes, 0 pins over; worst slew 266 ps of 320 at SS | sign-off |
| Static IR drop | <= 3% per rail | VDD 1.52%, VSS 1.40% | VDD 1.46%, VSS 1.27% | sign-off (estimate: SRAM power from the specification) |
| Power on the workload | -- | 79.13 mW at TT | 79.86 mW at TT | sign-off (estimate) |
| Peak rate, peak-eligible text | >= 68.0 GB/s | 68.01 GB/s, also with bytes beyond `in_tkeep` | same RTL | bench |
| Two-pass beats | 32 input bytes a cycle (two cycles a beat) | 200, 200 and 400 beats in 398, 398 and 798 cycles | same RTL | bench, utf16_ascii run |
| Rate after an output stall | one beat a cycle | 2,000 of 2,000 cycles after each of six stalls | same RTL | bench, backpressure run |
| First output byte, no back-pressure | <= 18 cycles | 18 worst over the checked runs; 13 in the workload | same RTL | bench |
| Capture after `scan_en` changes | three cycles (integration notes, section 3.2) | latest pin 1,687.9 ps after the port; +622.2 ps (two cycles: -318.8 ps) | latest pin 1,459.4 ps after the port; +777.1 ps (two cycles: -163.9 ps) | make flow-scan-enable on the sign-off's SS parasitics |
| Outline | die at most 91,845 um2, about 1.5:1 | core 368.388 x 245.700 um (1.50:1) | core 368.388 x 229.770 um | flow/floorplan.tcl |
| Start utilization | 44% (base) | 42.56% | 45.49% | layout 18, outline report |
| Routed utilization | <= 48% | 44.48% | 47.68% | layout 18, scripts/utilization.py |
| Narrow pins | west, east and south pins as the base's | 1,229 pins compared, none differs | the same compare | scripts/pin_compare.py |
| SLVT share | <= 28% of instances | 11.94% | 13.38% | scripts/slvt_share.py |
| Cells | 132,000 (specification 7.1); the sign-off allows 1.5 x 104,000 | 128,120 (sign-off count) | same netlist | sign-off |
| Scan | 16 balanced chains, shift simulated | 16 chains of 1,577 to 1,578 flip-flops, shift and capture pass | same chains, shift and capture pass | tools/scan_shift.sh |
| Reset | no control output unknown after reset | passes | passes | tools/fourstate.sh |
| Coverage | 90% line and branch | lines 97.10%, branches 95.76% | same RTL | sign-off |
| Mutants | survivors get better tests | 29 of 30 and 18 of 20 control mutants caught; survivors 18 and 92 argued equivalent by hand, 110 changes only the number of fold SRAM accesses (runs/mutants.rst, section 2.2) | same RTL | sign-off |
| DRC, LVS, routing | no error beyond a stock block's | pass (DRC 0 beyond the stock rules on 190 of 950 windows, 119,118 stock markers; LVS and routing pass) | pass (DRC 0 beyond the stock rules on 183 of 912 windows, 118,228 stock markers; LVS and routing pass) | sign-off |
| Hand-off package | views, reports, pins, manifest | written and checked, 12 of 12 items | written and checked, 12 of 12 items | make handoff |

## Test command

```
make test
```

runs the reference model's unit tests; the sign-off command's lock, design,
testbench, mutant and coverage checks; synthesis and the flow through
placement with its checks; the equivalence check of the placed netlist
against the RTL; the early sign-off run on the placed layout; and the
floorplan, scan and SLVT checks. CI runs it from `.ci/run`. A clean clone
of commit b5ce18e ran `.ci/run` with an empty environment in 22 minutes
beside a whole sign-off run: the sign-off checks 587 s, synthesis and
placement 207 s, the equivalence check 67 s, the early sign-off run 403 s
and the rest under 20 s.

```
make signoff
```

rebuilds both revisions from a clean checkout to GDS, the last layout
stage being a hold step on the sign-off's own extraction of the routed
layout, writes and checks their hand-off views, compares the west, east and south pins of the two
layouts, runs the whole sign-off of each revision in turn (each recording
its figures into `runs/signoff.csv`), runs the scan shift, four-state,
utilization, SLVT, floorplan and scan-enable scripts on each layout, and
writes the hand-off package of each revision. It fails if any step fails
and lists the failed steps. `make signoff RELEASE=1` runs the sign-off
under its release bars instead, which fail on any open item, and records
nothing: its record check compares the figures with the committed
`runs/signoff.csv` of a recording run. It runs outside CI. On this machine,
from a clean clone of commit b5ce18e, the layouts took 24 (base) and 21
(narrow) minutes on 8 threads, 17 and 16 of them the sign-off's extraction
for the hold stage, and the whole sign-offs 56 and 66 minutes, 2 hours 52
minutes in all. A whole sign-off peaked at about 30 GB. Two sign-off runs
at once, or one beside a second extraction, have run this 47 GB machine
out of memory (runs/layout18.rst), so run one at a time.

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

## Known weaknesses

- Mutants 18 and 92 of the sign-off's draw survive. Both are argued
  equivalent by hand and checked by a monitor and by the same mutation one
  slot over, but the equivalence checker gave no answer for either, so no
  formal proof exists. Mutant 110 changes only the number of fold SRAM
  accesses of a table command, which no test at the ports can see.
- The reset sweep's step at offset -1, which reaches the register block's
  drop of an ungranted table command, rests on the exact cycle of the
  write's handshake. Were that to move by a cycle the step could end DONE,
  and the check that some step is cancelled would still pass through the
  step at -2.
- The bench checks extra-pass counts through each run's sum, not beat by
  beat, and loads only two one-byte fold targets.
- After an output stall, with the input offered in every cycle, 34 to 80
  beats stay in the elastic buffer, so the first byte of a later record
  waits that long.
- The Liberty views carry `scan_en`'s setup without the three-cycle path,
  so the chip must apply the capture rule of the integration notes
  (section 3.2) itself.
- The scan bench's captured values are not compared with a model.
- Both revisions meet hold by less than 4 ps at FF, and the block has not
  been timed flat inside a chip.
- Release 1.0 was not rebuilt, and release 1.2's base revision has no
  release run.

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
| eco/, eco.mk | engineering change 1 of release 1.2: patches and layout stage, outside the build (they run at commit b07ee2d) |
| flow/, flow.mk | floorplan, macro, pin, power-grid, scan, placement, clock-tree and routing scripts |
| tools/ | tool commands, synthesis script, equivalence jobs, simulation runners |
| scripts/ | the project's own layout checks and the test and sign-off steps |
| signoff/ | sign-off configuration, locked limits, pending items |
| doc/ | specification, interface, fold-table format, integration notes, design review |
| runs/ | run table, run records, layout pictures, report excerpts |
