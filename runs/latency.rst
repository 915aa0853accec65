.. ==============================================================
.. latency.rst  First-byte latency of the testbench runs
.. ==============================================================

=================================
Run record: first-byte latency
=================================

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
