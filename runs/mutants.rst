.. ==============================================================
.. mutants.rst  Surviving mutants and their analysis
.. ==============================================================

============================
Run record: mutant survivors
============================

1 Runs
======

The sign-off command's mutation check draws mutants of the synthesized
design and runs the testbench on each. Both runs below passed the check's
own bar.

=========  ==========================  =======  ==========  =========================
Run        Tree                        Time     Caught      Survivors
=========  ==========================  =======  ==========  =========================
1          commit 488282c              703 s    41 of 50    9
2          commit 5a057f4              525 s    47 of 50    3 (18, 93, 99)
3          commit 5a057f4, again       560 s    47 of 50    3 (18, 93, 99)
4          commit 09aaac8              469 s    47 of 50    3 (18, 93, 99)
5          commit a3e3d33              648 s    47 of 50    3 (18, 93, 99)
6          commit fb860c5              575 s    47 of 50    3 (18, 93, 99)
7          commit d5fe5d0              522 s    47 of 50    3 (18, 93, 99)
8          commit 49fbe5e              1014 s   47 of 50    3 (18, 93, 99)
9          commit 5424dea              657 s    46 of 50    4 (18, 28, 92, 110)
10         commit e046540              570 s    47 of 50    3 (18, 92, 96)
11         commit 459ba6e              547 s    48 of 50    2 (18, 92)
12         commit 3f42b95              500 s    48 of 50    2 (18, 92)
13         commit 66e9605              539 s    48 of 50    2 (18, 92)
14         commit 66e9605, base        2947 s   48 of 50    2 (18, 92)
15         commit 66e9605, narrow      2888 s   48 of 50    2 (18, 92)
=========  ==========================  =======  ==========  =========================

The check draws 30 mutants from all the logic and 20 from control logic. In
run 3, 29 of the first and 18 of the second were caught, and the check
itself proved one more control mutant equivalent (102, ``valid_s5`` of fold
lane 4 stuck at 1).

Run 1 left survivors in the pass estimate, the buffer's entry count, the
first-beat flag, the slot forms, the stream input's record count and
look-ahead take, the back end's fold code and the register block's write
range. The bench then gained records that it builds itself, a model of the
input throttle that fails when ``in_tready`` is low with no extra pass owed,
one-beat records whose partial output beats cover every count, and a CTRL
write during a core reset. Run 2 caught six of the nine.

2 The three survivors
=====================

Each survivor was traced to its cell in the netlist and analysed by hand. A
monitor bound into a copy of the testbench counted the cycles in which the
mutated value could first reach anything, over the twelve runs and about
26,000 further random beats. Each mutation was also applied by hand to a
copy of the RTL, and the same mutation one slot over was applied as a
control. None of the three can be told apart from the design at its ports,
so no test was added for them.

**18: bit 5 of the swing sum at slot 10 inverted.** Without assertions this
sum reaches only the next segment's swing base, and only when slot 10 is the
first slot that does not fit. The swing sum at slot 10 is at most 30 and the
bound sum at most 44, both under their limits from any start, and slot 10 is
held back alone only if slots 9 and 10 are both lookup units, which one
character of two or more bytes at byte 8 rules out. The monitor saw no cut at
slot 10 and thousands at slots 2 to 8 and 11 to 64. The same inversion at
slot 33 fails 8 of the 12 runs.

**93: the fold-code update of slot 8 enabled every cycle.** Slot 8 is in
lane 0. A lookup unit of rank ``r`` in slot 8 is held in every earlier pass,
and in pass ``r`` every slot up to 8 fits (bound sum at most 36, swing sum at
most 24), so it is placed by the pass that looks it up, and that pass writes
the same value in both designs. The same stuck enable at slot 16 fails 8
runs with wrong bytes (``record 29 byte 92: expected 73, seen 43``).

**99: the look-ahead take of stage 2 stuck at 0.** This makes the input
register free in every cycle. A difference needs a beat in the input
register while stages 2 and 3 both hold beats and stage 3 is not on its last
pass. In the first such cycle the input register's beat was accepted in the
cycle before, so ``in_tready`` was high then, which needs an owed count of
zero two cycles before. The stage-3 beat's extra passes are still in that
count, because the estimate is never below the real pass count
(specification, section 4.5), so that beat has no extra pass left. The
``estimate_covers`` and ``owed_covers`` assertions check that rule in every
run, and a copy of the stage-1 estimate in Python never fell below the
model's pass count over about 667,000 random beats (a deliberately reduced
copy failed at once).

