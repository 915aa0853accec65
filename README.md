# Oncilla-UTX

Oncilla-UTX validates UTF-8 text, applies simple case folding and transcodes
it to UTF-8 or UTF-16LE at one 512-bit AXI4-Stream beat per cycle of a
1.0625 GHz clock. It is one flat block, `oncilla_utx`, in ASAP7 with eight
fold-table SRAMs and four elastic-buffer SRAMs, configured over a 32-bit
AXI4-Lite port. The specification is in [doc/plan.rst](doc/plan.rst), the
ports and registers in [doc/interface.rst](doc/interface.rst), and the
integration notes in [doc/integration.rst](doc/integration.rst).

![Routed base revision](runs/routed_base.png)

**Layout 22, both revisions signed off.** Both revisions are laid out from
one netlist of the RTL of commit 66e9605 with the flow of commit 0037795.
`make signoff` from a clean clone of commit 66e9605, with an empty build
and environment, printed `SIGNOFF PASS oncilla_utx-base: 28 passed` and
`SIGNOFF PASS oncilla_utx-narrow: 28 passed`, and every own check and both
hand-off packages passed (22 of 22 steps;
[runs/layout22.rst](runs/layout22.rst)). The run's figures are recorded in
`runs/signoff.csv`, with the excerpts and the routed pictures. Its RTL
accepts one-pass UTF-16LE records of up to 32 bytes one a cycle and
two-pass beats at two cycles a beat, also where a two-byte letter ends a
beat or is split over its end, and holds every first byte within 18
cycles with beats waiting in the elastic buffer, by the argument of the
specification, section 4.6. No release run (`make signoff RELEASE=1`) has
been made of layout 22. [signoff/pending](signoff/pending) is empty.

**Layout 21 (commit d46d211), signed off, below the stated UTF-16LE
rates.** Layout 21, from the RTL of commit 459ba6e, passed both whole
sign-offs ([runs/layout21.rst](runs/layout21.rst)) and had no release run;
its input rates are in [runs/layout22.rst](runs/layout22.rst), section 1.

**Release 1.3 (commit b190392), signed off, with a latency fault.** Layout
18, from the RTL of commit 48c438a: `make signoff RELEASE=1` passed both
revisions with 29 checks ([runs/release.rst](runs/release.rst),
[runs/layout18.rst](runs/layout18.rst)). Its RTL lets the first byte of a
beat leave more than 18 cycles after the beat at record ends that write two
output beats ([runs/latency.rst](runs/latency.rst), sections 3 and 4).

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

The table gives layout 22. Sign-off figures come from the two whole
sign-offs of `make signoff` in a clean clone of commit 66e9605, and own
checks from the steps of the same run (runs/layout22.rst); bench figures
come from the base revision's bench check in the same run, on the RTL of
commit 66e9605, the rest from the flow's reports of the same layouts; a
row that names another run comes from that run. Layouts 18, 20 and 21's,
release 1.1's and release 1.2's figures are in their run records.

