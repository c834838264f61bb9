#!/usr/bin/env python3
import argparse
import math
import random
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
sys.path.insert(0, str(ROOT))

from model import Unit  # noqa: E402
from model.arith import (CUTOFF_LIMIT, FORWARD, MASK32, cell_of,  # noqa: E402
                         distance_squared, pair_mask)
from model.kernel_table import KERNEL_CUTOFF, TABLES  # noqa: E402
from model.tile import Tile  # noqa: E402
from model.words import (IMPORT_ATOM, IMPORT_CONFIG, IMPORT_LAST,  # noqa: E402
                         IMPORT_RESERVED, SLOT_CONFIG, SLOT_EXCHANGE, SLOT_IDLE, SLOT_PAIR,
                         Atom, atom_record, coefficient_word, cutoff_word, decode_slot_data,
                         full_config_words, partial_word, select_word, slot_data)

CASES = ROOT / "tests" / "cases"
COMMAND = "python3 tests/gen_cases.py"
HEADER = [
    "// Generated file, do not edit.",
    f"// Written by tests/gen_cases.py with the command: {COMMAND}",
]
TILES = 16
HALF = 1 << 15
PIPELINE = 18
CONFIG_GAP = 2


# ATOMS

def axis_range(index):
    low = -(-index * (1 << 32) // 3)
    high = ((index + 1) * (1 << 32) - 1) // 3
    return low, high


def random_charge(rng):
    return rng.randrange(-32768, 32768)


def uniform_atom(rng):
    return (rng.getrandbits(32), rng.getrandbits(32), rng.getrandbits(32),
            random_charge(rng), rng.getrandbits(16))


def atom_in_cell(rng, cell):
    axes = (cell % 3, (cell // 3) % 3, cell // 9)
    x, y, z = (rng.randint(*axis_range(index)) for index in axes)
    return (x, y, z, random_charge(rng), rng.getrandbits(16))


def cluster(rng, count, center, spread):
    atoms = []
    for _ in range(count):
        offset = [int(rng.gauss(0.0, spread)) for _ in range(3)]
        atoms.append(tuple((center[axis] + offset[axis]) & MASK32 for axis in range(3))
                      + (random_charge(rng), rng.getrandbits(16)))
    return atoms


def cell_key(atom):
    return cell_of(atom[0], atom[1], atom[2])


def shifted(atom, offset, charge=None):
    x, y, z, q, ident = atom
    return ((x + offset[0]) & MASK32, (y + offset[1]) & MASK32, (z + offset[2]) & MASK32,
            q if charge is None else charge, ident)


def squares(target):
    """A displacement (a, b, c) with a^2 + b^2 + c^2 = target and all three nonzero."""
    for a in range(math.isqrt(target), max(0, math.isqrt(target) - 300), -1):
        rest = target - a * a
        for c in range(1, min(a, math.isqrt(rest // 2)) + 1):
            b = math.isqrt(rest - c * c)
            if b * b == rest - c * c:
                return a, b, c
    raise ValueError(f"{target} is no sum of three nonzero squares near the axis")


def squares_between(low, high):
    for target in range(low, high + 1):
        try:
            return squares(target)
        except ValueError:
            continue
    raise ValueError(f"no sum of three squares in [{low}, {high}]")


def offset_for(displacement, rng):
    """Coordinate offset that rounds to the given displacement without a tie."""
    return [(d << 16) + rng.randint(-30000, 30000) for d in displacement]


# FRAMES

def config(words):
    return [(IMPORT_CONFIG, word) for word in words]


def atoms_in_order(atoms):
    return [(IMPORT_ATOM, atom_record(*atom)) for atom in sorted(atoms, key=cell_key)]


def frame(*parts):
    words = [word for part in parts for word in part]
    imp_type, data = words[-1]
    assert imp_type == IMPORT_ATOM
    words[-1] = (IMPORT_LAST, data)
    return words


def full_config(cutoff=KERNEL_CUTOFF, kernel_set=0, tables=TABLES):
    return config(full_config_words(tables, cutoff, kernel_set))


def junk_bits(rng, word, kind):
    """Random values in the bits that a configuration word of this kind ignores."""
    if kind == 0:
        ignored = ((1 << 124) - 1) & ~((1 << 117) - 1) | ((1 << 112) - 1) & ~((1 << 54) - 1)
    elif kind == 1:
        ignored = ((1 << 124) - 1) & ~MASK32
    else:
        ignored = ((1 << 124) - 1) & ~1
    return word | (rng.getrandbits(124) & ignored)


def uniform_frame(rng, count, prefix=()):
    return frame(list(prefix), atoms_in_order([uniform_atom(rng) for _ in range(count)]))


# TOP CASES

def case_workload():
    rng = random.Random(1001)
    return [uniform_frame(rng, 512, full_config())]


def case_frames():
    rng = random.Random(1002)
    frames = [uniform_frame(rng, 1, full_config())]
    frames.append(uniform_frame(rng, 15))
    frames.append(uniform_frame(rng, 16, config([cutoff_word(400_000_000)])))
    frames.append(uniform_frame(rng, 17, config([select_word(1)])))

    # A few rows of the damped shifted force set only, with noise in ignored bits
    rows = []
    for segment in (1, 4, 9):
        c0, c1, c2 = TABLES[1][segment]
        rows.append(junk_bits(rng, coefficient_word(1, segment, 2 * c0, c1, -c2), 0))
    frames.append(uniform_frame(rng, 33, config(rows)))

    # A configuration word among the atom records still applies to this frame
    atoms = atoms_in_order([uniform_atom(rng) for _ in range(200)])
    middle = config([junk_bits(rng, cutoff_word(KERNEL_CUTOFF), 1)])
    frames.append(frame(atoms[:90], middle, atoms[90:]))

    frames.append(uniform_frame(rng, 512))
    frames.append(uniform_frame(rng, 32, config([junk_bits(rng, select_word(0), 2)])))
    restore = [coefficient_word(1, segment, *TABLES[1][segment]) for segment in (1, 4, 9)]
    frames.append(uniform_frame(rng, 31, config(restore + [select_word(1)])))
    frames.append(uniform_frame(rng, 2, config([cutoff_word(900_000_000)])))
    frames.append(uniform_frame(rng, 64))
    return frames


def case_cells():
    rng = random.Random(1003)
    layouts = [
        ({0: 10, 5: 8, 13: 12, 26: 10}, True),
        ({cell: 3 for cell in range(1, 26) if cell != 13}, False),
        ({26: 20}, False),
        ({0: 20}, False),
        ({cell: 3 for cell in range(27)}, False),
        ({13: 18}, False),
        ({0: 15, 26: 15}, False),
        ({cell: 2 for cell in range(0, 27, 2)}, False),
        ({26: 1}, False),
        ({0: 1, 26: 30}, False),
        ({1: 5, 2: 5, 24: 5, 25: 5}, False),
    ]
    frames = []
    for layout, first in layouts:
        atoms = [atom_in_cell(rng, cell) for cell, count in layout.items() for _ in range(count)]
        prefix = full_config(kernel_set=1) if first else []
        frames.append(frame(prefix, atoms_in_order(atoms)))
    return frames


def case_groups():
    rng = random.Random(1004)
    frames = []

    # Sparse cells, so every group of 16 spans many home cells
    atoms = [atom_in_cell(rng, cell) for cell in range(27) for _ in range(rng.randint(0, 3))]
    frames.append(frame(full_config(), atoms_in_order(atoms)))
    atoms = [atom_in_cell(rng, cell) for cell in range(27) for _ in range(2)]
    frames.append(frame(atoms_in_order(atoms)))

    # One tight cluster, mostly inside the clamped segment
    center = [sum(axis_range(1)) // 2] * 3
    atoms = cluster(rng, 120, center, 3000 << 16) + [uniform_atom(rng) for _ in range(40)]
    frames.append(frame(atoms_in_order(atoms)))

    # A cluster across the corner where all three axes wrap
    atoms = cluster(rng, 90, [0, 0, 0], 6000 << 16)
    frames.append(frame(config([select_word(1)]), atoms_in_order(atoms)))

    # Five clusters on cell boundaries
    atoms = []
    for _ in range(5):
        center = [axis_range(rng.randint(0, 2))[0] for _ in range(3)]
        atoms += cluster(rng, 20, center, 4000 << 16)
    frames.append(frame(config([select_word(0)]), atoms_in_order(atoms)))
    return frames


def bounds_scenarios():
    """Pairs and small sets of atoms on the arithmetic corners.

    Each entry gives its configuration words and atoms. The test rows are loaded
    only where a scenario needs them.
    """
    rng = random.Random(1005)
    base = [axis_range(1)[0] + (5000 << 16)] * 3
    anchor = (base[0], base[1], base[2], 20000, 1)
    scenarios = []

    # Largest cutoff, with a visible kernel in the last segment
    edge_row = coefficient_word(0, 15, -40000, 0, 0)
    setup = [cutoff_word(CUTOFF_LIMIT), select_word(0), edge_row]
    inside = squares(CUTOFF_LIMIT - 3)
    on_cutoff = squares(CUTOFF_LIMIT)
    outside = squares(CUTOFF_LIMIT + 1)
    scenarios.append((setup, [anchor, shifted(anchor, offset_for(inside, rng), -17000)]))
    scenarios.append(([], [anchor, shifted(anchor, offset_for(on_cutoff, rng), -17000)]))
    scenarios.append(([], [anchor, shifted(anchor, offset_for(outside, rng), -17000)]))

    # Largest unmasked displacement, reached by a tie, and the saturating ones
    near = shifted(anchor, [0x7FFE8000, 0x30000, -0x20000], -25000)
    scenarios.append(([], [anchor, near]))
    far = shifted(anchor, [0x7FFF8000, 0, 0], 9000)
    far_below = shifted(anchor, [-0x7FFF8000, 0x10000, 0], 9000)
    at_limit = shifted(anchor, [0x7FFF7FFF, 0, 0], 9000)
    scenarios.append(([], [anchor, far, far_below, at_limit]))

    # Exactly half the box along each axis
    scenarios.append(([], [anchor,
                           shifted(anchor, [1 << 31, 0, 0], 3000),
                           shifted(anchor, [0, 1 << 31, 0], 3000),
                           shifted(anchor, [0, 0, 1 << 31], 3000),
                           shifted(anchor, [1 << 31, 1 << 31, 1 << 31], -3000)]))

    # Both wrap points of the coordinate
    corner = (0xFFFF0000, 0x7FFF4000, 0xFFFFFFFF, 30000, 2)
    scenarios.append(([cutoff_word(KERNEL_CUTOFF)], [
        corner,
        shifted(corner, [0x30000, 0x18000, 0x2], -30000),
        shifted(corner, [0x1000000, 0x1800000, 0x20000000], 12000),
        shifted(corner, [-0x10000, -0x50000, 0x7000000], -5000)]))

    # Displacement ties, odd and even, both signs
    scenarios.append(([], [shifted(anchor, [0, 0, 0], -32768),
                           shifted(anchor, [0x10008000, 0x08018000, -0x0C008000], -32768),
                           shifted(anchor, [-0x0FFF8000, 0x00038000, 0x07FE8000], 32767),
                           shifted(anchor, [0x00008000, -0x00018000, 0x00028000], -32768)]))

    # Test rows in the damped shifted force set for saturation and ties
    rows = [coefficient_word(1, 2, 131071, 131071, 131071),
            coefficient_word(1, 3, -131072, -131072, -131072),
            coefficient_word(1, 4, -131072, 131071, -131072),
            coefficient_word(1, 5, 32769, 0, 0),
            coefficient_word(1, 6, 1000, 1001, 12345),
            coefficient_word(1, 7, -1000, -1001, -12345)]
    for segment, charge in ((2, -32768), (3, 31000), (4, -32768)):
        low = segment << 26
        hits = [squares_between(low + (fraction << 26) // 8, low + (1 << 26) - 1)
                for fraction in (1, 4, 7)]
        atoms = [anchor] + [shifted(anchor, offset_for(hit, rng), charge) for hit in hits]
        scenarios.append(((rows + [select_word(1)]) if segment == 2 else [], atoms))

    # Charge products: saturation and ties of the 13-bit rounding, with g held at -131072
    for charge_i, charge_j in ((-32768, -32768), (32767, 32767), (-32768, 32767),
                               (28672, 31001), (28672, 31003), (-28672, 31001), (4096, 3)):
        scenarios.append(([], [shifted(anchor, [0, 0, 0], charge_i),
                               shifted(anchor, offset_for([15000, 3001, 11], rng), charge_j)]))

    # The k tie and the f ties that follow from k = 16384
    odd = shifted(anchor, [12001 << 16, 11003 << 16, 9005 << 16], -32768)
    scenarios.append(([], [shifted(anchor, [0, 0, 0], -16384), odd]))

    # Ties of p1 and p2: t = 2^17 with odd c2 and odd s1
    for segment in (6, 7):
        low = (segment << 26) + (1 << 25)
        tie = squares_between(low, low + 255)
        scenarios.append(([], [shifted(anchor, [0, 0, 0], -32768),
                               shifted(anchor, [value << 16 for value in tie], -32768)]))

    # Coincident atoms and a cutoff equal to a distance
    scenarios.append(([cutoff_word(10000 * 10000), select_word(0)],
                      [anchor, shifted(anchor, [0, 0, 0], -7), shifted(anchor, [10000 << 16, 0, 0]),
                       shifted(anchor, [9999 << 16, 0, 0])]))

    # Full tables again, so the case ends on the real kernels
    scenarios.append((full_config_words(TABLES, KERNEL_CUTOFF, 0)[:-2],
                      [anchor, shifted(anchor, offset_for([3000, -2000, 800], rng), -20000)]))
    return scenarios


def case_bounds():
    frames = []
    for index, (words, atoms) in enumerate(bounds_scenarios()):
        prefix = full_config(CUTOFF_LIMIT) + config(words) if index == 0 else config(words)
        frames.append(frame(prefix, atoms_in_order(atoms)))

    # Cutoffs above the limit are clamped, so pairs at and past the limit stay masked
    rng = random.Random(1006)
    anchor = (axis_range(1)[0] + (5000 << 16),) * 3 + (20000, 1)
    inside = shifted(anchor, offset_for(squares(CUTOFF_LIMIT - 3), rng), -17000)
    on_cutoff = shifted(anchor, offset_for(squares(CUTOFF_LIMIT), rng), -17000)
    outside = shifted(anchor, offset_for(squares(CUTOFF_LIMIT + 1), rng), -17000)
    frames.append(frame(config([coefficient_word(0, 15, -40000, 0, 0), select_word(0),
                                cutoff_word(0xFFFFFFFF)]),
                        atoms_in_order([anchor, inside])))
    frames.append(frame(config([cutoff_word(0xFFFFFFFF)]), atoms_in_order([anchor, outside])))
    frames.append(frame(config([cutoff_word(CUTOFF_LIMIT + 1)]),
                        atoms_in_order([anchor, on_cutoff])))
    frames.append(frame(atoms_in_order([anchor, on_cutoff])))
    return frames


def case_errors():
    rng = random.Random(1007)
    frames = [uniform_frame(rng, 513, full_config())]
    frames.append(uniform_frame(rng, 30))

    # An atom whose cell is lower than the previous stored atom's
    atoms = atoms_in_order([uniform_atom(rng) for _ in range(40)])
    stray = (IMPORT_ATOM, atom_record(*atom_in_cell(rng, 2)))
    frames.append(frame(atoms[:25], [stray], atoms[25:]))
    frames.append(uniform_frame(rng, 20))

    # A reserved word
    atoms = atoms_in_order([uniform_atom(rng) for _ in range(25)])
    reserved = [(IMPORT_RESERVED, coefficient_word(0, 3, 0, 0, 0))]
    frames.append(frame(atoms[:12], reserved, atoms[12:]))
    frames.append(uniform_frame(rng, 20))

    # Unknown configuration kinds that would look like coefficient rows in two bits
    unknown = [coefficient_word(0, segment, 77777, -5555, 333) | kind << 124
               for segment, kind in ((2, 4), (3, 8), (5, 15))]
    frames.append(uniform_frame(rng, 20, config(unknown)))
    frames.append(uniform_frame(rng, 22))

    # A dropped last record still ends the frame
    atoms = atoms_in_order([atom_in_cell(rng, cell) for cell in (3, 3, 7, 12, 12)])
    frames.append(frame(atoms, [(IMPORT_ATOM, atom_record(*atom_in_cell(rng, 5)))]))

    # An error in the first word of the frame after an error frame
    frames.append(frame([(IMPORT_RESERVED, 0)], atoms_in_order(
        [uniform_atom(rng) for _ in range(18)])))
    frames.append(uniform_frame(rng, 24))
    return frames


def case_stalls():
    rng = random.Random(1008)
    return [uniform_frame(rng, 160, full_config()),
            uniform_frame(rng, 120, config([select_word(1)])),
            uniform_frame(rng, 200, config([cutoff_word(700_000_000)])),
            uniform_frame(rng, 90)]


def case_reset():
    rng = random.Random(1009)
    settings = [(KERNEL_CUTOFF, 0, 24), (500_000_000, 1, 60), (800_000_000, 0, 41),
                (KERNEL_CUTOFF, 1, 20), (CUTOFF_LIMIT, 0, 33), (300_000_000, 1, 52)]
    return [uniform_frame(rng, count, full_config(cutoff, kernel_set))
            for cutoff, kernel_set, count in settings]


TOP_CASES = {
    "workload": case_workload,
    "frames": case_frames,
    "cells": case_cells,
    "groups": case_groups,
    "bounds": case_bounds,
    "errors": case_errors,
    "stalls": case_stalls,
    "reset": case_reset,
}


EXPECTED_ERRORS = {
    "bounds": [0] * 23 + [1, 1, 1, 0],
    "errors": [1, 0, 1, 0, 1, 0, 1, 0, 1, 1, 0],
}


def same_result(first, second):
    keys = ("exports", "error", "evaluations", "cycles", "best_window")
    return all(getattr(first, key) == getattr(second, key) for key in keys)


def top_files(name, frames):
    unit = Unit(TILES)
    results = [unit.run_frame(words) for words in frames]
    errors = [int(result.error) for result in results]
    if errors != EXPECTED_ERRORS.get(name, [0] * len(frames)):
        raise AssertionError(f"{name}: frame_error per frame {errors}")

    # Every reset frame must give the same results after any other configuration
    if name == "errors" and len(results[0].atoms) != 512:
        raise AssertionError("the 513th atom was not dropped")

    if name == "reset":
        other = full_config_words(TABLES[::-1], 12345, 1)
        for words, result in zip(frames, results):
            alone = Unit(TILES)
            for word in other:
                alone.configure(word)
            if not same_result(alone.run_frame(words), result):
                raise AssertionError("a reset frame depends on the frames before it")

    imports = [f"{imp_type << 128 | data:033x}" for words in frames for imp_type, data in words]
    exports = [f"{last << 128 | data:033x}" for result in results for last, data in result.exports]
    summary = []
    for result in results:
        value = (result.words << 112 | len(result.atoms) << 96 | result.evaluations << 64
                 | result.cycles << 32 | result.best_window << 16 | int(result.error))
        summary.append(f"{value:032x}")
    assert len(frames) < 1 << 16 and len(imports) < 1 << 16 and len(exports) < 1 << 16
    counts = [f"{len(frames) << 48 | len(imports) << 16 | len(exports):016x}"]
    files = {"counts.hex": counts, "imports.hex": imports, "exports.hex": exports,
             "frames.hex": summary}
    return files, results


# TILE CASES

class SlotStream:
    def __init__(self):
        self.tile = Tile()
        self.slots = []
        self.partials = []
        self.last_pair = -PIPELINE - 1
        self.last_config = -CONFIG_GAP - 1
        self.pairs = 0
        self.unmasked = 0

    def add(self, kind, sel=0, data=0):
        # Keep configuration away from pairs in flight, as the unit does between frames
        if kind == SLOT_CONFIG:
            while len(self.slots) - self.last_pair <= PIPELINE:
                self.add(SLOT_IDLE)
            self.last_config = len(self.slots)
        if kind == SLOT_PAIR:
            while len(self.slots) - self.last_config <= CONFIG_GAP:
                self.add(SLOT_IDLE)
            self.last_pair = len(self.slots)
            self.pairs += 1
        if kind == SLOT_PAIR and self.tile.atom is not None:
            atom_j, _ = decode_slot_data(data)
            r2 = distance_squared(self.tile.atom, atom_j)
            self.unmasked += pair_mask(self.tile.atom, atom_j, r2, self.tile.cutoff)
        partial = self.tile.step(kind, sel, data)
        self.slots.append(f"{kind << 129 | sel << 128 | data:033x}")
        self.partials.append(f"{partial_word(partial):024x}")

    def configure(self, words):
        for word in words:
            self.add(SLOT_CONFIG, 0, word)

    def load(self, atom):
        self.add(SLOT_EXCHANGE, 1, slot_data(atom, 1))

    def empty(self, junk=0):
        self.add(SLOT_EXCHANGE, 1, junk & ~(1 << 127))

    def pair(self, atom, flag=0):
        self.add(SLOT_PAIR, 0, slot_data(atom, flag))

    def files(self):
        return {"counts.hex": [f"{len(self.slots):08x}"], "slots.hex": self.slots,
                "partials.hex": self.partials}


def as_atom(values, address):
    x, y, z, q, ident = values
    return Atom(x, y, z, q, ident, address, cell_of(x, y, z))


def neighbour(rng, atom_i, cutoff, unmasked):
    """A j atom near atom_i, inside the cutoff and owned by atom_i when unmasked is set."""
    radius = math.isqrt(cutoff)
    while True:
        d = [rng.randint(-radius, radius) for _ in range(3)]
        if sum(value * value for value in d) >= cutoff:
            continue
        offset = [(value << 16) + rng.randint(-HALF + 1, HALF - 1) for value in d]
        x, y, z, _, _ = shifted(atom_i[:4] + (0,), offset)
        cell = cell_of(x, y, z)
        address = rng.randrange(512)
        if cell == atom_i.cell:
            owned = address > atom_i.address
        else:
            owned = FORWARD[atom_i.cell][cell]
        if owned or not unmasked:
            return Atom(x, y, z, random_charge(rng), 0, address, cell)


def random_tile_atom(rng):
    return as_atom(uniform_atom(rng), rng.randrange(512))


def case_tile_random():
    rng = random.Random(1010)
    stream = SlotStream()
    stream.configure(full_config_words(TABLES, KERNEL_CUTOFF, 0))
    cutoff = KERNEL_CUTOFF
    atom_i = None

    while len(stream.slots) < 3000:
        choice = rng.random()
        if choice < 0.06:
            atom_i = random_tile_atom(rng)
            stream.load(atom_i)
        elif choice < 0.08:
            atom_i = None
            stream.empty(rng.getrandbits(128))
        elif choice < 0.14:
            other = random_tile_atom(rng)
            stream.add(SLOT_EXCHANGE, 0, slot_data(other, rng.getrandbits(1)))
        elif choice < 0.19:
            stream.add(SLOT_IDLE, 0, rng.getrandbits(128))
        elif choice < 0.205:
            kind = rng.randrange(3)
            if kind == 0:
                kernel_set, segment = rng.randrange(2), rng.randrange(16)
                row = [value + rng.randint(-50, 50) for value in TABLES[kernel_set][segment]]
                word = coefficient_word(kernel_set, segment, *row)
            elif kind == 1:
                cutoff = rng.choice([KERNEL_CUTOFF, CUTOFF_LIMIT, 600_000_000, 200_000_000])
                word = cutoff_word(cutoff)
            else:
                word = select_word(rng.randrange(2))
            stream.configure([junk_bits(rng, word, kind)])
        else:
            anchor = atom_i or random_tile_atom(rng)
            for _ in range(rng.randint(1, 12)):
                atom_j = neighbour(rng, anchor, cutoff, rng.random() < 0.8)
                stream.pair(atom_j, rng.getrandbits(1))

    stream.empty()
    return stream


def case_tile_bounds():
    stream = SlotStream()
    stream.configure(full_config_words(TABLES, CUTOFF_LIMIT, 0))
    for words, values in bounds_scenarios():
        stream.configure(words)
        atoms = [as_atom(value, address)
                 for address, value in enumerate(sorted(values, key=cell_key))]
        for atom_i in atoms:
            stream.load(atom_i)
            for atom_j in atoms:
                stream.pair(atom_j)
        stream.empty()
    return stream


def case_tile_workload():
    rng = random.Random(1011)
    stream = SlotStream()
    stream.configure(full_config_words(TABLES, KERNEL_CUTOFF, 0))
    own = 5
    while len(stream.slots) < 2800:
        atom_i = random_tile_atom(rng)
        for k in range(TILES):
            if k == own:
                stream.load(atom_i)
            else:
                stream.add(SLOT_EXCHANGE, 0, slot_data(random_tile_atom(rng), 1))
        for _ in range(rng.randint(170, 220)):
            stream.pair(neighbour(rng, atom_i, KERNEL_CUTOFF, True))
    for k in range(TILES):
        if k == own:
            stream.empty()
        else:
            stream.add(SLOT_EXCHANGE, 0, 0)
    return stream


TILE_CASES = {
    "tile_random": case_tile_random,
    "tile_bounds": case_tile_bounds,
    "tile_workload": case_tile_workload,
}


# OUTPUT

def render(lines):
    return "\n".join(HEADER + lines) + "\n"


def build(name):
    if name in TOP_CASES:
        files, results = top_files(name, TOP_CASES[name]())
        figures = {
            "frames": len(results),
            "words": sum(result.words for result in results),
            "records": sum(len(result.exports) for result in results),
            "evaluations": sum(result.evaluations for result in results),
            "cycles": sum(result.cycles for result in results),
            "best": max(result.best_window for result in results),
            "errors": sum(int(result.error) for result in results),
        }
        return files, figures
    stream = TILE_CASES[name]()
    figures = {"slots": len(stream.slots), "pairs": stream.pairs, "unmasked": stream.unmasked}
    return stream.files(), figures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("cases", nargs="*", help="cases to build, all when none is named")
    parser.add_argument("--check", action="store_true",
                        help="compare with the files in tests/cases instead of writing")
    arguments = parser.parse_args()
    names = arguments.cases or list(TOP_CASES) + list(TILE_CASES)

    stale = []
    for name in names:
        files, figures = build(name)
        print(name, " ".join(f"{key}={value}" for key, value in figures.items()))
        folder = CASES / name
        for file_name, lines in files.items():
            path = folder / file_name
            text = render(lines)
            if arguments.check:
                if not path.exists() or path.read_text() != text:
                    stale.append(str(path.relative_to(ROOT)))
            else:
                folder.mkdir(parents=True, exist_ok=True)
                path.write_text(text)

    if stale:
        print("out of date: " + " ".join(stale))
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