Run 4 followed the RTL change of commit 09aaac8, after which the throttle
adds a beat's estimate one cycle after the beat enters the input register
and, in that cycle, reads the registered estimate as though it were on the
count. Read that way the argument for 99 is unchanged: the owed count above
is the count with that estimate added. The survivors' places in the RTL are
the same three as in runs 2 and 3; the argument was not checked again with
the monitor.

2.1 Proofs
----------

Run 5 was made for the proofs, with three threads, and named the survivors
as below in the check's report:

.. code-block:: text

   survivor 18 (all): rtl/oncilla_front_prefix.sv:45:
     u_front.u_decoder.u_swing_sum.sum[85] inverted (Yosys's $add, pin Y, bit 5 of 8)
   survivor 93 (control): rtl/oncilla_back.sv:178: 'stage_valid[6] && (hit ||
     stage_pass[6].beat_first_pass)' stuck at 1 as the condition of 'if (...) begin',
     in the logic of u_back.fold_code
   survivor 99 (control): rtl/oncilla_stream_in.sv:146: u_front.u_stream_in.ahead_take[0] stuck at 0

The check writes all drawn mutants into one flat print of the RTL, each
behind one bit of a selector. Each survivor was taken from that print with
the selector tied to it, synthesized with the flow's settings, and proved by
the equivalence checker against the same print with no mutant on
(``make mutant-proof MUTANT=N FLOW_THREADS=3``, Oncilla-UTX flow tools,
section 5). The proof runs from 8 cycles of both resets, with registers free
and ``scan_en`` held at 0, and has 900 s. Only exit 0 counts as a proof. The
print with no mutant on was proved against itself through synthesis as a
control, and mutant 97 (the same condition of ``u_back.fold_code`` as 93,
caught by ``test=mode_change``) was run as a mutant that must not pass.

The runs below were made on the RTL and bench of commit a3e3d33 with the
script of commit 439a10e.

=========  ===========  ============  ==================================================
Mutant     Exit         Checker       Outcome
=========  ===========  ============  ==================================================
none       0            45 s          equivalent, as it must be
18         2            697 s         no answer: no relation between the registers found
                                      within the budget
93         2            692 s         no answer, as for 18
99         1            89 s          not equivalent: ``in_tready`` differs in frame 40
97         2            686 s         no answer, so not proved (as it must not be)
=========  ===========  ============  ==================================================

Each run took about 70 s more for the reference and the synthesis. For 18
and 93 the checker named the registers that the mutated value reaches
(two for 18, 21 for 93) as the points that differ, and found no relation
between the registers that settles them. That is the step which the
arguments above take by hand.

For 99 the checker gave a trace of 40 half-cycle frames, 16 of them in
reset. The trace was replayed in the open simulator on both prints from an
unknown start, and the mutant's ``in_tready`` was 0 in frames 39 and 40
where the design's was 1. The outputs were known (not x) from frame 9 on.
The checker marks its own waves as an incomplete witness, and its netlist
values after reset do not match the replay, so the replay of the prints is
the evidence for the difference.
The same difference was seen with ``test_mode`` held at 0 throughout. The
replay bench was written for this run in the build folder and was not kept.
The frames at a rising edge of ``clk`` after reset are listed below, with
the mutant's ``in_tready`` in parentheses where it differs.

=======  ==========  ==========  ==========  ====================  ==========
Frame    in_tvalid   in_tready   in_tlast    in_tkeep              out_tready
=======  ==========  ==========  ==========  ====================  ==========
23       1           1           1           4960b5cae602803d      0
25       0           1           1           8d0c3eb3e52aa9b1      0
27       0           1           1           68de166341886d93      1
29       1           1           1           2c9c5a6bc09c8de3      0
31       1           1           0           8a8dfb0360a207eb      0
33       1           0           1           2e0c7752218309a3      1
35       1           0           1           d34fd307f8035dbb      1
37       1           0           1           8fcf5bb7c3a3899b      1
39       1           1 (0)       1           994c7f02629bc5b3      0
=======  ==========  ==========  ==========  ====================  ==========

