.. ==============================================================
.. layout18.rst  Layout 18, both revisions from the repaired RTL
.. ==============================================================

==============================================
Run record: layout 18, both revisions repaired
==============================================

1 Builds
========

Layout 18 is the first layout from the RTL after release 1.2: the
extra-pass counter of engineering change 1 in the sources, and the repairs
of ``runs/repairs.rst``. Both revisions were built from one netlist of the
RTL of commit 48c438a, with the flow settings of layout 17, and signed off
by ``make signoff`` at commit c568902, which adds a run record to it. A trial of the same flow on the RTL of commit
6ef4f17, without the output-backlog repair and with ``scan_en`` still held
in the functional constraints, had ended the narrow revision at 48.07%;
the netlist of commit 48c438a came out 256 um2 smaller at synthesis
(36,034.1 against 36,290.7 um2, 128,517 cells), and the narrow revision at
47.68%.

================================  =====================  =====================
Figure (flow)                     Base                   Narrow
================================  =====================  =====================
start utilization                 42.56%                 45.49%
routed utilization                44.48%                 47.68%
routed setup, hold (flow)         +22.8 ps, +3.1 ps      +21.8 ps, +3.2 ps
global-route overflow             595 tracks             --
SLVT share                        11.94%                 13.38%
west, east and south pins         1,229 compared         0 differ from the base
``scan_en`` tree                  25,820 sinks, 24 nets  25,820 sinks, 21 nets
================================  =====================  =====================

The base and narrow layouts took 9 and 6 minutes on 8 threads. Views and the pin compare
passed.

2 Sign-off of the base revision
===============================

The base revision's whole sign-off ran first and did not end: after
2,602 s the machine ran out of memory, and the kernel ended the sign-off
command while its constraint audit was still running. A sign-off
extraction started by hand beside it, for the hold step below, had taken
the last 10 GB. The checks that had ended were:

::

   PASS  lock, size, design, structure, bench, placement, coverage, grid,
         crossings, equiv, lvs, macros, power, electrical, parasitics,
         corners, gatesim, ir
   FAIL  slack        35 of 36 items passed, 1445 s
         fail hold/func/FF: -0.000495 ns (at least 0), in_tkeep[2] to
         u_front.u_stream_in.skid_entry[1][514]$_DFFE_PP_/D; 1 of 78989
         endpoints miss, by 0.000495 ns in all

rtl, routing, drc, clocks, sdc, constrained, exceptions, goals and record
did not report. Setup at SS is +31.7 ps in the functional mode; hold is
+9.5 ps at SS, +5.5 ps at TT and -0.5 ps at FF in the functional mode, and
+0.4 ps at FF in the shift mode, on the same port path.

