.. ==============================================================
.. release.rst  Release 1.0 of oncilla_utx
.. ==============================================================

=======================
Run record: release 1.0
=======================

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