The table above misreads the trace. The replay bench changed the inputs at
the same instant as the rising edge of ``clk``, and in that race the
registers sampled the values of the frame before the edge. A bench that
holds every input through both frames of its cycle gives the run-5 replay's
``in_tready`` exactly when each edge takes the value of the frame before it,
and gives another ``in_tready`` and no difference when it takes the value
of the frame at the edge. The table below reads the trace the first way,
by the frame of each edge, with ``in_tready`` as it stands after the edge.

=======  ==========  ====================  ==========  ==========================
Edge     in_tvalid   in_tkeep              in_tlast    Outcome
=======  ==========  ====================  ==========  ==========================
27       1           6f1c1ac3491b059f      1           beat A accepted
29       1           6adc7a0273350c93      1           beat B accepted
31       1           aa4e7b63c8930fe3      0           beat C accepted
33       0           --                    --          ``in_tready`` falls
35       1           8adc7bc2c0b685b3      1           beat D offered, waits
37       0           --                    --          D withdrawn
39       1           8bdf5ba3601ba557      0           design 1, mutant 0
=======  ==========  ====================  ==========  ==========================

The trace breaks two rules. The specification (section 2.1) requires
``in_tkeep`` to be contiguous from byte 0, and every beat of the trace has
gaps. AXI4-Stream does not let a master withdraw TVALID before the
handshake, and beat D is withdrawn at edge 37 and changed at edge 39. The
interface document states that hold rule for the output only, and for the
input defers to the specification and to AXI4-Stream by name. The writes at
random configuration addresses are allowed: an unmapped write changes
nothing and a CTRL write applies from the next record.

The trace was cut down with the race-free bench on the two prints of run 5
(RTL of commit a3e3d33). The difference stays with every input change below
but the last:

* Beat D held valid and unchanged from edge 35 until accepted.
* The AXI4-Lite valids held low throughout, so no register is written.
* ``test_mode`` held at 0, ``clk_phase`` alternating each cycle and
  ``out_tready`` held high.
* All of the above at once.
* ``in_tkeep`` all ones on any one of beats A, B and C, the others as they
  were. The difference is gone, so the gaps in all three are needed.

The trace with the first four changes was then run in the simulator on two
copies of the RTL of commit 49fbe5e, one with ``ahead_take[0]`` tied to 0 by
hand, with the assertions on. It gives the same difference and shows its
cause. Beat A has the estimate 1 (the proof of a single pass), yet the
decoder gives it two passes, and the design's own ``estimate_covers``
assertion fails in A's second pass. In A's first pass A is in stage 3 and
not on its last pass, B is in stage 2 and C in the input register, which is
the one case that section 2 names. The design holds C. The mutant frees the input register, which loads no beat, so C is lost
while its 2 extra passes are already on the owed count. Nothing pays them,
and the mutant's ``in_tready`` stays low. The estimate reads ``in_tkeep`` as
contiguous: a character counts as whole when the keep bit of its last byte
is set. With gaps it can fall below the real count, which the argument of
section 2 takes as given. On the same copies, with 40 idle cycles added,
``in_tkeep`` was made contiguous on every beat (the count of kept bytes, the
highest kept byte plus one, all 64, and 20 random lengths). No port differed
and no assertion failed in any of these 23 runs.

A random search then looked for a legal trace on the same two copies of
the RTL. A bench drove beats of random UTF-8 text, rich in lead and
continuation bytes and with some random bytes, with contiguous ``in_tkeep``
(full, except that the last beat of a record may be partial), ``in_tvalid``
held until accepted, random idle cycles and a random ``out_tready``. The
stream ports and ``sts_busy`` of both copies were compared in every cycle,
and the design was watched for the case of section 2 (input register,
stage 2 and stage 3 full and stage 3 not on its last pass). The same search with random ``in_tkeep`` served as a control.

=========================  =======  ==========  ===========  ===========  ==========
Search                     Seeds    Beats       Case seen    Seeds that   Failed
                                                (cycles)     differ       assertions
                                                                          (design)
=========================  =======  ==========  ===========  ===========  ==========
contiguous ``in_tkeep``    1,000    104,476     0            0            0
random ``in_tkeep``        200      29,455      69           50           5,573
=========================  =======  ==========  ===========  ===========  ==========

Each seed ran 400 cycles. CTRL was never written, so the search covers
UTF-8 with folding off only. The testbench's own runs cover the other
modes, and the mutation check's runs of them did not catch 99.

