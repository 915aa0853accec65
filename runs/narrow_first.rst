.. ==============================================================
.. narrow_first.rst  First placement of the narrow revision
.. ==============================================================

=============================================
Run record: first placement, narrow revision
=============================================

1 Run
=====

The narrow revision was placed from the netlist of the frozen RTL at commit
809f0d3 (``make flow-place VARIANT=narrow``), with the floorplan, pin and
stitch scripts of that commit. An earlier placement with the stitch script
of commit 783d4de gave 48.59% and -87.1 ps.

The narrow core keeps the base revision's width and gives up the north strip
that takes 8% of the area free for cells.

==========================  ====================  ====================
Figure                      Base (run 8)          Narrow
==========================  ====================  ====================
Core (um)                   368.982 x 245.970     368.982 x 230.040
Utilization at floorplan    44.00%                47.05%
Utilization placed          45.31%                48.60%
Placed setup WNS (ps)       -124.0                -111.6
Placed setup TNS (ps)       -89,617.9             -37,987.1
Standard cells              158,272               157,088
==========================  ====================  ====================

Utilization is the project's own measure (``scripts/utilization.py``):
cells, taps and macros over the core. The placed timing is at SS with ideal
clocks before timing repair, and varies from run to run by about as much as
the difference between the two revisions (``first_route.rst``).

2 Pins
======

``make pin-compare`` compared the west, east and south pins of the two
placed revisions:

::

   PINS PASS 1229 west, east and south pins compared, 0 differ

The script fails on a moved pin (``own_checks.rst``).

3 Route
=======

The narrow revision was then routed to GDS with the same scripts
(``make flow-final VARIANT=narrow``):

=================================  ===========  ===========
Figure                             Base, run 8  Narrow
=================================  ===========  ===========
Setup slack after routed repair    +24.3 ps     +31.0 ps
Hold slack after routed repair     +9.1 ps      +7.4 ps
Global-route overflow (tracks)     257          491
Detailed-route violations          0            0
Hold buffers                       9,560        8,356
Cells (um2)                        25,156       25,357
Utilization, routed                47.28%       50.78%
=================================  ===========  ===========

No sign-off run was made on the narrow revision.

4 Open
======

The narrow revision is at 48.60% once placed, over its cap of 48% before
the clock tree and hold repair add their cells. The routed base revision of
run 8 holds 25,156 um2 of cells, 13% over the 22,212 um2 of the
scan-inserted netlist, against the 5% that the integration notes allow. The
same growth would take the narrow revision to about 50.5%. Run 8 already
halved the hold buffers (``first_route.rst``, section 6), and 9,560 remain.
Routed, the narrow revision ends at 50.78%, 2.78 points over its cap, so
the refit needs about 2,400 um2 less cell area than this flow gives.

5 Layout 13
===========

The narrow revision was laid out again from the netlist of commit ca36ce9
(``make flow-final flow-route VARIANT=narrow``), beside the base revision
of run 13:

=================================  ============  ============
Figure                             Base, run 13  Narrow
=================================  ============  ============
Core (um)                          368.118 x     368.118 x
                                   245.430       229.500
Utilization at floorplan           44.00%        47.05%
Utilization placed                 45.37%        48.54%
Placed setup WNS (ps)              -93.1         -102.0
Placed setup TNS (ps)              -1,040.8      -2,895.3
Setup slack after routed repair    +42.6 ps      +44.6 ps
Hold slack after routed repair     +9.0 ps       +8.6 ps
Global-route overflow (tracks)     158           189
Detailed-route violations          0             0
Cells (um2, cell_tally.py)         24,723.5      24,696.2
Utilization, routed                47.02%        50.23%
=================================  ============  ============

Every edge over the global router's adjusted capacity still had free
tracks. ``make pin-compare`` passes on the placed revisions and
``scripts/pin_compare.py`` on the routed ones (1,229 pins, none differs);
the scan shift, four-state reset and SLVT checks (12.43%) pass on the
routed narrow netlist, and the floorplan check fails on its utilization
alone. At 12.1% cell growth the narrow revision is still 2.23 points over
its 48%, about 1,890 um2 of cells (``placed_setup.rst``, section 5).

The whole sign-off command ran on the narrow revision of layout 13 at
commit c0c524a (``-D variant=narrow``, -j 7, about 57 minutes):

::

   FAIL  electrical   12 of 13 items passed, 1193 s
         fail port_buffers: 2 ports meet logic with no buffer or pad between:
         cfg_rst_n, scan_out[9]
   PASS  slack        36 of 36 items passed, 1198 s
   SIGNOFF FAIL oncilla_utx-narrow (not signed off): 27 passed; failed:
   electrical; not applicable: frozen, antenna, rebuilt, levels, faults,
   record

Setup +49.6 ps at SS, hold +8.5 ps at FF, IR VDD 2.33% and VSS 2.15%,
93.50 mW; every other check passed. The base revision's run found no such
port. The two port buffers were not kept through the narrow revision's
repairs; no ECO has been made for them yet, and the item stands in
``signoff/pending`` as narrow_signoff.
