.. ==============================================================
.. closure.rst  Cell growth and the narrow revision's utilization
.. ==============================================================

=====================================================================
Run record: cell growth, hold buffers and the narrow utilization
=====================================================================

1 Starting point
================

Layout 14 (commit e264215) signed off in both revisions, but the narrow
revision ended at 50.17% routed utilization against 48%, and the base
revision's cells grew 12.5% over the scan-inserted netlist. The narrow core
(84,645 um2) holds 40,630 um2 of placed instances at 48%, so with 17,460
um2 of macros and about 250 um2 of taps its standard cells may grow by
about 820 um2 (3.8%) from the floorplan to GDS.

The flow's new buffer report (``make flow-buffers``, ``flow/buffer_report.tcl``)
counted the inserted cells of layout 14's routed base revision by kind, and
its hold chains by endpoint class, source and clock branch:

=====================================  =======  ========  ==========
Hold chains, endpoint from source      Chains   Buffers   Area (um2)
=====================================  =======  ========  ==========
scan input from register               2,104    2,743     217.1
logic from port                        557      2,360     197.5
data input from logic                  1,563    2,246     175.2
logic from register                    441      1,390     119.9
macro pin from logic                   189      801       74.5
other                                  118      378       30.9
=====================================  =======  ========  ==========

Of the register-to-register scan chains, 2,660 of 2,780 buffers sat
between registers of different clock gates. The logs then showed where
they came from: the repair after the tree inserted 7,168 hold buffers for
2,942 failing ends, and the repair after global routing 2,360 for 29
failing ends. In that second repair the worst hold slack was above its
5 ps margin after 5 of its 17 passes, and the last 12 passes added 1,800
buffers at an unchanged worst slack of +5.9 ps: the router's hold repair
also pads ends that meet the margin narrowly. The 2,360 are the chains from
the ports. The run record of layout 8 showed the same pattern (374 buffers
for 2 ends).

The timing buffers (``rebuffer``, 13,336 cells, 1,196 um2) were nearly all
there after global placement. The placer's timing-driven repair kept two
passes, 1,064 um2 at an overflow of 0.3 and 163 um2 at 0.18, 1,227 um2
(5.6%) in all. The clock tree's 4,654 buffers (599 um2) are mostly one
buffer on the output of each of the 3,611 clock gates, which drives its
seven registers (2,803 buffers with a fanout of 7).

2 Attempts
==========

Each attempt ran both revisions from the netlist of commit 09aaac8 to GDS.
Utilization is ``scripts/utilization.py`` on the routed DEF. Setup and hold
are the routed repair's figures at SS (hold: worst over both corners).

**Attempt 1 (commits 49c88fb, 1efeb0d).** Hold repair after the tree and
after global routing pads only the ends that miss its margin. The repair
after global routing reads the constraints again first, so that the port
budgets name a reference register of the tree as global routing times it.
The HB delay cells, which give hold repair about twice the delay of a
buffer for the same area, were freed in the whole flow. The routed repair
gives setup slack above 20 ps back for area. Hold buffers fell from 9,918
(815 um2) to 2,494 (200 um2) in the base revision. Freeing the HB cells
everywhere also made the port buffering take ``HB1xp67`` for every port,
which attempt 2 took back.

**Attempt 2 (commit 66b4508).** The HB cells are free for hold repair
only. The placer keeps only its late timing repair (``GPL_KEEP_OVERFLOW``
0.2): its buffering fell from 1,227 to 547 um2, but the repairs after the
tree and after global routing added back most of it, and the base
revision of the netlist of commit d5fe5d0 then placed at -243.4 ps WNS
and -190.0 ns TNS (2,551 failing ends, mostly the crossbar's and the
staging's), far from the 47 ps margin. That setting was taken back in
commit 2dbba72. A recovery pass on
the global routes (``repair_timing -recover_power 100`` with a 5 ps setup
margin, then hold repair) changed the cell area by +18.3 um2 in the base
revision and -13.6 um2 in the narrow one, so it was taken out again. The
routed repair's recovery did not act in either revision, since the setup
slack after routing stayed under its threshold (margin plus 1% of the
period).

**Attempt 3 (not committed).** The router's setting that gives slack beyond
the target back for area in placement and setup repair, on top of attempt
2. The area did not move (46.48% and 49.61%), so the setting was dropped.

==========  ====================  ====================  ====================  ====================
Figure      Layout 14             Attempt 1             Attempt 2             Attempt 3
==========  ====================  ====================  ====================  ====================
Base        47.07%                46.38%                46.52%                46.48%
Narrow      50.17%                49.64%                49.56%                49.61%
Hold        815.3 um2 (base)      200.0 (base),         206.1 (base),         --
                                  184.3 (narrow)        202.2 (narrow)
Rebuffer    1,196.4 um2 (base)    1,132.7, 1,189.8      1,110.4, 1,060.8      --
Clock       599.0 um2 (base)      645.7, 635.0          674.6, 626.3          --
Setup       +56.5, +47.9 ps       +30.3, +47.0          +22.2, +53.0          +28.2, +28.2
Hold slack  +7.7, +7.9 ps         +3.3, +3.2            +3.5, +3.3            +3.2, +3.3
==========  ====================  ====================  ====================  ====================

Pairs are base, narrow. The narrow revision of attempt 2 has 24,252 um2 of
cells in its routed netlist (``scripts/cell_tally.py``), 9.8% over the
scan-inserted netlist: 1,088 um2 of timing buffers, 601 of clock buffers,
215 of rebuilt logic, 215 of hold buffers and 135 of port and slew buffers.

3 Outcome
=========

Three attempts at the narrow revision's utilization, each at a cause that
the counts showed, took it from 50.17% to 49.56%, and it still misses 48%
by about 1,300 um2. The hold buffers, the largest cause that the counts
pointed to, are cured. What remains is the timing buffering, which the
placer's later passes and the repairs put back whatever the first pass
does, and the clock gates' leaf buffers. A tree without a buffer behind
each clock gate (the tree builder's list of nets) would save about 370
um2, but leaves the gated branches unbalanced; it was not tried. The
narrow revision's macro placement was not changed: its timing buffers
(1,061 um2) are fewer than the base revision's (1,110 um2), so its placed
WNS of -197.7 ps does not cost area.

Layout 15 (commit 0d674cd) carries attempt 1 and the HB cells for hold
only, on the netlist of commit d5fe5d0. It ends at 46.40% (base) and 49.61%
(narrow), with 2,727 and 3,258 hold buffers (``runs/layout15.rst``).
