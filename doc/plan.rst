.. ==============================================================
.. plan.rst  Oncilla-UTX specification
.. ==============================================================

==========================
Oncilla-UTX specification
==========================

1 Design
========

Oncilla-UTX validates UTF-8 text, applies simple case folding and transcodes
it to UTF-8 or UTF-16LE at one 512-bit AXI4-Stream beat per cycle of a
1.0625 GHz clock. It is one flat level, ``oncilla_utx``, in ASAP7, with about
132,000 standard cells (section 7) and twelve SRAM macros: eight fold-table
macros (``fakeram_256x128``) and four elastic-buffer macros
(``fakeram7_64x256``).

Records enter on the west edge as packed beats and leave on the east edge as
packed beats. A 32-bit AXI4-Lite port on the north edge sets the mode, loads
the fold tables and reads the counters. Ports and registers are specified in
the interface document (*Oncilla-UTX interface*), and the fold-table image in
*Oncilla-UTX fold-table format*.

The block is laid out twice from one frozen netlist. The base revision uses
the outline that 44% utilization gave the netlist of the RTL freeze, and
that outline stays fixed. The narrow revision gives up a full-width strip
along the north edge and keeps every west, east and south pin where it was.

2 Function
==========

2.1 Records and beats
---------------------

A record is the sequence of input beats up to and including the beat with
``in_tlast`` high. ``in_tkeep`` must be contiguous from byte 0 (``2^n - 1``
for ``n`` kept bytes, ``n`` from 0 to 64). Only kept bytes are processed. A
beat other than the last of its record should be full; a partial one is
processed as its kept bytes alone. A record may be empty (one beat with
``in_tkeep`` zero and ``in_tlast`` high).

The output of a record is one byte stream. It is sent in output beats that
start at the record's first output byte, so every record starts a new output
beat. Output bytes are packed from byte 0 and ``out_tkeep`` is contiguous.
An output beat carries 64 bytes except in two cases:

- the last beat of a record (``out_tlast`` high) carries the rest, from 0 to
  64 bytes. It is empty only when the record's last input beat has no unit
  of its own. An empty output stream gives one beat with ``out_tkeep`` zero;
- a flush beat (``out_tlast`` low) carries from 1 to 63 bytes. It is sent
  when the first output byte of an input beat, held in staging, would
  otherwise miss the latency limit of section 4.6, and when staging has
  held bytes as long in a cycle without a pass, with nothing written in the
  cycle before and nothing waiting on the output side.

On the last beat of a record ``out_tuser[32]`` is the error flag and
``out_tuser[31:0]`` is the byte offset, within the input record, of the first
byte of the first ill-formed subsequence. The offset saturates at
``2^32 - 1`` and is zero when the flag is low. On other beats ``out_tuser``
is zero.

2.2 Validation
--------------

A byte sequence is well formed as in *The Unicode Standard*, section 3.9,
table 3-7 (well-formed UTF-8 byte sequences). Every record is split into
units, in byte order:

- an ASCII unit: one byte from ``00`` to ``7F``;
- a character unit: a well-formed sequence of two to four bytes;
- an ill-formed unit: a maximal subpart of an ill-formed sequence, as
  *The Unicode Standard*, section 3.9 (U+FFFD substitution of maximal
  subparts) defines it. A lead byte ``C2`` to ``F4`` followed by fewer valid
  continuation bytes than it needs forms one unit with them. Every other
  byte that does not belong to a character unit (``80`` to ``BF`` on its
  own, ``C0``, ``C1``, ``F5`` to ``FF``) forms a unit alone.

Valid second bytes follow table 3-7: ``A0..BF`` after ``E0``, ``80..9F`` after
``ED``, ``90..BF`` after ``F0``, ``80..8F`` after ``F4``, and ``80..BF``
otherwise. A sequence cut by the end of the record is ill formed: its bytes
up to the record end form one ill-formed unit. Units never span records.

Every ill-formed unit is replaced by U+FFFD and sets the record's error flag.
The record keeps the offset of the first byte of its first ill-formed unit.
The split is the one that Python's ``bytes.decode("utf-8", "replace")``
makes.

A unit may span input beats. Up to three bytes of an unfinished unit are
carried from one beat of a record to the next. A carried unit belongs to the
next beat of the record that has kept bytes, as its slot 0, even when the
first byte of that beat makes it ill formed. When the record ends in a beat
with no kept bytes, the carried unit belongs to that beat. An ill-formed
unit that is closed by a byte of the same beat stays in that beat.

2.3 Case folding
----------------

Folding is controlled by ``CTRL.FOLD_EN`` (interface document, section 4).
With folding off every code point is passed unchanged. With folding on:

- an ASCII unit from ``41`` to ``5A`` (A to Z) becomes ``61`` to ``7A``;
- a character unit looks its code point up in the fold table of its lane
  (section 4.3). On a hit, the folded code point replaces it, unless the
  folded value lies in ``D800..DFFF`` or its length in the record's output
  encoding exceeds the unit's bound length in that encoding (section 4.4).
  Such results, and misses, leave the code point unchanged. In UTF-16LE a
  fold stays in its plane, so only the first rule can apply;
- ill-formed units give U+FFFD, which is never folded.

The fold is applied once. A folded code point is not folded again, and an
ASCII letter produced by a table fold (U+212A KELVIN SIGN to ``k``) stays as
the table gives it.

2.4 Encoding
------------

``CTRL.UTF16`` selects the output encoding. In UTF-8 each code point is
written in its shortest form. In UTF-16LE a code point below U+10000 is one
16-bit unit, low byte first, and a higher one is a surrogate pair, high
surrogate first. U+FFFD is ``EF BF BD`` in UTF-8 and ``FD FF`` in UTF-16LE.

2.5 Mode changes
----------------

The core domain samples ``CTRL`` at the first beat of each record, and the
record keeps that mode to its end. A write to ``CTRL`` in mid-record
therefore applies from the next record.

3 Clocks, resets and modes
==========================

3.1 Clocks
----------

The block has one clock input, ``clk``. The constraints define the clocks
below.

=================  ==========================================  ========  ==========================================
Clock              Source                                      Period    Registers
=================  ==========================================  ========  ==========================================
clk                port ``clk``                                941 ps    stream pipeline, fold lanes, buffer,
                                                                         counters
