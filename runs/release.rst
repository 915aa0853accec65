.. ==============================================================
.. release.rst  Releases of oncilla_utx
.. ==============================================================

============================
Run record: releases of 1.x
============================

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
