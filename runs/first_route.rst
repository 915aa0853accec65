.. ==============================================================
.. first_route.rst  Placed timing, clock tree and first routes
.. ==============================================================

===========================================
Run record: RTL paths, clock tree and route
===========================================

1 Placed timing
===============

Runs 3 to 5 placed the netlists of three RTL steps on the base outline.
Timing is at SS with ideal clocks and placement parasitics, before any
timing repair, as ``flow/place_report.tcl`` reports it.

====  ==============================  ========  ===========  =========================
Run   RTL                             WNS (ps)  TNS (ps)     Worst group
====  ==============================  ========  ===========  =========================
2     commit 51bb990                  -119.7    -73,330.3    validator error offset
3     scans in window, prefix,        -121.4    -21,255.0    ``in_tvalid`` to the
      validator; crossbar shift in                           reserve count
      stage 8
4     run 3 with both-outcome counts  -120.5    -44,608.1    fold lane read to
      and the lane-room segment test                         ``fold_code``
5     commit b8707ea (run 4 with      -208.3    -98,319.9    decoder segment
      parallel fold adds)                                    (``base_swing``)
====  ==============================  ========  ===========  =========================

Each step removed the path group it aimed at. Run 3 cut the validator's
32-bit offset ripple and the crossbar's fan-out, run 4 the reserve count
(from -121.4 to out of the list) and the decoder's segment test (from -100.8
to -71.9), and run 5 the fold lanes' serial compare, select and add (from
-120.5 to out of the list). The same paths elsewhere moved by up to 100 ps
from run to run, with no change in their logic: in run 5 the window's level
4 to level 6 path went from -39.1 to -188.2 ps on cells of 95 to 145 ps
driving long wires. Placed timing before repair therefore varies by about
the size of the remaining misses, and the target of 47 ps was not met at
this stage in any run.

The flow repairs timing after the clock tree, at both corners, against the
constraints read again with the built tree. There every register path of
run 5 met timing; the router's repair log named as its worst path the one
from ``rst_n`` to ``u_clocking.u_core_sync.first$_DFF_P_/D``, at -24.6 ps
(mended since by the reset bound of commit 783d4de).

2 Clock tree
============

The SRAM clock pins are taken off ``clk`` before the tree and hung on a
register-tree net that reaches them about 60 ps before their registers'
mean arrival (``flow/cts_pre.tcl``, ``flow/cts.tcl``):

::

   FLW-0943 u_back.g_lane[7].u_lane.u_ram.u_macro: on clknet_leaf_14_clk,
            registers at 360.4 ps, macro at 295.6 ps
   FLW-0943 u_buffer.u_ram_odd_low.u_macro: on clknet_leaf_310_clk,
            registers at 358.4 ps, macro at 305.6 ps

The routed clock report of run 5 (``flow/clock_report.tcl``, extracted
parasitics):

=======  ======  =======  =======  =======  =======  ========  ===========
Clock    Corner  Sinks    Min ps   Mean ps  Max ps   Skew ps   p1-p99 ps
=======  ======  =======  =======  =======  =======  ========  ===========
clk      SS      25,250   239.9    319.4    372.7    132.8     27.9
clk      FF      25,250   146.4    193.5    223.0    76.6      16.8
cfg_clk  SS      519      290.7    321.6    357.7    67.0      17.0
cfg_clk  FF      519      175.6    193.8    217.5    41.9      13.1
=======  ======  =======  =======  =======  =======  ========  ===========

The spread from minimum to maximum comes from the clock gates' own
branches. 98% of the registers of ``clk`` lie within 28 ps at SS.

3 Routing of run 5
==================

Global routing ended with 413 tracks over the adjusted capacity on 409
gcell edges, all with free tracks left, and the tightest spot at 108% of
what detailed routing can fill (``(218.9, 169.9)`` um, the crossbar between
the north fold macros). Detailed routing on M2 to M7 then cleared its 88
first-pass violations in three rounds, with no antenna violation. The routed
repair mended hold (-0.5 to +8.3 ps) and left one setup miss:

::

   [INFO RCX-0911] Round 1 kept: setup slack -18.502, total -18.502,
   hold slack 8.277, pins at or over limits 0.

The whole sign-off run on this layout (section 5) read the same path as
-12.0 ps and every other setup path at SS with at least 83.6 ps to spare.