cfg_clk            clock gate on ``clk``, enabled every        1,882 ps  AXI4-Lite register block, status
                   second cycle (generated, edges 1 2 5)
clk (shift mode)   port ``clk``                                10 ns     every register
=================  ==========================================  ========  ==========================================

``cfg_clk`` takes the phase of the configuration fabric's 531.25 MHz clock
from ``clk_phase``, an input from the chip's clock divider. Let the fabric
clock rise at ``clk`` edges 0, 2, 4 and so on. ``clk_phase`` is launched high
by the divider at edge 0 and low at edge 1, so that it is sampled high at
every ``clk`` edge that lies one cycle before a fabric rising edge (edges 1,
3, 5). The block registers ``clk_phase`` once on ``clk`` and uses the result
as the enable of the ``cfg_clk`` gate, whose latch is open while ``clk`` is
low. The gate therefore passes edges 2, 4, 6, which are the fabric's edges.
Neither reset touches this register, so ``cfg_clk`` runs during either reset
or both. In test mode ``test_mode`` holds the gate open.

::

   clk         _/~\_/~\_/~\_/~\_/~\_/~\_/~\_
   edge          0   1   2   3   4   5   6
   fabric clk  _/~~~\___/~~~\___/~~~\___/~~~
   clk_phase   __/~~~\___/~~~\___/~~~\___/~~
   phase reg   ______/~~~\___/~~~\___/~~~\__
   cfg_clk     _________/~\_____/~\_____/~\_

A ``clk_phase`` in the other phase makes ``cfg_clk`` rise one ``clk`` cycle
after the fabric, and the AXI4-Lite inputs then have 941 ps less than their
budget. The testbench drives both phases and checks that only the specified
one gives transfers on the fabric's edges.

3.2 Resets
----------

``rst_n`` resets the core domain and ``cfg_rst_n`` the configuration domain.
Both are active low and asynchronous at the pins. Each passes through a
two-stage synchronizer on its own domain's clock and then acts synchronously,
because the kit's scan flip-flops have no asynchronous reset. Only control
state is reset: valid bits, pointers, pass state, counters and configuration
registers. Data registers and the memories keep their contents.

A reset must be held low for at least 8 ``clk`` cycles. The synchronizer of
``cfg_rst_n`` is clocked by ``cfg_clk`` and needs three of its rising edges
while the pin is low (two to pass the synchronizer and one to act), which is
at most 6 ``clk`` cycles. The core synchronizer needs three ``clk`` edges.
Every pipeline is cleared in the cycle in which the synchronized reset acts.
The table handshake between the domains ends within two ``cfg_clk`` edges of
the core reset, and the register block holds no request for a core resource
while the core domain is in reset, so 8 cycles covers both resets with a
cycle of margin for the phase of ``cfg_clk``.

A reset of the core domain alone:

- discards every record in flight, the staging register and the elastic
  buffer's contents, and clears the record FIFO and the counters;
- holds ``in_tready`` and ``out_tvalid`` low until one cycle after the
  synchronized reset is released;
- keeps ``CTRL`` and the fold-table contents. The first beat accepted after
  the reset starts a new record;
- cancels a table command whose SRAM access has not been granted. The
  command completes as cancelled (interface document, section 4.4). A
  command granted before the reset acts completes normally, and its
  handshake ends within two ``cfg_clk`` edges of the reset;
- holds the ready signals of an AXI4-Lite request for a core-domain resource
  (``TABLE_CMD``, counters) low until the core domain leaves reset.

A reset of the configuration domain alone returns every register to its
reset value and drops a staged table entry that was not yet issued. A
command already issued to the core domain completes there, but its status
and read data are lost. The stream keeps running, and the reset value of
``CTRL`` applies from the next record. No AXI4-Lite handshake is accepted
while the configuration domain is in reset.

3.3 Modes
---------

================  ====================================  ===================
Mode              Pins                                  Clock
================  ====================================  ===================
func              ``scan_en`` = 0, ``test_mode`` = 0    ``clk`` at 941 ps
shift             ``scan_en`` = 1, ``test_mode`` = 1    ``clk`` at 10 ns
================  ====================================  ===================

Every register is a scan flip-flop on one of sixteen chains, from
``scan_in[i]`` to ``scan_out[i]``. The clock gates take ``scan_en`` as their
test enable, and ``test_mode`` opens the ``cfg_clk`` gate.

3.4 Clock gates
---------------

Synthesis turns the shared load enable of registers into integrated clock
gates (``ICGx5_ASAP7_75t_L``). Two further gates are written in the RTL
through the clock-gate wrapper (``ICGx1_ASAP7_75t_L``) and are kept as they
are: the ``cfg_clk`` gate of section 3.1, whose test enable is
``test_mode``, and the gate of the output register. Every inferred gate
takes ``scan_en`` as its test enable, so its registers are clocked in shift
mode whatever their enable, and no gate is held open in the functional
mode.

An inferred gate drives at most 64 registers. The limit follows from the
tree that the layout builds behind a gate:

- A leaf buffer (``BUFx12f``) drives about 20 register clock pins at the
  tree's slew aim at the registers, about 33 ps at SS.
- A gate can be its own leaf only for a few registers. ``ICGx1`` gives
  62 ps of slew into 5 fF at SS, and ``ICGx5`` gives 31 ps into 10 fF,
  about eight register pins with their wire.
- ``ICGx5`` drives three leaf inputs (2.3 fF each) and the wire between
  them, about 20 fF in all, at 54 ps of slew. A gate of up to 64 registers
  that lie together therefore needs one level of leaves. ``ICGx1`` needs a
  buffer between itself and its leaves, a second level.
- A larger set needs four leaves or more and a second level behind the
  gate. The gate's edge then leads its registers' edge by a further buffer
  delay, about 30 ps at SS, which the enable's path loses.

Synthesis groups a gate's registers by enable and bit, not by place, so a
gate whose registers spread gets a second level anyway. The clock-gate
report of the layout counts the levels behind every gate. The gate's clock
pin loads the tree above it with 2.1 fF, the load of about four and a half
register clock pins, and the gate is 0.32 um2, the area of a leaf. An
enable that reaches more than 64 registers gets one gate for each set of up
to 64.

The enable must reach the gate before the gate's own clock edge, which
leads its registers' edge by the gate's delay and the levels behind it.
The constraints time it at the gate's clock pin, and the repair after the
clock tree sees it with the tree built.

