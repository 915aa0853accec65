.. ==============================================================
.. handoff.rst  Hand-off package of layout 14 and its check
.. ==============================================================

=======================================
Run record: hand-off package, layout 14
=======================================

1 Views
=======

The views recipe gained a TT session, from the kit's TT libraries in the
same way as the SS and FF ones, and a shift-mode session that only writes
its constraints back (commit 773d5d4). ``make flow-views`` was run on the
files of layout 14 of both revisions, with the routed layout marked as up
to date (``-o build/<revision>/final.gds``) and ``FLOW_THREADS=2``. Each
revision took about 80 s for its four sessions. The views check passed 20
of 20 items on each. The clock-to-output check now runs from slow to
typical to fast:

::

   PASS lib/corners: oncilla_utx_typical clock-to-output below oncilla_utx_slow on 667 of 667 outputs; not below: []
   PASS lib/corners: oncilla_utx_fast clock-to-output below oncilla_utx_typical on 667 of 667 outputs; not below: []
   VIEWS PASS 20 items

The SS and FF Liberty files came out the same size as the views of
layout 14 that were there before.

2 Package
=========

``make -k handoff`` was run at commit 32aabd0, with the files of layout 14
and the narrow revision's sign-off folder of its whole run at commit
23ecece. The table gives the outcome for each revision.

========  ===========================================================  ==============
Revision  Outcome                                                      Time
========  ===========================================================  ==============
narrow    package of 31 files written, 1,339 pins in 1,371 shapes      3.4 s
          (108 on the north edge), check 12 of 12 items
base      fails at once, as it must: there is no sign-off folder yet   --
========  ===========================================================  ==============

The base revision printed:

::

   REPORTS FAIL no sign-off folder build/signoff/full-base

Its package waits for the next whole sign-off run of the base revision
(``make signoff VARIANT=base``), which writes ``build/signoff/full-base``.
The reports step also compares the DEF and GDS sums that the sign-off run
recorded with the layout files being handed off, so a package cannot pair
one layout with another layout's reports.

3 Check seen to fail
====================

``scripts/handoff_check.py`` was run on copies of the narrow package made
broken on purpose, and on the package with the wrong revision's DEF. The
failing lines were:

==========================================  =====================================================================
Bad input                                   Failing lines
==========================================  =====================================================================
pin table with ``cfg_awaddr[0]`` moved      ``FAIL pins/table-def/position: 1 differ ['cfg_awaddr[0]']``
0.054 um east (manifest rewritten, so
only the pin differs)
``oncilla_utx_typical.lib`` removed         ``FAIL files: missing or empty: ['oncilla_utx_typical.lib']``,
                                            ``FAIL manifest: ... listed but absent ['oncilla_utx_typical.lib']``
the base revision's DEF given with the      ``FAIL pins/lef-def/position: 110 differ``, the same for the table
narrow package                              (the 108 north pins and both supplies)
==========================================  =====================================================================

Each ended in ``HANDOFF FAIL`` with exit status 1, and the unbroken package
passed 12 of 12 items. The reports step failed on a copy of the narrow
sign-off folder without ``timing/shift/FF/hold.rpt``
(``REPORTS FAIL missing or empty: .../timing/shift/FF/hold.rpt``) and on the
base DEF given for the narrow run
(``REPORTS FAIL build/base/final.def is not the file that the sign-off
read``).

4 Report excerpts
=================

``runs/signoff_excerpt_narrow.txt`` holds a few lines of each timing and
IR report of the narrow revision's sign-off folder of layout 14 (commit
23ecece), written by ``make signoff-excerpt VARIANT=narrow``. Its worst
setup and hold paths and the drop of each rail read:

::

   func SS setup, worst path of timing/func/SS/setup.rpt:
       Startpoint: cfg_rst_n (input port clocked by cfg_clk)
       Endpoint: u_clocking.u_cfg_sync.first$_DFF_P_
       0.0497   slack (MET)
   func FF hold, worst path of timing/func/FF/hold.rpt:
       Startpoint: u_regs.request_data[20]$_DFFE_PP_
       Endpoint: u_regs.request_data[12]$_DFFE_PP_
       0.0079   slack (MET)
   VDD, ir/VDD.log:
       Percentage drop  : 1.83 %
   VSS, ir/VSS.log:
       Percentage drop  : 1.60 %

The base revision's excerpt is not written: it comes from the next whole
sign-off run of the base revision, by
``make signoff-excerpt VARIANT=base SIGNOFF_RUN='layout N, base revision, commit C'``.

5 Not checked
=============

The package check compares pins, not timing: whether the Liberty views and
the SPEF belong to the handed-off layout rests on the views recipe and on
the rule that views older than the layout stop the package. The written
SDC files were read back by no other timer. The manifest gives the commit
of the tree that wrote the package. The layout files carry none of their
own, and this record names layout 14's.
