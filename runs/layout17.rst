.. ==============================================================
.. layout17.rst  Layout 17: constant registers and spare slack
.. ==============================================================

=================================================================
Run record: layout 17, both revisions signed off, and release 1.1
=================================================================

1 What changed
==============

Layout 17 comes from a new netlist of the same RTL (commit d5fe5d0). The
changes and their reasons are in ``runs/area17.rst``:

- synthesis no longer keeps registers that are constant or equal to
  another from reset on (commit 0e6ab6e, with the notes of commit
  b737fbd);
- placement stores the setting that gives setup slack beyond the repair's
  target back for area, which the repairs after the tree and on the
  global routes read too (commits 0e6ab6e and 84e6376).

The netlist has 131,927 cells (131,915 standard cells and twelve macros),
25,201 registers and 36,653.4 um2, against 132,046 cells, 25,767 registers
and 36,891.2 um2 for layout 16. The scan-inserted standard cells come to
21,030.3 um2 (19,193.1 after synthesis and 1,837.2 of scan flip-flop
growth, outline report), against 21,309.4 um2.

2 Builds
========

``make signoff`` ran from a clean clone of commit 34f5bb0 with an empty
build folder and an empty environment. The layouts took 347 s (base) and
233 s (narrow), the views 33 s and 32 s, and the routed pin compare passed
(``PINS PASS 1229 west, east and south pins compared, 0 differ``). Both
sign-off runs stopped at once with ``SIGNOFF ERROR: CI and releases compare
figures with the record; write it in a run of your own``, because that
commit asked for a release run (``RELEASE=1``) with ``--record``. Commit
3372635 changes only ``scripts/signoff_steps.sh``, so that a release run
does not record. ``make signoff`` (no release) then ran again in the same
clone at commit 3372635; it found the layouts and views up to date and ran
both whole sign-offs, the project's own checks and the hand-off package.

The table gives the flow's figures. Placed figures are at SS with ideal
clocks and placement parasitics, after the placer's own buffering; routed
setup and hold are the flow's, on its own extraction at SS and FF.

=============================  =====================  =====================
Figure                         Base                   Narrow
=============================  =====================  =====================
Core                           368.388 x 245.700 um   368.388 x 229.770 um
Utilization at start           42.82%                 45.77%
Placed WNS, TNS                -141.2 ps, -2,355.4 ps -101.8 ps, -1,055.1 ps
Placed failing ends            65 in 15 groups        60 in 15 groups
Routed setup, hold             +22.9 ps, +3.2 ps      +22.8 ps, +3.2 ps
Overflow after global routing  518 tracks             537 tracks
Detailed-routing DRC           0                      0
Routed utilization             44.86%                 47.87%
SLVT share                     11.59%                 11.66%
Cells in the routed netlist    22,842.4 um2 (+8.6%)   22,775.5 um2 (+8.3%)
Clock skew, p1 to p99, SS      42.8 ps                55.0 ps
=============================  =====================  =====================

The placed figures were read with ``flow/place_report.tcl`` on each
revision's ``3_place.odb`` after the build, outside ``make``. Both placed
WNS figures are now outside the 47 ps that the flow allowed for placement
at layout 16 (-46.5 and -38.9 ps there). The worst placed paths run from
the ``in_tdata`` ports to ``in_tready`` and from ``in_tvalid`` to the
throttle's ``reserve`` (base), and from the validator's ``out_bound_base``
into the decoder (both). The validator's ``out_valid_copy``, which the
RTL keeps beside ``out_valid``, is among the registers that synthesis
now merges. All close after the tree, and routed setup is +22.9 and +22.8
ps.

3 Sign-off
==========

Each whole run used 7 cores and ``--record``. The base revision's took
3,345 s and the narrow revision's 3,632 s, one after the other, and they
printed:

::

   SIGNOFF PASS oncilla_utx-base: 28 passed; not applicable: frozen,
     antenna, rebuilt, levels, faults, record
   SIGNOFF PASS oncilla_utx-narrow: 28 passed; not applicable: frozen,
     antenna, rebuilt, levels, faults, record