4 Macros on the tracks, run 6
=============================

In run 5 the tree stage moved the SRAMs onto the M4 tracks and moved two of
the stacked buffer macros apart, after placement. The floorplan check on the
routed layout then failed:

::

   FAIL macros/inside_core: inside the core, not
        ['u_buffer.u_ram_even_high.u_macro', 'u_buffer.u_ram_odd_low.u_macro']
   FAIL macros/fold_flush: fold macros flush with the south or north core
        edge, not ['u_back.g_lane[0].u_lane.u_ram.u_macro', ...]

Run 6 (commit ca5f1e6) puts every macro on the tracks in the floorplan,
keeps it in the core and leaves 0.144 um between stacked macros. The south
macros then sit 24 nm above the core edge, where no row fits, and the check
counts a macro within one M4 pitch of the edge as flush (it fails on a macro
moved 96 nm off). Run 6 placed at -145.7 ps, routed with no DRC violation,
and passed the floorplan check on the routed layout. Its one setup miss was
the same ``rst_n`` path (-33.2 ps after the routed repair).

5 The rst_n bound
=================

The sign-off command's report of the run 5 layout gives the cause:

::

   0.3469 ^ u_buffer.record_user[916]$_DFFE_PP_/CLK   (reference pin)
   0.3764    0.7233 ^ input external delay
   0.0142    0.7399 ^ input4987/Y (BUFx6f_ASAP7_75t_SL)
             0.7399 ^ u_clocking.u_core_sync.first$_DFF_P_/D
   0.7528    0.7528   max_delay
            -0.0120   slack (VIOLATED)

The input delay counts from the mean clock arrival at the registers, and the
``-ignore_clock_latency`` bound counts from the edge at the pin, so the
0.8-period bound left about 2 ps for a path whose buffer and flip-flop stand
next to the pin. The bound is now one period (commit 783d4de). The
synchronizer's first stage still sees the reset within the cycle of its
external timing, and the 8-cycle minimum keeps its cycle of margin.

6 Chains by clock branch
========================

The routed layout of run 7 held 19,190 hold buffers, and 48.14% utilization
against the 48% that the integration notes allow. About 16,000 of the
buffers were on scan inputs. A scan input's own hold time is about -3 ps at
FF, so a flop-to-flop shift path misses hold only where the two flops sit on
clock branches that arrive apart, and the chains, stitched by place alone,
changed branch at almost every flop.

Commit 809f0d3 orders the flops of each half-strip by their clock gate's row
and name, then by their own row. Run 8, from the same netlist, gave the
figures below. A trial of the same commit with four threads in place of
eight gave the same figures to the last digit.

=================================  ===========  ===========
Figure                             Run 7        Run 8
=================================  ===========  ===========
Hold endpoints at the clock tree   5,915        2,964
Hold buffers at the clock tree     12,584       6,371
Hold buffers, routed               19,190       9,560
Setup slack after routed repair    +41.8 ps     +24.3 ps
Hold slack after routed repair     +8.4 ps      +9.1 ps
Global-route overflow (tracks)     278          257
Detailed-route violations          0            0
Utilization, routed                48.14%       47.28%
Floorplan check, routed            FAIL         PASS
Scan shift, routed netlist         PASS         PASS
Four-state reset run, routed       PASS         PASS
SLVT share, routed                 14.47%       16.96%
Placed setup WNS before repair     -122.6 ps    -124.0 ps
=================================  ===========  ===========

The routed repair of run 8 added 374 hold buffers for 2 endpoints. The clock
report of run 8:

=======  ======  =======  =======  =======  =======  ========  ===========
Clock    Corner  Sinks    Min ps   Mean ps  Max ps   Skew ps   p1-p99 ps
=======  ======  =======  =======  =======  =======  ========  ===========
clk      SS      25,250   245.8    328.3    388.8    143.0     35.1
clk      FF      25,250   156.7    203.4    238.1    81.4      18.6
cfg_clk  SS      519      298.1    332.2    371.1    73.0      17.3
cfg_clk  FF      519      182.3    203.4    228.3    46.1      14.0
=======  ======  =======  =======  =======  =======  ========  ===========

Run 8 is the layout that the whole sign-off run was made on
(``signoff_base.rst``).
