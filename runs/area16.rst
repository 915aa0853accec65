.. ==============================================================
.. area16.rst  Area recovery for the narrow revision, layout 16
.. ==============================================================

=====================================================================
Run record: clock gates, timing buffers and the synthesis aim
=====================================================================

1 Starting point
================

Layout 15 (commit 0d674cd, netlist of RTL commit d5fe5d0) ended the narrow
revision at 49.61% routed utilization against 48%. The narrow core
(84,645 um2) holds 40,630 um2 at 48%, so with 17,460 um2 of macros and
282 um2 of taps its standard cells may take 22,888 um2, and layout 15 had
24,253.6 um2, 1,366 um2 too much.

A clean build of commit cb96e81 (the same netlist) repeated layout 15's
figures exactly. Its stage report (``make flow-stage-summary``) and the new
report of timing buffers by the net that they serve (``make
flow-net-buffers``) gave the causes in the narrow revision:

- 3,609 inferred clock gates (``ICGx1``, 947.2 um2) on 296 enables, of
  about seven registers each, and 4,225 clock-tree cells (575.9 um2),
  3,348 of them a buffer right behind a gate;
- 14,403 timing buffers (1,205.5 um2), 551.0 um2 of them on 3,535 nets
  driven in the crossbar, most with 16 to 64 sinks over 50 to 200 um, and
  153.2 um2 on the scan-enable tree (633 buffers, nearly all ``BUFx12f``);
- 3,258 hold buffers (265.3 um2).

2 Attempts
==========

Every attempt ran synthesis and both revisions to global routing on a
working tree of commit cb96e81 with the change named, one at a time or
added to the one before. The table gives the standard-cell area and the
utilization (``flow/stage_summary.tcl``, the same sum as
``scripts/utilization.py``) at global routing. Setup and hold closed at
global routing in every run (worst setup slack +1.2 to +36.0 ps at SS,
hold +4.7 to +5.2 ps at FF).

===  ==========================================  =====================  =====================
Run  Change                                      Base, um2 (%)          Narrow, um2 (%)
===  ==========================================  =====================  =====================
0    layout 15 netlist (commit cb96e81)          24,231.8 (46.39)       24,249.1 (49.61)
1    gates of at most 64 registers, ``ICGx1``    23,434.7 (45.51)       23,459.0 (48.68)
2    run 1 with the synthesis aim at 1.0         23,561.7 (45.65)       23,638.7 (48.89)
3    run 1 with gates on ``ICGx5``               23,502.8 (45.59)       23,403.1 (48.61)
4    run 3 with placement density 0.65           23,327.0 (45.39)       23,225.0 (48.40)
5    run 4 with the scan-enable tree sized down  23,262.6 (45.32)       23,300.2 (48.49)
6    run 5 with placement density 0.72           23,181.3 (45.23)       23,207.9 (48.38)
7    run 6 with synthesis for area               23,106.2 (45.15)       23,188.5 (48.36)
===  ==========================================  =====================  =====================

**Clock gates (runs 1 and 3).** Left to its own cost and drive, synthesis
split each enable into gates of about seven registers, and the tree
builder put a leaf buffer behind nearly every gate. A leaf drives about 20
registers at the tree's slew aim, so synthesis now puts up to 64 registers
behind a gate (specification 3.4). With ``ICGx1`` the gates fell to 154.6
um2 but every large gate got a buffer between itself and its leaves
(599.6 um2 of tree cells in the base revision). ``ICGx5``, 0.06 um2
larger, drives three leaves itself: 188.8 um2 of gates and 472.9 um2 of
tree cells. Gates and tree together went from 1,564.2 um2 to 661.7 um2 in
the base revision. The netlist of run 3 was 240 um2 larger than that of run
1 (a different draw of the same settings), which hid part of the gain at
global routing.

**Synthesis aim (run 2).** At an aim of 1.0 in place of 0.9 the netlist
grew by 53 um2 and the base revision's cells at global routing by 127 um2,
so the aim stays at 0.9.

**Placement density (runs 4 and 6).** Most timing buffers serve nets that
span 50 to 200 um. At a target density of 0.55 the cells spread over a
core that is about a third full. At 0.65 the timing buffers fell by 113
um2 and the tree cells by 47 um2 in the base revision, and 0.72 took off
a further 0.1 point in each revision. Overflow stayed at 250 to 311 tracks
in the base and 458 to 562 in the narrow revision.