Worst paths:

- base setup, +30.3 ps at SS, from the validator's ``out_swing[101]`` to
  the decoder's ``base_bound[6]``; base hold, +2.6 ps at FF in both modes,
  the scan path from ``u_buffer.entry_last[114]`` to the scan input of
  ``entry_count[404]``;
- narrow setup, +29.7 ps at SS, from the prefix sums' ``group_step_s8[1]``
  to the crossbar's ``shifted_s9[5][25]``; narrow hold, **+0.1 ps** at FF,
  from the decoder's ``pass[8]`` to ``stage_pass[5][8]`` in the back end.

The narrow revision's hold passes by 0.13 ps. The flow's own extraction
read +3.2 ps there after its routed repair, which pads to 3 ps, so the
sign-off read this revision 3 ps tighter than the flow; at layout 16 the
gap was about 2 ps (+3.1 against +2.8 ps narrow, +3.2 against +1.3 ps
base). No margin is left on that path, and this is listed as a weakness.

The table compares the two runs (``runs/signoff.csv``, and the excerpts in
``runs/signoff_excerpt_base.txt`` and ``runs/signoff_excerpt_narrow.txt``,
all written from these runs).

===============================  ======================  ======================
Sign-off figure                  Base                    Narrow
===============================  ======================  ======================
Setup, worst (SS)                +30.3 ps                +29.7 ps
Hold, worst (FF)                 +2.6 ps                 +0.1 ps
Port skew (func, SS)             34.1 ps                 22.2 ps
Clock slew at TT                 26.2 ps of 60           30.6 ps of 60
Worst slew at SS                 264 ps of 320           263 ps of 320
IR drop, VDD and VSS             1.73%, 1.55%            1.46%, 1.53%
Power on the workload (TT)       79.62 mW                80.46 mW
DRC beyond the stock rules       0 (190 of 950 windows)  0 (183 of 912 windows)
Mutants caught                   47 of 50                47 of 50
Coverage, lines and branches     96.8%, 95.2%            96.8%, 95.2%
Cells after synthesis            131,915                 same netlist
Routed cell area                 22,842.4 um2            22,775.5 um2
Utilization (sign-off)           44.86%                  47.87%
Die                              91,844 um2              85,941 um2
===============================  ======================  ======================

The ``rtl`` check left 722 (base) and 724 (narrow) of 78,539 compare
points to 20,000 random cycles, against 1,153 of 79,738 at layout 16.
Power and IR drop are estimates, since the SRAMs' power comes from the
specification.

4 Own checks and hand-off
=========================

The project's scripts on the routed layouts, in the same ``make
signoff``, which ended ``20 passed, 0 failed``:

::

   SCAN PASS 16 chains shifted 3296 cycles                  (both)
   XCHECK PASS no control output unknown in 200 cycles after reset (both)
   SLVT PASS 11.59% of instances (limit 28.0%)              (base)
   SLVT PASS 11.66% of instances (limit 28.0%)              (narrow)
   UTILIZATION PASS 44.86% (allowed 0.0 to 48.0)            (base)
   UTILIZATION PASS 47.87% (allowed 0.0 to 48.0)            (narrow)
   FLOORPLAN PASS                                           (both)
   HANDOFF PASS 12 items                                    (both)

The chains hold 1,576 flops (chain 0) and 1,575 (chains 1 to 15). The
buffer report (``make flow-buffers``, first call of ``make signoff``)
counted these inserted cells (timing: rebuffers and slew buffers):

=============  ====================  ====================
Kind           Base                  Narrow
=============  ====================  ====================
hold           2,757, 220.2 um2      2,056, 165.9 um2
timing         12,345, 1,082.1 um2   12,313, 1,073.2 um2
clock          2,042, 403.0 um2      1,811, 422.9 um2
ports          1,329, 99.4 um2       1,329, 98.7 um2
=============  ====================  ====================

5 Release 1.1
=============

Commit 56db56e, which carries this record and the figures above in
``runs/signoff.csv``, is release 1.1: ``make signoff RELEASE=1`` passed
both revisions with nothing open (``runs/release.rst``).
