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

3 Record ends that write two beats
==================================

3.1 The fault
-------------

Records whose last pass writes two output beats in one cycle, offered in
every cycle with ``out_tready`` high, left the first byte of a beat more
than 18 cycles after it was accepted. Commit b1ac93d added four latency
streams to the ``illformed`` run (specification, section 6): B, B, C, A in
order and C, B in random order with ``CTRL`` 0x0 (A 64 ASCII letters, B 63
letters and ``FF``, C 63 letters and ``C3``, then ``A9``, 62 letters and
``FF``), and the same two orders of three UTF-16LE records with ``CTRL``
0x2, each repeated by the bench to 3,000 beats or more. The sign-off's
bench check on the RTL as it stood (``--only design,bench`` at commit
b1ac93d) failed in the first stream:

::

   FAIL  bench        14 of 15 items passed, 85 s
         fail run/test=illformed: BENCH FAIL latency 19 cycles for input
         beat 218 (record 121, byte 0), limit 18 (cycle 14818)

A copy of the bench with the limit lifted, on the same RTL, ran 3,000-beat
streams of the two UTF-8 orders alone: the worst latency was 79 cycles in
order and 105 in random order.

3.2 Cause
---------

A trace of the elastic buffer in that copy showed where landing cycles went
while beats waited. A waiting beat lands from its pair's write register (a
forward) while it is one of the two newest, and otherwise by a read of its
pair, which lands two cycles later. Two kinds of cycle were lost:

- at each change from forwards to reads, two cycles, since the first read
  was issued only when the last forward had gone;
- each read that waited because staging wrote its pair in that cycle and
  again in the next (two writes at a record end, then another write).

While beats wait, each written beat takes one access of its single-port
pair and each read another. With beats arriving at one a cycle the pairs
have no spare access, so a lost cycle is made up only when fewer beats
arrive. The throttle of the repairs after release 1.2 admits these records
at the full output rate, so only the room check bounded the backlog.

3.3 Trials
----------

Each trial ran in the copy of the bench, on the two 3,000-beat UTF-8
streams (worst latency in order, in random order), and some on six of the
twelve runs (workload, utf16_ascii, multipass, illformed, backpressure and
mixed). "Held" means ``in_tready`` low while the buffer holds more than the
given number of beats.

=============================================  ==========  ==========  ==========================
Change                                         In order    Random      Other runs
=============================================  ==========  ==========  ==========================
none                                           79          105         --
held above 0 beats                             18          18          six runs: workload 1,845
                                                                       cycles for 1,559 beats;
                                                                       throttle check fails in
                                                                       illformed and utf16_ascii;
                                                                       5 of 6 stall streams below
                                                                       one beat a cycle
held above 1 beat                              19          18          six runs pass
held above 2 beats                             19          22          six runs pass
held above 4 beats                             22          24          not run
read of the next beat with a forward, and a    79          105         not run
read that waits for a forward, not held
held above 1, read that waits for a forward    19          18          not run
held above 1, read of the next beat with a     15          18          not run
forward
held above 1, both                             15          17          twelve runs pass
=============================================  ==========  ==========  ==========================

The repair (commit 5424dea) takes the last row. ``in_tready`` is low while
the buffer held more than one beat in the cycle before; in a cycle with a
forward the beat after it is read from the other pair at once when it will
not be in its write register in the next cycle; and a read waits a cycle
where its beat can be forwarded once the last read in flight has landed.
Both pairs' sideband is looked up at one index each, which serves the
forward, the read and the read of the next beat; a first version that
looked up the next beat's entry on its own gave 36,368.7 um2 at synthesis
against 36,339.4. The specification (sections 4.5, 4.6, 5 and 6) and the
interface state the rule and the order.

3.4 After the repair
--------------------

At commit 5424dea the twelve runs pass in the simulator. The latency
streams give, worst first-byte latency over each stream:

=========  ========  ========  ================  ===============
Stream     ``CTRL``  Order     Beats, records    Worst (cycles)
=========  ========  ========  ================  ===============
0          0x0       fixed     3,000, 2,400      15
1          0x0       random    3,000, 1,985      17
2          0x2       fixed     3,000, 2,400      13
3          0x2       random    3,001, 1,979      13
=========  ========  ========  ================  ===============

The UTF-16LE records (U: eight groups of a four-byte letter and two ASCII
letters and one more letter, 66 output bytes in one pass) have an input
estimate of 2, so the throttle admits them at two cycles a beat and those
streams never build a backlog. The workload keeps 68.01 GB/s with no
bubble, the rate records two cycles a beat, and after each of the six
output stalls of the ``backpressure`` run the input takes a beat in each of
the 2,000 cycles of the window, with 12 or 13 beats in flight at its end
(34 to 80 before).

The rule makes the input's room and record checks (specification, section
5) redundant by this argument: with at most one beat waiting, the beats in
flight (at most 15, from the skid buffer to stage 10) reserve at most 75 of
the 127 free entries, and at most 23 records can be open (those 15, one in
staging, one waiting, two reads in flight, three in the output queue and
one in the output register), against 32 slots. A
monitor in a copy of the RTL counted the cycles in which either check held
``in_tready`` low while the throttle and the backlog rule let it rise: none
over the twelve runs. Survivor 28 of the mutation check (runs/mutants.rst)
follows from this.

A probe outside the tree drove the bench of commit 5424dea with other case
folders in the ``multipass`` run (latency checked, ``out_tready`` high),
each of about 3,000 beats: the two UTF-8 streams alone (15 and 17 cycles),
random C and B (17), random mixes of UTF-16LE records like U and V with
UTF-8 A and B (13), random mixes of A, B and C (a third of them in
UTF-16LE), U, V and folded records with a letter carried into the last beat
for four seeds (15, 15, 15 and 16), and
the mixed run's record generator without gaps for four seeds (18 each,
from multi-pass beats that wait at stage 3). Every one passed. The probe's
generator was not kept.

No argument bounds, for every input, the landing cycles that reads lose to
writes while the beats accepted before the input is held arrive, so the
18-cycle bound with the buffer in use rests on these runs.

4 Backlog behind record ends, from an idle block
================================================

4.1 The fault
-------------

Section 3 held the input while more than one beat waited in the elastic
buffer, but the beats already in the pipeline when the rule let go still
met a buffer that landed less than a beat a cycle. Commit ba99854 added 41
short streams to the ``illformed`` run, each starting from an idle block
with ``out_tready`` high (specification, section 6): the order C, A, D, D,
C, D, C, D, D, A in UTF-8 with ``CTRL`` 0x0 (D is 61 letters, ``FF`` and
``FE`` in a beat of 63 kept bytes, 67 output bytes in one pass), then 40
streams of 24 records drawn at random from A, B, C, D and a one-beat
UTF-16LE record of 64 letters (two passes). The sign-off's bench check on
the RTL of layout 20 (``--only design,bench`` in a clean clone of commit
ba99854) failed in the first stream:

::

   FAIL  bench        14 of 15 items passed, 35 s
         fail run/test=illformed: BENCH FAIL latency 19 cycles for input
         beat 203 (record 109, byte 0), limit 18 (cycle 14821)

Beat 203 is the D accepted in cycle 15 of that stream. A copy of the bench
with the limit lifted gave 19 cycles on that stream alone and 20 cycles on
300 random streams of 24 such records (A, C and D).

4.2 Cause
---------

The trace of section 3.2 applies: with two or more beats waiting, a beat
written two after a waiting one replaces it in its pair's write register,
and the waiting beat is then read from its macro, two cycles later and
behind writes. The backlog grows because the pipeline admits, at one beat
a cycle from the input, passes that write more than one output beat a
cycle: a D is one pass of 67 bytes that writes two beats, and the
throttle, which counts passes only, lets two Ds in every four cycles. In
a copy of the RTL with an ideal buffer (a register array that lands the
oldest waiting beat in every cycle) the same streams took 14 cycles (the
fixed order), 17 (the 300 random streams) and 18 on random mixes of heavy
beats, so the lost landing cycles were the larger part of the fault, and
the writes themselves could still leave three beats waiting.

