.. ==============================================================
.. layout22.rst  Layout 22, both revisions of the UTF-16LE rate repair
.. ==============================================================

======================================================================
Run record: layout 22, UTF-16LE input rate repaired
======================================================================

1 The fault
===========

The RTL of layout 21 (commit 459ba6e) accepted UTF-16LE text more slowly
than the requirements and the specification (sections 4.5 and 4.6) state,
with every output byte right and every first byte within 18 cycles:

- one-beat records of up to 32 ASCII bytes, one pass each, were accepted
  two beats in four cycles, where the output width allows one a cycle;
- two-pass beats of 126 output bytes that end in a two-byte letter, or
  carry one over their end, were accepted at three cycles a beat, where
  two-pass beats take two.

Two rules caused it. The throttle counts a beat at 5 stage 3 cycles in the
cycle after it reaches stage 1 unless the beat is proven there to take one
pass, and the last count proved one pass for UTF-8 beats only. The stage 3
hold added three open bytes whenever a lead byte was among the record's
last three bytes, also when its unit closed inside the beat, and the next
beat counted the carried unit's bound length in full on top of the open
bytes already counted: 126 + 3 or 2 + 124 + 3 bytes gave a hold of 3.

2 The test and its failing run
==============================

Commit 0e544de adds to the ``utf16_ascii`` run four spans of UTF-16LE
beats with folding off, each after a quiet input of 20 cycles: 200
one-beat records of 32 lowercase letters and 100 of 16 (estimate 1, one
pass), one record of 200 full beats of 62 letters and U+00E9, and one of
200 full beats with U+00E9 split over every beat end (estimate 2, two
passes). The rate check now works on spans of marked beats: each must be
accepted in at most its stated estimate in cycles a beat, plus four
cycles. The case files state the estimate, the proof and the hold of each
beat by the repaired rules, so the bench's throttle model compares
``in_tready`` with them in every cycle.

The sign-off's bench check (``signoff run signoff/oncilla_utx.toml --only
design,bench``) on a clean clone of commit 0e544de, whose RTL is layout
21's, failed:

::

   FAIL  bench        14 of 15 items passed, 43 s
           fail run/test=utf16_ascii: BENCH FAIL in_tready low for input
           beat 205 (record 12) with at most 3 stage 3 cycles owed
           (cycle 14554)

Beat 205 is the last, 19-byte beat of one of the run's earlier ASCII
records, which the repaired throttle admits at once. The bench stops at
its first failure, so the rate spans were also read from a Verilator build
of the same bench and RTL with the two ``in_tready`` comparisons taken out
and the span check made to print instead of stop (a diagnostic build, not
in the tree):

==========================================  ========  =========  ==========
Span (beats)                                Limit     Layout 21  Repaired
==========================================  ========  =========  ==========
three rate records, 200, 200 and 400        404, 404, 398, 398,  398, 398,
                                            804       798        798
200 one-beat records of 32 letters          204       398        200
100 one-beat records of 16 letters          104       198        100
62 letters and U+00E9 a beat, 200           404       596        398
U+00E9 split over every beat end, 200       404       596        398
==========================================  ========  =========  ==========

The "Repaired" column is the same bench on the RTL of commit 2b5d60e,
where all twelve runs of the bench passed (Verilator build), with the
worst first-byte latency at 18 cycles and 68.01 GB/s at peak; the RTL of
commit 66e9605 gave the same lines.

3 The repair
============

Commit 2b5d60e changes the RTL:

- the last count proves one pass in either encoding, so a UTF-16LE beat
  of at most 32 kept bytes with no unit carried in, or 31 with one, and at
  most one lookup unit a lane, counts 1 at stage 1. Its bound length plus
  the open bytes that it leaves, less those carried in, is at most 64;
- the hold counts the bytes of the unit that the record's last three
  bytes leave open after the beat (0 to 3, by the scan's rule for the
  carried unit), less the open bytes of the unit carried into it, which
  the beat before counted. The signal ``beat_open`` (-3 to 3) replaces the
  one-bit ``beat_carry`` from stage 1 to stage 3.

