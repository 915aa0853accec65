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
====  ========  ===============  ========  ============  ======  ========  =====  ============  ======================

Run 1 was made on the working tree before the first RTL commit, with the
front end's first segment search.
