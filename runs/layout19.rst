.. ==============================================================
.. layout19.rst  Layout 19, both revisions after the latency repair
.. ==============================================================

==============================================================
Run record: layout 19, both revisions after the latency repair
==============================================================

1 Builds
========

Layout 19 lays out both revisions from one netlist of the RTL of commit
5424dea, which adds the backlog rule and the elastic buffer's read order
of the latency repair (runs/latency.rst, section 3) to the RTL of layout
18. The flow settings are those of layout 18. ``make signoff`` ran from a
clean clone of commit 5424dea with an empty build and environment, and
built, signed off and checked both revisions.

Synthesis gave 132,253 cells (132,241 standard cells and the twelve
macros), 25,239 registers and 36,339.4 um2, against 128,517 cells and
36,034.1 um2 for layout 18 (specification, section 7.1, splits the growth
by unit). A trial of the same flow on 7 threads, before the recording run,
had routed the base and narrow revisions at 44.87% and 47.91%; the
recording run on 8 threads routed byte for byte the same DEFs.

================================  =====================  =====================
Figure (flow)                     Base                   Narrow
================================  =====================  =====================
start utilization                 42.90%                 45.85%
routed utilization                44.87%                 47.91%
routed setup, hold (flow)         +23.8 ps, +3.1 ps      +23.2 ps, +3.0 ps
global-route overflow, last pass  248 tracks             362 tracks
hold stage, delay cells           1                      4
SLVT share                        12.40%                 13.25%
west, east and south pins         1,229 compared         0 differ from the base
================================  =====================  =====================

The layouts took 32 (base) and 29 (narrow) minutes on 8 threads, most of
it the sign-off's extraction for the hold stage. The hold stage put a
delay cell on ``skid_entry[1][576]`` (2.44 ps at FF on the sign-off's
parasitics) in the base revision, and on four ends of the narrow one, the
worst a scan input of fold lane 6's ``index_s5[0]`` at -2.36 ps.

The flow's port-skew step counts every register that ``scan_en`` reaches
as a port register, as the sign-off does. In the base revision it sized up
the root buffer once and then left 604 registers of staging's ``wr_data``
and ``stage_data`` and the buffer's ``macro_wdata`` up to 57.8 ps after the
mean, behind clock gates whose every buffer was already a ``BUFx12f``
(``FLW-0952``); the narrow revision ended its third round with none over
40 ps.

2 Recording sign-off
====================

``make signoff`` ran from a clean clone of commit 5424dea with an empty
build and environment. A CI run (``.ci/run``, 1,429 s) ran beside its
layouts, simulations of the latency probe beside the base revision's
sign-off, and the trial layouts of section 3 beside the narrow revision's
sign-off. Its steps:

::

   layout-base 1,917 s, views-base 55 s, layout-narrow 1,741 s,
   views-narrow 55 s, pins 22 s: pass
   SIGNOFF FAIL oncilla_utx-base (not signed off): 27 passed; failed:
   clocks; not applicable: frozen, antenna, rebuilt, levels, faults, record
         fail port_skew/func/SS/clk: 0.05224 ns (at most 0.04705),
         u_back.u_staging.wr_data[963]$_DFFE_PP_/CLK at 0.3676, mean 0.3153;
         122 of 24721 port registers over
   SIGNOFF PASS oncilla_utx-narrow: 28 passed; not applicable: frozen,
   antenna, rebuilt, levels, faults, record
   scan, fourstate, utilization, slvt, floorplan, scanen, buffers (each
   revision) and handoff: pass
   failed steps: signoff-base
   21 passed, 1 failed

The base run took 5,392 s and the narrow run 4,209 s. Both wrote their
figures into ``runs/signoff.csv``, which is committed with the excerpts
(``runs/signoff_excerpt_base.txt``, ``runs/signoff_excerpt_narrow.txt``)
and the routed pictures of the held layouts. The base revision's port skew
passes at TT (39.9 ps) and FF (34.8 ps); every other check of it passed.
The hand-off step also packed the base revision, whose layout is not
signed off.