The specification's sections 4.5 and 4.6 give the rules and the argument
for the 18-cycle bound with them. A second diagnostic build of the bench
of commit 2b5d60e printed the cycles from the first to the last accepted
beat of each 3,000-beat latency stream of the ``illformed`` run. The
UTF-16LE streams took 4,798 and 4,978 cycles on the repaired RTL (1.60 and
1.66 cycles a beat) and 5,998 and 6,001 on layout 21's (2.00), each with a
worst first-byte latency of 13 cycles; the UTF-8 streams took 5,398 and
5,521 cycles on both.

A hand mutant that drops the carried unit's open bytes from the hold
(``beat_open`` as the open bytes left alone) passed all twelve runs of a
Verilator build of the bench of commit 66e9605. It also passed three
trial sets of sixteen two-beat records built for it, not kept in the
tree: a first beat that ends in C3 (proven; two-pass with eight or four
FF bytes), then A9, 60 ASCII bytes and FF, one segment of 65 bytes of
bound length whose hold is 1 with the credit and 2 without. Every beat
was accepted in the same cycle with and without it: the throttle counts
every beat that is not proven at 5 stage 3 cycles on entry, which holds
the input longer than the second cycle of such a hold, so only the time
at which later beats leave stage 3 can move. The bench bounds that time by
the 18-cycle latency and does not measure it, so the credit has no test
that fails without it (runs/mutants.rst, section 2.6).

4 Netlist and trial layouts
===========================

The first netlist of the repaired RTL (commit 2b5d60e) had 132,479 cells
and 36,434.5 um2, 145.7 um2 more than layout 21's, and a layout of the
narrow revision from it, with the flow unchanged, reached 48.21% after
detailed routing (``scripts/utilization.py`` on a DEF of ``5_route.odb``),
above the 48% that the revision may end at; the base revision reached
44.96%. A recording ``make signoff`` of that commit was stopped during the
base revision's whole sign-off. Trials of the narrow revision to detailed
routing, each in a clone of its own:

=================================================  ============  ==========
Trial (narrow revision)                            Utilization   Setup, flow
=================================================  ============  ==========
commit 2b5d60e, flow unchanged                     48.21%        +20.9 ps
the same, ``GPL_KEEP_OVERFLOW = 0``                48.05%        +22.3 ps
the same and ``SLEW_MARGIN = 10``                  48.09%        +21.5 ps
commit 66e9605, flow unchanged                     47.78%        +23.1 ps
commit 66e9605, ``GPL_KEEP_OVERFLOW = 0``          47.87%        +22.5 ps
=================================================  ============  ==========

The first trial's timing-driven global placement kept 11,870 buffers
(928 um2) of its repairs, most of them on nets with more than 200 ps of
slack at the tree stage; taking them back (``GPL_KEEP_OVERFLOW = 0``) let
the placement repair put in 4,664 others and the tree stage 5,500, and
saved 0.16 points. A trial that set, beside it, a lower area price of
the router's own for slack came out the same in every figure (48.05%), so
the setting may not have reached the router. Synthesis moves more: with the same logic written in
three other ways, the one-pass proof gave 36,239.3, 36,170.6 and 36,403.8
um2, and the proof alone, or the hold alone, gave 36,336.0 and 36,176.2.
Commit 66e9605 keeps the form of 36,170.6 um2 (one term for each encoding,
the same function); with it the flow as committed came out 0.09 points
below the trial with ``GPL_KEEP_OVERFLOW = 0``, so the flow is unchanged.
The base revision from commit 66e9605 with ``GPL_KEEP_OVERFLOW = 0``
reached 44.78%.

5 Builds
========

Layout 22 lays out both revisions from one netlist of the RTL of commit
66e9605, with the flow of commit 0037795, which the commits since do not
change. ``make signoff`` ran from a clean clone of commit 66e9605 with an
empty build and environment, and built, signed off and checked both
revisions. Synthesis gave 129,563 cells (129,551 standard cells and the
twelve macros), 25,315 registers and 36,170.6 um2 (specification, section
7.1).

