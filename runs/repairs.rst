.. ==============================================================
.. repairs.rst  Run record: design repairs after release 1.2
.. ==============================================================

============================================
Run record: design repairs after release 1.2
============================================

Simulation at the ports of the release 1.2 RTL showed four faults in the
RTL and one open point in the timing of the delivered layouts. Each fault
got a test in the project's testbench first, which was run on the RTL as it
stood and failed, and then its repair. The RTL of engineering change 1 was
merged into the sources first (commit 70cba88), so the repairs and the next
layout start from one netlist that holds the extra-pass counter. The bench
keeps its twelve runs, the most that the sign-off allows, so every new test
is part of an existing run.

1 Two-pass beats at two cycles a beat
=====================================

The ``utf16_ascii`` run gained three long records of two-pass beats offered
in every cycle with ``out_tready`` high: 200 beats of UTF-16LE ASCII, 200
beats of UTF-8 with two folding two-byte letters in each lane, and 400
beats of UTF-8 with eight encoded surrogates each followed by five ASCII
bytes. The bench fails such a record when it takes more than two cycles a
beat. On the RTL of commit 987bfff:

::

   fail run/test=utf16_ascii: BENCH FAIL record 12: 200 beats of two passes
        took 695 cycles, more than two a beat

``in_tready`` rose only when no extra pass was owed after the cycle. It is
registered and the estimate reaches the throttle a cycle after the beat is
accepted, so two beats were taken before it fell. It then stayed low until
both beats' extra passes were paid, and the next beat needed three cycles to
reach stage 3, where it could have waited instead. The estimate made it
worse for beats that it overshot (5 for two folding letters in each lane
and for the surrogates, against 2), since the excess is owed until the
beat's last pass.

The throttle now counts the passes still owed after each cycle, with a beat
that just reached stage 1 counted at its most, and raises ``in_tready`` when
at most 3 are owed and the skid buffer is empty (specification, section
4.5). The beat accepted after the next one then waits at most 5 cycles at
stage 3, so the latency bound of 18 cycles holds. The estimate takes the
halves of the beat into account, which makes it exact for all three kinds
of two-pass beat. A first version summed all eight lane totals, and
synthesis estimated that path at -118 ps; the halves' four-lane sums met it
(commit 6ef4f17).

The bench's throttle model follows the new rule cycle by cycle over every
record whose case file states the estimate: the whole ``utf16_ascii`` run
and 40 records of ASCII with lone ill-formed bytes in the ``illformed`` run.
With the threshold of the RTL raised from 3 to 4 the ``illformed`` run
fails (``BENCH FAIL in_tready high with 4 passes owed or a beat in the skid
buffer``); on UTF-16LE ASCII alone the count never reaches 4, so that
mutation first went unseen.

=============================================  ================  ===============
Record (cycles, first to last accepted beat)   Before (987bfff)  After (6ef4f17)
=============================================  ================  ===============
200 beats of UTF-16LE ASCII                    695               398
200 beats, two folding letters in each lane    695               398
400 beats, surrogates and ASCII                1,395             798
worst latency over the checked runs            18                18
=============================================  ================  ===============

2 Bytes beyond in_tkeep
=======================

The workload run's partial last beats now carry random bytes beyond
``in_tkeep``, with three lead bytes in one unkept lane in about a third of
the records, and 20 two-beat records whose last beat keeps ten bytes. The
model ignores those bytes. On the RTL of commit 987bfff:

::

   fail run/test=workload: BENCH FAIL workload: 1559 beats of peak-eligible
        text took 1595 cycles, a bubble drops the rate below 68.0 GB/s

The port's count of lead bytes, which flags a beat that can take more than
5 passes, read ``in_tdata`` without ``in_tkeep``. Each byte's test, and the
test of a continuation byte at byte 0, is now masked by its ``in_tkeep``
bit. After the repair the workload takes 1,559 cycles for 1,559 beats
(68.01 GB/s), and the bench's own check of flagged beats counts kept bytes
only.

3 Folds of U+023A and U+023E to one byte
========================================

The ``tables`` run now ends with an image of its own, loaded with the input
stopped. In sets 142 and 143 it folds U+023A to U+0061 and U+023E to
U+0074, one byte against their bound length of three. The run's last 28
records (74 beats) hold these letters several to a lane, carried across
beats and next to other folded letters, and the first of them is ``C8 BE C8
BE 78``. On the RTL of commit 24ab7bf the run fails in the prefix stage:

::

   fail run/test=tables: %Error: oncilla_prefix.sv:200: Assertion failed in
        oncilla_utx_tb.dut.u_back.u_prefix.unnamedblk17: 'assert' failed.

A diagnostic build of the same bench without assertions showed the dropped
byte (``BENCH FAIL record 70 byte 2 (beat byte 2): expected 78, seen 00``).

The shrink allowance of a lookup unit was taken as ``l - 1``. U+023A and
U+023E have a bound length of ``l + 1`` with folding on, so a fold to one
byte shrinks them by two against their bound, and their real shift left the
crossbar window. The allowance is now ``b - 1`` for every lookup unit in
UTF-8: the own swing of these two letters is 3 (it was 2), the window unit
takes a minimum length of one byte for every lookup unit, and the model's
planner uses the same allowance (commit 83880c0). Section 4.4 gives the new
allowance and the well-formed bound of 7 passes (it was 6), and
``model.worst`` gained a search kept to well-formed beats. The table of
bounds (8, 6, 5 and 3 passes) is unchanged.

