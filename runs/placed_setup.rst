.. ==============================================================
.. placed_setup.rst  Synthesis clocks and placed setup, runs 11 to 13
.. ==============================================================

==============================================
Run record: synthesis clocks and placed setup
==============================================

1 Cause
=======

Placed setup at SS before timing repair stood at -125.0 ps in run 11
(commit 04a1037), with 2,391 failing endpoints. Grouped by register array
(``flow/place_report.tcl`` now writes this table into
``build/flow/reports/place_timing.txt``; for run 11 the same grouping was
run by hand on that run's placed database):

========  =====  ============================================  ===========================
WNS (ps)  Ends   Endpoint group                                Worst start
========  =====  ============================================  ===========================
-125.0    949    ``u_back.fold_code``                          fold-lane SRAM read data
-119.4    820    ``u_back.u_staging.wr_data``                  ``u_crossbar.unit_code``
-108.2    7      ``u_front.u_validator.out_swing_base``        ``lane_swing``
-103.6    6      ``u_front.u_validator.out_bound_base``        ``lane_bound``
-94.8     429    ``u_back.u_staging.stage_data``               ``u_crossbar.unit_code``
-90.4     16     ``u_front.u_decoder.base_bound``              ``base_bound``
-89.9     16     ``u_front.u_decoder.base_swing``              ``base_bound``
========  =====  ============================================  ===========================

and five more groups between -87.4 and -49.6 ps. The fold lanes' 16-bit
delta add was built as a ripple of 14 full adders after the SRAM's 240 ps
read, though the RTL gives it one add and a select in the cycle.

The synthesis log of that run said why: the configuration clock gate's
output pin was not found, so ``cfg_clk`` did not exist in synthesis. The
constraint named it by a flat pattern (``*u_cfg_gate*/GCLK``) that the
flat layout netlist matches, while synthesis keeps module levels and names
the pin ``u_clocking/u_cfg_gate/u_cell/GCLK``. Every configuration path was
then timed against one period of ``clk`` with the configuration inputs'
1,030 ps input delay and missed by up to 302 ps. Synthesis, finding the
clock out of reach, aimed at what it could reach and let other paths miss by
as much as the worst (279 ps by its estimate of the layout). In the layout the same configuration paths meet with +564 ps, since
there ``cfg_clk`` captures them one fabric period later.

2 Runs
======

Run 12 (commit 14b2f87): the constraint takes the flat name where it
exists and the hierarchical one otherwise, so synthesis, layout and sign-off
all see ``cfg_clk``. Synthesis then met its own estimate of the layout by
10 ps.

Run 13 (commit ca36ce9): the estimate still held paths that placement
missed by 90 ps, so synthesis aims at 90% of the period, at high effort,
which also took the cell count down.

=====  ========  =========  ==========  ========  =========  ============
Run    Commit    Cells      Std. cells  Placed    Placed     Failing
                 (synth.)   (um2)       WNS (ps)  TNS (ps)   endpoints
=====  ========  =========  ==========  ========  =========  ============
11     04a1037   140,816    19,951      -125.0    -89,146.4  2,391
12     14b2f87   142,649    20,527      -92.3     -1,532.8   69
13     ca36ce9   135,638    20,150      -93.1     -1,040.8   45
=====  ========  =========  ==========  ========  =========  ============

Standard-cell area is synthesis's, before scan; run 11's comes from a
repeated synthesis of commit 04a1037, whose netlist was byte for byte that
of the run. Run 13's failing groups:

::

   failing endpoints            45 in 8 register groups
    WNS (ps)   ends  endpoint group <- worst start
       -93.1      2  u_back.u_window.first_candidate[*]$_DFF_P_ <- u_back.u_window.level6_s7[*][*]$_DFF_P_
       -68.0      4  u_front.u_stream_in.owed[*]$_DFF_P_ <- u_front.u_stream_in.input_keep[*]$_DFFE_PP_
       -44.2     16  u_front.u_decoder.base_swing[*]$_DFFE_PP_ <- u_front.u_validator.out_form[*]$_DFFE_PP_
       -40.1      3  u_front.u_validator.out_bound_base[*]$_DFFE_PP_ <- u_front.u_validator.lane_bound[*]$_DFFE_PP_
       -31.9     16  u_front.u_decoder.base_bound[*]$_DFFE_PP_ <- u_front.u_validator.out_form[*]$_DFFE_PP_
       -13.8      2  u_back.u_window.level6_s7[*][*]$_DFF_P_ <- u_back.u_window.level4_s6[*][*]$_DFF_P_
        -2.1      1  u_front.u_validator.out_swing_base[*]$_DFFE_PP_ <- u_front.u_validator.lane_swing[*]$_DFFE_PP_
        -0.4      1  u_front.u_decoder.pass[*]$_DFF_P_ <- u_front.u_validator.out_form[*]$_DFFE_PP_

The fold, staging and lane-scan groups of run 11 are gone or inside 47 ps.
Two groups of six endpoints remain beyond it, and their worst paths were
read cell by cell with placed coordinates:

- ``first_candidate``: 20 cells, 539 ps of logic in one spot near
  (79, 154) um, then an ``AO332x1`` drives a 74 um wire to the register's
  side of the die near (120, 121) um (108.6 ps), where an ``FAx1`` sum
  output takes 176.7 ps into a 30 um net. The register sits 80 um from its
  cone, drawn there by the crossbar selects that it feeds.
- ``owed``: a register's ``QN`` on ``SDFHx1`` drives an 85 um net (136.3
  ps clock to output), then 19 cells of x1 LVT logic within 50 um.

