# ==============================================================
# test_model.py  Unit tests of the reference model
# ==============================================================

import filecmp
import os
import random
import tempfile
import unittest

from model import cases, foldgen, utx, worst
from model.utx import ASCII, BAD, CHAR, Beat, Unit, record_beats

ROOT      = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CASE_DIR  = os.path.join(ROOT, "tests", "cases")
RUN_NAMES = [name for name, _, _ in cases.RUNS]

POOL = [0x41, 0x5A, 0x61, 0x80, 0x8F, 0x90, 0x9F, 0xA0, 0xBF, 0xC0, 0xC1,
        0xC2, 0xC3, 0xDF, 0xE0, 0xE1, 0xED, 0xEE, 0xEF, 0xF0, 0xF1, 0xF4,
        0xF5, 0xFF]


def random_bytes(rng, size):
    return bytes(rng.choice(POOL) if rng.random() < 0.8 else rng.randrange(256)
                 for _ in range(size))


def random_text(rng, size):
    ranges = [(0x20, 0x7F), (0x80, 0x800), (0x800, 0xD800), (0xE000, 0x10000),
              (0x10000, 0x110000), (0x10400, 0x10450), (0x0391, 0x03CA)]
    chars = []
    for _ in range(size):
        low, high = rng.choice(ranges)
        chars.append(chr(rng.randrange(low, high)))
    return "".join(chars)


def random_sizes(rng, size):
    sizes = []
    while size:
        step = min(size, rng.choice([1, 2, 3, 5, 31, 63, 64, 64]))
        sizes.append(step)
        size -= step
    return sizes or [0]


def fold_string(value):
    return "".join(chr(foldgen.simple_fold(ord(char))) if ord(char) >= 0x80
                   else char.lower() if "A" <= char <= "Z" else char
                   for char in value)


def beat_units(result, index):
    return [(unit.kind, unit.slot, unit.length) for unit in result.beats[index].units]


# --------------------------------------------------------------
# Unit split
# --------------------------------------------------------------

class SplitTest(unittest.TestCase):

    def test_random_against_decode(self):
        rng = random.Random(101)
        for _ in range(5000):
            data = random_bytes(rng, rng.randrange(0, 80))
            record = utx.process(data)
            expected = data.decode("utf-8", "replace")
            self.assertEqual(record.output, expected.encode("utf-8"), data.hex())
            self.assertEqual(len(utx.split_units(data)), len(expected), data.hex())

    def test_valid_text_against_decode(self):
        rng = random.Random(102)
        for _ in range(500):
            data = random_text(rng, rng.randrange(1, 60)).encode("utf-8")
            record = utx.process(data)
            self.assertEqual(record.output, data)
            self.assertFalse(record.error)

    def test_illformed_classes(self):
        table = [
            (b"\x80",             [(BAD, 1)]),
            (b"\xbf\x80",         [(BAD, 1), (BAD, 1)]),
            (b"\xc0\x80",         [(BAD, 1), (BAD, 1)]),
            (b"\xc1\xbf",         [(BAD, 1), (BAD, 1)]),
            (b"\xf5\xff",         [(BAD, 1), (BAD, 1)]),
            (b"\xe0\x80\x80",     [(BAD, 1)] * 3),
            (b"\xf0\x80\x80\x80", [(BAD, 1)] * 4),
            (b"\xed\xa0\x80",     [(BAD, 1)] * 3),
            (b"\xf4\x90\x80\x80", [(BAD, 1)] * 4),
            (b"\xe2\x82A",        [(BAD, 2), (ASCII, 1)]),
            (b"\xf0\x9f\x98A",    [(BAD, 3), (ASCII, 1)]),
            (b"\xf0\x9f\x98",     [(BAD, 3)]),
            (b"\xe1\x80\xe1\x80", [(BAD, 2), (BAD, 2)]),
            (b"\xf4\x8f\xbf\xbf", [(CHAR, 4)]),
            (b"\xed\x9f\xbf",     [(CHAR, 3)]),
        ]
        for data, expected in table:
            units = [(unit.kind, unit.length) for unit in utx.split_units(data)]
            self.assertEqual(units, expected, data.hex())

    def test_error_offset(self):
        record = utx.process(b"abc\xc3(\xff")
        self.assertTrue(record.error)
        self.assertEqual(record.offset, 3)
        self.assertEqual(record.tuser, (1 << 32) | 3)
        record = utx.process("abcé".encode("utf-8"))
        self.assertFalse(record.error)
        self.assertEqual(record.tuser, 0)


