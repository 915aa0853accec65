# ==============================================================
# worst.py  Worst pass counts of one beat
# ==============================================================

import random
import sys

from model import utx
from model.utx import BEAT_BYTES, LANE_BYTES, LANES, Beat

FLAG_UNITS = 3

# byte runs that the search strings together
PIECES = [
    b"a",
    "É".encode("utf-8"),
    "Ⰰ".encode("utf-8"),
    "𐐀".encode("utf-8"),
    "Ⱥ".encode("utf-8"),
    b"\xff",
    b"\xc0",
    b"\x80",
    b"\xc3",
    b"\xe2\x82",
    b"\xf0\x9f\x98",
]

# tail of the beat ahead and the bytes that close it in this beat
CARRIES = [
    (b"", b""),
    (b"\xc3", b"\x89"),
    (b"\xf0\x90", b"\x90\x80"),
    (b"\xf0\x90\x90", b"\x80"),
    (b"\xe2\xb0", b"\x80"),
    (b"\xe2", b"\xff"),
    (b"\xc3", b"a"),
]

# the same without ill-formed bytes
WELL_FORMED_PIECES  = [piece for piece in PIECES if "\ufffd" not in piece.decode("utf-8", "replace")]
WELL_FORMED_CARRIES = [(tail, head) for tail, head in CARRIES
                       if "\ufffd" not in (tail + head).decode("utf-8", "replace")]


# --------------------------------------------------------------
# One beat behind a beat of the same record
# --------------------------------------------------------------

def beat_result(tail, data, fold, utf16):
    beats = [Beat(data, True, fold, utf16)]
    if tail:
        beats.insert(0, Beat(b"a" * (BEAT_BYTES - len(tail)) + tail, False, fold, utf16))
    return utx.run(beats).beats[-1]


def beat_passes(tail, data, fold, utf16):
    return beat_result(tail, data, fold, utf16).passes


# --------------------------------------------------------------
# Port flag
# --------------------------------------------------------------