The flow repairs hold to 3 ps on its own extraction, which read this path
about 3.5 ps more optimistically than the sign-off. Engineering change 1
met the same spread with a last step on the sign-off's parasitics, so that
step is now a stage of the flow: the routed layout is written as the stage
``routed``, the sign-off extracts it, every end that holds by less than
3 ps at SS or FF on those parasitics gets a delay cell where its setup
slack allows, and the final report and GDS are made again (``flow.mk``,
hold on the sign-off's parasitics).

The step was run on the base revision's routed layout with the SS and FF
parasitics of the interrupted sign-off, which had extracted that same
layout, in a build of its own. It put delay cells on ten ends, from
0.56 ps to 2.87 ps at FF on those parasitics, six of them bits of the skid
buffer's ``in_tkeep`` field, and rerouted 19 nets. The sign-off's
extraction and timing of the held layout (``--only parasitics,slack``)
then passed:

::

   PASS  parasitics   3 of 3 items passed, 1469 s
   PASS  slack        36 of 36 items passed, 1472 s
   figures: period_ns=0.941 setup_slack_ns=0.031687 hold_slack_ns=0.002427

The whole sign-off of the held base revision then ran alone, in the same
build of its own, without recording (``runs/signoff_excerpt_base.txt``):

::

   SIGNOFF FAIL oncilla_utx-base (not signed off): 28 passed; failed: record
   FAIL  record       11 of 17 items passed
         fail excepted_endpoints: 51648, recorded as 8 (within 0.02)
         fail synth_cells: 1.285e+05, recorded as 1.3192e+05 (within 2.64e+03)

Every check but the record passed: setup +31.7 ps at SS, hold +2.4 ps at
FF (+11.5 ps at SS), port skew 32.4 ps, worst slew 265 ps of 320, static IR
drop 1.52% (VDD) and 1.40% (VSS), 79.13 mW at TT (estimates), DRC 0 beyond
the stock rules on 190 of 950 windows (119,118 stock markers), LVS,
routing, the constraint audit, equivalence and gate simulation. The record
check compares the figures with the committed ``runs/signoff.csv``, which
still holds release 1.1's, since the run did not record; its six misses
are the new netlist, the new exceptions of ``scan_en`` and a shorter
wiring, not a fault of the layout. The run took 60 minutes.

The narrow layout of section 3 was built before the stage existed, and the
held base layout was built in a build of its own. The recording ``make
signoff`` of section 5 built both with the stage.

3 Sign-off of the narrow revision
=================================

The narrow revision's whole sign-off, which the same ``make signoff`` ran
after the base revision's had ended, passed in 3,803 s:

::

   SIGNOFF PASS oncilla_utx-narrow: 28 passed; not applicable: frozen,
   antenna, rebuilt, levels, faults, record

Its figures (``runs/signoff_excerpt_narrow.txt``): setup +22.9 ps at SS,
hold +2.8 ps at FF (+3.7 ps at SS), port skew 36.9 ps at SS against
47.05 ps, worst slew 266 ps against 320 ps, static IR drop 1.46% (VDD) and
1.27% (VSS), 79.86 mW on the workload at TT (both estimates, SRAM power
from the specification), 128,120 cells, DRC 0 beyond the stock rules on
the 183 of 912 windows that the deck ran (118,228 stock markers), LVS and
routing pass. Coverage is 96.90% of lines and 95.60% of branches. The
mutant draw caught 29 of 30 and 17 of 20 control mutants: survivor 18 is
the known one on the swing sum, and 92 (the fold-code condition of
``oncilla_back``), 108 (``table_drop`` in ``oncilla_regs``) and 110 (the
table arbiter's grant) are new in this draw (mutant record, section 2.2).
Because the sign-off recorded its figures into ``runs/signoff.csv`` with
the base revision's run missing, and both layouts are built again with the
hold stage, that file was left as committed.

The project's own checks passed on both revisions: scan shift through 16
chains of 1,577 to 1,578 flip-flops with the capture under the rule,
four-state reset, utilization, SLVT share and floorplan. The hand-off
package of the narrow revision was written and checked (``HANDOFF PASS 12
items``); the base revision's has no sign-off report.

4 Capture rule of scan_en
=========================

``make flow-scan-enable`` on each revision's sign-off SS parasitics:

==========================================  ============  ============
Figure at SS                                Base          Narrow
==========================================  ============  ============
latest scan flip-flop pin after the port    1,687.9 ps    1,459.4 ps
latest clock gate after the port            1,517.5 ps    1,458.1 ps
setup slack, three cycles                   +622.2 ps     +775.0 ps
setup slack, two cycles                     -318.8 ps     -166.0 ps
hold slack at the launch edge               +72.2 ps      +59.1 ps
==========================================  ============  ============

The report fails with two cycles in both revisions (425 and 41 ends), as
it must.

5 Recording sign-off
====================

``make signoff`` then ran from a clean clone of commit b5ce18e with an
empty build and environment. That commit adds to 48c438a only the
bench's earlier reset steps for mutant 108 (commit 690d629) and run
records. It built both revisions, each with the hold stage, in 24 (base)
and 21 (narrow) minutes on 8 threads, 17 and 16 minutes of them being the
sign-off's extraction of the routed layout. The routed layouts are byte
for byte those of sections 1 to 3, and the held base layout is byte for
byte that of section 2. The hold stage put delay cells on 10 ends of the
base revision and on 2 of the narrow one (``input_keep[51]`` at 1.87 ps
and ``fold_code[1328]`` at 2.78 ps, FF, on the sign-off's parasitics). Its
sign-off steps then took 125 minutes, the two whole sign-offs one after
the other:

::

   SIGNOFF PASS oncilla_utx-base: 28 passed; not applicable: frozen,
   antenna, rebuilt, levels, faults, record
   SIGNOFF PASS oncilla_utx-narrow: 28 passed; not applicable: frozen,
   antenna, rebuilt, levels, faults, record
   22 passed, 0 failed

The base run took 3,370 s and the narrow run 3,966 s. Both wrote their
figures into ``runs/signoff.csv``, which commit b190392 holds with the
excerpts (``runs/signoff_excerpt_base.txt``,
``runs/signoff_excerpt_narrow.txt``) and the routed pictures.

==================================  =====================  =====================
Figure (sign-off unless marked)     Base                   Narrow
==================================  =====================  =====================
setup slack, SS                     +31.7 ps               +22.9 ps
hold slack, FF (SS)                 +2.4 ps (+11.5 ps)     +3.5 ps (+3.7 ps)
port skew, SS (limit 47.05 ps)      32.4 ps                36.9 ps
worst slew, SS (limit 320 ps)       265 ps                 266 ps
static IR drop, VDD and VSS         1.52%, 1.40%           1.46%, 1.27%
power on the workload, TT           79.13 mW               79.86 mW
DRC beyond the stock rules          0 (190 of 950          0 (183 of 912
                                    windows)               windows)
coverage, lines and branches        97.10%, 95.76%         97.10%, 95.76%
mutants caught, all and control     29 of 30, 18 of 20     29 of 30, 18 of 20
routed utilization (own script)     44.48%                 47.68%
SLVT share (own script)             11.94%                 13.38%
scan chains (own check)             16, 1,577 to 1,578     16, 1,577 to 1,578
``scan_en`` setup, three cycles     +622.2 ps              +777.1 ps
hand-off package                    12 of 12 items         12 of 12 items
==================================  =====================  =====================

Both sign-offs draw the same mutants. Survivors 18, 92 and 110 remain;
108 is caught by the ``reset_min`` run (mutant record, section 2.2). The
narrow revision's ``scan_en`` figures moved with its two delay cells: the
latest pins are as in section 4, and three cycles pass by 777.1 ps (two
would miss by 163.9 ps), with 61.1 ps of hold. The four-state reset check,
the floorplan check and the pin compare (1,229 pins, none differs) passed
on both.

6 Not run
=========

The release run of these layouts (release 1.3) is in the release record. Flat timing of
the block inside a chip, with its own tree and parasitics around it, has
not been run.
