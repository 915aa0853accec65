.. ==============================================================
.. area17.rst  Area recovery for the narrow revision, layout 17
.. ==============================================================

=====================================================================
Run record: constant registers and spare slack
=====================================================================

1 Starting point
================

Layout 16 (commit dc62d3e, netlist of commit db926f3 of the RTL frozen at
commit d5fe5d0) ended the narrow revision at 48.39% routed utilization,
328 um2 of cells over the 48% that the requirements allow
(``runs/area16.rst``). Its causes in the narrow revision were 1,008 um2 of
timing buffers, 422 um2 of clock-tree cells, 324 um2 of hold buffers,
99 um2 of port buffers and 54 um2 of sizing, over a scan-inserted netlist of
21,309.4 um2.

Three readings of layout 16's narrow database decided what to try:

- **Where the timing buffers come from.** The placer's timing-driven
  repair puts in 883.3 um2 in its first pass, at an overflow of about
  0.33, and 71.0 um2 in its second (log of global placement). Taking that
  pass away or moving it later was tried before layout 16, and the repairs
  after it put the same area back (``runs/placed_setup.rst`` section 4,
  ``runs/closure.rst`` attempt 2). 599 um2 of these buffers sit on nets
  whose driver has over 200 ps of setup slack (``make flow-net-buffers``).
- **Which ends the hold buffers pad.** A walk from each hold buffer to the
  cells that its chain drives gave, in um2: register data pins 156.9 (1,949
  buffers), logic 69.4 (811), SRAM pins 58.3 (639), scan inputs 32.8
  (425), and 6.4 for mixed chains.
- **What the netlist keeps that the design does not need.** Synthesis ran
  with every register kept, constant and equal ones too. Its register
  record lists each register's fate.

2 Attempts
==========

Each attempt ran synthesis and the narrow revision to global routing on a
working tree of commit 2b01ff5 with the change named, in a build folder of
its own. Standard cells and utilization come from ``flow/stage_summary.tcl``
at global routing (the sum that ``scripts/utilization.py`` makes), and
setup is the worst slack at SS after the repair on the global routes. All
figures are in um2 unless marked.

===  ======================================  =========  =====  =====  ========  =====  ========
Run  Change                                  Cells      Util.  Hold   Timing    Tree   Setup
                                                        (%)           buffers          (ps)
===  ======================================  =========  =====  =====  ========  =====  ========
0    layout 16 (commit dc62d3e)              23,199.4   48.37  322.6  975.6     422.4  +6.2
1    spare slack for area                    23,034.2   48.17  239.0  955.4     399.7  +10.4
2    slew margin 5% in place of 15%          23,095.9   48.25  296.6  948.6     377.9  +0.4
3    runs 1 and 2 together                   23,161.8   48.32  307.6  974.2     351.2  -0.2
4    constant and equal registers go         22,900.4   48.02  232.9  1,047.6   470.5  -11.2
5    run 4 with spare slack for area         22,764.6   47.86  165.4  1,044.9   422.9  +14.3
6    run 4 with a skew limit of 20 ps        23,066.3   48.21  233.3  1,059.3   635.3  -18.7
===  ======================================  =========  =====  =====  ========  =====  ========

**Spare slack for area (runs 1, 3 and 5).** The router's setting
``-spend_slack`` gives slack beyond the repair's target back for area in
timing-driven placement and in the setup repairs after the tree and on the
global routes. The first pass of the placer's repair came out the same
(879.9 against 883.3 um2), so the setting does not remove the buffers on
nets with slack. What it moved each time was hold: 84 um2 fewer hold
buffers in run 1 and 67 um2 fewer in run 5, since cells that the repairs
size down also slow the short paths. In the base revision on the netlist
of run 4 (below) it took 48 um2 of hold buffers off but added 50 um2 of
timing buffers, so that revision did not move. The setting was tried
before on the netlist of RTL commit 09aaac8 and moved nothing there
(``runs/closure.rst``, attempt 3).

**Slew margin (runs 2 and 3).** The placer's repair does not read the
flow's slew margin: its first pass put in the same 883.3 um2 at 5% as at
15%. What changed came later and lies within the spread between runs
that do not aim at the buffers, and the margin is there for the
scan-enable tree, whose slews the sign-off's extraction read up to 11%
slower than the flow's estimate (``flow/config.mk``), so it stays at
15%.

**Constant and equal registers (run 4).** Synthesis kept every register
of the RTL by name (``set_keep_registers``). Without it, and with
registers still paired by name and kept in their own polarity, 566 of
25,767 registers go: 456 that are constant from reset on (434 at zero, 22
at one), 103 equal to another register and 7 that nothing reads any more.
437 of them are bits of the sums and peaks in the window unit's tree of
stages 5 to 7 (``u_back.u_window``, ``level2_s5``, ``level4_s6`` and
``level6_s7``) that hold a constant or copy another bit; 49 are in the
prefix sums, 40 in the decoder and 31 in the validator. The netlist fell
from 132,046 cells and 36,891.2 um2 to 131,927 cells and 36,653.4 um2,
and the scan-inserted standard cells of the narrow revision from 21,331.1
to 21,032.5 um2 (floorplan). The equivalence check of the placed netlist
against the RTL passed both jobs on this netlist (``make
flow-equivalence``, working tree of run 4, base revision), and a partial
sign-off run of the checks that pair registers with the RTL (``--only
rtl,equiv,structure``) on run 4's routed narrow layout passed all three.
Its ``rtl`` check left 750 of 78,539 compare points to 20,000 random
cycles, against 1,153 of 79,738 on layout 16.

**Skew limit (run 6).** Most hold buffers pad register data pins. A
limit of 20 ps on the tree's skew, in place of 30, did not change the
hold buffers (233.3 against 232.9 um2), and the tree grew by 165 um2, so
the hold buffers do not come from skew that the tree spends. The limit
stays at 30 ps.

Runs 4 and 5 were routed in their working trees: the narrow revision of
run 4 ended at 48.03% and that of run 5 at 47.87%, with routed setup of
+22.1 and +22.8 ps and hold of +3.1 and +3.2 ps in the flow's own
extraction. The base revision with both changes routed at 44.86% (setup
+22.9 ps, hold +3.2 ps), as it did with the registers alone (44.86%,
+19.3 ps, +3.1 ps).

Run 5 is what was committed: the synthesis change and the placement
setting in commit 0e6ab6e, and the flow's hook for it in commit 84e6376.

3 Margin
========

Between runs that do not aim at them, hold and timing buffers moved by up
to about 130 um2 (``runs/area16.rst``), and the base revision did not gain
from the placement setting. The register change is the part that holds in
both revisions (about 300 um2 at the floorplan and at global routing).
The narrow revision's 0.13 point under 48% (about 110 um2) is therefore
partly the draw of this netlist and placement. A layout of the same
commit is the same layout: the flow repeats it exactly from a clean
checkout (``runs/layout16.rst``).