==================================  =====================  =====================
Figure (sign-off unless marked)     Base                   Narrow
==================================  =====================  =====================
verdict                             FAIL (clocks)          PASS, 28 checks
setup slack, SS                     +28.6 ps               +30.8 ps
hold slack, FF (SS)                 +1.7 ps (+8.8 ps)      +0.47 ps (+9.0 ps)
port skew, SS (limit 47.05 ps)      52.2 ps, fails         38.7 ps
worst slew, SS (limit 320 ps)       265 ps                 263 ps
static IR drop, VDD and VSS         1.79%, 1.46%           1.71%, 1.74%
power on the workload, TT           82.37 mW               80.29 mW
DRC beyond the stock rules          0 (190 of 950          0 (183 of 912
                                    windows)               windows)
coverage, lines and branches        98.79%, 97.24%         98.79%, 97.24%
mutants caught, all and control     28 of 30, 18 of 20     28 of 30, 18 of 20
routed utilization (own script)     44.87%                 47.91%
SLVT share (own script)             12.40%                 13.25%
scan chains (own check)             16, 1,577 to 1,578     16, 1,577 to 1,578
``scan_en`` setup, three cycles     +1,058.4 ps            +757.7 ps
hand-off package                    12 of 12 items         12 of 12 items
==================================  =====================  =====================

Both sign-offs drew the mutants of the mutant record's section 2.3, with
survivors 18, 28, 92 and 110. The narrow revision meets hold at FF by
0.47 ps, on ``in_tdata[501]`` into the skid buffer, after the hold stage's
four delay cells. The four-state reset check, the floorplan check and the
pin compare (1,229 pins, none differs) passed on both.

3 Port skew of the base revision
================================

The base revision's sign-off failed on port skew at SS alone (section 2):
each late register sits behind a clock gate whose tree has one buffer
level more than its neighbours'. Three changes of the flow's port-skew step
were tried on the same netlist, each from synthesis to detailed routing
(the step runs after the routed repair), and judged by the step's own
measure:

==========================================  ============  ===============
Change, for a late register with no         Worst offset  Registers over
clock buffer left to size up                (flow)        40 ps
==========================================  ============  ===============
none (layout 19)                            57.8 ps       604
take out the buffer level behind the gate   57.6 ps       606
move the gate one level up the tree         65.2 ps       787
gate and the buffers below it in SLVT       39.8 ps       0
==========================================  ============  ===============

Taking out the level moved its delay into the gate, which then drove three
leaves far away; moving ten gates up loaded the level above them and made
its other registers late. The SLVT twins keep every pin, so no wire moves:
the step swapped 50 cells in its second round. On that layout the flow's
extraction gives +23.6 ps of setup at SS and +3.2 ps of hold at FF, as
before the swap. Commit 1d51845 makes it part of the step. The narrow
revision never reaches it, and its routed DEF at that commit is byte for
byte the one signed off above.

A clean clone of commit 22bbd83 routed the base revision with the step
(byte for byte the trial's DEF, 44.87%, SLVT share 12.44%) and started
``signoff run -D stage=routed --only parasitics,clocks`` on it. The
extraction passed (943 s); the clocks check waits for the constraint audit
and had not reported when the run was stopped. A probe outside the tree
read the clock arrival of every register at SS from the flow's constraints
and the sign-off's SS parasitics, without the sign-off's derates: on the
layout that failed it read 55.8 ps worst, at ``wr_data[963]`` as the
sign-off did (52.2 ps), with 200 registers over 47.05 ps; on the layout
with the step, 37.9 ps at the same register and none over. That probe is
not the sign-off's check, and the base revision has not been signed off
with the step.

4 Not run
=========

No release run (``make signoff RELEASE=1``) was made of layout 19. Flat
timing of the block inside a chip has not been run.

Layout 20 (runs/layout20.rst) laid out both revisions again with the step
and passed both whole sign-offs.