The table compares the gates of layout 15, which synthesis split into sets
of about seven, with those of layout 16, in the narrow revision. Levels
and enable slack are taken after the clock tree with placement parasitics,
the tree cells and the hold buffers on the routed layout.

=====================================  ===========================  ===========================
Figure                                 Layout 15                    Layout 16
=====================================  ===========================  ===========================
inferred gates                         3,609 ``ICGx1``, 947.2 um2   587 ``ICGx5``, 188.3 um2
registers behind them                  23,725, mean 6.6, most 7     23,725, mean 40.4, most 64
gates by levels behind them            none 263, one 3,304, two     none 153, one 320, two 108,
                                       36, three 6                  three 6
worst enable setup slack at SS         4.7 ps                       96.2 ps
clock-tree cells                       4,225, 575.9 um2             1,822, 422.4 um2
mean insertion at SS, routed           345.0 ps                     326.5 ps
spread of register arrivals (1st to    40.1 ps at SS, 21.0 ps       38.1 ps at SS, 23.9 ps
99th percentile), routed               at FF                        at FF
hold buffers, routed                   3,258, 265.3 um2             3,894, 323.7 um2
=====================================  ===========================  ===========================

4 Pipeline
==========

4.1 Stages
----------

Cycle 0 is the cycle in which a beat is accepted at the input port.

=====  ====================  ===========================================================
Stage  Unit                  Work
=====  ====================  ===========================================================
1      stream input          skid buffer, input register, pass estimate
2      validator             byte classes, nibble tables, units, error flags, first error
                             offset, record byte count
3      decoder               code points, bound lengths, lane ranks, pass plan, ASCII fold
4      fold address          hash and SRAM address in each lane
5      fold read             SRAM read
6      fold apply            tag compares, rule, delta, folded code point, real length
7, 8   prefix sums           output offsets within the pass, pass total, window base,
                             and in stage 8 the crossbar's shift by the window base
9      crossbar              selection of each output offset's unit within the window
10     encoder, pointer      UTF-8 or UTF-16LE bytes, rotation by the output pointer into
                             staging
11     buffer write          full beats into the even or odd macro pair, or straight to
                             the output side when the buffer is empty
12     buffer read           SRAM read
13     stream output         output register
=====  ====================  ===========================================================

4.2 Units, lanes and slots
--------------------------

The units of a beat are numbered by slot. Slot 0 holds the unit carried in
from the previous beat, if any, and slot ``p + 1`` holds the unit that starts
at byte ``p``. Lane ``i`` serves bytes ``8i`` to ``8i + 7``, and the carried
unit belongs to lane 0. A lookup unit is a character unit in a record with
folding on. Its rank is its position among the lookup units of its lane, from
1. A unit belongs to the lane of its slot, that is of its first byte in the
beat. ``L`` can reach 5: a unit carried into lane 0 followed by four two-byte
letters in bytes 0 to 7.

4.3 Passes
----------

A pass is one trip of a beat through stages 4 to 10. Pass ``k`` of a beat
does two things:

- it reads the fold table for the lookup units of rank ``k``, one per lane at
  most. The result is kept with the unit until the pass that places it;
- it places one segment (section 4.4): the units from the first unit not yet
  placed up to, and not including, the first unit whose rank is above ``k``,
  as far as the byte and window limits allow.

The beat takes passes until every unit is placed, and ``P`` is their number.
Every pass places at least one unit, and the first pass places the beat's
first unit, so the first output byte of a beat never waits for a later pass
of its own beat. A beat with at most one lookup unit in each lane whose
output fits one segment takes one pass. A beat with no unit of its own (no
kept bytes, or all of them carried on) takes one pass.

4.4 Segments and the crossbar window
------------------------------------

Each unit has a bound length ``b``, the most output bytes that it can give:

===================  =========================================  ==========
Unit                 UTF-8                                      UTF-16LE
===================  =========================================  ==========
ASCII                1                                          2
character            its length, plus 1 for U+023A and U+023E   2 or 4
                     when folding is on
ill-formed           3                                          2
===================  =========================================  ==========

U+023A and U+023E are the only code points whose simple folding lengthens
their UTF-8 form. A fold never moves a code point between the BMP and the
supplementary planes (section 2.3 and the fold-table format), so the UTF-16
lengths are exact. A loaded image can fold a lookup unit to any code point
that its bound length allows, one byte included, so the shrink allowance of a
lookup unit in UTF-8 is ``b - 1``: ``l - 1`` for a unit of length ``l``, and 2
for U+023A and U+023E. It is 0 for every other unit.

Within a segment let ``s(u)`` be the slot of unit ``u`` less the slot of the
segment's first unit, and ``o(u)`` the sum of the bound lengths of the units
before ``u`` in the segment. Its shift is ``d(u) = s(u) - o(u)``, and its
drift ``r(u)`` is the sum of the shrink allowances of the units before it in
the segment. The span ``n`` of a unit is the number of slots from its own
slot to the next unit's, and its swing is ``|b - n|`` plus its shrink
allowance. A segment is the longest run of units, from the first unit not yet
placed and with no lookup still pending, that meets both conditions:

- the sum of its bound lengths is at most 67 bytes;
- the sum of the swings of its units other than the last is at most
  ``W - 1``.

The crossbar takes, for each output offset ``q`` of the pass (0 to 66), the
unit whose real output offset is ``q``, from ``W`` candidate slots. The real
shift of every unit lies between ``d(u)`` and ``d(u) + r(u)``. From one unit
to the next ``d`` changes by ``n - b`` and ``r`` grows by the shrink
allowance, so the swing sum is never below ``max(d(u) + r(u)) - min(d(u))``
and the candidates ``[q + B - W + 1, q + B]`` hold every unit, where ``B`` is
the largest real shift in the segment. The rule gives the same segments as
that spread for peak-eligible text, for UTF-16LE text of ASCII and for
two-byte letters with folding on. ``W`` is set in section 7.

With ``W = 32``: 64 ASCII bytes in UTF-16LE give two passes of 32 units;
64 bytes of two-byte letters with folding on take four passes of 1, 1, 1
and 29 units, and 64 bytes of U+023A six passes of 1, 1, 1, 11, 11 and 7
units, since each of them swings 3; a beat of 64 ill-formed bytes takes four
passes of 16 units, or five when a unit is carried into it.

