.. ==============================================================
.. layout20.rst  Layout 20, both revisions with the port-skew step
.. ==============================================================

====================================================================
Run record: layout 20, both revisions with the SLVT port-skew step
====================================================================

1 Builds
========

Layout 20 lays out both revisions from one netlist of the RTL of commit
5424dea (the latency repair; runs/latency.rst, section 3), with the flow
of commit 0037795. That flow differs from layout 19's by the port-skew
step of commit 1d51845 alone: a late register whose clock buffers are all
already ``BUFx12f`` gets its clock gate and the buffers below the gate in
SLVT (runs/layout19.rst, section 3). ``make signoff`` ran from a clean
clone of commit 0037795 with an empty build and environment, and built,
signed off and checked both revisions.

Synthesis gave the netlist of layout 19: 132,253 cells (132,241 standard
cells and the twelve macros), 25,239 registers and 36,339.4 um2.

================================  =====================  =====================
Figure (flow)                     Base                   Narrow
================================  =====================  =====================
start utilization                 42.90%                 45.85%
routed utilization                44.87%                 47.91%
routed setup, hold (flow)         +23.8 ps, +3.1 ps      +23.2 ps, +3.0 ps
global-route overflow, last pass  248 tracks             362 tracks
port-skew step, worst offset      39.8 ps, 0 over 40 ps  39.9 ps, 0 over 40 ps
hold stage, delay cells           1                      4
SLVT share                        12.44%                 13.25%
west, east and south pins         1,229 compared         0 differ from the base
================================  =====================  =====================

The base revision's port-skew step read 57.8 ps in its first two rounds
(608 and 604 registers later than 40 ps, with every buffer above them a
``BUFx12f``), swapped the gates and buffers above them to SLVT, and read
39.8 ps in its third round, with none over 40 ps, as in the trial of
runs/layout19.rst, section 3. The narrow revision's step sized buffers
only, as in layout 19 (69.2, 64.4 and 39.9 ps in its three rounds), and
its routed and held DEFs are byte for byte layout 19's. The hold
stage put one delay cell on ``skid_entry[1][576]`` in the base revision
(2.44 ps at FF on the sign-off's parasitics before it) and four in the
narrow one.

The layouts took 24 (base) and 25 (narrow) minutes on 8 threads, with a
CI run beside the narrow one.

2 Recording sign-off
====================

``make signoff`` ran from a clean clone of commit 0037795 with an empty
build and environment. A CI run (``.ci/run`` on a clean clone of the same
commit, 1,269 s, 7 of 7 steps) ran beside the narrow revision's layout; nothing else ran
beside the sign-offs. Its steps:

::

   layout-base 1,439 s, views-base 49 s, layout-narrow 1,519 s,
   views-narrow 48 s, pins 21 s: pass
   SIGNOFF PASS oncilla_utx-base: 28 passed; not applicable: frozen,
   antenna, rebuilt, levels, faults, record
   SIGNOFF PASS oncilla_utx-narrow: 28 passed; not applicable: frozen,
   antenna, rebuilt, levels, faults, record
   scan, fourstate, utilization, slvt, floorplan, scanen, buffers (each
   revision) and handoff: pass
   22 passed, 0 failed

The base run took 4,323 s and the narrow run 4,631 s; the whole call took
3 hours 23 minutes.

Both runs wrote their figures into ``runs/signoff.csv``, which is committed
with the excerpts (``runs/signoff_excerpt_base.txt``,
``runs/signoff_excerpt_narrow.txt``) and the routed pictures of the held
layouts. The hand-off manifests name commit 0037795 with a dirty tree,
one file changed: that file is ``runs/signoff.csv``, which the recording
sign-offs write before the hand-off step.

==================================  =====================  =====================
Figure (sign-off unless marked)     Base                   Narrow
==================================  =====================  =====================
verdict                             PASS, 28 checks        PASS, 28 checks
setup slack, SS                     +28.6 ps               +30.8 ps
hold slack, FF (SS)                 +1.79 ps (+8.8 ps)     +0.47 ps (+9.0 ps)
port skew, SS (limit 47.05 ps)      35.8 ps                38.7 ps
port skew, TT and FF                30.1 ps, 29.3 ps       27.5 ps, 21.6 ps
worst slew, SS (limit 320 ps)       265 ps                 263 ps
static IR drop, VDD and VSS         1.79%, 1.46%           1.71%, 1.74%
power on the workload, TT           82.38 mW               80.29 mW
clock tree's power, TT              10.86 mW               8.75 mW
DRC beyond the stock rules          0 (190 of 950          0 (183 of 912
                                    windows)               windows)
coverage, lines and branches        98.79%, 97.24%         98.79%, 97.24%
mutants caught, all and control     28 of 30, 18 of 20     28 of 30, 18 of 20
routed utilization (own script)     44.87%                 47.91%
SLVT share (own script)             12.44%                 13.25%
scan chains (own check)             16, 1,577 to 1,578     16, 1,577 to 1,578
``scan_en`` setup, three cycles     +1,060.2 ps            +757.7 ps
``scan_en`` hold, launch edge       +107.3 ps              +68.1 ps
hand-off package                    12 of 12 items         12 of 12 items
==================================  =====================  =====================

The base revision's port skew at SS fell from 52.2 ps on layout 19 to
35.8 ps, at the same register (``u_back.u_staging.wr_data[963]``, 350.7 ps
against a mean of 314.9 ps), with none of the 24,721 port registers over
47.05 ps; it reads 30.1 ps at TT and 29.3 ps at FF. The probe of
runs/layout19.rst, section 3, had read 37.9 ps on the sign-off's SS
parasitics of the same routed layout before the hold stage, without the
sign-off's derates. Setup and hold moved by less than 0.1 ps from layout
19's base run, and the narrow run gave every figure of layout 19's narrow
run again.

Both revisions' worst hold paths are ``in_tdata`` into the skid buffer at
FF in shift mode: ``in_tdata[494]`` in the base revision (+1.79 ps) and
``in_tdata[501]`` in the narrow one (+0.47 ps). Both sign-offs drew the mutants of the
mutant record's section 2.3, with survivors 18, 28, 92 and 110.

3 Not run
=========

No release run (``make signoff RELEASE=1``) was made of layout 20. Flat
timing of the block inside a chip has not been run.
