.. ==============================================================
.. layout15.rst  Layout 15: both revisions from one clean build
.. ==============================================================

====================================================
Run record: layout 15, both revisions from one build
====================================================

1 What changed
==============

Layout 15 is the first layout of the RTL of commit d5fe5d0, changed after
the freeze for the failing ``multipass`` run (``runs/latency.rst``): a
folded beat with three lead bytes in a lane drops ``in_tready`` for the
next cycle. Synthesis gives 135,007 cells (135,759 before; the stream
input grew by about 100 cells and the rest moved by synthesis alone). The
flow changed since layout 14 as follows:

- the core is frozen at the base outline of layout 14, 368.388 x 245.700
  um (die 370.548 x 247.860 um, 91,844 um2), so the new netlist starts at
  43.96% instead of moving the die (commit 0de840b);
- hold repair pads only ends that miss its margin, may use the HB delay
  cells, and the repair after global routing reads the port budgets again
  from the routed tree (``runs/closure.rst``);
- every port's buffer is kept untouched after scan stitching (commit
  0d674cd).

The last change came from the first clean build of commit 2dbba72, whose
base revision stopped before writing the routed layout:

::

   [ERROR FLW-0943] Ports meet logic without a buffer in the routed layout:
     {cfg_rst_n {u_clocking.u_cfg_sync.first$_DFF_P_} D}

A repair after the tree had taken the buffer of ``cfg_rst_n`` out as one
that did not pay for itself. The flow's own check (commit 951cb39) caught
it, as it was written to.

2 Build
=======

``make signoff`` ran from a clean clone of commit 0d674cd with an empty
build folder and an empty environment. The layouts took 356 s (base) and
312 s (narrow) on 8 threads, the views 44 s and 48 s. The routed pin
compare passed: ``PINS PASS 1229 west, east and south pins compared, 0
differ``. A second call of ``make signoff`` in the same build was needed,
because a folder left over from a stopped earlier run in the build folder
made the sign-off refuse its output folder; the second call found every
layout and view up to date and went on to the sign-off runs.

The table gives the flow's figures. Placed figures are at SS with ideal
clocks and placement parasitics, after the placer's own buffering
(``flow/place_report.tcl`` on ``3_place.odb``); routed setup and hold are
the routed repair's, at SS and over both corners.

=============================  =====================  =====================
Figure                         Base                   Narrow
=============================  =====================  =====================
Core                           368.388 x 245.700 um   368.388 x 229.770 um
Utilization at start           43.96%                 46.99%
Placed WNS, TNS                -100.4 ps, -3,255.4    -126.8 ps, -4,861.1
Placed failing ends            58 in 10 groups        70 in 16 groups
Routed setup, hold             +28.9 ps, +3.3 ps      +27.9 ps, +3.1 ps
Overflow after global routing  86 tracks              159 tracks
Detailed-routing DRC           0                      0
Routed utilization             46.40%                 49.61%
SLVT share                     8.11%                  10.92%
Cells in the routed netlist    24,242.2 um2 (+9.9%)   24,253.6 um2 (+9.9%)
Clock skew, p1 to p99, SS      36.2 ps                40.1 ps
=============================  =====================  =====================

Cell growth counts against the scan-inserted netlist, 20,188.3 um2 of
cells and 1,878.4 um2 of scan flip-flop growth (``scripts/cell_tally.py``).
Every overflowing edge still had free tracks.

The placed WNS misses the 47 ps margin in both revisions, worst at the
decoder's ``base_bound`` registers behind the validator's ``out_form``.
Layout 14 placed the base revision at -35.3 ps from the netlist before the
change. In the narrow revision the new path from ``in_tvalid`` to the
``in_tready`` register places at -124.8 ps. Both close after the tree.
No further change was made for the placed figure.

3 Sign-off
==========

Each revision's whole sign-off run recorded its figures into
``runs/signoff.csv`` in the same ``make signoff`` call (commit 0d674cd).
The base revision's run took 4,156 s with 7 cores and printed:

::

   PASS  slack        36 of 36 items passed, 1212 s
   PASS  ir           2 of 2 items passed, 2157 s
   PASS  drc          3 of 3 items passed, 3809 s
   PASS  mutants      2 of 2 items passed, 3838 s
   SIGNOFF PASS oncilla_utx-base: 28 passed; not applicable: frozen,
     antenna, rebuilt, levels, faults, record

Its worst paths are new. The worst setup path, +32.2 ps at SS, runs from
``in_tdata[141]`` to the ``in_tready`` register through the port flag of
commit d5fe5d0. The worst hold slack, +1.9 ps at FF in shift mode, is from
``in_tkeep[1]`` to its input register: hold repair now pads only the ends
that miss its margin, so port paths that met it narrowly keep little more
than that margin (layout 14: +7.1 ps). Port skew is 10.5 ps against 47.05
ps.

The narrow revision's run took 4,211 s and printed ``SIGNOFF PASS
oncilla_utx-narrow: 28 passed`` with the same checks not applicable. Its
worst setup path, +35.9 ps, ends at the validator's ``lane_bound``; its
worst hold, +2.4 ps at FF, runs from ``in_tdata[505]`` to its input
register. Its port skew is 41.2 ps against 47.05 ps, at a register of the
buffer's write data (``macro_wdata``) clocked 41 ps after the mean.

The table compares the two runs (``runs/signoff.csv``).

===============================  ======================  ======================
Sign-off figure                  Base                    Narrow
===============================  ======================  ======================
Setup, worst (SS)                +32.2 ps                +35.9 ps
Hold, worst (FF)                 +1.9 ps                 +2.4 ps
Port skew                        10.5 ps                 41.2 ps
Worst slew at SS                 261.4 ps of 320         262.5 ps of 320
IR drop, VDD and VSS             1.72%, 1.76%            1.84%, 2.05%
Power on the workload (TT)       90.06 mW                88.97 mW
DRC beyond the stock rules       0                       0
Die                              91,844 um2              85,941 um2
===============================  ======================  ======================

4 Own checks and hand-off
=========================

In the same call the project's scripts passed on both revisions, but for
the narrow revision's utilization:

::

   SCAN PASS 16 chains shifted 3366 cycles                  (both)
   XCHECK PASS no control output unknown in 200 cycles after reset (both)
   SLVT PASS 8.11% of instances (limit 28.0%)               (base)
   SLVT PASS 10.92% of instances (limit 28.0%)              (narrow)
   UTILIZATION PASS 46.40%                                  (base)
   UTILIZATION FAIL 49.61% (allowed 0.0 to 48.0)            (narrow)
   FLOORPLAN FAIL (utilization)                             (narrow)
   HANDOFF PASS 12 items                                    (both)
   failed steps: utilization-narrow floorplan-narrow
   18 passed, 2 failed

The buffer report (``make flow-buffers``) counted these inserted cells:

=============  ====================  ====================
Kind           Base                  Narrow
=============  ====================  ====================
hold           2,727, 221.4 um2      3,258, 265.3 um2
timing         13,433, 1,158.4 um2   14,188, 1,184.7 um2
clock          4,504, 616.5 um2      4,225, 575.9 um2
ports, slew    1,681, 132.8 um2      1,545, 120.1 um2
=============  ====================  ====================

The narrow revision's utilization stays open with its three attempts
(``runs/closure.rst``).