The pass count of a beat is bounded by how its passes end. A pass ends at a
unit whose rank is above the pass number (a rank stop), at the byte or
window limit (a closed segment), or at the last unit of the beat. Only
passes 1 to ``L - 1`` can end at a rank stop, and every pass places at least
one unit, so there are ``S = max(L - 1, 0)`` rank stops at most, each
taking at least one slot.

A closed segment spans at least 16 slots in UTF-8 and 32 in UTF-16LE,
counted from its first unit to the unit that did not fit. In UTF-8 a unit's
swing is at most twice its span, with equality for a one-byte ill-formed
unit, and only a carried four-byte letter with one byte in the beat swings
more (5 over 2 slots). The window limit closes a segment when the swings up
to the unit that did not fit add up to 32 or more, which takes at least 16
slots. The byte limit closes it when the bound lengths add up to 64 or more
(67 less a bound length of 4 at most), and a bound length is at most three
times the span, which takes at least 22 slots. In UTF-16LE the swing is at
most the span and the bound length at most twice it, so both limits take at
least 32 slots. A beat has 65 slots (slot 0 and 64 bytes), and its last
pass takes at least one. The pass count is therefore at most
``S + floor((64 - S) / 16) + 1`` in UTF-8 and ``S + floor((64 - S) / 32) + 1``
in UTF-16LE.

Rank 5 is reached only in lane 0 with a carried letter, so ``S`` is at most
4 with folding on and 0 with folding off. The bounds and the beats that
reach them are given in the table below. The reference model's pass
planner gives each of these counts for the beat shown, and a search over
the planner (``model.worst``, hill climbing from random beats and from
these ones) found no beat above them.

================  ==  ==  ===============  ==  ==============================================
Output, folding   L   S   Closed segments  P   Beat that reaches it
================  ==  ==  ===============  ==  ==============================================
UTF-8, on         5   4   3                8   a two-byte letter carried into lane 0, letters
                                               at bytes 1, 3, 5 and 7, 55 ill-formed bytes
UTF-16LE, on      5   4   1                6   the same
UTF-8, off        0   0   4                5   an ill-formed unit carried in, 64 ill-formed
                                               bytes
UTF-16LE, off     0   0   2                3   the same
================  ==  ==  ===============  ==  ==============================================

The 8-pass beat places the carried letter and the letters at bytes 1, 3 and
5 one pass each, then the letter at byte 7 with 16 ill-formed bytes, two
passes of 16 and one of 7. Without the carried letter (letters at bytes 0,
2, 4 and 6) it takes 7 passes. Ill-formed bytes are what close a UTF-8
segment within 16 slots. In a well-formed UTF-8 beat only U+023A and U+023E
with folding on (3 over 2 slots) and the carried unit (5 over 2 slots at
most) swing more than their span. Swings of 32 then take at least 20 slots
(the carried unit and nine such letters), so a closed segment spans at least
20 slots. With three rank stops or fewer that gives at most
``3 + floor(61 / 20) + 1 = 7`` passes. With four, the first four passes
take slots 0 to 7 and two segments can close in the 57 slots left, so a
well-formed beat takes at most 7 passes. A two-byte letter carried into
lane 0 followed by 31 U+023A and one ASCII byte takes 7 (1, 1, 1, 1, 11, 11
and 7 units), and the search, kept to well-formed beats, found none above
it.

4.5 Input throttle
------------------

The number of passes of a beat is estimated at stage 1. The estimate is
never below the real count. It is 1 for a well-formed UTF-8 beat with
folding off, or with folding on, at most one lookup unit in each lane and no
U+023A or U+023E. Other beats are split into halves, the units in slots 0 to
32 and in slots 33 to 64, with each unit's swing counted at the slot of the
unit after it. The estimate of another beat is

- ``max(L, 1)`` when the lower and upper halves hold bound lengths of at
  most 33 and 34 and swings of at most 15 and 16, since the whole beat then
  fits one segment and only rank stops end a pass;
- otherwise 2 for a beat with ``max(L, 1)`` = 1 whose halves each fit a
  segment (bound lengths of 67 at most, and swings of 31 at most counted at
  slots 1 to 32 and at slots 34 to 64), unless the next count is 1;
- otherwise ``max(L, 1)`` plus ``floor(n / 16)`` in UTF-8 and
  ``floor(max(n + c - 1, 0) / 32)`` in UTF-16LE, for ``n`` kept bytes and
  ``c`` = 1 when a unit is carried in (0 otherwise), since a closed segment
  spans at least 16 or 32 slots (section 4.4).

``L`` counts here the lead bytes of a lane that are followed by a
continuation byte and kept to their length, with the carried unit in lane 0,
so it is never below the lookup units. The estimate is exact for
peak-eligible beats, for UTF-16LE beats of ASCII and for the beats of the
rate records (section 6). A beat is proven at stage 1 to take one pass when
its estimate is 1 by the first rule, or by the last count in either
encoding: with ``max(L, 1)`` = 1, at most 15 kept bytes in UTF-8, and in
UTF-16LE at most 32 with no unit carried in or 31 with one.

A beat that is not proven to take one pass also has a hold: one stage 3
cycle for every 64 bytes, rounded up, of its bound length (the sum of the
bound lengths of its units, section 4.4), plus the open bytes that it
leaves, less the open bytes of the unit carried into it. The open bytes
after a beat are those of the unit that the record's last three bytes so
far leave open: 1 after a lead byte, 2 after a three- or four-byte lead and
a valid second byte, 3 after a four-byte lead and two valid bytes, and 0
otherwise and at the record's end. That unit is the next beat's carried
unit, whose bound length that beat counts in full, so its open bytes are
counted once. A proven beat's hold is 1. When a beat's last pass comes
before it has held stage 3 for its hold, stage 3 issues no pass in the
cycles left. The hold is at most 4, since a beat's bound length is at most
three bytes for each kept byte and four for a carried unit (196), and it
leaves at most 3 open bytes. The stage 3 cycles of a beat are its passes
and the cycles left of its hold, at most the larger of its estimate and
its hold.

