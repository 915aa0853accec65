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
5          commit fb860c5              575 s    47 of 50    3 (18, 93, 99)
6          commit d5fe5d0              522 s    47 of 50    3 (18, 93, 99)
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

Runs 5 and 6 followed the port flag of commits 6eb9268 and d5fe5d0, which
holds ``in_tready`` low in the cycle after a folded beat with three lead
bytes in a lane. The flag only lowers ``in_tready``, so the argument for 99
stands. The same three survive in both. In each, mutant 102 was proved
equivalent, and 29 of 30 and 18 of 20 were caught. Mutant 3 of run 5 (the
flag's lead-byte compare inverted) was caught by the resets run, and that
of run 6 (``ready_idle`` stuck at 1 in the ready term, whose text the tree
changed) by the backpressure run. The argument was not checked again with
the monitor.

3 Open
======

The three survivors stand as equivalent mutants. The arguments above were
made by hand and checked by the monitor and the hand mutations; no formal
proof of equivalence was run.