The equivalence checker cannot be given the interface rules. Its job keys
can hold an input at a constant but take no other assumption on the inputs,
so neither the contiguity of ``in_tkeep`` nor the hold rule of ``in_tvalid``
can be stated. Two proofs were run on the print of run 8 (below) with two
threads. The proof of section 2.1 as it stands was run again, and the same
job with the 64 bits of ``in_tkeep`` held at 1 in its constants was then run
by hand in the same folder. Holding ``in_tkeep`` at all ones leaves out every
partial last beat, so even a pass would cover full beats only.

==========================  ======  ==========  ==============================================
Proof of 99                 Exit    Checker     Outcome
==========================  ======  ==========  ==============================================
as in section 2.1           1       346 s       not equivalent, ``in_tready`` differs
``in_tkeep`` held at ones   2       701 s       no answer: no relation between the registers
                                    (search)    found within the budget
==========================  ======  ==========  ==============================================

With full beats the checker found no difference, but no proof either, so
equivalence under the interface rules is not shown formally. It left one
register open as a point that may differ. The replay and search benches
were written in the build folder and were not kept.

Runs 6 and 7 followed the port flag of commits 6eb9268 and d5fe5d0, which
holds ``in_tready`` low in the cycle after a folded beat with three lead
bytes in a lane. The flag only lowers ``in_tready``, and the hand argument for 99 was read again against it,
but see section 2.1. The same three survive in both. In each, mutant 102 was proved
equivalent, and 29 of 30 and 18 of 20 were caught. Mutant 3 of run 6 (the
flag's lead-byte compare inverted) was caught by the resets run, and that
of run 7 (``ready_idle`` stuck at 1 in the ready term, whose text the tree
changed) by the backpressure run. The argument was not checked again with
the monitor.

Run 8 was made on commit 49fbe5e with two threads, after the analysis of 99
above, and added no test. It drew the same 50 mutants, with the same three
survivors (99 now named at ``rtl/oncilla_stream_in.sv:149``), mutant 102
proved equivalent, and 29 of 30 and 18 of 20 caught. The coverage check on the
same commit passed with 1,414 of 1,460 lines (96.8%) and 575 of 604
branches (95.2%).

2.2 Layout 18
-------------

The repairs after release 1.2 changed the text of many expressions, and
the mutation check of layout 18's narrow sign-off (``make signoff`` at
commit c568902) drew a new set. It caught 29 of 30 and 17 of 20 control
mutants, and named these survivors:

.. code-block:: text

   survivor 18 (all): rtl/oncilla_front_prefix.sv:45:
     u_front.u_decoder.u_swing_sum.sum[85] inverted (Yosys's $add, pin Y, bit 5 of 8)
   survivor 92 (control): rtl/oncilla_back.sv:179: 'stage_valid[6] && (hit ||
     stage_pass[6].beat_first_pass)' stuck at 1 as the condition of 'if (...) begin',
     in the logic of u_back.fold_code
   survivor 108 (control): rtl/oncilla_regs.sv:273: 'table_valid & ~table_done &
     rst_core' stuck at 0, in the logic of u_regs.table_drop
   survivor 110 (control): rtl/oncilla_table_arbiter.sv:45: 'state == TABLE_IDLE'
     stuck at 1, in the logic of u_back.u_table.grant

**18** is the same cell as before.

**92** is the fold-code enable of slot 8, called 93 above, one line lower.
The argument for it was read again against the repaired shrink allowance:
for slots 0 to 8 the bound sum is at most 63 against a room of at least
68, and the swing sum at most 27 against 32, so every slot of lane 0 that
is not held fits, and a lookup unit in slot 8 is still placed by the pass
that looks it up. A monitor in a copy of the bench compared the mutant's
fold code with the design's at every placement over the 12 runs: slot 8
had 1,115 hits, 22,350 placements and no difference, and slots 9 to 63
had 47 to 590 differences each. The hand mutation at slot 8 passed all 12
runs, and the same mutation at slot 16 failed 8 of them
(``test=backpressure: BENCH FAIL record 29 byte 92 (beat byte 28): expected
73, seen 43 (cycle 14821)``). No test was added.

