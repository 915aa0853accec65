# ==============================================================
# utx.py  Bit-exact reference of the Oncilla-UTX datapath
# ==============================================================

from collections import Counter
from dataclasses import dataclass, field

BEAT_BYTES  = 64
LANES       = 8
LANE_BYTES  = 8
PASS_BYTES  = 67
WINDOW      = 32
SETS        = 256
WAYS        = 4
OFFSET_MAX  = 0xFFFFFFFF

ASCII       = 1
CHAR        = 2
BAD         = 3

REPLACEMENT = 0xFFFD
LONG_FOLDS  = (0x023A, 0x023E)

HASH_COLUMNS = (0x3B, 0xAF, 0x04, 0x48, 0x79, 0x4D,
                0x9D, 0x45, 0x08, 0x49, 0x2B)


# --------------------------------------------------------------
# Beats and results
# --------------------------------------------------------------

@dataclass
class Beat:
    data:  bytes
    last:  bool
    fold:  bool = False
    utf16: bool = False
    gap:   int = 0
    table: object = None
    # Bytes beyond the kept ones carry no data; the model ignores them.
    pad:   bytes = b""
    # The bench measures the input rate of a record whose beats have this
    # set, and follows the input throttle over beats with a stated estimate.
    rate:  bool = False
    estimate: int = 0
    proven: bool = False
    # The bench holds out_tready low this many cycles before a stall stream.
    stall: int = 0
    # The bench repeats the records of a latency stream, 1 in their order
    # and 2 in random order (cases.py, latency streams).
    stream: int = 0


@dataclass
class Unit:
    kind:   int
    start:  int
    length: int
    code:   int
    open:   bool = False
    slot:   int = 0
    lane:   int = 0
    lookup: bool = False
    bound:  int = 0
    shrink: int = 0
    folded: int = 0
    output: bytes = b""


@dataclass
class RecordResult:
    output: bytes
    error:  bool
    offset: int
    fold:   bool
    utf16:  bool
    beats:  list

    @property
    def tuser(self):
        return (int(self.error) << 32) | self.offset


@dataclass
class BeatResult:
    record: int
    first:  object
    passes: int
    lookups: int
    segments: list
    units:  list = field(repr=False)
    fold:   bool = False
    utf16:  bool = False


@dataclass
class RunResult:
    records: list
    beats:   list

    @property
    def extra_passes(self):
        # CNT_EXTRA_PASSES at the end of the run, wrapping as the counter does
        return sum(beat.passes - 1 for beat in self.beats) & 0xFFFFFFFF


# --------------------------------------------------------------
# Unit split
# --------------------------------------------------------------

def _lead(byte):
    if 0xC2 <= byte <= 0xDF:
        return 1, 0x80, 0xBF
    if byte == 0xE0:
        return 2, 0xA0, 0xBF
    if byte == 0xED:
        return 2, 0x80, 0x9F
    if 0xE1 <= byte <= 0xEF:
        return 2, 0x80, 0xBF
    if byte == 0xF0:
        return 3, 0x90, 0xBF
    if 0xF1 <= byte <= 0xF3:
        return 3, 0x80, 0xBF
    if byte == 0xF4:
        return 3, 0x80, 0x8F
    return None


def split_units(data):
    units = []
    size = len(data)
    index = 0
    while index < size:
        byte = data[index]
        if byte < 0x80:
            units.append(Unit(ASCII, index, 1, byte))
            index += 1
            continue

        lead = _lead(byte)
        if lead is None:
            units.append(Unit(BAD, index, 1, REPLACEMENT))
            index += 1
            continue

        need, low, high = lead
        end = index + 1
        while end - index - 1 < need and end < size:
            value = data[end]
            if end == index + 1:
                good = low <= value <= high
            else:
                good = 0x80 <= value <= 0xBF
            if not good:
                break
            end += 1

        if end - index - 1 == need:
            code = data[index:end].decode("utf-8")
            units.append(Unit(CHAR, index, end - index, ord(code)))
        else:
            # A valid prefix stays open until the byte after it (or the
            # record end) shows that it is cut short.
            units.append(Unit(BAD, index, end - index, REPLACEMENT, open=True))
        index = end
    return units


# --------------------------------------------------------------
# Fold table
# --------------------------------------------------------------

def set_index(code):
    column = 0
    for bit, value in enumerate(HASH_COLUMNS):
        if (code >> (10 + bit)) & 1:
            column ^= value
    return ((code >> 2) & 0xFF) ^ column


def way_field(word, way):
    return (word >> (32 * way)) & 0xFFFFFFFF