A counter holds the extra stage 3 cycles owed by the beats accepted so far.
It grows by the larger of the estimate and the hold, less one, in the cycle
after a beat reaches stage 1, from registered copies of the estimate and of
the hold's terms, falls by one for each cycle that stage 3 spends on a beat
after its first, and gives back what it was counted above its real cycles
at the beat's last pass. After each cycle the throttle counts the stage 3
cycles still owed: the counter, the copy that is not yet added, the first
cycle of each beat in stages 1 and 2, and one more when stage 3 would wait a
cycle for the beat in stage 1. A beat that reached stage 1 in that cycle
counts at its most, because its estimate comes a cycle later: 8 when
flagged at the port, otherwise 1 when proven to take one pass and 5 when
not.
``in_tready`` is high in the next cycle when at most 3 cycles are owed, the
skid buffer is empty, the room checks of section 5 pass and the elastic
buffer holds at most one beat (section 5).

A beat accepted in the next cycle reaches stage 3 four cycles after the
count at the earliest. The beat accepted in between holds stage 3 for at
most 5 cycles unless it is flagged, so the later one waits at most
``max(2, D) + 5 - 3`` cycles at stage 3, 5 for a count ``D`` of 3. Beats
proven to take one pass are accepted one a cycle, UTF-16LE records of 32
ASCII bytes among them (32 input bytes per cycle). Two-pass beats are
accepted two in every four cycles, 32 input bytes per cycle; the hold of
such a beat of the rate records (section 6) is at most 2, also where a
two-byte letter ends the beat or is split over its end. Beats that arrive
while a stage ahead is held wait in the two-entry skid buffer.

A beat that can take more than 5 passes is found at the port in the cycle
in which it is accepted, a cycle before its estimate exists. It is a beat
of a record with folding on in which some lane holds three or more kept
lead bytes (``C2`` to ``F4``), a kept continuation byte at byte 0 counting
as one for lane 0. The port flags in the same way a beat with UTF-8 output
in which one of lanes 0 to 2 holds eight kept bytes of ``80`` or above, none
of which starts a sequence with the byte after it (a lead byte followed by a
valid second byte, section 2.2). A beat whose bound length exceeds 192
bytes, the only kind that can write five output beats in its passes
(section 4.6), has such a lane: an ill-formed unit of one byte bounds 3
bytes, any other unit at most 1.5 for each of its bytes and a carried unit
4 more, so at least 62 of its bytes are such units, and the two others touch
two lanes at most. Well-formed text has no such lane, since a lane of eight
bytes of ``80`` or above holds the start of a sequence, or its first byte
ends one that starts in the lane before. Bytes beyond ``in_tkeep`` carry no
data and are not counted. ``in_tready`` is low in the cycle after a flagged
beat is accepted, so no beat is accepted right behind it, and the throttle
counts the beat at 8 until its estimate is added. Peak-eligible text and
UTF-16LE text of ASCII are never flagged.

Every lookup unit starts with a lead byte of its lane, except a carried
unit, whose first byte in the beat is a continuation byte at byte 0. A beat
that is not flagged therefore has ``L`` of 2 at most and one rank stop at
most, and takes at most ``1 + floor(63 / 16) + 1 = 5`` passes (section 4.4)
in either encoding, with folding on or off, and holds stage 3 for at most 5
cycles. The search over the model's
planner, kept to beats that are not flagged, found 5 passes in UTF-8 and 3
in UTF-16LE. The same search found a 6-pass beat at once when the carried
unit was not counted, or when four lead bytes were needed.

A table command takes a cycle in which its lanes do no lookup. When a
command has waited 16 cycles, ``in_tready`` is held low from the next cycle
until the command is granted. The beats already accepted finish their
passes, and the command takes the first cycle after them in which its
lanes do no lookup, so the gap delays no accepted beat.

4.6 Latency
-----------

The latency of a beat is the number of cycles from the cycle in which it is
accepted to the cycle in which its first output byte is transferred. A beat
without an output byte of its own counts to the transfer of its record's last
output beat. It must be at most 18 cycles in every run in which
``out_tready`` stays high. A pause of the input is not back-pressure.

A beat that does not wait issues its first pass in cycle 3, which places its
first unit (section 4.3). The pass reaches staging seven cycles later, and a
full beat written from staging is on the output port one cycle after that
when the elastic buffer is empty. A first byte that does not complete its
output beat waits for the next beat's pass, so the latency of a beat that
does not wait is at most 13 cycles (the worst latency of the workload run).
A beat waits at most 5 cycles at stage 3 (section 4.5), so the latency of a
beat that waits is at most 18 cycles when the elastic buffer is empty.

The elastic buffer adds to this only while beats wait in it. Count cycles
at staging, whose passes come from stage 3 seven cycles earlier without a
stall: each cycle at staging is a pass, a cycle of a hold (section 4.5) or
an empty cycle. In cycle ``t`` staging writes ``W(t)`` output beats, at most
two; a record end that leaves a third writes it in the next cycle, and it is
counted here in the cycle of its record end. With ``out_tready`` high the
output port takes a beat in every cycle, so when a beat lands in every cycle
in which one waits, the backlog after cycle ``t`` is
``Q(t) = max(0, Q(t - 1) + W(t) - 1)``, and an output beat written in cycle
``t`` leaves ``Q(t - 1)`` cycles later than it would with the buffer empty.

*Writes.* Over any run of consecutive cycles, staging writes at most two
beats more than the run has cycles, so ``Q`` is at most 2. Within a record,
add up the bytes written so far and the bytes of a unit that is still open
into the next beat. A beat proven by the first rule adds at most its kept
bytes, at most 64: its units write no more bytes than they hold, so what it
writes of a unit carried in was counted with the beat before. A beat proven
by the last count adds at most 3 × 15 + 4 + 3 = 52 in UTF-8. In UTF-16LE a
unit writes at most two bytes for each of its bytes, and a carried unit
writes at most one byte more than it has in the beat beyond the open bytes
counted for it before, so such a beat adds at most 2 × 32 = 64 with no unit
carried in and 2 × 31 + 1 = 63 with one. Any other beat adds at most its
bound length plus the open bytes that it leaves, less those of its carried
unit, at most 64 times its hold. So after each of its beats a record has
written at most 64 bytes for each stage 3 cycle that it has spent, and its
output beats, written as these bytes fill them and the rest at the record
end, are no more than those cycles. A run that starts inside a record finds
at most 63 bytes in staging and three open bytes counted before it, and a
pass writes at most 67 bytes, so that record writes at most two beats more
than its cycles in the run (``floor((63 + 3 + 67 p) / 64) + 1`` for ``p``
passes, up to 20); the records that start in the run write no more than
their cycles. A flush beat (section 2.1) is the one write that this count
does not cover, and it meets no backlog. One that carries a beat's first
byte is written 16 cycles after that beat was accepted; the beat's first
pass reached staging ``10 + w`` cycles after acceptance, and nothing has
been written since, as a write would have carried the byte, so by the bound
below the backlog has run out. One that carries only other bytes is written
in a cycle without a pass, with nothing written in the cycle before and
nothing waiting. Either leaves staging empty, so the count starts afresh.

