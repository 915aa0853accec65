.. ==============================================================
.. fold_table.rst  Fold-table image for firmware
.. ==============================================================

=============================
Oncilla-UTX fold-table format
=============================

1 Table
=======

Each of the eight fold lanes holds its own copy of one table, 256 sets of
four ways. A way maps a block of four consecutive code points to their simple
case folds, as *The Unicode Standard*, section 5.18 (case mappings) and the
Unicode Character Database (CaseFolding, statuses C and S) define them.
Folding is simple, so every code point maps to one code point.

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
change, so a fold stays in its plane. Every simple fold in the Unicode
Character Database meets this, the largest distance being U+A7AE to U+026A.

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
``cp[20:2]``. The columns were chosen so that the simple folds of the
Unicode Character Database in the version that the table generator reads
(14.0.0) need at most four ways in every set. The table generator fails
when a set would need a fifth way.

4 Lookup
========

A lane reads the set of the code point and compares the four ways. A way
hits when VALID is set, TAG equals ``cp[20:10]`` and RULE has bit ``cp[1:0]``
set. The lowest hitting way gives the fold. The fold is not applied when
the result lies in ``D800..DFFF`` or its length in the record's output
encoding is above the unit's bound length (specification, section 4.4), and a miss leaves the code
point unchanged. ASCII letters are folded in logic and never looked up.

5 Image and loading
===================

The table generator (``model/foldgen.py``) builds the image from Python's own
Unicode database and writes it as one comment line (``//``) followed by 256 lines of 32
hexadecimal digits, set 0 first, way 3 in the leftmost digits. For each set, software writes the four
ways to ``TABLE_DATA0`` to ``TABLE_DATA3``, the set with ``ALL_LANES`` to
``TABLE_ADDR`` and 1 to ``TABLE_CMD``, and waits for ``TABLE_BUSY`` to fall
(interface document, section 4.4). Unused ways are written as zero, because
the SRAMs power up unknown. Once every set is written, software sets
``CTRL.FOLD_EN``.