class FoldTable:
    def __init__(self, image):
        if len(image) != SETS:
            raise ValueError(f"fold image has {len(image)} sets, not {SETS}")
        self.image = list(image)

    @classmethod
    def from_hex(cls, path):
        image = []
        with open(path) as handle:
            for line in handle:
                text = line.split("//")[0].strip()
                if text:
                    image.append(int(text, 16))
        return cls(image)

    def lookup(self, code):
        word = self.image[set_index(code)]
        tag = (code >> 10) & 0x7FF
        for way in range(WAYS):
            entry = way_field(word, way)
            if not entry >> 31:
                continue
            if (entry >> 20) & 0x7FF != tag:
                continue
            if not (entry >> (16 + (code & 3))) & 1:
                continue
            delta = entry & 0xFFFF
            return (code & 0x1F0000) | ((code + delta) & 0xFFFF)
        return None


_default_table = None


def default_table():
    global _default_table
    if _default_table is None:
        from model import foldgen
        _default_table = FoldTable(foldgen.build_image())
    return _default_table


# --------------------------------------------------------------
# Lengths, fold and encoding
# --------------------------------------------------------------

def utf8_length(code):
    if code < 0x80:
        return 1
    if code < 0x800:
        return 2
    if code < 0x10000:
        return 3
    return 4


def output_length(code, utf16):
    if utf16:
        return 2 if code < 0x10000 else 4
    return utf8_length(code)


def bound_length(unit, fold, utf16):
    if unit.kind == ASCII:
        return 2 if utf16 else 1
    if unit.kind == BAD:
        return 2 if utf16 else 3
    if utf16:
        return 2 if unit.code < 0x10000 else 4
    return unit.length + (1 if fold and unit.code in LONG_FOLDS else 0)


def shrink_allowance(unit, fold, utf16):
    # A loaded image may fold any lookup unit to one byte in UTF-8.
    if fold and unit.kind == CHAR and not utf16:
        return bound_length(unit, fold, utf16) - 1
    return 0


def fold_unit(unit, fold, utf16, table):
    if unit.kind == BAD:
        return REPLACEMENT
    if not fold:
        return unit.code
    if unit.kind == ASCII:
        return unit.code + 0x20 if 0x41 <= unit.code <= 0x5A else unit.code

    result = table.lookup(unit.code)
    if result is None:
        return unit.code
    if 0xD800 <= result <= 0xDFFF:
        return unit.code
    if output_length(result, utf16) > bound_length(unit, fold, utf16):
        return unit.code
    return result


def encode(code, utf16):
    return chr(code).encode("utf-16-le" if utf16 else "utf-8")


# --------------------------------------------------------------
# Passes
# --------------------------------------------------------------

def lookup_ranks(units, fold):
    ranks = []
    seen = Counter()
    for unit in units:
        if fold and unit.kind == CHAR:
            seen[unit.lane] += 1
            ranks.append(seen[unit.lane])
        else:
            ranks.append(0)
    return ranks


def unit_swing(unit, span, fold, utf16):
    return abs(bound_length(unit, fold, utf16) - span) + shrink_allowance(unit, fold, utf16)


def cut_segments(units, fold, utf16, window=WINDOW):
    # Pass k reads the table for the lookup units of rank k and places one
    # segment, from the first unit not yet placed up to the first unit whose
    # lookup is still pending, within the byte and window limits.
    ranks = lookup_ranks(units, fold)
    segments = []
    index = 0
    while index < len(units):
        k = len(segments) + 1
        total = 0
        swing = 0
        end = index
        while end < len(units):
            unit = units[end]
            if ranks[end] > k:
                break

            # The span of the unit before is the slots up to this one.
            if end > index:
                before = units[end - 1]
                swing += unit_swing(before, unit.slot - before.slot, fold, utf16)
            bound = bound_length(unit, fold, utf16)
            if total + bound > PASS_BYTES or swing > window - 1:
                break
            total += bound
            end += 1
        if end == index:
            raise RuntimeError("a pass that places nothing")
        segments.append(units[index:end])
        index = end
    return segments


def lane_lookups(units, fold):
    return max(lookup_ranks(units, fold), default=0)


def beat_passes(units, fold, utf16, window=WINDOW):
    lookups = lane_lookups(units, fold)
    segments = cut_segments(units, fold, utf16, window)

    # A beat without a unit of its own still takes its one pass.
    return max(len(segments), 1), lookups, segments


def peak_eligible(beat_result):
    if beat_result.utf16:
        return False
    groups = Counter()
    for unit in beat_result.units:
        if unit.kind == BAD:
            return False
        if unit.kind == CHAR:
            if unit.code in LONG_FOLDS:
                return False
            groups[unit.lane] += 1
    return all(count <= 1 for count in groups.values())