*Landing.* Beat ``n`` stays in its pair's write register until beat
``n + 2`` is written there, and the register still shows it in that cycle.
While at most two beats wait after each cycle, the oldest waiting beat has
at most one beat written after it, so it is in its write register in the
cycle in which it lands: it lands from there (a forward) in every cycle,
and no beat is read from a macro. With ``out_tready`` high the elastic
buffer therefore lands a beat in every cycle in which one waits, as the
recursion above assumes, by induction over the cycles from reset.

*Latency.* Let beat ``X`` issue its first pass ``w`` cycles after it reaches
stage 3, and let ``Q`` be the backlog when that pass reaches staging. If the
output beat that carries ``X``'s first byte is written there, it leaves
``12 + w + Q`` cycles after ``X`` was accepted. If it is written by a later
pass or as a flush beat, nothing is written in the cycles between and the
backlog falls by one in each, so it leaves at the later of 18 cycles (the
bound with the buffer empty) and ``12 + w + Q``. It remains to show
``w + Q <= 6``. When ``X`` does not wait, ``Q <= 2`` gives 14 cycles.
Otherwise ``X`` waits behind ``Y``, the beat accepted in the cycle before it,
which holds stage 3 for ``c`` cycles (5 at most) after waiting at most
``max(2, D) - 2`` itself, so that ``w`` is at most ``max(2, D) - 3 + c``.
After ``Y``'s cycles the backlog is the larger of ``Q_Y + W_Y - c``, with
``Q_Y`` the backlog before ``Y``'s first pass (at most 2) and ``W_Y`` the
beats that ``Y``'s passes write, and of ``W_i - (c - i + 1)`` over ``Y``'s
passes ``i``, with ``W_i`` the beats written from pass ``i`` on. Hence

``w + Q <= max(2, D) - 3 + max(Q_Y + W_Y, max(i - 1 + W_i))``.

With at most 63 bytes staged before them, ``b`` bytes of passes write at
most ``floor((63 + b) / 64) + 1`` beats. ``Y`` is not flagged at the port,
so its bound length is at most 192 (section 4.5): ``W_Y <= 4`` and
``Q_Y + W_Y <= 6``, and ``i - 1 + W_i`` is at most 6 for ``i`` up to 3.
A beat that is not flagged has at most one rank stop (``L <= 2``), so
before its fourth pass it has closed two segments of at least 16 slots and
placed at least one more unit: its fourth and fifth passes span at most 32
slots and 96 bytes (``3 + 2 + 1``), and its fifth pass at most 16 slots and
48 bytes (``4 + 1 + 1``). So ``w + Q <= max(2, D) - 3 + 6``, 6 for ``D`` of
3, and every first byte leaves within 18 cycles while ``out_tready`` stays
high. A beat flagged at the port has no beat right behind it, and the beat
after it finds it counted at 8 and waits for it as for any other.

After ``out_tready`` was low the backlog can exceed two beats and reads of
the macros can lose landing cycles (section 5); the limit does not apply
there, and ``in_tready`` stays low while more than one beat waits in the
elastic buffer, so that the input returns to one beat a cycle once the
backlog has drained.

Staging holds the bytes of the current output beat until it is full or the
record ends. When it holds the first byte of a beat that was accepted 16
cycles ago, staging is written as a flush beat, which is on the port two
cycles later, at the limit. Bytes that are not a beat's first wait for the
bytes after them, and are flushed once as old only while no pass comes and
the output side is empty.

A beat can take 8 passes (section 4.4). Were a beat accepted right behind
it, that beat could take 13 + 7 = 20 cycles, which is why such beats are
flagged at the port. The multipass run holds the 8-pass beat with seven
kinds of beat behind it.

4.7 Output pointer
------------------

The output pointer (0 to 63) is the number of bytes of the current output
beat in staging. Each pass adds its total, and each carry out of the pointer
writes a full beat. A record end writes what remains, which can be two beats
in one cycle, one to each macro pair. The pointer add is the one loop that
must close in a cycle.

5 Memories
==========

========================  =================  =====  ==============  ======================================
Macro                     Kit cell           Count  Size (um)       Use
========================  =================  =====  ==============  ======================================
fold table                fakeram_256x128    8      16.72 x 84.0    one per lane, 256 sets of 4 ways
elastic buffer            fakeram7_64x256    4      33.25 x 46.8    even pair and odd pair, 512 bits a beat
========================  =================  =====  ==============  ======================================

Both are single-port memories. Their Liberty views are typical only, so
timing that rests on them is an estimate. Each sits behind a wrapper
(``oncilla_fold_ram``, ``oncilla_buffer_ram``). Read data is used only in the
cycle after an access with ``ce_in`` high. The project's own models write
plainly and give unknown read data after a cycle with ``ce_in`` low.

The elastic buffer holds 128 beats. Beat ``n`` goes to pair ``n mod 2``.
When a read and a write meet on one pair in a cycle, the read goes first and
the write is made in the next cycle from the pair's write register. When
staging writes that pair again in the next cycle, the write goes first
instead and the read waits a cycle. A waiting beat that is still in its
pair's write register goes to the output side from there (a forward) when
no read is in flight, which keeps the order. In a cycle with a forward, the
beat after it is read from the other pair at once, under the same rules,
when it will not be in its write register in the next cycle; and a read
waits a cycle when its beat can be forwarded in the next cycle, once the
last read in flight has landed. Each beat's byte count and last flag,
and a 32-entry record FIFO (error flag and first-error offset), are kept in
registers. While ``out_tready`` stays high at most two beats wait, each in
its pair's write register, so every waiting beat lands by a forward and no
read and write meet (section 4.6); reads serve the backlog that an output
stall leaves.

