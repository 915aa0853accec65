.. ==============================================================
.. fold_image.rst  Fold image load, a flipped bit, live load
.. ==============================================================

=============================
Run record: fold image load
=============================

Load and fold check
===================

From commit efdac54 every testbench run that folds loads the image through
the sequence of the fold-table format, section 6.1: all four ways of each
set, ``TABLE_ADDR`` with ``ALL_LANES``, ``TABLE_CMD``, ``STATUS`` polled
until ``TABLE_BUSY`` falls, and ``TABLE_RESULT`` read and required to be
``0x1``. Commit 710e7ec appends to the ``tables`` run every code point of
every block in the image (2,132 code points, 46 records, 262 beats), folded
in UTF-8 and in UTF-16LE. Earlier records of the run are unchanged.

All twelve runs passed in the simulator and in Verilator (the sign-off's
``lock,design,bench`` groups, 15 of 15 bench items) at commit 710e7ec. The
runs' simulation time grew from 8.9 s to 10.8 s, since the load now writes
every staging register. The ``tables`` run printed:

::

   TABLE    loaded 256 sets into all lanes in 13830 cycles and 2305 AXI4-Lite transfers, each command DONE
   CHECK    stream: 70 records, 37578 bytes in 678 output beats match the expected streams (0 dropped by core resets)
   LATENCY  worst first-byte latency 18 cycles over 603 beats, limit 18 checked

A flipped bit
=============

In a copy of ``tests/cases`` outside the repository, bit 0 of way 2 of set 2
was flipped (``8084DF41`` to ``8084DF40``), which is the DELTA of U+212A
KELVIN SIGN, so that it folds to ``j`` instead of ``k``. The ``tables`` run
was given the copy with ``+cases=``, once with the run's records of commit
710e7ec and once with those of commit a3e3d33.

==============================  ==========  ==========
Records of the tables run       Simulator   Verilator
==============================  ==========  ==========
a3e3d33 (24 records)            PASS        PASS
710e7ec (70 records)            FAIL        FAIL
==============================  ==========  ==========

Both tools failed on the same line:

::

   BENCH FAIL record 37 byte 39 (beat byte 39): expected 6b, seen 6a (cycle 16572)

The earlier records did not hold a code point of 6 of the 597 ways in use
(sets 2, 54, 174, 196, 224 and 253, among them the way of U+212A), so a
fault in those ways passed them. The simulator's exit code stays 0 on a
``BENCH FAIL``, because the testbench ends with ``$finish``. The sign-off
reads the last line.

Live load
=========

The testbench may not reach inside the design, so a waiting command was
observed in a copy of it, kept outside the repository, with a probe on the
table arbiter and ``gap_request``. In the ``tables`` run at commit 710e7ec no
command waited 16 cycles (worst wait 11 cycles, 294 grants), so the run does
not reach the throttle's gap. In the ``workload`` run, 20 sets were rewritten
with their own contents during the peak-eligible text. Every one of the 19
commands that met full traffic waited 21 cycles, with ``gap_request`` high for
5 of them and ``in_tready`` low for 4. The latency stayed at 13 cycles, and
the run's peak check failed as it must, with 1,519 beats in 1,633 cycles.

The specification, section 4.5, says that ``in_tready`` is held low for one
cycle. The RTL holds ``gap_request``, and with it ``in_tready``, until the
command is granted, which is four cycles here. The RTL was not changed.

Not checked
===========

No run resets the block during the load, so the repeat of a set after a
result other than ``0x1`` is not exercised. The model's unit test of the
image file was not run on the flipped copy.