4.3 Repair
----------

Commit e046540 makes each beat that is not proven to
take one pass hold stage 3 for at least one cycle for every 64 bytes of its
bound length and of a unit left open into the next beat (its hold), and
counts these cycles in the throttle as passes were counted; it flags at the
port a UTF-8 beat in which one of lanes 0 to 2 holds eight kept bytes of
``80`` or above with no sequence starting among them, the only beats whose
bound length can exceed 192 bytes; and it no longer proves a UTF-16LE beat
to take one pass by the last count. The specification, section 4.6, derives
from these that at most two beats wait with ``out_tready`` high, that every
waiting beat then lands from its write register, and that every first byte
leaves within 18 cycles.

Writing that argument down showed one more write that it must cover: staging
flushed its bytes whenever the oldest of them was 16 cycles old, also the
later bytes of a beat of several passes whose first byte had already left,
and also the rest of a pass that had just filled a beat, so that one pass
could write two beats where the byte count allows one, in every later pass
of such a beat. Commit 459ba6e flushes a beat's first byte as
before, at 16 cycles, and other bytes only when they are as old in a cycle
without a pass, with nothing written in the cycle before and nothing
waiting on the output side. The twelve runs then sent fewer flush beats
(multipass 24 against 45, tables 136 against 184, pauses 80 against 93)
with the same worst latencies.

A monitor in a copy of the RTL counted reads of the macros and the beats
waiting after each cycle: over the twelve runs and the probe folders below,
no read and at most two beats waiting in every run with ``out_tready`` high;
with a random ``out_tready``, 651 reads and up to 14 waiting in the
``backpressure`` run and 14 reads and up to 5 in ``mixed``.

4.4 After the repair
--------------------

``make quick`` on the RTL of commit e046540 (with its case files but the
three UTF-16LE records of the ``utf16_ascii`` run) passed lock, design,
bench (15 of 15 items), coverage and mutants; the sign-off's draw left
survivors 18 and 92 (section 2 of runs/mutants.rst) and 96, which flags
UTF-16LE beats too and which those three records now catch. On the RTL of
commit 459ba6e, with those records, it passed again: bench 15 of 15, lines
98.26% and branches 96.73%, mutants 29 of 30 and 19 of 20 control
(survivors 18 and 92). Worst first-byte latency by run, in cycles, the
same at both commits: workload 13,
utf16_ascii 14, multipass 18, illformed 15 (the four 3,000-beat streams
14, 15, 13 and 13, against 15, 17, 13 and 13 before), pauses 18, tables
18, mode_change 18, resets 18, reset_min 18 and phase 18. The workload
keeps 68.01 GB/s with no bubble, the rate records two cycles a beat (200,
200 and 400 beats in 398, 398 and 798 cycles), and after each of the six
output stalls the input takes a beat in each of the 2,000 cycles of the
window. Where the case files state them, ``in_tready`` matches the rule of
section 4.5 with holds in every cycle.

A probe outside the tree drove a copy of the bench with the limit lifted
in the ``multipass`` run (``out_tready`` high) with other case folders:
the fixed order alone (14 cycles), 300 random streams of 24 A, C and D
records from an idle block (15), random mixes of A, B, C, D, UTF-16LE and
folded records (17), of records ending in ill-formed bytes (18), of a
prefix that leaves 55 to 64 bytes staged with a beat of two passes or more
behind it (18), of beats with carried four-byte letters, scattered or
clustered ill-formed bytes and folded letters (17 and 18), and of beats of
64 ill-formed bytes behind records that end with three output beats (16).
Every one stayed within 18 cycles. The probe's generators were not kept.

The whole sign-offs of layout 21 (runs/layout21.rst), from a clean clone
of commit d46d211, ran the same bench on the same RTL and passed it in
both revisions (15 of 15 items), with the figures above.
