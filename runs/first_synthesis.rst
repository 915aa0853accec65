.. ==============================================================
.. first_synthesis.rst  First full synthesis and the crossbar window
.. ==============================================================

=================================
Run record: first full synthesis
=================================

The first synthesis of the whole RTL gave 158,213 cells and 25,849
registers, three times the planned 52,000 cells and twice the planned
13,200 registers. The table gives the split by unit (synthesis report of
that run, LVT and SLVT at SS).

===============  =======  =========  ==========
Unit             Cells    Registers  Area (um2)
===============  =======  =========  ==========
u_back           98,569   12,901     24,551.5
u_front          42,413   6,785      5,641.0
u_buffer         6,770    3,194      7,569.7
u_stream_out     5,931    2,283      1,118.6
u_regs           1,446    516        251.4
u_counters       747      165        93.3
u_clocking       9        5          1.9
top level        2,328    0          156.7
total            158,213  25,849     39,384.0
===============  =======  =========  ==========

The area column includes the twelve macros (17,460.2 um2) under u_back and
u_buffer. The crossbar alone was 53,286 cells at a window of 32 slots. The
back end was synthesized on its own at three windows:

======  ==============  =============
W       Crossbar cells  Crossbar area
======  ==============  =============
24      41,958          3,933 um2
32      52,196          4,859 um2
48      71,137          6,530 um2
======  ==============  =============

Decision: the window stays at 32. Below 32 a UTF-16LE beat of ASCII needs
three passes, against the two that the requirements allow, and even at 24
the back end stays near 96,000 cells, so no window brings the block near
52,000. The registers are mostly the unit arrays that each pass carries from
stage 4 to stage 9 and the 512-bit copies of the input and output sides.
The size stays listed as open in signoff/pending.

After the front end's rework (smaller stage registers, no prefix sums held
for all slots) the synthesis of commit 51bb990 gave 140,083 cells and 24,927
registers, with the front end at 30,128 cells.