==================================  =====================  =====================
Figure (flow)                       Base                   Narrow
==================================  =====================  =====================
start utilization                   42.72%                 45.66%
final utilization                   44.67%                 47.79%
setup, hold after routing (flow)    +20.5 ps, +3.1 ps      +23.1 ps, +3.2 ps
overflow before incremental route   285 tracks             321 tracks
port-skew step, worst offset        33.3 ps, 0 over 40 ps  39.9 ps, 0 over 40 ps
before the hold stage (SS, FF)      +23.69 ps, +0.66 ps    +23.97 ps, -2.51 ps
hold stage, delay cells             18                     124
==================================  =====================  =====================

The flow's figures after routing are the last round of its routed repair,
on its own extraction; the final utilization is ``scripts/utilization.py``
on the held layout. The narrow revision's port-skew step read 49.4, 45.2
and 39.9 ps in its three rounds (132, 41 and 0 registers later than 40
ps); the base revision's stopped after its first. The hold stage, on the
sign-off's parasitics of the routed layouts, padded 18 ends in the base
revision, all ``in_tdata`` and ``in_tkeep`` into the skid buffer and the
input register but one, and 124 in the narrow one, among them scan inputs
of stage 5 and 6 registers in ``u_back``. The layouts took 24 (base) and 20
(narrow) minutes on 8 threads; a CI run (``.ci/run`` on a clean clone of
commit 66e9605, 7 of 7 steps in 1,196 s) ran beside the base revision's
layout.

6 Recording sign-off
====================

``make signoff`` ran from a clean clone of commit 66e9605 with an empty
build and environment, from 14:04 to 16:49 on the machine's clock (2 hours
45 minutes). Its steps:

::

   layout-base 1,447 s, views-base 41 s, layout-narrow 1,207 s,
   views-narrow 33 s, pins 15 s: pass
   SIGNOFF PASS oncilla_utx-base: 28 passed; not applicable: frozen,
   antenna, rebuilt, levels, faults, record
   SIGNOFF PASS oncilla_utx-narrow: 28 passed; not applicable: frozen,
   antenna, rebuilt, levels, faults, record
   scan, fourstate, utilization, slvt, floorplan, scanen, buffers (each
   revision) and handoff: pass
   22 passed, 0 failed

The base run took 3,063 s and the narrow run 3,282 s.

==================================  =====================  =====================
Figure (sign-off)                   Base                   Narrow
==================================  =====================  =====================
setup, SS                           +29.1 ps               +24.2 ps
hold, worst corner                  +1.41 ps (FF, shift)   +3.11 ps (FF, both)
port skew, clk, SS / TT / FF        29.4 / 22.0 / 19.6 ps  34.9 / 24.9 / 21.4 ps
static IR drop, VDD / VSS           1.46% / 1.24%          1.71% / 1.39%
power on the workload, TT           79.72 mW               79.76 mW
utilization                         44.67%                 47.79%
DRC beyond the stock rules          0                      0
SLVT share                          12.59%                 12.95%
scan_en, worst setup (3 cycles)     +773.8 ps              +997.8 ps
==================================  =====================  =====================

The base revision's worst setup path runs from the validator's swing
register into stage 3's segment sums (``out_swing[36]`` to
``base_swing[4]``), and its worst hold from ``in_tdata[398]`` into the
skid buffer in shift mode at FF. The narrow revision's worst setup path
runs from a fold SRAM's read data into ``fold_code``, and its worst hold
from ``cycle_stamp[3]`` into the skid buffer at FF. The narrow revision's
setup margin is 24.2 ps against layout 21's 14.9 ps, whose worst path ran
from ``in_tdata`` into ``in_tready``.

The bench checks of the base run printed the rate spans of section 2
(``RATE`` lines, "Repaired" column), 68.01 GB/s on the workload, a worst
first-byte latency of 18 cycles over the checked runs, and 211 settled
quiet windows with the worst at 18 cycles; the narrow run's bench is the
same RTL and bench.

Both runs wrote their figures into ``runs/signoff.csv``, which is committed
with the excerpts (``runs/signoff_excerpt_base.txt``,
``runs/signoff_excerpt_narrow.txt``) and the routed pictures of the held
layouts. The hand-off manifests name commit 66e9605 with a dirty tree:
``runs/signoff.csv``, which the recording sign-offs write before the
hand-off step. No release run (``make signoff RELEASE=1``) has been made of
layout 22.
