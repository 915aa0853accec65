.. ==============================================================
.. release.rst  Releases of oncilla_utx
.. ==============================================================

============================
Run record: releases of 1.x
============================

Release 1.3
===========

Release 1.3 is commit b190392, layout 18, the repaired RTL with the
extra-pass counter in the sources (``runs/layout18.rst``). ``make signoff
RELEASE=1`` ran in the clean clone of the recording run of commit b5ce18e,
with an empty environment, after the clone was brought to commit b190392,
which adds only records (the recorded figures in ``runs/signoff.csv``
among them) and empties the pending list. It found the layouts and views
up to date. Later commits change records and documents only. The two
verdict lines were:

::

   SIGNOFF PASS oncilla_utx-base: 29 passed; not applicable: frozen,
     antenna, rebuilt, levels, faults
   SIGNOFF PASS oncilla_utx-narrow: 29 passed; not applicable: frozen,
     antenna, rebuilt, levels, faults

Each run's ``record`` check compared its figures with ``runs/signoff.csv``
and passed 18 of 18 items. The sign-off runs took 4,065 s (base) and
3,960 s (narrow) with 7 cores, one after the other. The own checks passed
on both revisions, and the hand-off package of each revision was written
and checked (12 of 12 items each); it is not committed. ``make signoff
RELEASE=1`` ended ``22 passed, 0 failed``, 2 hours 16 minutes in all.

Release 1.2, not complete
=========================

Release 1.2 is to be engineering change 1 (``runs/eco1.rst``) on both
revisions of release 1.1's layouts (layout 17), the first release of the
register ``CNT_EXTRA_PASSES`` and of ID version byte 0x02, under the
change's configuration (``signoff/oncilla_utx_eco.toml``). It is not
complete: the narrow revision passed the sign-off's release bars, and the
base revision's run under them failed on a time-out and has not been run
again.

First call
----------

``make signoff RELEASE=1`` ran on a clean clone of commit d7fab8d with an
empty build folder and an empty environment, and built everything from the
committed files. Its steps took:

=========================  ========  ======================================
Step                       Time      Result
=========================  ========  ======================================
Release layout, base       645 s     pass
Release layout, narrow     489 s     pass
Patched sources            0 s       pass
Register compare           201 s     pass: 420 cells copied, 33 registers
Change, base               1,888 s   pass: 420 added, 360 removed, 129
                                     repair and 4 delay cells
Timing views, base         99 s      pass
Change, narrow             1,825 s   pass: 420 added, 344 removed, 177
                                     repair and 35 delay cells
Timing views, narrow       108 s     pass
Pin compare                43 s      pass
Sign-off, base             5,674 s   FAIL
=========================  ========  ======================================

The counts of the change equal those of the recording build, and each
revision's [frozen] table came out equal to the committed one. Another
clone of the same commit ran the continuous-integration command beside the
first 29 minutes of the call, so the release layouts' times are not those
of a machine left alone. The base revision's sign-off printed:

::

   ERROR sdc          0 of 1 items passed, 5642 s
           error run: openroad had not finished after 60 minutes (patience = 3
           triples every time-out); see .../timing/func/SS/audit.log
   (the same for exceptions, clocks and constrained)
   FAIL  record       12 of 13 items passed, 0 s
           fail measured: 4 recorded figures were not measured:
           excepted_endpoints, exceptions, max_delays_ns, timed_endpoints
   SIGNOFF FAIL oncilla_utx-eco-base (not signed off): 25 passed; failed:
     clocks, sdc, constrained, exceptions, record; not applicable: antenna,
     rebuilt, levels, faults

The four checks read one constraint audit, a single-threaded timer run in
the functional mode at SS that goes over every port twice; the sign-off
stopped it at its 60-minute time-out, in the second pass over the ports.
The ``record`` check failed only on the four figures that the audit gives.
Every other check passed, and the figures that the run printed are those
of ``runs/signoff.csv`` (setup +30.3 ps, hold +4.3 ps, cell area 22,867
um2, 79.70 mW). The recording runs of ``runs/eco1.rst``, section 4, had
passed these four checks on layouts with the same figures. The call was
stopped by hand early in the narrow revision's sign-off, whose audit would
have met the same time-out.

Second call
-----------

Commit 6820177 doubles every time-out of the change's configuration
(``patience = 2``); it changes no limit, target or input. The clone was
brought to that commit, and ``REVISIONS=narrow make signoff RELEASE=1``,
with an empty environment in the same build, found the narrow revision's
layouts, change and views up to date, compared the pins again and ran its
sign-off under the release bars in 6,649 s. The audit ran about 80 minutes
and its four checks ended at 6,609 to 6,614 s:

::

   PASS  exceptions   3 of 3 items passed, 6609 s
   PASS  constrained  19 of 19 items passed, 6611 s
   PASS  clocks       13 of 13 items passed, 6611 s
   PASS  sdc          20 of 20 items passed, 6614 s
   PASS  goals        10 of 10 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS oncilla_utx-eco-narrow: 30 passed; not applicable: antenna,
     rebuilt, levels, faults

