.. ==============================================================
.. layout16.rst  Layout 16: clock gates of 64 and the port-skew step
.. ==============================================================

======================================================
Run record: layout 16, both revisions of a new netlist
======================================================

1 What changed
==============

Layout 16 comes from a new netlist of the same RTL (commit d5fe5d0). The
changes and their reasons are in ``runs/area16.rst``:

- synthesis puts up to 64 registers behind an inferred clock gate, on
  ``ICGx5`` (commit db926f3, specification 3.4), and builds for area;
- placement aims at a density of 0.72 in place of 0.55, and the
  scan-enable tree is sized down before the clock tree (commit 6dc6713);
- a step after the routed repair sizes up the clock buffer above any port
  register that arrives more than 40 ps after the mean (commits 2b04259
  and dc62d3e).

The netlist has 132,046 cells (132,034 standard cells and twelve macros)
and 36,891.2 um2, against 135,007 cells and 37,648.5 um2 for layout 15.
The equivalence check of the placed netlist against the RTL passed both
jobs (``make flow-equivalence``).

2 Builds
========

``make signoff`` ran from a clean clone of commit 6dc6713 with an empty
build folder and an empty environment. The layouts took 394 s (base) and
265 s (narrow), and the routed pin compare passed (``PINS PASS 1229
west, east and south pins compared, 0 differ``). The narrow revision's
sign-off printed ``SIGNOFF PASS oncilla_utx-narrow: 28 passed``. The base
revision's failed one item:

::

   FAIL  clocks       12 of 13 items passed, 3498 s
         fail port_skew/func/SS/clk: 0.047663 ns (at most 0.04705),
         u_buffer.entry_count[637]$_DFFE_PP_/CLK at 0.3357, mean 0.288;
         1 of 2390 port registers over
   SIGNOFF FAIL oncilla_utx-base (not signed off): 27 passed; failed: clocks

The flow's own extraction put ``entry_count[637]`` and ``entry_count[541]``
48.0 and 47.4 ps after the mean, and the next port register 30.8 ps. Both
sit behind a gate of nine registers, which is its own leaf, under a
``BUFx4`` that drove five long branches of the tree. Sizing that buffer up
to ``BUFx12f`` on the routed database and routing again took 16 s, left 0
routing violations and brought both registers to within 31.0 ps of the
mean, with setup and hold unchanged (+22.8 and +3.2 ps). The flow now does
this itself after the routed repair (``flow/port_skew.tcl``).

Commit dc62d3e was built again from a clean clone to the views and the
pin compare. Its narrow revision is the same layout as that of commit
6dc6713: the routed DEF, the netlist and the SPEF have the same checksums,
and KLayout's layout compare found the two GDS files equal. The port-skew
step found no port register later than 40 ps there (worst 27.6 ps). The
narrow revision's sign-off therefore stands for commit dc62d3e, and the
base revision's whole sign-off was run again on the build of commit
dc62d3e.

The table gives the flow's figures. Placed figures are at SS with ideal
clocks and placement parasitics, after the placer's own buffering; routed
setup and hold are the flow's, on its own extraction at SS and FF.

=============================  =====================  =====================
Figure                         Base                   Narrow
=============================  =====================  =====================
Core                           368.388 x 245.700 um   368.388 x 229.770 um
Utilization at start           43.13%                 46.10%
Placed WNS, TNS                -46.5 ps, -428.8 ps    -38.9 ps, -371.0 ps
Placed failing ends            34 in 8 groups         24 in 8 groups
Routed setup, hold             +22.7 ps, +3.2 ps      +22.3 ps, +3.1 ps
Overflow after global routing  745 tracks             602 tracks
Detailed-routing DRC           0                      0
Routed utilization             45.16%                 48.39%
SLVT share                     9.36%                  7.65%
Cells in the routed netlist    23,120.3 um2 (+8.5%)   23,216.2 um2 (+8.9%)
Clock skew, p1 to p99, SS      46.8 ps                38.1 ps
=============================  =====================  =====================

Cell growth counts against the scan-inserted netlist, 19,431.0 um2 of
cells and 1,878.4 um2 of scan flip-flop growth. Both placed WNS figures are
within the 47 ps that the flow allows for placement. The worst placed
paths are the prefix sums' ``preceding_s8`` (base) and the decoder's
``base_bound`` (narrow); both close after the tree.