**108** survived because the reset sweep of a table write in the
``reset_min`` run dropped ``rst_n`` only after the write's handshake, when
an idle lane had already granted the access, so every step ended DONE.
Commit 690d629 starts the sweep two cycles earlier. At offset -1 the
command is issued as the reset reaches the core and waits ungranted until
the register block drops it, and at -2 the reset meets the handshake. The
sweep now fails when no step is cancelled. With the mutation applied by
hand the run failed with ``test=reset_min: BENCH FAIL TABLE_RESULT 00000000
without DONE after a core reset at offset -1 (cycle 14912)``. The clean
bench passed 12 of 12.

**110** lets the arbiter grant again in its ACCESS, CAPTURE and DONE
states while ``table_valid`` is high. The extra grants fall in cycles
where the command's lanes look nothing up, and the command's set, data
and lanes cannot change while ``table_valid`` is high, so the SRAM
contents, ``TABLE_RDATA``, the timing of ``table_done`` and
``gap_request`` stay as in the design. Only the number of SRAM accesses
changes, against the rule that a command takes one cycle in which its
lanes do no lookup (specification, section 4.5). No test at the ports can tell it apart,
and the bench does not look inside the design, so 110 stays a survivor.
A count of the fold macros' enabled cycles through their simulation model
caught it in a trial, and was not kept.

2.3 Latency repair
------------------

The repair of the latency at record ends (commit 5424dea; runs/latency.rst,
section 3) changed the elastic buffer and the input throttle. The mutation
check of ``make quick``'s sign-off run at that commit (657 s) caught 28 of
30 and 18 of 20 control mutants, and named these survivors:

.. code-block:: text

   survivor 18 (all): rtl/oncilla_front_prefix.sv:45:
     u_front.u_decoder.u_swing_sum.sum[85] inverted (Yosys's $add, pin Y, bit 5 of 8)
   survivor 28 (all): rtl/oncilla_stream_in.sv:433: u_front.u_stream_in.ready_idle
     stuck at 1 in 'accept ? ready_taken : ready_idle', in the logic of
     u_front.u_stream_in.ready_next
   survivor 92 (control): rtl/oncilla_back.sv:179: ...
   survivor 110 (control): rtl/oncilla_table_arbiter.sv:45: 'state == TABLE_IDLE'
     stuck at 1, in the logic of u_back.u_table.grant

**18**, **92** and **110** are those of section 2.2.

**28** removes the room and record checks from ``in_tready`` in the cycles
after one without an accepted beat. Since the repair, ``in_tready`` is also
low while the elastic buffer held more than one beat, and with at most one
beat waiting these checks cannot bind: the beats in flight, at most 15 from
the skid buffer to stage 10, reserve at most 75 of the 127 free entries
against the 7 that the check asks to be left, and at most 23 records can be
open against 32 slots (runs/latency.rst, section 3.4). A monitor in a copy
of the RTL counted, over the twelve runs, the cycles in which either room
check (idle and after a take) held ``in_tready`` low while the throttle and
the backlog rule let it rise: none in any run, the two runs with a random
``out_tready`` included. The mutant is argued equivalent by hand and
checked by that monitor; no formal proof was run, and no test was added,
since none can tell it apart at the ports if the argument holds. A mutant
of the checks after a take would survive for the same reason.

3 Open
======

The one trace in which survivor 99 is seen to differ from the design
breaks the specification, because it needs gaps in ``in_tkeep`` (section
2.1). No trace with contiguous ``in_tkeep`` and ``in_tvalid`` held until
accepted was found by the cut-down replays or by the random search, and the
equivalence checker with ``in_tkeep`` held at all ones gave no answer. That
is not a proof. The argument of section 2 still rests on the estimate never
being below the real count for legal beats, which the ``estimate_covers``
assertion checks in every run and which the equivalence checker cannot be
told. No test was added, because none was found that tells the mutant
apart within the rules, and a bench that drove gaps in ``in_tkeep`` would
break the specification that it checks.

Survivors 18 and 93 remain argued equivalent by hand and checked by the
monitor and the hand mutations. The checker gave no answer for either, so no
formal proof of their equivalence exists. A longer budget, a proof with the
registers of the next segment's swing base and of the fold codes given as
hints, and the same mutation one slot over as a control were not run.

Survivor 28 (section 2.3) is argued equivalent by hand and checked by a
monitor over the twelve runs; no formal proof of it was run.

2.4 Stage 3 holds
-----------------

Runs 10 and 11 are ``make quick`` on the RTL of the stage 3 holds
(runs/latency.rst, section 4). Survivors 18 and 92 are those of section
2.2. Survivor 96 of run 10, ``!entry_utf16`` stuck at 1 in the port's
flag for heavy UTF-8 beats, flags UTF-16LE beats too; no run held a
UTF-16LE beat with a lane of eight bytes of ``80`` or above whose
``in_tready`` the bench compares with the throttle's rule. Commit e046540
added three such records to the ``utf16_ascii`` run, and a copy of the RTL
with that mutation failed the run at once (``in_tready low for input beat
206 (record 12) with at most 3 stage 3 cycles owed``). Run 11 draws from
the RTL of commit 459ba6e, whose draw holds neither mutant 28 nor mutant
110 of run 9; their arguments in section 2.3 still apply to the logic
they change, which the holds left alone. The whole sign-offs of layout 21
drew the same mutants with the same verdicts: 48 caught, 103 proven
equivalent by the check itself (as in run 3), 18 and 92 survived.

2.5 Idle term of the flush
--------------------------

A mutant made by hand, outside the check's draw, changes the idle term of
staging's flush in ``rtl/oncilla_utx.sv`` from ``out_room == 2'd3``
(nothing waits on the output side) to ``out_room == 2'd2`` (one beat
waits). The bench of commit 35b0f83 passed it in every run. Bytes that are
not a beat's first then stay in staging while the input is quiet and leave
with the next beat's bytes. That changes no byte, no beat rule and no
first-byte latency, which were all that the bench compared. With
``out_tready`` high, one beat waits only for a cycle or two after a write,
mostly before the bytes left behind are 16 cycles old, so the mutant rarely
flushes them.