The run passed ``--release`` alone, without ``--record``, so its ``record``
check compared its figures with ``runs/signoff.csv``. Its figures read the
same as the recorded ones at the printed precision (setup +29.7 ps, hold
+3.4 ps, cell area 22,805 um2, 80.56 mW). The excerpt that
``scripts/handoff_reports.py`` wrote from this run equals
``runs/eco1_excerpt_narrow.txt`` line for line but for its first line,
which names the run, so it is not committed again.

The own checks passed on the narrow revision: scan shift (16 chains of
1,577 to 1,578 flip-flops, 3,300 cycles), four-state, utilization 47.90%,
SLVT 11.67% and floorplan. The call's hand-off step failed on the base
revision (``REPORTS FAIL report.json: no port_skew item for func at SS``,
from the base run that failed), and the call ended ``12 passed, 1
failed``. ``make handoff-narrow`` afterwards wrote and checked the narrow
revision's package (``HANDOFF PASS 12 items``); it is not committed.

Commit 2fd1ae2 then set the time-outs to four times their default
(``patience = 4``) for the base revision's run: in the second call the
audit's second pass had gone at about 20 ports a minute for a while, on
course for the doubled time-out, before it sped up.

Not run
-------

- The base revision's whole sign-off under the release bars with the
  configuration of commit 2fd1ae2, and the base revision's hand-off package
  from it. That run takes about 110 minutes on this machine and is the one
  step that release 1.2 lacks: ``REVISIONS=base make signoff RELEASE=1`` in
  the same build, or ``make signoff RELEASE=1`` from a clean checkout.
- Release 1.1's own sign-off was not run again; the first call rebuilt its
  layouts as the start of the change. Release 1.0 (commit 0d674cd) was not
  built again.

Release 1.1
===========

Release 1.1 is commit 56db56e, layout 17, the first release that is signed
off: both revisions passed the sign-off's release bars with nothing open.
``make signoff RELEASE=1`` ran on a clean clone with an empty environment.
The clone was made at commit b737fbd with an empty build folder, both
layouts and their views were built there, and the clone was then brought
to commit 56db56e, which adds only records and documents (the figures of
the recording run in ``runs/signoff.csv`` among them); ``make signoff
RELEASE=1`` found the layouts and views up to date. The routed DEFs of
that build are byte for byte those of the recording build of commit
34f5bb0 (``runs/layout17.rst``). Later commits change records and
documents only. The two verdict lines were:

::

   SIGNOFF PASS oncilla_utx-base: 29 passed; not applicable: frozen,
     antenna, rebuilt, levels, faults
   SIGNOFF PASS oncilla_utx-narrow: 29 passed; not applicable: frozen,
     antenna, rebuilt, levels, faults

Each run passed ``--release`` alone, without ``--record``, so its
``record`` check compared its figures with ``runs/signoff.csv``: 17 of 17
items passed in each run. Every figure read the same as the recorded one
at the printed precision, but for the base revision's wire length
(1.8911e+06 against 1.8912e+06 um) and the narrow revision's core area
(84,645 against 84,644.5 um2 recorded), both within the 2% that the check
allows. The sign-off runs took 3,823 s (base) and 3,577 s (narrow) with 7
cores, one after the other. The own checks passed on both revisions (scan
shift, four-state, utilization 44.86% and 47.87%, SLVT, floorplan and
buffer report), and the hand-off package of each revision was written
and checked (``HANDOFF PASS 12 items`` each); it is not committed. ``make
signoff RELEASE=1`` ended ``20 passed, 0 failed``.

Release 1.0 (commit 0d674cd) was not built again for this release.

Release 1.0
===========

Release 1.0 is commit 0d674cd, built and signed off by ``make signoff``
from a clean clone with an empty build folder and an empty environment.
Later commits change records and documents only. The two verdict lines
were:

::

   SIGNOFF PASS oncilla_utx-base: 28 passed; not applicable: frozen,
     antenna, rebuilt, levels, faults, record
   SIGNOFF PASS oncilla_utx-narrow: 28 passed; not applicable: frozen,
     antenna, rebuilt, levels, faults, record

The layouts took 356 s (base) and 312 s (narrow), the views 44 s and
48 s, the sign-off runs 4,156 s and 4,211 s, and the own checks and the
hand-off package about 3 minutes, about 2 hours 40 minutes in all. The
sign-off runs and what followed ran in a second call of ``make signoff``
on the same build, which found the layouts and views up to date; the first
call's sign-off had refused an output folder left over from a stopped
earlier run (``runs/layout15.rst``).

``make signoff`` ended with ``18 passed, 2 failed``: the narrow revision's
utilization (49.61% against 48%) and the floorplan check, which holds the
same limit. The block is therefore not signed off, and the release stands
on the best routed database with that item open, as the requirements
allow after three attempts (``runs/closure.rst``).

Not run:

- ``signoff run --release``, which fails on any open item by definition;
  the pending list holds three (``signoff/pending``);
- the sign-off's ``record`` check, which a recording run does not apply;
  the figures of both runs are in ``runs/signoff.csv``.

The hand-off package of each revision was written and checked
(``HANDOFF PASS 12 items`` each) and is not committed. The report
excerpts are ``runs/signoff_excerpt_base.txt`` and
``runs/signoff_excerpt_narrow.txt``.
