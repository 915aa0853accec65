.. ==============================================================
.. runs.rst  Table of runs
.. ==============================================================

===================
Oncilla-UTX runs
===================

1 Runs
======

Each row is one run of the flow on the base revision. Timing is at the slow
corner with ideal clocks and placement parasitics unless the stage says
otherwise. Area is the standard-cell area without taps, from the flow's own
report. Hold, overflow and DRC are given once the clock tree and routing
exist.

====  ========  ===============  ========  ============  ======  ========  =====  ============  ======================
Run   Commit    Stage reached    WNS (ps)  TNS (ps)      Hold    Overflow  DRC    Area (um2)    Record
====  ========  ===============  ========  ============  ======  ========  =====  ============  ======================
1     (tree)    detailed place   -4,350.7  -1,337,915.8  --      --        --     25,140.1      first_placement.rst
2     51bb990   detailed place   -119.7    -73,330.3     --      --        --     23,290.5      first_placement.rst
3     (tree)    detailed place   -121.4    -21,255.0     --      --        --     23,415.2      first_route.rst
4     (tree)    detailed place   -120.5    -44,608.1     --      --        --     23,324.6      first_route.rst
5     b8707ea   GDS              -18.6     -18.6         +8.3    413       0      23,501.8      first_route.rst
6     ca5f1e6   GDS              -33.2     -33.2         +8.0    478       0      23,519.6      first_route.rst
7     783d4de   GDS              +41.8     0.0           +8.4    278       0      23,365.4      first_route.rst
8     809f0d3   GDS              +24.3     0.0           +9.1    257       0      23,370.2      first_route.rst
9     d93a577   GDS              +28.3     0.0           +8.7    285       0      23,365.8      signoff_base.rst
10    b1ebde1   GDS              +28.9     0.0           +8.7    285       0      23,365.8      signoff_base.rst
11    04a1037   GDS              +28.9     0.0           +8.7    285       0      23,365.8      signoff_base.rst
12    14b2f87   detailed place   -92.3     -1,532.8      --      --        --     23,655.2      placed_setup.rst
13    ca36ce9   GDS              +42.6     0.0           +9.0    158       0      23,233.4      placed_setup.rst
14    e264215   GDS              +56.5     0.0           +7.7    229       0      23,300.7      layout14.rst
15    0d674cd   GDS              +28.9     0.0           +3.3    86        0      23,273.6      layout15.rst
16    dc62d3e   GDS              +22.7     0.0           +3.2    745       0      22,330.0      layout16.rst
17    3372635   GDS              +22.9     0.0           +3.2    518       0      21,997.4      layout17.rst
18    60c3274   change, GDS      +22.6     0.0           +5.1    --        0      22,866.7      eco1.rst
19    48c438a   GDS              +22.8     0.0           +3.1    595       0      22,503.0      layout18.rst
20    5424dea   GDS              +23.8     0.0           +3.1    248       0      22,850.9      layout19.rst
21    0037795   GDS              +23.8     0.0           +3.1    248       0      22,850.9      layout20.rst
22    d46d211   GDS              +23.5     0.0           +3.2    316       0      22,829.1      layout21.rst
23    66e9605   GDS              +20.5     0.0           +3.1    285       0      22,676.0      layout22.rst
====  ========  ===============  ========  ============  ======  ========  =====  ============  ======================

Run 1 was made on the working tree before the first RTL commit, with the
front end's first segment search. Runs 3 and 4 were made on the working tree
between commits 51bb990 and b8707ea. For runs 5 to 11 and 13 to 16, WNS, TNS and hold are
the routed repair's figures at SS after detailed routing (hold is the worst
hold slack over both corners), overflow is the global router's count of
tracks over its adjusted capacity (every such edge still had free tracks),
DRC is the detailed router's count, and area is still the placed area (runs
5 to 16). The
whole sign-off runs of the base revision on layouts 8, 10, 13 and 14 are in
signoff_base.rst, and signoff.csv holds the figures of the last runs of both
revisions (layout 16; layout16.rst).
Runs 12 and 13 are recorded in placed_setup.rst, and run 13's narrow
revision in narrow_first.rst. Run 14 (layout 14) placed at -35.3 ps WNS
and -258.4 ps TNS before routing, within the 47 ps margin; it and its
narrow revision are recorded in layout14.rst.

Run 15 (layout 15) is the first layout of the RTL changed after the freeze
(commit d5fe5d0), built with the flow's hold and port-buffer changes from
one clean checkout by ``make signoff``. It placed at -100.4 ps WNS and
-3,255.4 ps TNS; its narrow revision placed at -126.8 ps and routed at
+27.9 ps setup, +3.1 ps hold, 159 overflow tracks and 0 DRC. The attempts
at cell growth between runs 14 and 15 are in closure.rst, and both
revisions' sign-off runs in layout15.rst.

