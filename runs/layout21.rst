.. ==============================================================
.. layout21.rst  Layout 21, both revisions of the latency repair
.. ==============================================================

======================================================================
Run record: layout 21, both revisions of the repaired latency bound
======================================================================

1 Builds
========

Layout 21 lays out both revisions from one netlist of the RTL of commit
459ba6e: the stage 3 holds, the port's flag for heavy UTF-8 beats and
staging's flush rule (runs/latency.rst, section 4), with the flow of
commit 0037795, which the commits since do not change. ``make signoff``
ran from a clean clone of commit d46d211 with an empty build and
environment, and built, signed off and checked both revisions.

Synthesis gave 131,670 cells (131,658 standard cells and the twelve
macros), 25,309 registers and 36,288.8 um2 (specification, section 7.1).

================================  =====================  =====================
Figure (flow)                     Base                   Narrow
================================  =====================  =====================
start utilization                 42.85%                 45.80%
routed utilization                44.84%                   47.91%
routed setup, hold (flow)         +23.5 ps, +3.2 ps      +22.7 ps, +3.3 ps
global-route overflow, last pass  316 tracks             347 tracks
port-skew step, worst offset      35.1 ps, 0 over 40 ps  42.1 ps, 22 over 40 ps
before the hold stage (SS, FF)    +30.4 ps, -0.78 ps     +12.0 ps, -2.93 ps
hold stage, delay cells           62                     125
SLVT share                        12.21%                   12.63%
west, east and south pins         1,229 compared         0 differ from the base
================================  =====================  =====================

The base revision's port-skew step read 35.1 ps in its first round and
stopped. The narrow revision's read 45.0, 43.3 and 42.1 ps in its three
rounds (149, 110 and 22 registers later than 40 ps); the sign-off's own
port-skew check is the bar (section 2). The hold stage, on the sign-off's
parasitics of the routed layouts, padded 62 ends in the base revision and
125 in the narrow one, nearly all of them ``in_tdata`` into the skid
buffer and the input register (1 and 4 in layout 20).

The layouts took 27 (base) and 29 (narrow) minutes on 8 threads; a CI run
(``.ci/run`` on a clean clone of commit d46d211, 7 of 7 steps in 1,211 s)
ran beside the base revision's layout.

2 Recording sign-off
====================

``make signoff`` ran from a clean clone of commit d46d211 with an empty
build and environment; nothing ran beside the sign-offs. Its steps:

::

   layout-base 1,613 s, views-base 49 s, layout-narrow 1,769 s,
   views-narrow 62 s, pins 28 s: pass
   SIGNOFF PASS oncilla_utx-base: 28 passed; not applicable: frozen,
   antenna, rebuilt, levels, faults, record
   SIGNOFF PASS oncilla_utx-narrow: 28 passed; not applicable: frozen,
   antenna, rebuilt, levels, faults, record
   scan, fourstate, utilization, slvt, floorplan, scanen, buffers (each
   revision) and handoff: pass
   22 passed, 0 failed

The base run took 5,424 s and the narrow run 5,321 s; the whole call took
4 hours 0 minutes (15:55 to 19:55 on the machine's clock).

==================================  =====================  =====================
Figure (sign-off)                   Base                   Narrow
==================================  =====================  =====================
setup, SS                           +30.6 ps               +14.9 ps
hold, worst corner                  +2.80 ps (FF, func)    +2.82 ps (FF, shift)
port skew, clk, SS / TT / FF        33.6 / 25.5 / 25.5 ps  34.5 / 25.7 / 22.6 ps
static IR drop, VDD / VSS           1.46% / 1.24%          1.54% / 1.63%
power on the workload, TT           80.98 mW               80.00 mW
utilization                         44.84%                 47.91%
DRC beyond the stock rules          0                      0
scan_en, worst setup (3 cycles)     +995.7 ps              +778.6 ps
==================================  =====================  =====================

The base revision's worst setup path now runs from the validator's record
register into stage 3's segment sums (``out_record[34]`` to
``base_bound[5]``), not through the input estimate as in layout 20. The
narrow revision's worst path runs from ``in_tdata`` into ``in_tready``
through the port's flags (specification, section 4.5), at +14.9 ps against
layout 20's +30.8 ps.

Both runs wrote their figures into ``runs/signoff.csv``, which is committed
with the excerpts (``runs/signoff_excerpt_base.txt``,
``runs/signoff_excerpt_narrow.txt``) and the routed pictures of the held
layouts. The hand-off manifests name commit d46d211 with a dirty tree, one
file changed: ``runs/signoff.csv``, which the recording sign-offs write
before the hand-off step. No release run (``make signoff RELEASE=1``) has
been made of layout 21.