**Scan-enable tree (run 5).** Placement built the tree of ``scan_en``
(22,400 pins) from ``BUFx12f`` at nearly every level, where ``BUFx4``
meets the slew limit on most branches. Before the clock tree the flow now
sizes its buffers down and lets the design repair size up what breaks a
limit: 138.6 to 54.2 um2 in the base revision. The routed repair, which
holds slews to 272 ps, took it back to 118.8 um2 in the narrow revision.
Run 5 shows no gain over run 4 in the narrow revision, because the hold
and timing buffers of the two runs differ by more than the tree saves.

**Synthesis for area (run 7).** The area goal gave a netlist 174 um2
smaller than the balanced goal with the same settings, and both revisions
came out slightly smaller at global routing.

Run 7 is the change that was committed (commits db926f3 and 6dc6713).
Between runs the hold buffers moved by up to 130 um2 for changes that did
not aim at them, so differences under about 0.15 point are within what a
new draw of the netlist or the placement gives.

3 Timing buffers by class
=========================

The narrow revision's routed timing buffers before (layout 15) and after
(commit 6dc6713), from ``make flow-net-buffers``:

=====================================  ===================  ===================
Class                                  Layout 15            Commit 6dc6713
=====================================  ===================  ===================
all                                    14,403, 1,205.5 um2  11,722, 1,008.3 um2
driven in the crossbar                 6,670, 551.0 um2     5,581, 474.8 um2
scan-enable tree                       633, 153.2 um2       703, 118.8 um2
nets of 16 to 64 sinks                 5,704, 477.6 um2     4,618, 411.0 um2
nets of more than 256 sinks            2,751, 349.9 um2     2,668, 298.7 um2
clock-gate enables                     172, 19.4 um2        36, 3.8 um2
=====================================  ===================  ===================

The crossbar class is the match decode of section 4.4 of the
specification: each of the 3,072 match signals drives the 22 bits of one
offset, and the offsets lie across the crossbar. Its buffers serve wire
load, not a late path (most of their drivers have over 100 ps of slack).
SLVT cells would not remove them. The window's shift selects
(``window_top``, four nets of 3,500 to 4,800 sinks) are the largest
single nets.

4 Netlist
=========

The netlist of the RTL frozen at commit d5fe5d0, before and after, by unit
(``build/flow/reports/synth_units.txt``):

==============  ========================  ========================
Unit            Layout 15, cells (um2)    Commit 6dc6713, cells (um2)
==============  ========================  ========================
u_back          88,316 (24,184.4)         87,005 (23,835.9)
u_front         29,576 (4,214.1)          28,606 (4,008.8)
u_buffer        6,002 (7,551.1)           5,435 (7,401.9)
u_stream_out    5,929 (1,157.5)           5,656 (1,095.1)
(top)           2,907 (184.1)             3,077 (197.2)
u_regs          1,667 (266.2)             1,642 (260.9)
u_counters      601 (89.2)                616 (89.6)
u_clocking      9 (1.9)                   9 (1.9)
total           135,007 (37,648.5)        132,046 (36,891.2)
==============  ========================  ========================

5 Result
========

Run 7 became layout 16, built by ``make signoff`` from a clean clone of
commit 6dc6713, with the port-skew step of commit dc62d3e added after its
base revision failed the sign-off's port skew (``runs/layout16.rst``). The
narrow revision routed at 48.39% and the base revision at 45.16%, against
49.61% and 46.40% in layout 15. The narrow revision still misses 48% by
328 um2 of cells, so the block is not signed off. Its routed cells grew
1,906.8 um2 over the scan-inserted netlist (21,309.4 um2), where 48% allows
1,579 um2:

=====================================  ==========  ==========
Cause in the narrow revision           Layout 15   Layout 16
=====================================  ==========  ==========
timing buffers                         1,205.5     1,008.3
clock-tree cells                       575.9       422.4
hold buffers                           265.3       323.7
port buffers                           99.3        98.5
sizing by the repairs                  41.1        53.8
clock gates in the netlist             947.2       188.3
=====================================  ==========  ==========

All figures are in um2. The clock gates belong to the netlist, and the
other rows are the layout's growth over it. The causes left are the
crossbar's match decode (475 um2 of buffers on nets that the structure
spreads across the crossbar), the clock tree, and hold buffers, which rose
by 58 um2 with the deeper and less even branches behind the larger gates.
Not tried: a crossbar whose match signals stay within a bit column, which
is an RTL change; a scan-enable tree sized once for the routed slews; and
a tree that holds the branches behind the gates to the free branches'
depth.