# --------------------------------------------------------------
# Fold
# --------------------------------------------------------------

class FoldTest(unittest.TestCase):

    def test_every_code_point(self):
        table = utx.default_table()
        for code in range(0x110000):
            if 0xD800 <= code <= 0xDFFF:
                continue
            kind = ASCII if code < 0x80 else CHAR
            unit = Unit(kind, 0, utx.utf8_length(code), code)
            if code < 0x80:
                expected = code + 0x20 if 0x41 <= code <= 0x5A else code
            else:
                expected = foldgen.simple_fold(code)
            for utf16 in (False, True):
                folded = utx.fold_unit(unit, True, utf16, table)
                if folded != expected:
                    self.fail(f"U+{code:04X} folds to U+{folded:04X}, not U+{expected:04X}")

    def test_image_file(self):
        loaded = utx.FoldTable.from_hex(os.path.join(CASE_DIR, "fold_table.hex"))
        self.assertEqual(loaded.image, foldgen.build_image())

    def test_fifth_way_fails(self):
        # Five blocks that share set 0 cannot be placed.
        codes = []
        for tag in range(1, 6):
            block = tag << 8
            index = utx.set_index(block << 2)
            codes.append((block ^ index) << 2)
        entries = {code: code + 1 for code in codes}
        self.assertEqual({utx.set_index(code) for code in codes}, {0})
        with self.assertRaises(foldgen.FoldTableError):
            foldgen.build_image(entries)

    def test_generator_exit_code(self):
        original = foldgen.fold_entries
        foldgen.fold_entries = lambda: {0xFFFF: 0x10000}
        try:
            with tempfile.TemporaryDirectory() as directory:
                path = os.path.join(directory, "fold_table.hex")
                self.assertEqual(foldgen.main([path]), 1)
                self.assertFalse(os.path.exists(path))
        finally:
            foldgen.fold_entries = original

    def test_plane_change_fails(self):
        with self.assertRaises(foldgen.FoldTableError):
            foldgen.build_image({0xFFFF: 0x10000})

    def test_text_folds(self):
        source = "KELVIN \u212a ẞ Ⱥ Ⱦ ΣΑΣ Жук 𐐀 ǅ"
        for utf16 in (False, True):
            record = utx.process(source.encode("utf-8"), fold=True, utf16=utf16)
            encoding = "utf-16-le" if utf16 else "utf-8"
            self.assertEqual(record.output.decode(encoding), fold_string(source))
        self.assertEqual(fold_string("\u212a"), "k")

    def test_fold_off(self):
        source = "ABC \u212a ẞ Ⱥ ΣΑΣ"
        record = utx.process(source.encode("utf-8"), fold=False)
        self.assertEqual(record.output.decode("utf-8"), source)

    def test_lookup_rules(self):
        image = [0] * utx.SETS

        def place(code, delta, rule, way):
            word = foldgen.way_word(code >> 2, delta, rule)
            image[utx.set_index(code)] |= word << (32 * way)

        place(0x00C0, 0x0020, 0b0001, 0)
        place(0x00C0, 0x0040, 0b0011, 1)
        place(0x0100, (0xD800 - 0x0100) & 0xFFFF, 0b0001, 0)
        place(0x0104, 0x0800, 0b0001, 0)
        table = utx.FoldTable(image)

        def fold(code, utf16=False):
            unit = Unit(CHAR, 0, utx.utf8_length(code), code)
            return utx.fold_unit(unit, True, utf16, table)

        self.assertEqual(fold(0x00C0), 0x00E0)
        self.assertEqual(fold(0x00C1), 0x0101)
        self.assertEqual(fold(0x00C2), 0x00C2)
        self.assertEqual(fold(0x0100), 0x0100)
        self.assertEqual(fold(0x0104), 0x0104)
        self.assertEqual(fold(0x0104, utf16=True), 0x0904)