| Target | Limit | Base | Narrow | Source |
|---|---|---|---|---|
| Sign-off | SIGNOFF PASS | PASS, 28 checks passed (3,063 s) | PASS, 28 checks passed (3,282 s) | sign-off |
| Setup at SS, 5% OCV, both modes | 941 ps, slack >= 0 | +29.1 ps (`out_swing` into stage 3's `base_swing`) | +24.2 ps (a fold SRAM's read data into `fold_code`) | sign-off |
| Hold at SS, TT and FF, both modes | slack >= 0 | +1.41 ps (FF, shift mode, `in_tdata` into the skid buffer), after 18 delay cells of the hold stage | +3.11 ps (FF, both modes, `cycle_stamp` into the skid buffer), after 124 delay cells | sign-off |
| Port skew | 47.05 ps at SS (5% of the period) | 29.4 ps at SS; 22.0 ps at TT, 19.6 ps at FF | 34.9 ps at SS; 24.9 ps at TT, 21.4 ps at FF | sign-off |
| Slew, capacitance, fanout | Liberty limits | electrical passes, 0 pins over; worst slew 265 ps of 320 at SS | electrical passes, 0 pins over; worst slew 259 ps of 320 at SS | sign-off |
| Static IR drop | <= 3% per rail | VDD 1.46%, VSS 1.24% | VDD 1.71%, VSS 1.39% | sign-off (estimate: SRAM power from the specification) |
| Power on the workload | -- | 79.72 mW at TT | 79.76 mW at TT | sign-off (estimate) |
| Peak rate, peak-eligible text | >= 68.0 GB/s | 68.01 GB/s, also with bytes beyond `in_tkeep` | same RTL | bench |
| One-pass UTF-16LE records | one beat a cycle, 32 input bytes a cycle for 32-byte records (output width) | 200 records of 32 letters in 200 cycles, 100 of 16 letters in 100 | same RTL | bench, utf16_ascii run |
| Two-pass beats | 32 input bytes a cycle (two cycles a beat) | 200, 200 and 400 beats in 398, 398 and 798 cycles; UTF-16LE beats of 62 letters and U+00E9, and with U+00E9 split over every beat end, 200 and 200 in 398 and 398 | same RTL | bench, utf16_ascii run |
| Rate after an output stall | one beat a cycle | 2,000 of 2,000 cycles after each of six stalls, 12 or 13 beats in flight at the end | same RTL | bench, backpressure run |
| First output byte, no back-pressure | <= 18 cycles, by argument (specification, section 4.6) | 18 worst over the checked runs; 15 on the short streams from an idle block; 14, 15, 13 and 13 on the four 3,000-beat latency streams; 13 in the workload | same RTL | bench |
| Output bytes held with the input quiet | all left 40 cycles after the last accepted beat, with `out_tready` high (testbench limit, specification, section 6) | 18 cycles worst over 211 quiet windows | same RTL | bench |
| Capture after `scan_en` changes | three cycles (integration notes, section 3.2) | latest pin 1,483.2 ps after the port; +773.8 ps (two cycles: -167.2 ps) | latest pin 1,343.9 ps after the port; +997.8 ps (two cycles: +56.8 ps) | make flow-scan-enable on the sign-off's SS parasitics |
| Outline | die at most 91,845 um2, about 1.5:1 | core 368.388 x 245.700 um (1.50:1) | core 368.388 x 229.770 um | flow/floorplan.tcl |
| Start utilization | 44% (base) | 42.72% | 45.66% | layout 22, outline report |
| Routed utilization | <= 48% | 44.67% | 47.79% | layout 22, scripts/utilization.py |
| Narrow pins | west, east and south pins as the base's | 1,229 pins compared, none differs | the same compare | scripts/pin_compare.py |
| SLVT share | <= 28% of instances | 12.59% | 12.95% | scripts/slvt_share.py |
| Cells | 132,000 (specification 7.1); the sign-off allows 1.5 x 104,000 | 129,141 (sign-off count) | same netlist | sign-off |
| Scan | 16 balanced chains, shift simulated | 16 chains of 1,582 to 1,583 flip-flops, shift and capture pass | same chains, shift and capture pass | tools/scan_shift.sh |
| Reset | no control output unknown after reset | passes | passes | tools/fourstate.sh |
| Coverage | 90% line and branch | lines 98.28%, branches 96.77% | same RTL | sign-off |
| Mutants | survivors get better tests | 29 of 30 and 19 of 20 control mutants caught; survivors 18 and 92 argued equivalent by hand (runs/mutants.rst, section 2.2). A hand mutant of the flush's idle term fails the `pauses` run (section 2.5); a hand mutant of the hold's open-byte credit survives (section 2.6) | same RTL | sign-off |
| DRC, LVS, routing | no error beyond a stock block's | pass (DRC 0 beyond the stock rules, 127,305 stock markers; LVS and routing pass) | pass (DRC 0 beyond the stock rules, 123,785 stock markers; LVS and routing pass) | sign-off |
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
of commit 5df5763 ran `.ci/run` with an empty environment in 17 minutes
(1,028 s, 7 of 7 steps): the sign-off checks 511 s, placement 165 s, the
equivalence check 44 s, the early sign-off run 285 s and the rest under
20 s.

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
from a clean clone of commit 66e9605, the layouts took 24 (base) and 20
(narrow) minutes on 8 threads, most of them the sign-off's extraction for
the hold stage, and the whole sign-offs 51 (base) and 55 (narrow)
minutes, with a CI run beside the base layout; 2 hours 45 minutes in all. A whole sign-off peaked at about 30 GB. Two sign-off runs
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
  formal proof exists. Mutants 110 (fold SRAM accesses of a table
  command, which no test at the ports can see) and 28 (the input's room
  and record checks in an idle cycle, which the backlog rule has made
  redundant) survived an earlier draw and are not in the draws of
  layouts 21 and 22's RTL; they are argued by hand, not proved (runs/mutants.rst,
  sections 2.3 and 2.4).