3 Sign-off
==========

The narrow revision's whole run took 4,271 s with 7 cores in the
``make signoff`` of commit 6dc6713 and printed ``SIGNOFF PASS
oncilla_utx-narrow: 28 passed; not applicable: frozen, antenna, rebuilt,
levels, faults, record``. Its worst setup path, +30.6 ps at SS, runs from
``in_tdata[13]`` to the ``in_tready`` register, and its worst hold, +2.8 ps
at FF in both modes, from ``unit_used_s5[39]`` to ``unit_used_s6[39]`` in
the back end.

The base revision's whole run on the build of commit dc62d3e took 3,686 s
with 7 cores, with ``--record``, and printed:

::

   PASS  clocks       13 of 13 items passed, 3608 s
   PASS  mutants      2 of 2 items passed, 3666 s
   SIGNOFF PASS oncilla_utx-base: 28 passed; not applicable: frozen,
     antenna, rebuilt, levels, faults, record

Its port skew is now 29.8 ps, at the decoder's ``pass[35]``. Its worst
setup path, +32.0 ps from ``in_tdata[482]`` to the ``in_tready`` register,
and its worst hold, +1.3 ps at FF from lane 4's ``set_q[0]`` to lane 6's
``index_s5[0]``, are the same paths as in the failed run of commit 6dc6713
(+30.8 and +1.3 ps).

The table compares the two runs (``runs/signoff.csv``, and the excerpts in
``runs/signoff_excerpt_base.txt`` and ``runs/signoff_excerpt_narrow.txt``).

===============================  ======================  ======================
Sign-off figure                  Base (dc62d3e)          Narrow (6dc6713)
===============================  ======================  ======================
Setup, worst (SS)                +32.0 ps                +30.6 ps
Hold, worst (FF)                 +1.3 ps                 +2.8 ps
Port skew                        29.8 ps                 25.5 ps
Worst slew at SS                 263.0 ps of 320         271.1 ps of 320
IR drop, VDD and VSS             1.85%, 1.58%            1.47%, 1.25%
Power on the workload (TT)       80.02 mW                80.96 mW
DRC beyond the stock rules       0 (190 of 950 windows)  0 (183 of 912 windows)
Mutants caught                   47 of 50                47 of 50
Coverage, lines and branches     96.8%, 95.2%            96.8%, 95.2%
Die                              91,844 um2              85,941 um2
===============================  ======================  ======================

The workload's power fell by about a tenth from layout 15 (90.06 and 88.97
mW), with a sixth of the clock gates and less than half of the clock-tree
cells. Power and IR drop are estimates, since the SRAMs' power comes from
the specification.

4 Own checks and hand-off
=========================

The project's scripts on the routed layouts gave these lines. The narrow
revision's come from the ``make signoff`` of commit 6dc6713, which ended
``17 passed, 3 failed`` (signoff-base, utilization-narrow and
floorplan-narrow). The base revision's come from the build of commit
dc62d3e, run one by one after its sign-off.

::

   SCAN PASS 16 chains shifted 3366 cycles                  (both)
   XCHECK PASS no control output unknown in 200 cycles after reset (both)
   SLVT PASS 9.36% of instances (limit 28.0%)               (base)
   SLVT PASS 7.65% of instances (limit 28.0%)               (narrow)
   UTILIZATION PASS 45.16%                                  (base)
   UTILIZATION FAIL 48.39% (allowed 0.0 to 48.0)            (narrow)
   FLOORPLAN PASS                                           (base)
   FLOORPLAN FAIL (utilization)                             (narrow)
   HANDOFF PASS 12 items                                    (both)

The base revision's hand-off package was written on the build of commit
dc62d3e. The narrow revision's was written and checked in the build of
commit 6dc6713; the hand-off check refused to write it from the other
build, because that build's GDS, equal in content, is not the file that
the sign-off read.

The buffer report (``make flow-buffers``) counted these inserted cells:

=============  ====================  ====================
Kind           Base                  Narrow
=============  ====================  ====================
hold           3,613, 293.3 um2      3,894, 323.7 um2
timing         11,038, 964.7 um2     11,722, 1,008.3 um2
clock          2,039, 394.8 um2      1,822, 422.4 um2
ports          1,330, 99.0 um2       1,330, 98.5 um2
=============  ====================  ====================

The narrow revision's utilization stays open (``runs/area16.rst``).