# --------------------------------------------------------------
# Encoding
# --------------------------------------------------------------

class EncodingTest(unittest.TestCase):

    def test_utf16(self):
        rng = random.Random(103)
        for _ in range(500):
            source = random_text(rng, rng.randrange(1, 50))
            data = source.encode("utf-8")
            record = utx.process(data, fold=False, utf16=True)
            self.assertEqual(record.output, source.encode("utf-16-le"))
            record = utx.process(data, fold=True, utf16=True)
            self.assertEqual(record.output, fold_string(source).encode("utf-16-le"))

    def test_utf16_illformed(self):
        rng = random.Random(104)
        for _ in range(1000):
            data = random_bytes(rng, rng.randrange(1, 40))
            record = utx.process(data, utf16=True)
            expected = data.decode("utf-8", "replace").encode("utf-16-le")
            self.assertEqual(record.output, expected, data.hex())
        self.assertEqual(utx.process(b"\xff", utf16=True).output, b"\xfd\xff")
        self.assertEqual(utx.process(b"\xff").output, b"\xef\xbf\xbd")


# --------------------------------------------------------------
# Beats, carried units and first bytes
# --------------------------------------------------------------

class BeatTest(unittest.TestCase):

    def test_carried_letter(self):
        data = b"a" * 63 + "é".encode("utf-8") + b"b" * 62
        result = utx.run(record_beats(data, fold=True))
        self.assertEqual([beat.first for beat in result.beats], [0, 63])
        self.assertEqual(len(result.beats[0].units), 63)
        self.assertEqual(beat_units(result, 1)[0], (CHAR, 0, 2))
        self.assertEqual(beat_units(result, 1)[1], (ASCII, 2, 1))
        self.assertEqual(result.records[0].output, data)

    def test_open_unit_cut_in_next_beat(self):
        data = b"a" * 63 + b"\xe2" + b"\xff" + b"c"
        result = utx.run(record_beats(data))
        self.assertEqual(beat_units(result, 1)[:2], [(BAD, 0, 1), (BAD, 1, 1)])
        self.assertEqual(result.records[0].offset, 63)
        self.assertEqual(result.beats[1].first, 63)

    def test_bad_byte_at_beat_end_stays(self):
        data = b"a" * 62 + b"\xe0\x80" + b"c"
        result = utx.run(record_beats(data))
        self.assertEqual(beat_units(result, 0)[-2:], [(BAD, 63, 1), (BAD, 64, 1)])
        self.assertEqual(beat_units(result, 1), [(ASCII, 1, 1)])

    def test_cut_by_empty_last_beat(self):
        data = b"a" * 62 + b"\xf0\x9f"
        result = utx.run(record_beats(data, sizes=[64, 0]))
        self.assertEqual(beat_units(result, 1), [(BAD, 0, 2)])
        self.assertEqual([beat.first for beat in result.beats], [0, 62])
        self.assertEqual(result.records[0].output, b"a" * 62 + b"\xef\xbf\xbd")

    def test_unit_through_short_beats(self):
        data = b"x" + "😀".encode("utf-8") + b"y"
        result = utx.run(record_beats(data, sizes=[2, 1, 0, 3]))
        self.assertEqual([beat.first for beat in result.beats], [0, None, None, 1])
        self.assertEqual(beat_units(result, 3), [(CHAR, 0, 4), (ASCII, 3, 1)])

    def test_empty_record(self):
        result = utx.run(record_beats(b""))
        self.assertEqual(result.records[0].output, b"")
        self.assertIsNone(result.beats[0].first)
        self.assertEqual(cases.expect_words(result.records[0]), [1 << 519])

    def test_split_does_not_matter(self):
        rng = random.Random(105)
        for _ in range(300):
            if rng.random() < 0.5:
                data = random_bytes(rng, rng.randrange(0, 300))
            else:
                data = random_text(rng, rng.randrange(0, 100)).encode("utf-8")
            fold = rng.random() < 0.5
            utf16 = rng.random() < 0.5
            whole = utx.process(data, fold, utf16)
            result = utx.run(record_beats(data, fold, utf16, random_sizes(rng, len(data))))
            record = result.records[0]
            self.assertEqual((record.output, record.tuser), (whole.output, whole.tuser))

            offset = 0
            for beat in result.beats:
                produced = sum(len(unit.output) for unit in beat.units)
                self.assertEqual(beat.first, offset if produced else None)
                offset += produced
                self.assertEqual([unit.slot for unit in beat.units],
                                 sorted(unit.slot for unit in beat.units))

    def test_mode_from_first_beat(self):
        beats = [Beat(b"ABC", False, True, False), Beat(b"DEF", True, False, True),
                 Beat(b"GHI", True, False, True)]
        result = utx.run(beats)
        self.assertEqual(result.records[0].output, b"abcdef")
        self.assertEqual(result.records[1].output, "GHI".encode("utf-16-le"))
        self.assertEqual([beat.record for beat in result.beats], [0, 0, 1])