- The reset sweep's step at offset -1, which reaches the register block's
  drop of an ungranted table command, rests on the exact cycle of the
  write's handshake. Were that to move by a cycle the step could end DONE,
  and the check that some step is cancelled would still pass through the
  step at -2.
- The bench checks extra-pass counts through each run's sum, not beat by
  beat, and loads only two one-byte fold targets.
- The first-byte bound of 18 cycles with beats waiting in the elastic
  buffer rests on an argument by hand (specification, section 4.6) and on
  the testbench's runs and probes (runs/latency.rst, section 4); no tool
  has checked the argument.
- The check of output bytes held with the input quiet has a limit of 40
  cycles from a count by hand (specification, section 6). It does not time
  the flush of bytes that are not a beat's first against their 16-cycle
  age, so a design that flushed them at another age within 40 cycles would
  pass it.
- The 3,000-beat UTF-16LE latency streams are admitted at 1.60 and 1.66
  cycles a beat (a diagnostic build of the bench, runs/layout22.rst,
  section 3); UTF-16LE two-pass records meet UTF-8 record ends only in the
  short streams from an idle block.
- The throttle's rules (the proof of one pass, the estimate and the hold
  with its open bytes) are compared with `in_tready` cycle by cycle only
  where the case files state them: the `utf16_ascii` run and the lone
  records of the `illformed` run. The input rate is held to a figure only
  on the rate spans of the `utf16_ascii` run and on the workload.
- A hand mutant of the stage 3 hold that no longer takes back the open
  bytes of a beat's carried unit passes every run: it can only lengthen a
  beat's stay in stage 3 by a cycle, which moves no acceptance cycle and
  which the bench does not time (runs/mutants.rst, section 2.6).
- A UTF-8 beat with a lane of eight bytes of `80` or above and no sequence
  among them (section 4.5) drops `in_tready` for a cycle after it, and a
  beat that writes more than 64 bytes holds stage 3 for up to 4 cycles:
  such ill-formed or expanding text runs slower than before, by design.
- The input's room and record checks no longer bind once the backlog rule
  holds the input; they stay in the RTL and the specification.
- The Liberty views carry `scan_en`'s setup without the three-cycle path,
  so the chip must apply the capture rule of the integration notes
  (section 3.2) itself.
- The scan bench's captured values are not compared with a model.
- Layout 22 meets hold by 1.41 ps at FF in the base revision (`in_tdata`
  into the skid buffer, shift mode) and 3.11 ps in the narrow one, and
  the block has not been timed flat inside a chip, where hold inside the
  block may read a few picoseconds worse than alone.
- Layout 22 has had no release run (`make signoff RELEASE=1`), so no
  release holds the RTL of the latency repair or of the UTF-16LE rate
  repair.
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