Both are single weak cells on long wires that the placer's own timing-driven
buffering and sizing left in place; the repair after the clock tree sizes
them. The placed target of 47 ps is
therefore still missed, by 46.1 ps on two endpoints, and placed timing
before repair moves by tens of picoseconds from run to run
(``first_route.rst``): run 13's narrow revision, from the same netlist,
placed at -102.0 ps with ``owed`` as its worst group.

3 Route
=======

Run 13 went on to GDS with the flow as committed (``make flow-final
flow-route``), in about nine minutes on 8 threads:

==============================  ============  ============
Figure                          Run 11        Run 13
==============================  ============  ============
Setup slack, routed repair, SS  +28.9 ps      +42.6 ps
Hold slack, routed repair       +8.7 ps       +9.0 ps
Global-route overflow (tracks)  285           158
Detailed-route violations       0             0
Placed standard-cell area       23,365.8 um2  23,233.4 um2
==============================  ============  ============

The overflow counts tracks over the global router's adjusted capacity;
every such edge still had free tracks.

4 What placed timing includes
=============================

Placed timing in this flow, here and in the earlier records, is read after
the floorplan's sizing pass and after the placer's timing-driven mode, which
buffers and sizes for timing as it spreads the cells and keeps those changes;
it is before the repair that follows the clock tree. A run of commit 6ac3523
with the placer told to keep none of its changes (global placement's
``-keep_resize_below_overflow 0``, as ``GPL_KEEP_OVERFLOW = 0``, in a scratch
copy of ``flow/config.mk``) read:

==================================  ==============  ==============
Figure                              Run 13          Placer keeps
                                                    nothing
==================================  ==============  ==============
Placed setup WNS, SS                -93.1 ps        -363.2 ps
Placed setup TNS, SS                -1,040.8 ps     -348,340.7 ps
Failing endpoints                   45              3,592
Placed standard-cell area           23,233.4 um2    22,638.0 um2
Setup slack, routed repair          +42.6 ps        +59.6 ps
Hold slack, routed repair           +9.0 ps         +8.8 ps
Routed cell area (final netlist)    24,723.5 um2    24,675.2 um2
Routed utilization                  47.02%          46.97%
==================================  ==============  ==============

Without the placer's buffering, the repairs after it added the same area in
slew and timing buffers, so that setting is no lever on cell growth, and the
flow keeps the placer's changes. Routed cell area is summed from the final
netlists' cells and the kit's LEF sizes, fill and taps left out.

5 Cell growth
=============

``scripts/cell_tally.py`` sums the standard-cell area of a netlist by the
origin of each cell (RTL cells by their module path or synthesis's own
names, the layout's cells by the prefix of the step that added them), from
the kit's LEF sizes, fill, taps and macros left out. On the final netlists
of layout 13 (commit ca36ce9), against the scan-inserted netlist's
22,027.6 um2 (synthesis's 20,149.9 um2 and the scan flip-flop swap's
1,877.7 um2, from the outline report):

===============  =========  ==========  ==========
Origin           Cells      Base (um2)  Narrow
===============  =========  ==========  ==========
RTL              134,330    21,993.5
timing buffers   13,672     1,165.4
hold buffers     9,102      739.5
clock buffers    4,684      625.2
remapped logic   724        80.2
port buffers     1,298      95.0
slew buffers     274        24.4
total            164,088    24,723.5    24,696.2
growth                      12.2%       12.1%
===============  =========  ==========  ==========

The RTL cells end 34 um2 below their synthesized area, so the growth is all
in cells that the layout adds: timing buffers from the placer's
timing-driven mode and the repair after the tree, hold buffers, and the
clock tree (4,684 buffers for 25,250 sinks behind the 3,609 clock gates that
synthesis inferred). The
specification's cap of about 5% would leave 1,101 um2 for all of them. With
the placer's own buffering left out the total was the same within 0.2%
(section 4), so the growth follows from the netlist's size and its paths
rather than from that setting. At 12.1% the narrow revision ends at 50.23%
against its 48%.
