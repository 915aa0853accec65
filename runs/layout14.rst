.. ==============================================================
.. layout14.rst  Layout 14: placed setup paths and port buffers
.. ==============================================================

=====================================================
Run record: layout 14, placed setup and port buffers
=====================================================

1 Cause
=======

Layout 13 (commit ca36ce9) left two register groups beyond the placed
setup margin of 47 ps at the slow corner (``placed_setup.rst``):

- ``u_back.u_window.first_candidate`` at -93.1 ps: the window's stage 7
  compared the root's two peaks, selected one and then subtracted it from
  ``WIDTH - 1 + first`` in a second adder after the select, which the
  placer stretched over a 74 um wire.
- ``u_front.u_stream_in.owed`` at -68.0 ps: the throttle added a beat's
  pass estimate to the owed count in the cycle in which the estimate was
  made, so the whole estimate and a 5-bit add shared one cycle behind a
  weak register with a wide fan-out.

The whole sign-off of the narrow revision of layout 13 failed on two ports
that met logic without a port buffer: ``cfg_rst_n``, whose buffer the
placer's timing-driven repair removed (it was there after port buffering
and gone in ``3_3_place_gp.odb``), and ``scan_out[9]``, which the scan
stitch connects to its chain's last flip-flop after port buffering has
passed the tied scan outputs by. Read the same way, all 32 scan ports of
both revisions of layout 13 lacked a buffer after placement; the base
revision's had one at the end only where a later repair had put one.

2 Changes
=========

- Commit 09aaac8 (RTL). Window stage 7 forms both candidates beside the
  root compare, from ``WIDTH - 1 + first`` made a stage early, so the
  compare only selects. The throttle adds a beat's estimate one cycle after
  the beat enters the input register, from a registered copy, and in that
  cycle ``in_tready`` reads the copy as though the count had grown
  (specification, input throttle section). The port behaviour is the same.
- Commit d812f6a (flow). After stitching, ``flow/port_buffers.tcl`` puts a
  ``BUFx2`` beside every port whose net meets a cell other than a buffer or
  inverter, except the clock and the two test inputs held by case analysis.
  On layout 14 it added 32 (the scan ports) in both revisions.
- Commit 951cb39 (flow). The routed layout is checked the same way before
  it is written (FLW-0943). Seen to fail on the narrow revision of layout 13
  on ``cfg_rst_n`` and ``scan_out[9]``, the two ports of its sign-off.
- Commit e264215 (flow). The buffers of d812f6a had moved each port to a
  new net and left the old one, which bears the port's name, on the
  buffer's far side; the written netlist then read that name as the port.
  The sign-off's structure check on that layout failed (9 unread scan
  inputs, 7 scan-input nets with two drivers, 16 undriven pins), and the
  first whole run on it was stopped there. Now the port keeps its net and
  the cell pins move to the new one; the structure check passes, 7 of 7,
  on both revisions. The port check also takes the kit's clock inverters
  for inverters, after the final check of the base revision stopped on a
  ``CKINVDCx16`` at ``scan_in[8]``.

- Commit 23ecece (flow). A clean run's check after global placement
  failed on 64 unconnected supply pins, those of the 32 new buffers, which
  a later step connected with every other cell. The stitch step now
  connects them itself.

Layout 14 is the layout of commit e264215, rebuilt from synthesis for both
revisions. Rebuilt again with commit 23ecece, both revisions' final DEF and
netlists are byte for byte the same, and their GDS files differ only in the
dates of their library and structure records (compared record by record).

3 Placed setup (run 14)
=======================

Slow corner, ideal clocks, placement parasitics, after the placer's own
timing-driven buffering and before the repair after the clock tree, from
``build/flow/reports/place_timing.txt`` of each revision:

==========================  ==============  ==============  ==============
Figure                      Run 13 base     Run 14 base     Run 14 narrow
==========================  ==============  ==============  ==============
Commit                      ca36ce9         e264215         e264215
Cells after synthesis       135,638         135,759         135,759
Placed WNS                  -93.1 ps        -35.3 ps        -197.7 ps
Placed TNS                  -1,040.8 ps     -258.4 ps       -9,474.9 ps
Failing endpoints           45              34              307
Groups beyond 47 ps         2 (6 ends)      none            5 (252 ends)
Placed standard-cell area   23,233.4 um2    23,300.7 um2    23,248.7 um2
Placed utilization          --              45.36%          48.43%
==========================  ==============  ==============  ==============

The base revision meets the margin. Its failing groups are all within it:

::

    WNS (ps)   ends  endpoint group <- worst start
       -35.3      1  u_front.u_stream_in.in_tready <- u_stream_in.beat_data
       -20.8     16  u_back.u_staging.wr_data <- u_back.stage_pass
       -10.4      2  u_back.u_staging.stage_data <- u_back.stage_pass
       -10.2     11  u_back.u_crossbar.shifted_s9 <- u_back.u_window.first_candidate
        -9.5      2  u_front.u_validator.out_record <- u_validator.form
        -7.6      2  u_front.u_decoder.base_bound <- u_validator.out_form

``first_candidate`` and ``owed`` no longer end a failing path. The narrow
revision, placed from the same netlist in a core 16 um lower, misses by
151 ps: its worst groups are the validator's ``out_record`` (-197.8 ps, 5
ends) and ``record_offset`` (-179.7 ps, 8 ends), from ``head_out``, where
an ``INVx2`` takes 94 ps and an ``AO331x1`` 171 ps into long nets; in the
base revision the same ``out_record`` group places at -9.5 ps. The
crossbar's ``shifted_s9`` follows at -75.6 ps (215 ends), then the input
tail at -65.9 ps (21) and the validator's ``out_bound_base`` at -53.6 ps
(3); ``lane_bound`` stands at -47.0 ps. This is listed as
``setup_placed_narrow`` in ``signoff/pending``; no RTL change was made for
it.

