.. ==============================================================
.. fold_table.rst  Fold-table image for firmware
.. ==============================================================

=============================
Oncilla-UTX fold-table format
=============================

1 Table
=======

Each of the eight fold lanes holds its own copy of one table in a
``fakeram_256x128`` macro, 256 sets of four 32-bit ways. A way maps a block
of four consecutive code points to their simple case folds, as *The Unicode
Standard*, section 5.18 (case mappings) and the Unicode Character Database
(CaseFolding, statuses C and S) define them. Folding is simple, so every code
point maps to exactly one code point. ASCII letters are folded in logic and
never looked up. Every lane must hold the same image, and a write with
``ALL_LANES`` set writes all eight in one cycle.

The image that the generator builds from Unicode 14.0.0 holds the figures
below (computed with the model at commit 710e7ec).

=====================================  ======
Item                                   Count
=====================================  ======
code points with a simple fold         1,428
blocks of four that hold them          533
ways in use                            597
sets with 0, 1, 2, 3 and 4 ways used   5, 55, 79, 84, 33
=====================================  ======

2 Way
=====

A way is 32 bits. The table lists its fields.

=======  ======  ===========================================================
Bits     Field   Meaning
=======  ======  ===========================================================
31       VALID   the way holds an entry
30:20    TAG     code point bits 20:10
19:16    RULE    bit ``k`` set: the code point with bits 1:0 equal to ``k``
                 folds
15:0     DELTA   added to code point bits 15:0, modulo 2^16
=======  ======  ===========================================================

The folded code point is ``{cp[20:16], cp[15:0] + DELTA}``. Bits 20:16 never
change, so a fold stays in its plane. Every simple fold of Unicode 14.0.0
meets this, and the longest one, U+A7AB to U+025C, spans 42,319 code points.
The code points of one block that fold by different distances take one way
each, with the same tag and disjoint rules.

3 Set index
===========

The set of code point ``cp`` is ``cp[9:2] XOR H(cp[20:10])``, where ``H`` is
the exclusive OR of the columns below for every bit of ``cp[20:10]`` that is
set.

=======  ======
Bit      Column
=======  ======
cp[10]   0x3B
cp[11]   0xAF
cp[12]   0x04
cp[13]   0x48
cp[14]   0x79
cp[15]   0x4D
cp[16]   0x9D
cp[17]   0x45
cp[18]   0x08
cp[19]   0x49
cp[20]   0x2B
=======  ======

Because ``H`` depends only on the tag, a way's tag and set give back
``cp[20:2]``. The columns are fixed in the RTL. They were chosen so that the
simple folds of Unicode 14.0.0 need at most four ways in every set.

The table below works a few code points through the index and the lookup.
The figures were computed with the model (``set_index`` and
``FoldTable.lookup`` in ``model/utx.py``) on the generator's image at commit
710e7ec. Way words are in hexadecimal.

=======  ========  =====  =======  ===========  ===  ========  =======  ==============
Code     cp[9:2]   TAG    H(TAG)   Set          Way  Word      Fold     Note
=======  ========  =====  =======  ===========  ===  ========  =======  ==============
U+00C9   0x32      0x000  0x00     0x32 (50)    0    800F0020  U+00E9   É to é
U+0410   0x04      0x001  0x3B     0x3F (63)    0    801F0020  U+0430   Cyrillic А
U+0101   0x40      0x000  0x00     0x40 (64)    --   --        miss     RULE bit 1 clear
U+023A   0x8E      0x000  0x00     0x8E (142)   1    80042A2B  U+2C65   2 to 3 bytes
U+1E9E   0xA7      0x007  0x90     0x37 (55)    2    8074E241  U+00DF   ẞ to ß
U+212A   0x4A      0x008  0x48     0x02 (2)     2    8084DF41  U+006B   Kelvin to k
U+4E00   0x80      0x013  0xED     0x6D (109)   --   --        miss     no tag 0x013
U+10400  0x00      0x041  0xA6     0xA6 (166)   1    841F0028  U+10428  Deseret
=======  ========  =====  =======  ===========  ===  ========  =======  ==============

For U+212A the tag is 0x008, so ``H`` is column 0x48 alone and the set is
``0x4A XOR 0x48 = 0x02``. The line of set 2 reads
``8088dfba8084df418075000180150001``, and its way 2 is ``8084DF41``: VALID
set, TAG 0x008, RULE 0x4 (bit 2, and ``0x212A`` ends in binary 10) and DELTA
0xDF41. The sum ``0x212A + 0xDF41`` is 0x1006B, which gives U+006B modulo
2^16.

4 Lookup
========

A lane reads the set of the code point and compares the four ways. A way
hits when VALID is set, TAG equals ``cp[20:10]`` and RULE has bit ``cp[1:0]``
set. The lowest hitting way alone decides the result, and a later way is not
tried even when the lowest one's result is refused. The generator never
places two ways that hit for one code point. The table gives the result of
each case for a unit of a record with ``CTRL.FOLD_EN`` set.