# --------------------------------------------------------------
# Records and runs
# --------------------------------------------------------------

def _run_record(beats, record, table, window):
    fold = beats[0].fold
    utf16 = beats[0].utf16
    data = b"".join(beat.data for beat in beats)

    owner = []
    starts = []
    for position, beat in enumerate(beats):
        starts.append(len(owner))
        owner.extend([position] * len(beat.data))

    # unit to beat
    units = split_units(data)
    per_beat = [[] for _ in beats]
    for unit in units:
        end = unit.start + unit.length
        if unit.open:
            position = owner[end] if end < len(data) else len(beats) - 1
        else:
            position = owner[end - 1]
        if unit.start >= starts[position]:
            unit.slot = unit.start - starts[position] + 1
            unit.lane = (unit.slot - 1) // LANE_BYTES
        else:
            unit.slot = 0
            unit.lane = 0
        per_beat[position].append(unit)

    # fold and encode
    for unit in units:
        unit.lookup = fold and unit.kind == CHAR
        unit.bound = bound_length(unit, fold, utf16)
        unit.shrink = shrink_allowance(unit, fold, utf16)
        unit.folded = fold_unit(unit, fold, utf16, table)
        unit.output = encode(unit.folded, utf16)

    # beat results
    results = []
    offset = 0
    for beat_units in per_beat:
        first = offset if beat_units else None
        offset += sum(len(unit.output) for unit in beat_units)
        passes, lookups, segments = beat_passes(beat_units, fold, utf16, window)
        results.append(BeatResult(record, first, passes, lookups,
                                  segments, beat_units, fold, utf16))

    # sideband
    bad = [unit for unit in units if unit.kind == BAD]
    error = bool(bad)
    error_offset = min(bad[0].start, OFFSET_MAX) if bad else 0
    output = b"".join(unit.output for unit in units)
    return RecordResult(output, error, error_offset, fold, utf16, results)


def run(beats, table=None, window=WINDOW):
    # A fold table given with the first beat of a record is loaded before
    # that record and serves the rest of the run.
    table = table or default_table()
    records = []
    beat_results = []
    pending = []
    for beat in beats:
        if len(beat.data) > BEAT_BYTES:
            raise ValueError("beat longer than 64 bytes")
        if beat.table is not None:
            if pending:
                raise ValueError("fold table loaded inside a record")
            table = beat.table
        pending.append(beat)
        if beat.last:
            record = _run_record(pending, len(records), table, window)
            records.append(record)
            beat_results.extend(record.beats)
            pending = []
    if pending:
        raise ValueError("run ends inside a record")
    return RunResult(records, beat_results)


def record_beats(data, fold=False, utf16=False, sizes=None, gaps=None):
    if sizes is None:
        sizes = [BEAT_BYTES] * (len(data) // BEAT_BYTES)
        if len(data) % BEAT_BYTES or not data:
            sizes.append(len(data) % BEAT_BYTES)
    if sum(sizes) != len(data):
        raise ValueError("beat sizes do not add up to the record")

    beats = []
    start = 0
    for index, size in enumerate(sizes):
        gap = gaps[index] if gaps else 0
        beats.append(Beat(bytes(data[start:start + size]),
                          index == len(sizes) - 1, fold, utf16, gap))
        start += size
    return beats


def process(data, fold=False, utf16=False, table=None):
    result = run(record_beats(data, fold, utf16), table)
    return result.records[0]


# --------------------------------------------------------------
# Pass report
# --------------------------------------------------------------

def repass(result, window):
    return [beat_passes(beat.units, beat.fold, beat.utf16, window)[0]
            for beat in result.beats]


def pass_report(result, window=None):
    if window is None:
        passes = [beat.passes for beat in result.beats]
    else:
        passes = repass(result, window)
    histogram = Counter(passes)
    total = sum(passes)
    return {
        "beats":     len(passes),
        "passes":    total,
        "extra":     total - len(passes),
        "histogram": dict(sorted(histogram.items())),
        "mean":      total / len(passes) if passes else 0.0,
        "worst":     max(passes, default=0),
    }


def format_pass_report(name, result, window=None):
    report = pass_report(result, window)
    spread = " ".join(f"{passes}:{count}"
                      for passes, count in report["histogram"].items())
    return (f"{name:<13} beats {report['beats']:>5}  passes {report['passes']:>5}"
            f"  extra {report['extra']:>5}  mean {report['mean']:.3f}  worst {report['worst']}"
            f"  [{spread}]")