Commit 2cba01e adds the check of the specification, section 6: once no beat
has been accepted for 40 cycles, with ``out_tready`` high and no reset,
every output byte of the accepted beats has left, except open bytes carried
into the record's next beat. The ``pauses`` run gains twelve records whose
beats come after quiet inputs of 50 to 70 cycles, each with a beat that
leaves such bytes behind a full output beat.

* The sign-off's bench check (``--only design,bench``) on a clean clone of
  commit 3f42b95 with that one line changed failed the ``pauses`` run:
  ``BENCH FAIL 40 cycles after input beat 203 (record 32) with the input
  quiet and out_tready high, 10 of its record's output bytes before offset
  74 have not left (cycle 16672)``. Beat 203 is the 64-byte ASCII beat
  right behind the record's 10-byte first beat.
* ``make quick`` on a clean clone of commit 3f42b95 passed the lock,
  design, bench, coverage and mutation checks (run 12). The twelve runs
  settled 204 quiet windows, the worst 18 cycles after the last beat (the
  ``pauses`` run, 100 windows); the ``mixed`` run, with a random
  ``out_tready``, settled none. Coverage is 98.26% of lines and 96.73% of
  branches, as at commit 459ba6e.

The limit of 40 cycles rests on a count by hand, not on a proof. The check
does not time the flush itself: a design that flushed these bytes at any
age up to about 40 cycles would pass it.

2.6 Open bytes of the stage 3 hold
----------------------------------

The RTL of commit 66e9605 proves short UTF-16LE beats to take one pass
and counts the open bytes of the stage 3 hold once (specification,
section 4.5). Run 13 is the mutation check of a CI run (``.ci/run``) on a
clean clone of that commit, and runs 14 and 15 those of the two whole
sign-offs of layout 22 (``make signoff`` on a clean clone of the same
commit, beside the sign-off's other checks). Each draw left the same two
survivors, 18 and 92, with the same descriptions as in runs 11 and 12.

A hand mutant of the hold (``beat_open`` in ``oncilla_stream_in`` as the
open bytes that the beat leaves, without taking back those of its carried
unit) survives. It passed all twelve runs of a Verilator build of the
bench, and three trial sets of sixteen two-beat records built for it
(runs/layout22.rst, section 3), in which a one-pass beat of 65 bytes of
bound length holds stage 3 for 2 cycles instead of 1. No beat was accepted
in another cycle: the throttle counts a beat that is not proven at 5 stage
3 cycles on entry, which keeps the input back longer than the extra cycle.
The mutant can move only the cycle in which later beats leave stage 3,
which the bench bounds through the 18-cycle latency and does not measure;
the runs above printed the same latency figures with and without it.
Whether any input tells it apart at the ports was not settled, and no test
that fails on it has been found; it is listed in the README's known
weaknesses.