def lane_leads(data):
    # Lead bytes of each lane, and a continuation byte at byte 0 for the
    # unit that a record can carry into lane 0.
    counts = [0] * LANES
    for position, value in enumerate(data):
        if 0xC2 <= value <= 0xF4:
            counts[position // LANE_BYTES] += 1
    if data and data[0] & 0xC0 == 0x80:
        counts[0] += 1
    return counts


def port_flag(data, fold, units=FLAG_UNITS, carried=True):
    counts = lane_leads(data)
    if not carried and data and data[0] & 0xC0 == 0x80:
        counts[0] -= 1
    return fold and max(counts) >= units


# --------------------------------------------------------------
# Constructed worst beats
# --------------------------------------------------------------

def worst_beat(fold, utf16, letters=4, carried=True):
    # A letter carried into lane 0, letters at bytes 1, 3, 5 and 7, then
    # ill-formed bytes. Without the carried unit the letters start at byte 0.
    if carried and fold:
        tail, data = b"\xc3", b"\x89"
    elif carried:
        tail, data = b"\xe2", b""
    else:
        tail, data = b"", b""
    if fold:
        data += "É".encode("utf-8") * letters
    data += b"\xff" * (BEAT_BYTES - len(data))
    return tail, data


def well_formed_beat():
    # A letter carried into lane 0, then U+023A from byte 1 on, each of
    # which swings 3 over its 2 slots.
    return b"\xc3", b"\x89" + "Ⱥ".encode("utf-8") * 31 + b"a"


def bound(fold, utf16, lookups):
    # passes that rank stops can end, closed segments and the last one
    stops = max(lookups - 1, 0) if fold else 0
    span = 32 if utf16 else 16
    slots = BEAT_BYTES + 1 - stops - 1
    return stops + slots // span + 1


# --------------------------------------------------------------
# Search
# --------------------------------------------------------------

def assemble(pieces, head):
    data = bytearray(head)
    for piece in pieces:
        if len(data) + len(piece) > BEAT_BYTES:
            break
        data += piece
    data += b"a" * (BEAT_BYTES - len(data))
    return bytes(data)


def search(fold, utf16, rounds=40, steps=400, seed=1, allowed=None, starts=(),
           pieces_from=PIECES, carries_from=CARRIES):
    # Hill climb on the planner's pass count from random beats and from
    # the given starts, keeping only beats that allowed() accepts.
    rng = random.Random(seed)
    best = (0, b"", b"")

    def score(carry, pieces):
        tail, head = carry
        data = assemble(pieces, head)
        if allowed and not allowed(data):
            return -1, tail, data
        return beat_passes(tail, data, fold, utf16), tail, data

    seeds = [(carry, pieces) for carry, pieces in starts]
    seeds += [(rng.choice(carries_from), [rng.choice(pieces_from) for _ in range(BEAT_BYTES)])
              for _ in range(rounds)]
    for carry, pieces in seeds:
        passes, tail, data = score(carry, pieces)
        for _ in range(steps):
            new_carry = rng.choice(carries_from) if rng.random() < 0.1 else carry
            new_pieces = list(pieces)
            for _ in range(rng.randint(1, 3)):
                if not new_pieces:
                    new_pieces.append(rng.choice(pieces_from))
                position = rng.randrange(len(new_pieces))
                change = rng.random()
                if change < 0.6:
                    new_pieces[position] = rng.choice(pieces_from)
                elif change < 0.8:
                    new_pieces.insert(position, rng.choice(pieces_from))
                else:
                    del new_pieces[position]
            new_passes, new_tail, new_data = score(new_carry, new_pieces)
            if new_passes >= passes:
                carry, pieces = new_carry, new_pieces
                passes, tail, data = new_passes, new_tail, new_data
        if passes > best[0]:
            best = (passes, tail, data)
    return best


def constructed_starts(fold):
    letters = range(5) if fold else range(1)
    return [(carry, ["É".encode("utf-8")] * count + [b"\xff"] * BEAT_BYTES)
            for carry in (CARRIES[0], CARRIES[1], CARRIES[5]) for count in letters]


def well_formed_starts():
    return [(carry, ["É".encode("utf-8")] * count + ["Ⱥ".encode("utf-8")] * BEAT_BYTES)
            for carry in (CARRIES[0], CARRIES[1]) for count in range(5)]


# --------------------------------------------------------------
# Command line
# --------------------------------------------------------------

MODES = [(True, False), (True, True), (False, False), (False, True)]


def report(rounds):
    for fold, utf16 in MODES:
        tail, data = worst_beat(fold, utf16)
        built = beat_passes(tail, data, fold, utf16)
        found, _, _ = search(fold, utf16, rounds, starts=constructed_starts(fold))
        print(f"fold {int(fold)} utf16 {int(utf16)}  constructed {built}  bound {bound(fold, utf16, 5)}"
              f"  search {found}")

    for name, units, carried in (("flag", FLAG_UNITS, True),
                                 ("weakened, four units", FLAG_UNITS + 1, True),
                                 ("weakened, no carried unit", FLAG_UNITS, False)):
        for fold, utf16 in MODES[:2]:
            found, tail, data = search(
                fold, utf16, rounds, allowed=lambda data: not port_flag(data, fold, units, carried),
                starts=constructed_starts(fold))
            print(f"{name:<26} fold {int(fold)} utf16 {int(utf16)}  unflagged worst {found}"
                  f"  ({tail.hex()}|{data.hex()})")

    for fold, utf16 in MODES:
        found, tail, data = search(fold, utf16, rounds, starts=well_formed_starts(),
                                   pieces_from=WELL_FORMED_PIECES, carries_from=WELL_FORMED_CARRIES)
        print(f"{'well-formed':<26} fold {int(fold)} utf16 {int(utf16)}  worst {found}"
              f"  ({tail.hex()}|{data.hex()})")


if __name__ == "__main__":
    report(int(sys.argv[1]) if len(sys.argv) > 1 else 40)