========================================  ======================================
Case                                      Result
========================================  ======================================
ASCII ``41`` to ``5A``                    ``61`` to ``7A``, in logic
other ASCII                               unchanged, no lookup
ill-formed unit                           U+FFFD, no lookup
no way hits (miss)                        code point unchanged
hit, result valid                         folded code point
hit, result in ``D800..DFFF``             code point unchanged
hit, UTF-8 output, result longer than     code point unchanged
the unit's bound length
========================================  ======================================

The bound length of a character unit in UTF-8 is its own length, plus one for
U+023A and U+023E (specification (*Oncilla-UTX specification*), section 4.4).
A fold that lengthens any other code point is therefore never applied in
UTF-8 records. In UTF-16LE a fold keeps its length because it stays in its
plane, so only the surrogate rule can refuse it. With ``FOLD_EN`` clear no
lookup is made. A folded code point is not folded again.

5 Image file
============

The generator writes the image as one comment line (``//``) followed by 256
lines of 32 hexadecimal digits, set 0 first. A line is the 128-bit set, with
way ``w`` in bits ``32w + 31`` to ``32w``, so way 0 is in the rightmost eight
digits and way 3 in the leftmost. An unused way is zero. The file is read by
``$readmemh`` and by ``FoldTable.from_hex`` in the model.

6 Loading
=========

6.1 Load with traffic stopped
-----------------------------

The fold SRAMs power up unknown and ``CTRL.FOLD_EN`` is low after reset, so
the first load must write every set before folding is enabled. For a later
load with traffic stopped, clear ``FOLD_EN`` and wait for ``STATUS.BUSY`` to
read 0 first. The registers are those of the interface document (*Oncilla-UTX
interface*), section 4. The sequence is:

1. For each set ``s`` from 0 to 255:

   a. write ways 0 to 3 of line ``s`` to ``TABLE_DATA0`` to ``TABLE_DATA3``
      (0x020 to 0x02C), every way, zero or not;
   b. write ``0x0001_0000 | s`` to ``TABLE_ADDR`` (0x030), which sets
      ``ALL_LANES``;
   c. write ``0x1`` to ``TABLE_CMD`` (0x034) with ``cfg_wstrb[0]`` high;
   d. read ``STATUS`` (0x008) until ``TABLE_BUSY`` (bit 2) reads 0;
   e. read ``TABLE_RESULT`` (0x038). At ``0x1`` go on with the next set, and
      at any other value repeat the set from step a.

2. Write ``CTRL`` (0x004) with ``FOLD_EN`` set.

The results that step e can read are listed below.

======  ============================================================
Value   Meaning
======  ============================================================
0x1     DONE: the set is written in every lane
0x3     DONE and CANCELLED: a core reset came before the access, the
        SRAMs are unchanged
0x0     no result: a configuration reset cleared it, and the set may or
        may not be written
======  ============================================================

The command is issued in the cycle in which the ``TABLE_CMD`` write is
accepted, so ``TABLE_BUSY`` is already high in a ``STATUS`` read made after
the write response. A ``TABLE_CMD`` written while ``TABLE_BUSY`` is high is
ignored without any sign: ``TABLE_RESULT`` keeps the previous command's
``0x1``, so a loader that skips step d loses sets silently. ``TABLE_CMD``
values 0 and 3 are ignored too. Instead of polling, software can set
``IRQ_ENABLE`` bit 1 and wait for ``sts_irq``, then write 2 to
``IRQ_STATUS`` to clear ``TABLE_DONE``.

A core reset keeps the tables and the configuration registers.
``TABLE_CMD`` is not accepted while it lasts, and a command that it catches before the access
reads ``0x3``. A configuration reset clears the staging registers,
``TABLE_ADDR``, ``TABLE_RESULT`` and ``CTRL``, so the loader must restart
the set and set ``FOLD_EN`` again. A command already issued still completes
in the core domain, and ``TABLE_BUSY`` shows it.

Step d usually needs one or two reads. The testbench loads the 256 sets in
13,830 ``clk`` cycles and 2,305 AXI4-Lite transfers, about 13.0 us at 941 ps
(commit efdac54, every run that folds, ``TABLE`` line of the log). A write of
``TABLE_CMD`` = 2 with ``LANE`` set reads set ``SET`` of that lane into
``TABLE_RDATA0`` to ``TABLE_RDATA3``, which software may use to check a load.

6.2 Load while traffic runs
---------------------------

The interface allows table commands while records are folded. The hardware
guarantees the following, from the table arbiter and the interface document,
sections 4.4 and 4.5:

- a set is written in one ``clk`` cycle in which none of the target lanes
  looks up, and with ``ALL_LANES`` all eight lanes are written in that same
  cycle;
- a lookup made before that cycle reads the whole old set and a later one the
  whole new set, never a mix of old and new ways;
- a command that finds its lanes busy for 16 cycles makes the input throttle
  hold ``in_tready`` low until the command is granted, so it cannot wait for
  ever, and no accepted beat is delayed.

Because the set of a code point is fixed by the hash, a code point's entry
lies in the same set in every image. While image A is replaced by image B,
every lookup therefore gives the fold of A or of B for its code point, and
each code point changes over once, when its set is written.

The hardware does not guarantee the following:

- that a record, or a beat, is folded with one image. The lookups of a beat
  are spread over its passes, and a set can change between them;
- any order between the write of a set and record boundaries. Software cannot
  tell which record first saw the new set;
- that the lanes agree when sets are written one lane at a time. A code point
  then folds by the image of the lane that its byte position selects, so a
  live load must use ``ALL_LANES``;
- full input rate. Each ``ALL_LANES`` write that waits for its gap holds
  ``in_tready`` low for some cycles (six at peak-eligible text).

Where no record may see a mix of images, stop the input, wait for
``STATUS.BUSY`` to read 0, and load as in section 6.1. Clearing ``FOLD_EN``
is not enough by itself, because ``CTRL`` is sampled at the first beat of a
record and a record already started keeps folding.

7 Generator
===========

7.1 Inputs and command line
---------------------------

The generator (``model/foldgen.py``) reads the Unicode database of the Python
that runs it, through ``str.casefold()`` and ``str.lower()``. For each code
point from U+0080 to U+10FFFF outside the surrogates, a casefold of one code
point gives the C status fold, otherwise a lowercase of one code point gives
the S status fold, and otherwise the code point does not fold. The number of
sets and ways and the hash come from ``model/utx.py``. It is run from the
repository's root:

::

   python3 -m model.foldgen [PATH]

``PATH`` defaults to ``tests/cases/fold_table.hex``. On success it prints
``foldgen: PATH  597 ways in use, 33 sets full`` and exits with 0. On an
error it prints the reason, writes nothing and exits with 1. ``make cases``
writes the image and every case file of the testbench, whose expected
outputs come from the same generator, so both must be made by the same
Python.

7.2 Checks
----------

The table lists what the generator checks.

==============================================  ===========================
Condition                                       Action
==============================================  ===========================
a fold leaves the plane of its code point       error, no image
a set needs a fifth way                         error, no image
the Unicode version is not 14.0.0               warning, image written
==============================================  ===========================

For another Unicode version, run the generator with a Python whose
``unicodedata.unidata_version`` is that version. Python 3.13 (Unicode 15.1.0)
gives an image equal to the 14.0.0 one, with the warning.

7.3 Limits of the format
------------------------

The table lists what an image cannot hold and what happens to it.

==============================================  ===================================
Content                                         Outcome
==============================================  ===================================
more than four ways in one set                  generator fails; the hash is in
                                                the RTL, so only an RTL change
                                                or dropping folds helps
a fold to another plane                         generator fails
a fold to several code points (status F)        not representable; simple folding
                                                only
Turkic folds (status T)                         not representable
a fold that lengthens a code point's UTF-8      written to the image, but refused
form, other than U+023A and U+023E              in UTF-8 records (section 4); the
                                                generator does not check this
a fold of an ASCII code point                   never looked up; A to Z are fixed
                                                in logic
a fold whose result lies in ``D800..DFFF``      refused by the lookup
==============================================  ===================================

8 Verification
==============

Every testbench run that folds loads the generator's image through the
sequence of section 6.1, step for step, and fails at a ``TABLE_RESULT`` other
than ``0x1``. The ``tables`` run checks the load. Its records hold every
code point of every block in the image, 2,132 code points, once in UTF-8 and
once in UTF-16LE with folding on. The testbench compares the output byte for
byte with the model, which builds its table from the generator and not from
the file. The run also rewrites 16 sets in use during traffic, reads 14 set
and lane pairs back, and checks ``TABLE_CMD`` while ``TABLE_BUSY``, staging
rewritten while a command waits, and the ``TABLE_DONE`` interrupt. The model's
unit test ``test_image_file`` compares the committed image with the
generator's output.

The ``tables`` run then loads an image of its own with the input stopped.
It differs from the generator's image in sets 142 and 143, which fold U+023A
to U+0061 and U+023E to U+0074, one byte against a bound length of three.
The two sets are written to all lanes and read back from lanes 0 and 7, and
the run's last 28 records (74 beats) hold these letters several to a lane,
carried across beats and next to other folded letters, in both encodings
and with folding on and off. The model folds these records with the same
image, which the case generator writes beside the run's other case files.

With one bit of the image flipped (set 2, way 2, DELTA bit 0, so that U+212A
folds to ``j``), the ``tables`` run fails in the simulator and in Verilator,
while its records before commit 710e7ec passed with the same image
(*Run record: fold image load*). The retry of step e is not
exercised, because no run resets the block during the load. No run makes a
command wait 16 cycles during traffic, so the gap of section 6.2 was seen
only in a diagnostic run.
