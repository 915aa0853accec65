.. ==============================================================
.. latency.rst  First-byte latency of the testbench runs
.. ==============================================================

=================================
Run record: first-byte latency
=================================

1 First whole-chip runs
=======================

The first whole-chip testbench runs passed function in every run, but seven
runs missed the 18-cycle first-byte limit. The sign-off command's bench
check printed, for example:

::

   fail run/test=multipass: BENCH FAIL latency 19 cycles for input beat 1
        (record 0, byte 64), limit 18 (cycle 8763)
   fail run/test=resets: BENCH FAIL latency 20 cycles for input beat 1
        (record 0, byte 70), limit 18 (cycle 8764)

Every failing beat was a folded multi-pass beat accepted right behind
another. Three causes added up:

- passes did all lookups of a beat before placing its first segment, so a
  beat's own first byte waited for its own later passes (up to four);
- the decoder left a cycle between beats that it could not prove were
  single-segment;
- a staging write reached the output port two cycles later, where one is
  enough when the elastic buffer is empty.

The fixes were: passes that place every unit up to the first pending lookup
(the specification, section 4.3, and the model), no bubble between beats
and a throttle that counts the extra passes owed, and a bypass from the
staging writes to the output side. The flush age went from 15 to 16 cycles
with the shorter bypass.

=============  ======================  ======================
Run            Before (worst, cycles)  After (worst, cycles)
=============  ======================  ======================
workload       14                      13
utf16_ascii    14                      13
multipass      20 (fail)               18
illformed      18                      17
pauses         20 (fail)               18
tables         19 (fail)               18
mode_change    19 (fail)               18
resets         21 (fail)               18
reset_min      19 (fail)               18
phase          20 (fail)               18
=============  ======================  ======================

The "before" column is the first whole-chip build; "after" is commit
51bb990 (the bench's LATENCY lines, Verilator). The runs with random
``out_tready`` (backpressure, mixed) are not held to the limit. Eight runs
now sit exactly at the limit: the flush beats leave at 18 cycles by design.
A 7-pass beat, which no run contains, would make the beat behind it take
19 cycles (the specification, section 4.6); it is listed as open.

2 Longest beats
===============

The pass count of a beat is at most 8, derived in the specification
(sections 4.4 and 4.5) and reached by a two-byte letter carried into lane 0,
letters at bytes 1, 3, 5 and 7 and 55 ill-formed bytes, with folding on and
UTF-8 output. ``python3 -m model.worst 40`` searched the model's planner
and printed, at commit d3b8316 (the UTF-16LE lines of the flag and the
beats found are left out):

::

   fold 1 utf16 0  constructed 8  bound 8  search 8
   fold 1 utf16 1  constructed 6  bound 6  search 6
   fold 0 utf16 0  constructed 5  bound 5  search 5
   fold 0 utf16 1  constructed 3  bound 3  search 3
   flag                       fold 1 utf16 0  unflagged worst 5
   weakened, four units       fold 1 utf16 0  unflagged worst 6
   weakened, no carried unit  fold 1 utf16 0  unflagged worst 6

Commit b16cda0 added the 8-pass beat, the 7-pass beat without the carried
letter and the longest UTF-16LE and unfolded beats to the end of the
multipass run, each with seven kinds of beat behind it. The bench holds
twelve runs at most, so these records could not have a run of their own.
The run failed:

::

   fail run/test=multipass: BENCH FAIL latency 20 cycles for input beat 114
        (record 35, byte 238), limit 18 (cycle 9328)

The cause was the input throttle. ``in_tready`` is a register set in the
acceptance cycle, and the long beat's estimate reaches the throttle only a
cycle later, so the next beat was accepted right behind the 8-pass beat and
waited for its 7 extra passes (13 + 7 = 20 cycles). With the limit lifted
in a copy of the bench, every one of the seven beats behind the 8-pass beat
took 20 cycles and those behind the 7-pass beat 18.

Commit 6eb9268 (a change after RTL freeze) flags at the port, in the
acceptance cycle, a beat of a folded record with three or more lead bytes
in a lane, a continuation byte at byte 0 counting for lane 0, and holds
``in_tready`` low in the next cycle. A beat that is not flagged takes at
most 5 passes, so a beat that waits is out within 17 cycles. Commit fb860c5
gave the bench a check at every acceptance that the beat accepted in the
cycle before was not flagged and takes at most 5 passes. On the stream
input before the fix the first check failed the multipass run at beat 1
and, taken out, the second failed it at beat 114.

Synthesis built the first flag's count from full adders, 14 cells deep
from ``in_tdata`` (380 ps into the cycle) to the ``in_tready`` register.
Commit d5fe5d0 counts by a tree of thermometer codes that stop at three.
The table gives the worst path from ``in_tdata`` as OpenSTA timed it on
each synthesized netlist, at SS with ideal clocks and without wires.

=============  ==============  =====  ========  ========
Flag           Start           Cells  Arrival   Slack
=============  ==============  =====  ========  ========
adders         in_tdata[450]   14     872.9 ps  +22.1 ps
tree           in_tdata[301]   11     743.5 ps  +153.9 ps
=============  ==============  =====  ========  ========

The path is not among the ten worst of ``synth_paths.txt``, all of which
end at the validator's clock gates (slack -142.8 ps at d5fe5d0, a fan-out
of 141 that the layout buffers). Synthesis gave 135,007 cells at d5fe5d0
(134,907 with the first flag) against 135,759 at c511c1b, run again from
that commit's tree. The front end grew from 29,475 to 29,576 cells, and the
rest moved by synthesis alone. Both equivalence checks of
``make flow-equivalence`` passed at d5fe5d0:

::

   job rtl: EQUIVALENT (exit 0): the Lean checker accepted the certificate of mode replace, ...
   job layout: EQUIVALENT (exit 0): the Lean checker accepted the certificate of mode strict, ...

The table gives the bench's LATENCY and SUMMARY lines before the fix
(commit b16cda0, sign-off bench check, and for the multipass run the copy
with the limit lifted) and after it (commit d5fe5d0, ``make quick``).

=============  ==================  ==================  ============  ============
Run            Worst before        Worst after         Cycles        Cycles
               (cycles)            (cycles)            before        after
=============  ==================  ==================  ============  ============
workload       13                  13                  10,374        10,374
utf16_ascii    13                  13                  9,742         9,742
multipass      20 (fail)           18                  --            11,012
illformed      17                  15                  9,610         9,630
pauses         18                  18                  11,328        11,468
tables         18                  18                  11,004        11,406
mode_change    18                  18                  9,488         9,540
resets         18                  18                  10,270        10,552
reset_min      18                  18                  13,410        13,474
phase          18                  18                  9,168         9,210
=============  ==================  ==================  ============  ============

The peak rate of the workload run stays at 68.01 GB/s with no bubble, and
the utf16_ascii run's throttle check still finds ``in_tready`` high in
every cycle with no extra pass owed, at two passes a 64-byte beat. The
runs with random ``out_tready`` (backpressure, mixed) are not held to the
limit. Runs with folded text of three letters in a lane take up to 4% more
cycles, because the beat behind such a beat now enters once the throttle's
count is clear. The multipass run's cycle count before the fix is not
given, as the run stopped at the failure. At commit d5fe5d0 ``make quick``
passed lock, design, bench, coverage (lines 96.8%, branches 95.2%) and
mutants (47 of 50, runs/mutants.rst), and ``make model-test`` passed its 39
tests. The layout was not rebuilt past global placement, so placed and
routed timing of the flag is not known.