Before e264215 the same netlist placed at -34.0 ps (base) and -197.4 ps
(narrow): the port buffers' nets alone moved the figures by about a
picosecond. Those runs were made with ``FLOW_THREADS`` at 7 and again at 8,
the flow's default, and gave the same figures to the last digit given here;
layout 14 was made at 8 (base) and 7 (narrow).

4 Routed (run 14)
=================

``make flow-final flow-route`` on each revision; the routed repair's figures
at SS, utilization by ``scripts/utilization.py``, cell area by
``scripts/cell_tally.py`` against the scan-inserted netlist's 22,083.3 um2
(synthesis's 20,204.9 and the scan swap's 1,878.4, from the outline
report), SLVT by ``scripts/slvt_share.py``:

==============================  ============  ============  ============
Figure                          Run 13 base   Run 14 base   Run 14 narrow
==============================  ============  ============  ============
Setup slack, routed repair      +42.6 ps      +56.5 ps      +47.9 ps
Hold slack, routed repair       +9.0 ps       +7.7 ps       +7.9 ps
Global-route overflow (tracks)  158           229           280
Detailed-route violations       0             0             0
Routed cell area                24,723.5 um2  24,846.6 um2  24,720.5 um2
Cell growth over scan netlist   12.2%         12.5%         11.9%
Utilization at the floorplan    44.00%        43.98%        47.03%
Routed utilization              47.02%        47.07%        50.17%
SLVT share of instances         11.33%        12.05%        12.74%
Die (um)                        370.278 x     370.548 x     370.548 x
                                247.590       247.860       231.930
==============================  ============  ============  ============

The port check of the routed layouts found no port without a buffer or
inverter in either revision. Of the 32 buffers put in after stitching, 25
(base) and 24 (narrow) keep their names to the end; the repairs put buffers
of their own in place of the others.

5 Project checks
================

On the files of layout 14 unless a commit is named. The project's test
command, run by ``.ci/run`` in a clean clone of commit 23ecece with an
empty environment, passed 7 of 7 steps in about 16 minutes (model 8 s,
sign-off groups with mutants 472 s, flow through placement with its checks
106 s, equivalence 51 s, early sign-off 311 s, floorplan 5 s, SLVT 2 s).
The same run at commit e264215 had failed its placement step on the port
buffers' unconnected supplies (section 2).

- Testbench, sign-off's bench group: 15 of 15 items pass; peak 68.01 GB/s,
  first-byte latency 13 cycles on the workload.
- Lock, design, bench, coverage and mutants groups (``make quick``, RTL of
  09aaac8): pass; mutants 47 of 50 caught, the same three survivors as
  before (``mutants.rst``).
- Equivalence of the synthesized netlist with the RTL and of the placed
  netlist with it (``make flow-equivalence``): equivalent, in the test
  command's run.
- Early sign-off on the placed DEF of the base revision: lock, placement,
  constrained (19 items), exceptions and sdc (20 items) pass, in the test
  command's run.
- Floorplan and scan target check, base: pass, in the test command's run.
  Narrow: fails on utilization
  alone (48.43% placed against 48%).
- Structure group of the sign-off on both routed revisions: 7 of 7.
- Pins: 1,229 west, east and south pins of the narrow revision equal the
  base revision's, placed and routed.
- Scan shift of all 16 chains (3,366 cycles) and the four-state reset run
  pass on both routed netlists.
- Hand-off views (``make flow-views``): 15 of 15 items on each revision.

6 Sign-off
==========

Base revision: the whole sign-off at commit e264215 on the files of layout
14 printed ``SIGNOFF PASS oncilla_utx-base: 28 passed`` (setup +58.8 ps,
hold +7.1 ps, IR 2.36% and 2.08%, 92.71 mW; ``signoff_base.rst``, section
6).

Narrow revision: the whole sign-off with ``-D variant=narrow`` at commit
23ecece on the files of layout 14 (-j 7, about 68 minutes) rewrote the
narrow rows of ``runs/signoff.csv``:

::

   PASS  electrical   13 of 13 items passed, 1034 s
   PASS  slack        36 of 36 items passed, 1040 s
   figures: ... die_area_um2=85941 core_area_um2=84645 cell_area_um2=24721
   ... power_mw=94.928 period_ns=0.941 setup_slack_ns=0.049682
   hold_slack_ns=0.007867 ...
   SIGNOFF PASS oncilla_utx-narrow: 28 passed; not applicable: frozen,
   antenna, rebuilt, levels, faults, record

=====================  ===========================================================
Check                  Result
=====================  ===========================================================
slack                  setup +49.7 ps at SS (``cfg_rst_n`` to its synchronizer,
                       under its maximum delay), hold +7.9 ps worst; 36 of 36
clocks                 port skew 34.3 ps at SS (limit 47.1)
electrical             0 pins over; worst slew 263.1 ps at SS against 320, worst
                       load 12.4 of 23.0 fF at SS; port buffers: 0 ports
                       meet logic without one (layout 13 failed here on two)
power                  94.93 mW on the workload at TT
ir                     VDD 1.83%, VSS 1.60% (limit 3%)
drc                    passes on 183 of 912 windows; 104,084 markers in 14 rules
                       that stock blocks break too, not judged
lvs, routing, equiv,   pass
gatesim, rtl
coverage, mutants      lines 96.8%, branches 95.0%; 47 of 50 caught
=====================  ===========================================================

Both revisions of layout 14 are signed off. The narrow revision's
utilization (50.17% routed against 48%) and placed setup (-197.7 ps) stay
open in ``signoff/pending`` as the project's own targets; the whole run
above passed every check that it makes.