Nothing after stage 3 waits for the elastic buffer, so the input reserves
room before it accepts a beat. ``in_tready`` is low unless the free entries
of the buffer cover the most output beats that every beat in flight can still
write, with one more entry for the bytes in staging, and unless the record
FIFO has a free entry for a new record. It is also low while more than one
beat waits in the buffer, so that a backlog left by an output stall drains
before more input is taken (section 4.6).

6 Verification
==============

The reference model is the Python package ``model``. It gives, for any
input records and modes, the output byte stream and sideband of each record,
and for each input beat the offset of its first output byte. The testbench
compares the block with the model's expected streams and measures the
latency of every beat (section 4.6) and the peak rate.

The peak rate is 64 bytes times the beats accepted, divided by the cycles
from the first to the last accepted beat (both counted), times the period of
the run. On peak-eligible text it must be at least 68.0 GB/s, so the run may
have no bubble, also where bytes beyond ``in_tkeep`` hold lead bytes. The
rate records are offered in every cycle in spans, each after a quiet input,
and each span must be accepted in at most its beats' estimate in cycles a
beat, with four cycles to spare in all: three long records of two-pass beats
(UTF-16LE ASCII, two folding two-byte letters in each lane, and encoded
surrogates each followed by five ASCII bytes); in UTF-16LE with folding off,
200 one-beat records of 32 lowercase letters and 100 of 16, one pass each;
and two records of 200 full beats of two passes, 62 letters and U+00E9 in
each beat, and U+00E9 split over every beat end. The latency streams are
records whose last pass writes two output beats in one cycle, repeated to
3,000 beats or more with ``out_tready`` high: in UTF-8 in their order and in
random order, and in UTF-16LE likewise, at the input rate that the throttle
admits. Short latency streams start from an idle block: records whose last
pass writes two output beats mixed with one-beat records and one-beat
UTF-16LE records of two passes, 24 to a stream in random order, and one
stream of ten such records in a fixed order.
Where the case files state a beat's estimate and hold, the testbench also
compares ``in_tready`` in every cycle with the rule of section 4.5. Text is peak-eligible when every beat is well formed, each
8-byte group holds at most one character unit (a unit carried in counts for
group 0), folding is on or off, output is UTF-8, and no group holds U+023A or
U+023E.

Once no beat has been accepted for 40 cycles, with ``out_tready`` high in
each and no reset, the testbench requires every output byte of the accepted
beats to have left, except the open bytes carried into the record's next
beat: the flushes of section 2.1 leave nothing in staging. The limit is
above a count by hand: the last beat's first pass reaches staging within 16
cycles of its acceptance (section 4.6) and its last pass at most 7 cycles
later, the beats written and waiting leave within a few cycles more, and a
flush beat is on the port two cycles after staging decides it. The
``pauses`` run ends with twelve records of 130 to 260 bytes whose beats are
offered after quiet inputs of 50 to 70 cycles; each holds a beat that writes
a full output beat and leaves bytes in staging that are not a beat's first,
in UTF-8 and UTF-16LE, with folding on and off.

7 Sizes and budgets
===================

7.1 Size
--------

The block was started from an estimate of about 52,000 standard cells. Its
synthesis gives 135,759 cells (135,747 standard cells and the twelve
macros) and 25,767 registers, and that is the design's own estimate of its
size. The table splits it by unit (synthesis of commit 09aaac8, the netlist
of the RTL freeze). Area is the cells' LEF area and includes the macros
under ``u_back`` and ``u_buffer``. Share is the unit's share of the cells.

============================  ========  =========  ==========  =======
Unit                          Cells     Registers  Area (um2)  Share
============================  ========  =========  ==========  =======
u_back, crossbar              44,333    4,066      6,373.7     32.7%
u_back, other (fold lanes,    44,571    9,670      17,826.4    32.8%
prefix sums, window,
staging, table)
u_front                       29,475    5,867      4,212.0     21.7%
u_buffer                      6,124     3,194      7,551.2     4.5%
u_stream_out                  5,862     2,283      1,149.7     4.3%
top level                     3,091     0          194.2       2.3%
u_regs                        1,669     517        265.5       1.2%
u_counters                    625       165        90.4        0.5%
u_clocking                    9         5          1.9         0.0%
total                         135,759   25,767     37,665.1    100%
============================  ========  =========  ==========  =======

The unit rows are the flow's unit report of that synthesis. The crossbar's
row was counted by instance name (``u_back.u_crossbar``) in the same
netlist, and the row below it is the rest of ``u_back``.

The netlist of layout 16 comes from the same RTL (commit d5fe5d0) with
clock gates of up to 64 registers (section 3.4) and synthesis for area. It
has 132,046 cells (132,034 standard cells and the twelve macros) and
36,891.2 um2. The 3,022 clock gates that it no longer has make up nearly
all of the 2,961 cells fewer than the netlist of layout 15.

The netlist of layout 17 (synthesis of commit 0e6ab6e, the same RTL) no
longer keeps registers that are constant or equal to another from reset
on. It has 131,927 cells and 25,201 registers, 566 fewer, and 36,653.4
um2. 437 of the registers that went are bits of the sums and peaks in the
window unit's tree of stages 5 to 7 (section 4.4) that hold a constant or
copy another bit; the others lie in the prefix sums, the decoder and the
validator. Which register went, and why, is in synthesis's register
record (``build/flow/reports/synth_registers.tsv``).

The netlist of layout 18 comes from the RTL of commit 48c438a, which holds
the extra-pass counter of section 8 and the repairs of sections 4.4, 4.5
and 5. Its synthesis (commit b5ce18e) gives 128,517 cells (128,505 standard
cells and the twelve macros), 25,239 registers and 36,034.1 um2.

The netlist of layout 19 comes from the RTL of commit 5424dea, which adds
the backlog rule of section 4.6 and the buffer's read order of section 5.
Its synthesis gives 132,253 cells (132,241 standard cells and the twelve
macros), 25,239 registers and 36,339.4 um2. By the flow's unit report the
elastic buffer grew by 112.5 um2. In the same synthesis ``u_back`` and
``u_stream_out``, whose RTL did not change, grew by 164.8 and 27.4 um2,
``u_front`` (one comparison more) by 50.6 um2, and the top level fell by
51.4 um2. Layout 20 lays out the same netlist.