# --------------------------------------------------------------
# Passes
# --------------------------------------------------------------

class PassTest(unittest.TestCase):

    def passes(self, data, fold=False, utf16=False, window=utx.WINDOW, sizes=None):
        result = utx.run(record_beats(data, fold, utf16, sizes), window=window)
        return result.beats

    def check_window(self, beat, what=""):
        # The real shift of every unit must stay inside the window of its
        # segment, whatever the folds turn out to be.
        placed = [unit for segment in beat.segments for unit in segment]
        self.assertEqual(placed, beat.units)
        for segment in beat.segments:
            self.assertLessEqual(sum(unit.bound for unit in segment), utx.PASS_BYTES)
            bound = real = drift = 0
            shifts = []
            for unit in segment:
                slot = unit.slot - segment[0].slot
                shift = slot - real
                self.assertLessEqual(slot - bound, shift, what)
                self.assertLessEqual(shift, slot - bound + drift, what)
                shifts.append(shift)
                bound += unit.bound
                real += len(unit.output)
                drift += unit.shrink
            self.assertLessEqual(max(shifts) - min(shifts), utx.WINDOW - 1, what)

    def test_utf16_ascii(self):
        beat = self.passes(b"a" * 64, utf16=True)[0]
        self.assertEqual(beat.passes, 2)
        self.assertEqual([len(segment) for segment in beat.segments], [32, 32])

    def test_two_byte_letters(self):
        data = "Ж".encode("utf-8") * 32
        beat = self.passes(data, fold=True)[0]
        self.assertEqual((beat.lookups, len(beat.segments), beat.passes), (4, 4, 4))
        self.assertEqual([len(segment) for segment in beat.segments], [1, 1, 1, 29])
        beat = self.passes(data, fold=False)[0]
        self.assertEqual(beat.passes, 1)
        beat = self.passes(data, fold=True, utf16=True)[0]
        self.assertEqual(beat.passes, 4)

    def test_uneven_lanes(self):
        data = "ÉÉabcdÉ".encode("utf-8") + b"x" * 55
        beat = self.passes(data, fold=True)[0]
        self.assertEqual((beat.lookups, beat.passes), (2, 2))

    def test_illformed_beat(self):
        beat = self.passes(b"\xff" * 64)[0]
        self.assertEqual([len(segment) for segment in beat.segments], [16, 16, 16, 16])
        self.assertEqual(beat.passes, 4)

        data = b"\xff" + b"a" * 60 + b"\xf0\x90\x80" + b"\xff" * 64
        beat = self.passes(data)[1]
        self.assertEqual(beat.units[0].slot, 0)
        self.assertEqual([len(segment) for segment in beat.segments], [16, 16, 16, 16, 1])
        self.assertEqual(beat.passes, 5)

    def test_window_parameter(self):
        self.assertEqual(self.passes(b"\xff" * 64, window=16)[0].passes, 8)
        self.assertEqual(self.passes(b"\xff" * 64, window=64)[0].passes, 3)
        self.assertEqual(self.passes(b"a" * 64, utf16=True, window=64)[0].passes, 2)
        self.assertEqual(self.passes(b"a" * 64, utf16=True, window=8)[0].passes, 8)

    def test_drift(self):
        # Four-byte letters with folding on drift three bytes each.
        data = "😀".encode("utf-8") * 16
        beat = self.passes(data, fold=True)[0]
        self.assertEqual((beat.lookups, len(beat.segments)), (2, 3))
        self.assertEqual(beat.passes, 3)
        beat = self.passes(data, fold=False)[0]
        self.assertEqual(beat.passes, 1)

    def test_long_folds_bound(self):
        # Each letter swings 3, one for its bound and two for its shrink to
        # one byte, so the last segments hold 11, 11 and 7 units.
        data = "Ⱥ".encode("utf-8") * 32
        beat = self.passes(data, fold=True)[0]
        self.assertEqual([(unit.bound, unit.shrink) for unit in beat.units[:2]], [(3, 2), (3, 2)])
        self.assertEqual([len(segment) for segment in beat.segments], [1, 1, 1, 11, 11, 7])

    def test_carried_swing(self):
        # A four-byte letter carried with three bytes swings 2 by its slot
        # and 3 by its shrink allowance.
        data = b"a" * 61 + "😀".encode("utf-8") + b"b" * 63
        beat = self.passes(data, fold=True)[1]
        self.assertEqual((beat.units[0].slot, beat.units[0].length, beat.units[1].slot), (0, 4, 2))
        self.assertEqual(utx.unit_swing(beat.units[0], 2, True, False), 5)
        self.assertEqual(utx.unit_swing(beat.units[0], 2, False, False), 2)
        self.assertEqual(beat.passes, 1)

    def test_swing_rule_exact(self):
        # The swing rule gives the segments of the real spread for
        # peak-eligible text, UTF-16LE text of ASCII and two-byte letters.
        rng = random.Random(112)
        for _ in range(200):
            chars = []
            for lane in range(8):
                group = [chr(rng.randrange(0x61, 0x7B)) for _ in range(8)]
                if rng.random() < 0.7:
                    code = rng.choice([rng.randrange(0x80, 0x800), rng.randrange(0x800, 0xD800),
                                       rng.randrange(0x10000, 0x110000)])
                    letter = chr(code)
                    if code not in utx.LONG_FOLDS:
                        group = [letter] + group[:8 - len(letter.encode("utf-8"))]
                chars.extend(group)
            data = "".join(chars).encode("utf-8")[:64]
            for beat in self.passes(data, fold=rng.random() < 0.5):
                if utx.peak_eligible(beat):
                    self.assertEqual(beat.passes, 1)
        for size in (1, 31, 32, 33, 63, 64):
            beat = self.passes(b"q" * size, utf16=True)[0]
            self.assertEqual([len(segment) for segment in beat.segments], [32] * (size // 32) + [size % 32] * (size % 32 > 0))
        beat = self.passes("ж".encode("utf-8") * 32, fold=True)[0]
        self.assertEqual([len(segment) for segment in beat.segments], [1, 1, 1, 29])

    def test_swing_bounds_spread(self):
        # Within every segment the swings of its units before the last one
        # add up to no less than max(d + r) - min(d).
        rng = random.Random(113)
        for _ in range(300):
            data = random_bytes(rng, 64) if rng.random() < 0.5 else random_text(rng, 40).encode("utf-8")[:64]
            fold = rng.random() < 0.5
            utf16 = rng.random() < 0.5
            for beat in self.passes(data, fold, utf16):
                for segment in beat.segments:
                    swing = sum(utx.unit_swing(unit, after.slot - unit.slot, fold, utf16)
                                for unit, after in zip(segment, segment[1:]))
                    bound = drift = 0
                    low = high = 0
                    for unit in segment:
                        shift = unit.slot - segment[0].slot - bound
                        low = min(low, shift)
                        high = max(high, shift + drift)
                        bound += unit.bound
                        drift += unit.shrink
                    self.assertLessEqual(high - low, swing)
                    self.assertLessEqual(swing, utx.WINDOW - 1)

    def test_segments_limits(self):
        rng = random.Random(106)
        for _ in range(400):
            if rng.random() < 0.5:
                data = random_bytes(rng, 64)
            else:
                data = random_text(rng, 40).encode("utf-8")[:64]
            fold = rng.random() < 0.5
            utf16 = rng.random() < 0.5
            for beat in self.passes(data, fold, utf16):
                self.check_window(beat, data.hex())

    def test_short_folds_window(self):
        # A loaded image may fold U+023A and U+023E to one byte, two below
        # their bound length of 3.
        image = [0] * utx.SETS
        image[0x8F] = 0x8004FE23
        result = utx.run(record_beats(bytes.fromhex("c8bec8be78"), fold=True), utx.FoldTable(image))
        self.assertEqual(result.records[0].output, b"aax")
        self.check_window(result.beats[0])

        beats = []
        for data, fold, utf16, sizes in cases.short_fold_records(random.Random(114)):
            beats += record_beats(data, fold, utf16, sizes)
        beats[0].table = utx.FoldTable(cases.short_fold_image())
        result = utx.run(beats)
        self.assertEqual(result.records[1].output, b"a" * 32 + b"t" * 32)
        for index, beat in enumerate(result.beats):
            self.check_window(beat, f"beat {index}")

    def test_worst_beats(self):
        # The constructed beats reach the bound of every mode and a short
        # search over the planner finds none above it.
        for fold, utf16 in worst.MODES:
            most = worst.bound(fold, utf16, 5)
            tail, data = worst.worst_beat(fold, utf16)
            self.assertEqual(worst.beat_passes(tail, data, fold, utf16), most)
            found, _, _ = worst.search(fold, utf16, rounds=4, steps=150,
                                       starts=worst.constructed_starts(fold))
            self.assertLessEqual(found, most)
        self.assertEqual([worst.bound(True, False, lookups) for lookups in range(6)],
                         [5, 5, 5, 6, 7, 8])
        tail, data = worst.worst_beat(True, False, carried=False)
        self.assertEqual(worst.beat_passes(tail, data, True, False), 7)

    def test_well_formed_worst(self):
        # Well-formed beats take 7 passes at most, U+023A and U+023E being
        # the only units that swing more than their span.
        tail, data = worst.well_formed_beat()
        beat = worst.beat_result(tail, data, True, False)
        self.assertEqual([len(segment) for segment in beat.segments], [1, 1, 1, 1, 11, 11, 7])
        for fold, utf16, most in ((True, False, 7), (True, True, 6), (False, False, 1), (False, True, 3)):
            found, tail, data = worst.search(fold, utf16, rounds=4, steps=150,
                                             starts=worst.well_formed_starts(),
                                             pieces_from=worst.WELL_FORMED_PIECES,
                                             carries_from=worst.WELL_FORMED_CARRIES)
            self.assertLessEqual(found, most)
            beat = worst.beat_result(tail, data, fold, utf16)
            self.assertFalse(any(unit.kind == BAD for unit in beat.units))

    def test_port_flag(self):
        # A beat that the port does not flag takes at most 5 passes, and a
        # weaker flag lets a 6-pass beat through.
        for utf16, most in ((False, 5), (True, 3)):
            found, _, _ = worst.search(True, utf16, rounds=4, steps=150,
                                       allowed=lambda data: not worst.port_flag(data, True),
                                       starts=worst.constructed_starts(True))
            self.assertLessEqual(found, most)
        for units, carried in ((worst.FLAG_UNITS + 1, True), (worst.FLAG_UNITS, False)):
            found, _, _ = worst.search(True, False, rounds=0, steps=20,
                                       allowed=lambda data: not worst.port_flag(data, True, units, carried),
                                       starts=worst.constructed_starts(True))
            self.assertGreater(found, 5)
        tail, data = worst.worst_beat(True, False)
        self.assertTrue(worst.port_flag(data, True))
        self.assertFalse(worst.port_flag(data, False))

    def test_report(self):
        beats = record_beats(b"a" * 64, utf16=True) + record_beats(b"abc")
        result = utx.run(beats)
        report = utx.pass_report(result)
        self.assertEqual(report["histogram"], {1: 1, 2: 1})
        self.assertEqual(report["passes"], 3)
        self.assertEqual(report["extra"], 1)
        self.assertEqual(result.extra_passes, 1)
        self.assertEqual(utx.pass_report(result, window=8)["worst"], 8)


# --------------------------------------------------------------
# Case files
# --------------------------------------------------------------

def read_words(path):
    with open(path) as handle:
        lines = handle.read().splitlines()
    return lines[0], [int(line, 16) for line in lines[1:]]


class CaseFileTest(unittest.TestCase):

    def test_files_up_to_date(self):
        with tempfile.TemporaryDirectory() as directory:
            cases.generate(directory, quiet=True)
            names = sorted(os.listdir(directory))
            self.assertEqual([name for name in names if name.endswith(".image.hex")],
                             ["tables.image.hex"])
            self.assertEqual(len(names), 3 * len(RUN_NAMES) + 2)
            match, mismatch, errors = filecmp.cmpfiles(directory, CASE_DIR, names, shallow=False)
            self.assertEqual((mismatch, errors), ([], []))

    def test_files_read_back(self):
        for name in RUN_NAMES:
            header, words = read_words(os.path.join(CASE_DIR, f"{name}.beats.hex"))
            self.assertTrue(header.startswith("// generated by model/cases.py"))
            self.assertEqual(words[-1], 1 << 599)
            path = os.path.join(CASE_DIR, f"{name}.image.hex")
            table = utx.FoldTable.from_hex(path) if os.path.exists(path) else None
            self.assertEqual(table is not None, any(word >> 588 & 1 for word in words[:-1]))
            beats = []
            for word in words[:-1]:
                keep = (word >> 512) & ((1 << 64) - 1)
                size = keep.bit_length()
                self.assertEqual(keep, (1 << size) - 1)
                self.assertEqual(word >> 599, 0)
                if word >> 598 & 1:
                    self.assertEqual(word >> 597 & 1, 1)
                data = (word & ((1 << 512) - 1)).to_bytes(64, "little")[:size]
                beats.append(Beat(data, bool(word >> 576 & 1), bool(word >> 577 & 1),
                                  bool(word >> 578 & 1), (word >> 579) & 0xFF,
                                  table if word >> 588 & 1 else None,
                                  stall=(word >> 589) & 0xFF))
            result = utx.run(beats)

            _, words = read_words(os.path.join(CASE_DIR, f"{name}.expect.hex"))
            self.assertEqual(words[-1], 1 << 559)
            records = []
            stream = b""
            for word in words[:-1]:
                count = (word >> 512) & 0x7F
                self.assertLessEqual(count, 64)
                stream += (word & ((1 << 512) - 1)).to_bytes(64, "little")[:count]
                if word >> 519 & 1:
                    records.append((stream, (word >> 520) & ((1 << 33) - 1)))
                    stream = b""
                else:
                    self.assertEqual(count, 64)
                    self.assertEqual(word >> 520, 0)
            self.assertEqual(records, [(record.output, record.tuser)
                                       for record in result.records])

            _, words = read_words(os.path.join(CASE_DIR, f"{name}.first.hex"))
            self.assertEqual(words[-1], (1 << 64) - 1)
            expected = [(beat.passes << 56) | (beat.record << 32)
                        | (0xFFFFFFFF if beat.first is None else beat.first)
                        for beat in result.beats]
            self.assertEqual([word & ((1 << 60) - 1) & ~(0xF << 52) for word in words[:-1]], expected)
            for word, beat in zip(words[:-1], result.beats):
                estimate = (word >> 60) & 0x7
                hold = (word >> 52) & 0xF
                self.assertTrue(estimate == 0 or estimate >= beat.passes)
                self.assertTrue(hold <= 4 and (estimate != 0 or hold == 0))

    def test_extra_passes(self):
        # Peak-eligible text adds no extra pass, and UTF-16LE ASCII one for
        # every 32 kept bytes after the first.
        beats = cases.run_workload(random.Random(1))
        self.assertEqual(utx.run(beats).extra_passes, 0)
        beats = cases.run_utf16_ascii(random.Random(2))
        result = utx.run(beats)
        cases.check_utf16_ascii(beats, result)
        halves = sum(max(1, -(-len(beat.data) // 32)) - 1 for beat in beats)
        self.assertEqual(result.extra_passes, halves)
        self.assertGreater(halves, 0)

    def test_backlog_records(self):
        # Stall records: lowercase ASCII with folding off, then folded
        # records whose last beat starts with a carried letter.
        beats = cases.run_backpressure(random.Random(5))
        result = utx.run(beats)
        cases.check_backlog(beats, result)
        starts = [index for index, beat in enumerate(beats) if beat.stall]
        ascii_record = b"".join(beat.data for beat in beats[starts[0]:starts[0] + cases.BACKLOG_BEATS])
        self.assertTrue(ascii_record.isalpha() and ascii_record.islower())
        self.assertFalse(beats[starts[0]].fold)
        for start in starts[1:]:
            record = beats[start:start + cases.BACKLOG_BEATS]
            self.assertTrue(record[0].fold and record[-1].last)
            self.assertGreaterEqual(record[-1].data[0], 0x80)
            self.assertTrue(all(beat.stall == 0 for beat in record[1:]))

    def test_workload(self):
        beats = cases.run_workload(random.Random(1))
        result = utx.run(beats)
        cases.check_workload(result)
        self.assertGreaterEqual(len(beats), 1500)
        self.assertTrue(all(beat.gap == 0 for beat in beats))
        for record in result.records:
            size = sum(unit.length for beat in record.beats for unit in beat.units)
            self.assertTrue(200 <= size <= 4000 or size == 74, size)

        letter_at_end = carried = 0
        for index, beat in enumerate(beats):
            if len(beat.data) < 64:
                self.assertTrue(beat.last)
            if len(beat.data) == 64 and beat.data[:62].isascii() and beat.data[62] >= 0xC2:
                letter_at_end += 1
            if beat.data[:63].isascii() and beat.data[63:] == b"\xc3" and \
                    beats[index + 1].data[:1] == b"\xa9" and beats[index + 1].data[1:64].isascii():
                carried += 1
        self.assertGreaterEqual(letter_at_end, 3)
        self.assertGreaterEqual(carried, 3)


if __name__ == "__main__":
    unittest.main()