Run 16 (layout 16) is the first layout of a new netlist of the same RTL,
with clock gates of up to 64 registers, synthesis for area, a denser
placement and a smaller scan-enable tree (area16.rst). It placed at -46.5
ps WNS and -428.8 ps TNS; its narrow revision placed at -38.9 ps and
routed at +22.3 ps setup, +3.1 ps hold, 602 overflow tracks and 0 DRC.
Routed setup and hold of run 16 are the flow's own extraction after the
port-skew step, which first ran in this layout (layout16.rst).

Run 17 (layout 17) is the netlist without the constant and equal
registers, placed with the setting that gives spare slack back for area
(area17.rst). Its layouts were built by ``make signoff`` from a clean
clone of commit 34f5bb0, and the sign-off ran in a second call of
``make signoff`` on the same build at commit 3372635, which changes only
the sign-off steps script. It placed at -141.2 ps WNS and -2,355.4 ps TNS,
the worst path from the ``in_tdata`` ports to ``in_tready``; its narrow
revision placed at -101.8 ps and routed at +22.8 ps setup, +3.2 ps hold,
537 overflow tracks and 0 DRC (layout17.rst).

Run 18 is engineering change 1 on run 17's routed layouts (eco1.rst).
Its figures are the routed repair's own extraction after the layout
change, and the area is the routed standard cells of
``scripts/utilization.py``. The change does no global routing of its own,
so it has no overflow figure. Its narrow revision routed at +22.5 ps setup,
+5.1 ps hold, 0 DRC and 22,805.4 um2. Both revisions were built twice
before this one; eco1.rst gives why. Both revisions of run 18 pass the change's
sign-off (setup +30.3 and +29.7 ps, hold +4.3 and +3.4 ps, base and
narrow; eco1.rst section 4).

Run 19 (layout 18) is the first layout of the repaired RTL, with engineering
change 1's counter in the sources (repairs.rst). Its figures are the flow's
own extraction after the routed repair, and the area is the routed standard
cells of ``scripts/utilization.py``. Its narrow revision routed at +21.8 ps
setup, +3.2 ps hold and 47.68% utilization. The base revision's sign-off
missed hold by 0.5 ps at FF on one input-port path, which the flow's last
stage on the sign-off's parasitics now mends (layout18.rst). The recording
``make signoff`` from a clean clone of commit b5ce18e rebuilt the same
routed layouts, added 10 and 2 delay cells in that stage, and passed both
whole sign-offs (setup +31.7 and +22.9 ps, hold +2.4 and +3.5 ps, base and
narrow; layout18.rst section 5).

Run 20 (layout 19) lays out the RTL of the latency repair (latency.rst,
section 3), with the flow of layout 18; the figures are the flow's own
extraction after the routed repair, and the area the routed standard cells
of ``scripts/utilization.py``. The recording ``make signoff`` from a clean
clone of commit 5424dea passed the narrow revision's whole sign-off and
failed the base revision's on port skew at SS alone (52.2 ps against 47.05
ps; layout19.rst). The port-skew step of commit 1d51845 reads 39.8 ps on
the base revision, and run 21 signs it off.

Run 21 (layout 20) lays out the same netlist with the port-skew step of
commit 1d51845, which swaps a late register's clock gate and the buffers
below it to SLVT where no buffer is left to size up; the swap changes no
wire, so the flow's figures are run 20's. The recording ``make signoff``
from a clean clone of commit 0037795 passed both whole sign-offs (setup
+28.6 and +30.8 ps, hold +1.79 and +0.47 ps, port skew at SS 35.8 and
38.7 ps, base and narrow) and every own step, 22 of 22 (layout20.rst).

Run 22 (layout 21) lays out the RTL of commit 459ba6e: stage 3 holds for
beats that write more than a beat a cycle, a port flag for heavy UTF-8
beats, and a staging flush that meets no backlog (latency.rst, section
4). The recording ``make signoff`` from a clean clone of commit d46d211
passed both whole sign-offs (setup +30.6 and +14.9 ps, hold +2.80 and
+2.82 ps, port skew at SS 33.6 and 34.5 ps, base and narrow) and every
own step, 22 of 22 (layout21.rst). Its area column is the sign-off's cell
area, as run 21's.

Run 23 (layout 22) lays out the RTL of commit 66e9605, which proves short
UTF-16LE beats to take one pass and counts the stage 3 hold's open bytes
once (layout22.rst, sections 1 to 3), with the flow unchanged. The
recording ``make signoff`` from a clean clone of commit 66e9605 passed both
whole sign-offs (setup +29.1 and +24.2 ps, hold +1.41 and +3.11 ps, port
skew at SS 29.4 and 34.9 ps, base and narrow) and every own step, 22 of 22
(layout22.rst). Its WNS and hold columns are the last round of the flow's
routed repair, and its area column the sign-off's cell area.