The netlist of layout 21 comes from the RTL of commit 459ba6e, which adds
the stage 3 holds and the port's flag of section 4.5 and staging's flush
rule of section 2.1. Its synthesis gives 131,670 cells (131,658 standard
cells and the twelve macros), 25,309 registers and 36,288.8 um2. By the
flow's unit report ``u_front``, which holds the new logic and 57 of the 70
new registers, grew by 30.0 um2, and ``u_back``, with staging's other 13,
fell by 63.1 um2; ``u_buffer``, whose RTL did not change, fell by 59.7 um2
and the top level grew by 66.7 um2.

The netlist of layout 22 comes from the RTL of commit 66e9605, which
proves short UTF-16LE beats to take one pass and counts open bytes once in
the stage 3 hold (section 4.5), with the proof written as one term for
each encoding. Its synthesis gives 129,563 cells (129,551 standard cells
and the twelve macros), 25,315 registers and 36,170.6 um2. By the flow's
unit report ``u_front``, which holds the change and its 6 new registers,
fell by 21.4 um2; ``u_back`` and ``u_buffer``, whose RTL did not change,
fell by 49.4 and 39.2 um2.

The crossbar (section 4.4) is sized by the window ``W`` and the 67 output
offsets of a pass. The slot array, shifted by the window base in stage 8,
spans ``65 + W - 1`` = 96 positions of 27 bits (a valid bit, a
``log2 W`` = 5-bit candidate index and a 21-bit code point), which gives 96
x 27 = 2,592 registers. In stage 9 each position decodes its candidate
index into ``W`` matches (3,072 in all), and each of the 67 offsets selects
one of its ``W`` candidates for a valid bit and a code point, 67 x 32 x 22
= 47,168 selected bits into 67 x 22 = 1,474 registers. The 4,066 registers
of the table are exactly these two stages. The selection grows with ``W``
at 67 x 22 bits a slot, and the first synthesis gave 1,180 to 1,280 cells
for each slot of the window (runs of the back end alone at ``W`` = 24, 32
and 48).

The window stays at 32. Below 32 a UTF-16LE beat of ASCII needs three
passes, against the two of section 4.4, and even at 24 the block would
keep about 125,000 cells. The crossbar alone holds 85% of the starting
estimate. The registers, twice what the start allowed for, are mostly the
unit arrays carried from stage 4 to stage 9 and the 512-bit copies of the
input and output sides.

7.2 Budgets
-----------

The crossbar window ``W`` is set by the first synthesis (run records). The
outline, the stage budget and the narrow revision's growth cap are derived in
the integration notes (*Oncilla-UTX integration notes*, sections 2 and 3).

8 Engineering change 1
======================

The extra-pass counter is part of the RTL from release 1.3, and both
revisions are laid out with it. Release 1.2 applied it to release 1.1's
layouts by a functional engineering change (ECO), a scripted stage on their
routed databases with its own sign-off configuration, the specification's
limits, a table of what it kept frozen and its own targets.

8.1 Extra-pass counter
----------------------

``CNT_EXTRA_PASSES`` (0x094) counts every pass that stage 3 issues after the
first pass of its beat (section 4.3), so a beat of ``P`` passes adds
``P - 1``. It behaves as the other counters (*Oncilla-UTX interface*,
section 4.1). It belongs to the core domain, wraps at ``2^32``, is cleared by
a core reset and is read without stopping. A beat of one pass adds nothing,
so peak-eligible text leaves it unchanged, and UTF-16LE text of ASCII adds
one for every beat of more than 32 bytes (section 4.5, where the estimate is
exact). The version byte of ``ID`` becomes 0x02.

8.2 Event and tap
-----------------

Stage 3 issues an extra pass in a cycle in which it is active and its pass
state is not fresh. The decoder's pass register holds the same event one
cycle later, as ``pass_valid`` high with ``pass.beat_first_pass`` low, and
the counter takes it from there:

- ``extra_pass = pass_valid & ~pass.beat_first_pass``, one AND gate at the
  top level;
- ``event_q[5]`` registers it in ``u_counters``, as ``event_q[4:0]`` do for
  the other counters, and ``extra_passes`` adds it in the next cycle.

The tap loads two register outputs with one gate input each and adds
nothing to the one-cycle pass decision (section 4.7 and the take of
section 4.5). The count changes three cycles after the issue, one cycle
later than the other counters follow their events. Both tap registers are
cleared by the core reset, and the counter with them.

8.3 Clock, reset and scan
-------------------------

The 33 new registers (``u_counters.event_q[5]`` and
``u_counters.extra_passes[31:0]``) are on ``clk`` without a clock gate, as
the other counters are, and are scan flip-flops like every other register.
In release 1.2's changed layouts each took the nearest leaf of the ungated
``clk`` tree, with at most three new sinks a leaf, and the rest of the tree
was kept. Each went into a chain right after a nearby scan flip-flop, so
that the 16 chains stayed within one flip-flop of each other (1,577 and
1,578).

8.4 Read path
-------------

``cfg_rdata`` is loaded in the configuration domain from the request
address of the read. Address 0x094 selects ``cnt_extra_passes``, a
synchronous path from ``clk`` to ``cfg_clk`` like the other counters', with
one cycle of ``clk`` (941 ps) from the counter's edge to the next
``cfg_clk`` edge at the slow corner. The range of core-domain addresses
grows to 0x094, so a read of the new counter waits while the core domain is
in reset, as reads of the other counters do, and so does a write to it,
which changes nothing. Releases 1.0 and 1.1 read 0 at 0x094, as at an
unmapped address, and accept requests to it during a core reset. The
constant that address 0x000 reads changes in bits 0 and 1 for the version
byte 0x02.

8.5 Area
--------

The counter itself needs 33 scan flip-flops (12.0 um2 as SDFHx1), a 32-bit
incrementer of about 8.5 um2 (as each existing counter in the netlist of
section 7.1), one more 32-bit input of the read multiplexer with its address
decode (about 5 um2), and the hold and repair buffers that routing needs.
Release 1.2's layout change on release 1.1's layouts copied the cones of
every register whose next state changed, so it also rebuilt the read
multiplexer and the request handshake of the register file, and removed the
cells that these cones replaced. Its net growth was smaller than the cells
added (run record of the change, section 2). The narrow revision of release
1.1 ended at 47.87% routed utilization of its 84,644.5 um2 core (the
sign-off's figures: cells, taps and macros over the core), which left about
110 um2 under the 48% cap for the change and its buffers.