============================  ================  ===============  ================
Item                          Before (70cba88)  Test (24ab7bf)   Repair (83880c0)
============================  ================  ===============  ================
tables run                    BENCH PASS        assertion fails  BENCH PASS
tables, extra passes          1,231             1,428 (model)    1,445
multipass, extra passes       459               459              462
mixed, extra passes           417               417              418
64 bytes of U+023A, passes    5                 5                6
well-formed worst (model)     6                 6                7
============================  ================  ===============  ================

The bench checks these pass counts only through each run's sum
(``CNT_EXTRA_PASSES``), and only two one-byte targets are loaded.

4 Input rate after an output stall
==================================

After one stall of ``out_tready``, with the input offered in every cycle,
the block no longer took a beat in every cycle. The backpressure run now
ends with six stall streams (commit c937566). Each stream repeats a record
of 50 full beats to at least 3,000 beats, starts from a drained block,
holds ``out_tready`` low once and counts the beats accepted in the 2,000
cycles that start 500 cycles after ``out_tready`` rose. The first record is
lowercase ASCII with ``CTRL`` 0x0. The other five are peak-eligible folded
text with ``CTRL`` 0x1 and a letter carried into the last beat, so each
record ends with two output beats in one cycle. Every byte is checked
against the model. The sign-off bench check failed on the RTL of that
commit:

::

   fail run/test=backpressure: BENCH FAIL backlog: 6 of 6 stall streams
        below one beat per cycle, first CTRL 0x0, out_tready low for 100
        cycles: 1667 beats in and 1667 out in the 2000 cycles from 500
        cycles after it rose, 86 beats in flight at the end (cycle 42588)

The cause was the order on a macro pair. A read yielded to every write on
its pair. While about 75 beats were buffered, the room check at the input
(five entries for each beat in flight) made a bubble now and then, and
each bubble moved the write sequence one beat against the read sequence.
The next write then met the read on one pair and the read lost the cycle.
Reads lost as many cycles as the input skipped, so the backlog stayed and
the room check kept making bubbles. In folded text, every cycle in which
staging writes two beats took both pairs and cost a read as well.

The repair (commit 9af3d56) lets the read take the pair and makes the
write one cycle later. The write's data and entry wait in registers that
already hold them (``macro_wdata`` and ``forward_entry``), and one flag per
pair marks the pending write. The next read is on the other pair. The
read still waits when staging writes the same pair in the next cycle,
which the buffer learns from the next value of staging's ``wr_valid``.
The change adds two flip-flops and about 25 gates (8,088 to 8,115 cells
for the buffer alone in synthesis without timing pressure). Specification
section 5 states the new order. Deferring only single writes was tried
first and left the folded streams short, because every cycle with two
writes still cost a read.

The table gives the beats accepted in the 2,000 cycles of each stream.

==========  ===========  ======  ======================  =====
``CTRL``    Stall        Before  Single writes deferred  After
==========  ===========  ======  ======================  =====
0x0         100 cycles   1,667   2,000                   2,000
0x1         20 cycles    1,504   1,858                   2,000
0x1         30 cycles    1,683   1,986                   2,000
0x1         40 cycles    1,502   1,895                   2,000
0x1         60 cycles    1,667   1,923                   2,000
0x1         100 cycles   1,666   1,886                   2,000
==========  ===========  ======  ======================  =====

After the repair the twelve runs pass in the sign-off bench check and in
the simulator with no assertion failing, coverage (96.9% of lines,
95.2% of branches) and the mutant draw (29 of 30, 18 of 20, survivors 18,
93 and 98) are as before, and the model tests pass. The backlog does not
empty while the input runs at one beat per cycle. It falls until the room
check stops making bubbles, and 34 to 80 beats are still in flight at the
end of each window, so a first byte waits that long after a stall.

The stall streams live in the backpressure run because the sign-off bench
takes twelve runs at most. Timing was checked on the synthesized netlist
only. The new path from staging's pointer add to the buffer's read choice
has 211.6 ps of slack with ideal wires, against 67.9 ps for the block's
worst path. The synthesis estimate's worst slack moved from +7.9 to
-19.1 ps on the input's reserve register, which the change does not touch,
and an equivalent wording of the read choice gave -7.2 ps there. No layout
was built.

5 Capture rule of scan_en
=========================

Neither mode timed ``scan_en``: both held it by case analysis, and the
integration notes asked for two ``clk`` cycles between its fall and a
capture edge from 1,648 ps measured at layout 16 with placement
parasitics. The functional constraints now drive ``scan_en`` as a south
input (376.4 ps on ``clk``) with a multicycle path of three cycles for
setup and two for hold, both counted at the launch edge (commit 8261a3e).
The check reaches 25,815 pins: 25,234 scan flip-flops and 581 clock gates.
``test_mode`` stays held, and no other path became timed. The scan bench
now captures once after shift, under an assertion of the rule, which was
seen to fail with the fall moved to 1 ns before the capture edge.

With placement parasitics and the clock tree built (commit 8261a3e's
placement, the flow's own timing), the latest pin was reached as follows.

=========================================  ============  ============
Figure at SS                               Base          Narrow
=========================================  ============  ============
latest scan-enable pin after the port      1,280.8 ps    1,531.7 ps
depth of the scan-enable tree              18 nets       19 nets
check slack with three cycles              +1,000.0 ps   +721.5 ps
check slack with two cycles                +59.0 ps      -219.5 ps
=========================================  ============  ============

Two cycles miss in the narrow revision, so the rule is three. The pending
row ``scan_en_capture`` stands until the sign-off times the check on the
delivered layouts.
