#!/usr/bin/env python3
import argparse
import math
import random
import sys
from collections import defaultdict
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
sys.path.insert(0, str(ROOT))

from model import Unit  # noqa: E402
from model.arith import (CUTOFF_LIMIT, DISPLACEMENT_LIMIT, FORWARD, MASK32,  # noqa: E402
                         cell_axes, cell_of, distance_squared, pair_mask, pair_terms, rhe, sat,
                         segment_and_offset, wrap32)
from model.kernel_table import KERNEL_CUTOFF, TABLES  # noqa: E402
from model.tile import Tile  # noqa: E402
from model.words import (IMPORT_ATOM, IMPORT_CONFIG, IMPORT_LAST,  # noqa: E402
                         IMPORT_RESERVED, SLOT_CONFIG, SLOT_EXCHANGE, SLOT_IDLE, SLOT_PAIR,
                         Atom, atom_record, coefficient_word, cutoff_word, decode_coefficient_word,
                         decode_slot_data, full_config_words, partial_word, select_word,
                         slot_data)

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
BOUNDARIES = (0, 1431655766, 2863311531)   # smallest u of each cell index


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


def displacement_in(rng, low, high):
    """A displacement (a, b, c) with low <= a^2 + b^2 + c^2 <= high and a the largest part."""
    while True:
        a = rng.randint(math.isqrt(low * 4 // 5), math.isqrt(high))
        rest_low, rest_high = low - a * a, high - a * a
        if rest_high < 0:
            continue
        for c in range(math.isqrt(rest_high // 2) + 1):
            b = math.isqrt(rest_high - c * c)
            if b * b >= rest_low - c * c:
                return a, b, c


def three_squares(n):
    while n and n % 4 == 0:
        n //= 4
    return n % 8 != 7


def exact_pair(rng, r2, axis, parity):
    """A displacement with the given r2 whose part on one axis has the given parity."""
    while True:
        d = placed(displacement_in(rng, r2, r2), rng)
        if d[axis] % 2 == parity:
            return d


def placed(displacement, rng):
    """The parts of a displacement on shuffled axes with random signs."""
    parts = [value * rng.choice((-1, 1)) for value in displacement]
    rng.shuffle(parts)
    return parts


# ROUNDING SITES

ROUNDING_SHIFTS = {"dx": 16, "dy": 16, "dz": 16, "qq": 13, "p1": 18, "p2": 18, "k": 17,
                   "fx": 15, "fy": 15, "fz": 15}
TIE_CLASSES = [(step, label) for step in ROUNDING_SHIFTS for label in ("even tie", "odd tie")]
ROUNDING_CLASSES = TIE_CLASSES + [(step, f"half + 2^{bit}")
                                  for step, shift in ROUNDING_SHIFTS.items()
                                  for bit in range(shift - 1)]


def rounding_class(value, shift):
    """An exact tie, or half plus one lower bit under an even quotient, else None."""
    remainder = value & ((1 << shift) - 1)
    half = 1 << (shift - 1)
    odd = (value >> shift) & 1
    if remainder == half:
        return "odd tie" if odd else "even tie"
    extra = remainder - half
    if extra > 0 and extra & (extra - 1) == 0 and not odd:
        return f"half + 2^{extra.bit_length() - 1}"
    return None


def class_residue(step, label):
    """Residue modulo 2^(shift + 1) of an operand in the rounding class."""
    shift = ROUNDING_SHIFTS[step]
    half = 1 << (shift - 1)
    if label == "even tie":
        return half
    if label == "odd tie":
        return half | 1 << shift
    return half + (1 << int(label.split("^")[1]))


def solve(rng, factor, residue, modulus, low, high):
    """A random v in [low, high] with factor * v = residue modulo modulus, for an odd factor."""
    base = residue * pow(factor, -1, modulus) % modulus
    first = -((base - low) // modulus)
    last = (high - base) // modulus
    if first > last:
        return None
    return base + rng.randint(first, last) * modulus


def traced_pair(atom_i, atom_j, cutoff, rows, swap=None):
    """Force on atom i, None when outside the cutoff, and the operand of every rounding.

    The step named by swap takes the other neighbour of its exact quotient, as a fault in that
    rounding would.
    """
    operands = {}

    def rounded(step, value):
        shift = ROUNDING_SHIFTS[step]
        operands[step] = value
        result = rhe(value, shift)
        if step == swap:
            low = value >> shift
            result = low + 1 if result == low else low
        return result

    d = []
    for step, u_i, u_j in (("dx", atom_i.x, atom_j.x), ("dy", atom_i.y, atom_j.y),
                           ("dz", atom_i.z, atom_j.z)):
        part = sat(rounded(step, wrap32(u_j - u_i)), 16)
        d.append(max(-DISPLACEMENT_LIMIT, min(DISPLACEMENT_LIMIT, part)))
    r2 = sum(value * value for value in d)
    segment, t = segment_and_offset(r2)
    c0, c1, c2 = rows[segment]
    s1 = sat(c1 + rounded("p1", t * c2), 18)
    g = sat(c0 + rounded("p2", t * s1), 18)
    qq = sat(rounded("qq", atom_i.q * atom_j.q), 18)
    k = sat(rounded("k", qq * g), 18)
    force = tuple(sat(rounded(step, k * value), 18) for step, value in zip(("fx", "fy", "fz"), d))
    return (force if r2 < cutoff else None), operands


def visible_roundings(atom_i, atom_j, cutoff, rows):
    """Rounding classes of a pair whose other neighbour changes the force, with that change."""
    force, operands = traced_pair(atom_i, atom_j, cutoff, rows)
    if force is not None:
        assert list(force) == pair_terms(atom_i, atom_j, rows)["f"]
    changes = {}
    for step, value in operands.items():
        label = rounding_class(value, ROUNDING_SHIFTS[step])
        if label is None:
            continue
        other, _ = traced_pair(atom_i, atom_j, cutoff, rows, step)
        if other != force:
            before = force or (0, 0, 0)
            after = other or (0, 0, 0)
            changes[(step, label)] = tuple(new - old for new, old in zip(after, before))
    return changes


def rounding_coverage(pairs, cutoff, rows):
    """Rounding classes that change the summed force of some atom, per tile."""
    totals = defaultdict(lambda: defaultdict(lambda: [0, 0, 0]))
    for tile, atom_i, atom_j in pairs:
        for label, change in visible_roundings(atom_i, atom_j, cutoff, rows).items():
            for address, sign in ((atom_i.address, 1), (atom_j.address, -1)):
                entry = totals[(tile, label)][address]
                for axis in range(3):
                    entry[axis] += sign * change[axis]
    covered = defaultdict(set)
    for (tile, label), forces in totals.items():
        if any(any(entry) for entry in forces.values()):
            covered[tile].add(label)
    return covered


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


def test_tables(rng):
    """Two sets of distinct rows with a large kernel that never saturates."""
    rows = set()
    while len(rows) < 32:
        rows.add((rng.choice((-1, 1)) * rng.randint(40000, 80000), rng.randint(-25000, 25000),
                  rng.randint(-25000, 25000)))
    rows = sorted(rows)
    rng.shuffle(rows)
    return [tuple(rows[:16]), tuple(rows[16:])]


def stray_words(rng, cutoff, kernel_set):
    """Cutoff and kernel select words that carry every row number in bits [116:112]."""
    words = []
    for row in rng.sample(range(32), 32):
        for word, kind in ((cutoff_word(cutoff), 1), (select_word(kernel_set), 2)):
            words.append(junk_bits(rng, word, kind) & ~(31 << 112) | row << 112)
    return words


def with_row(rows, segment, row):
    changed = list(rows)
    changed[segment] = row
    return changed


FLAT_ROW = (131071, 0, 0)


def large_charge(rng):
    return rng.choice((-1, 1)) * rng.randint(16000, 32767)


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
    frames += [part for axis in range(3) for part in boundary_frames(rng, axis)]
    return frames + fill_frames(rng)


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


def case_causes():
    rng = random.Random(1018)
    frames = [uniform_frame(rng, 24, full_config())]

    def below(cell):
        return [(IMPORT_ATOM, atom_record(*atom_in_cell(rng, cell)))]

    # A 513th atom in order and an unknown kind among the atoms, then a clean frame
    atoms = atoms_in_order([uniform_atom(rng) for _ in range(513)])
    frames.append(frame(atoms[:300], config([select_word(1) | 5 << 124]), atoms[300:]))
    frames.append(uniform_frame(rng, 20))

    # Each other cause alone: cell order, clamp, reserved imp_type and unknown kinds. The reserved
    # word carries a valid select word, and the cutoff at the limit is kept as it is.
    atoms = atoms_in_order([uniform_atom(rng) for _ in range(30)])
    frames.append(frame(atoms[:15], below(0), atoms[15:]))
    frames.append(uniform_frame(rng, 25, config([cutoff_word(CUTOFF_LIMIT),
                                                 cutoff_word(CUTOFF_LIMIT + 1)])))
    atoms = atoms_in_order([uniform_atom(rng) for _ in range(25)])
    frames.append(frame(atoms[:10], [(IMPORT_RESERVED, select_word(1))], atoms[10:]))
    unknown = [coefficient_word(1, 4, 1, 2, 3) | 3 << 124, cutoff_word(5) | 15 << 124]
    atoms = atoms_in_order([uniform_atom(rng) for _ in range(26)])
    frames.append(frame(atoms[:8], config(unknown[:1]), atoms[8:17], config(unknown[1:]),
                        atoms[17:]))
    frames.append(uniform_frame(rng, 22, config([cutoff_word(KERNEL_CUTOFF), select_word(0)])))

    # Two causes, then causes on the first word: one the frame before lacks, one it has
    atoms = atoms_in_order([uniform_atom(rng) for _ in range(40)])
    frames.append(frame(config([cutoff_word(MASK32)]), atoms[:25], below(0), atoms[25:]))
    atoms = atoms_in_order([uniform_atom(rng) for _ in range(20)])
    frames.append(frame([(IMPORT_RESERVED, 0)], atoms))
    atoms = atoms_in_order([uniform_atom(rng) for _ in range(22)])
    frames.append(frame(config([select_word(0) | 12 << 124]), atoms[:11], below(0), atoms[11:]))

    # A clamp first, ten atoms up to cell 26 and ten below it, so a reset at the midpoint of the
    # load meets a cause already set, and the next word brings another that the reset must drop
    cells = sorted(rng.sample(range(13, 26), 9)) + [26]
    high = [(IMPORT_ATOM, atom_record(*atom_in_cell(rng, cell))) for cell in cells]
    low = [word for _ in range(10) for word in below(rng.randrange(13))]
    frames.append(frame(config([cutoff_word(CUTOFF_LIMIT + 1)]), high, low))
    frames.append(uniform_frame(rng, 20))

    # A 513th atom below the cell of the 512th counts as beyond the 512th alone
    frames.append(frame(atoms_in_order([uniform_atom(rng) for _ in range(512)]), below(0)))
    frames.append(uniform_frame(rng, 30))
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
    frames = [uniform_frame(rng, count, full_config(cutoff, kernel_set))
              for cutoff, kernel_set, count in settings]

    # A group of atoms in cell 0 at its face with cell 1, dropped by a reset in its walk, then small
    # frames in cell 1 at that face, which every tile would own pairs with if it kept its atom
    for count, cell in ((16, 0), (1, 1), (1, 1)):
        atoms = []
        for _ in range(count):
            x = corner_coordinate(rng, cell, BOUNDARIES[1], 1 << 28)
            y, z = ((BOUNDARIES[1] >> 1) + rng.randrange(1 << 28) for _ in range(2))
            atoms.append((x, y, z, large_charge(rng), rng.getrandbits(16)))
        frames.append(frame(full_config(), atoms_in_order(atoms)))
    return frames


def shared_corner(index_a, index_b):
    """A corner coordinate that two cell indices of one axis share."""
    return BOUNDARIES[index_b] if index_b == (index_a + 1) % 3 else BOUNDARIES[index_a]


def corner_coordinate(rng, index, corner, spread):
    """A coordinate in cell index within spread of one of its corners."""
    if corner == BOUNDARIES[index]:
        return corner + rng.randrange(spread)
    return (corner - 1 - rng.randrange(spread)) & MASK32


def boundary_frames(rng, axis):
    """Frames with an atom one below or on a cell boundary and a partner in the third cell.

    Each of the two sits among 15 others of its cell, so each cell is a group of its own. A
    boundary moved by one unit then takes the pair out of both walks, or breaks the cell order.
    """
    reach = (1 << 32) * 2 // 5
    frames = []
    for u, step in ((BOUNDARIES[1] - 1, -reach), (BOUNDARIES[1], reach),
                    (BOUNDARIES[2] - 1, reach), (BOUNDARIES[2], reach)):
        centre = [(1 << 31) + rng.randint(-(1 << 24), 1 << 24) for _ in range(3)]
        partner = [(value + rng.randint(-(1 << 24), 1 << 24)) & MASK32 for value in centre]
        centre[axis] = u
        partner[axis] = (u + step) & MASK32
        atoms = []
        for position in (centre, partner):
            cell = cell_of(*position)
            others = [atom_in_cell(rng, cell)[:3] + (large_charge(rng), rng.getrandbits(16))
                      for _ in range(15)]
            atom = tuple(position) + (large_charge(rng), rng.getrandbits(16))
            atoms += others[:7] + [atom] + others[7:]
        frames.append(frame(atoms_in_order(atoms)))
    return frames


def fill_frames(rng):
    """Frames whose last cell falls by one each time.

    Each frame needs the entry after its last cell set to N, where the frame before left the start
    of that cell, so a missed fill changes the walk of the last cell.
    """
    frames = []
    for last in range(25, -1, -1):
        cells = ([last - 1] * 3 if last else []) + [last] * 2
        near = (last - 1, last) if last else (0, 1)
        corner = [shared_corner(a, b) for a, b in zip(cell_axes(near[0]), cell_axes(near[1]))]
        atoms = []
        for cell in cells:
            position = [corner_coordinate(rng, index, value, 1 << 26)
                        for index, value in zip(cell_axes(cell), corner)]
            atoms.append(tuple(position) + (random_charge(rng), rng.getrandbits(16)))
        frames.append(frame(atoms_in_order(atoms)))
    return frames


def case_table():
    rng = random.Random(1015)
    frames = []
    for kernel_set in (0, 1):
        words = full_config_words(test_tables(rng), CUTOFF_LIMIT, kernel_set)
        words += stray_words(rng, CUTOFF_LIMIT, kernel_set)
        if kernel_set == 0:
            words = full_config_words(TABLES, KERNEL_CUTOFF, 1) + words
        frames.append(uniform_frame(rng, 200, config(words)))
    return frames


def tie_coordinate(rng):
    """A coordinate whose low 16 bits give ties and half-plus-one-bit cases between atoms."""
    choice = rng.random()
    if choice < 0.4:
        low = 0
    elif choice < 0.8:
        low = HALF
    else:
        low = HALF + (1 << rng.randrange(15))
    return rng.getrandbits(16) << 16 | low


def tie_charge(rng):
    choice = rng.randrange(4)
    if choice == 0:
        return -16384
    if choice == 1:
        return -32768
    if choice == 2:
        return 4096 * rng.choice((-7, -5, -3, -1, 1, 3, 5, 7))
    return rng.randrange(-32767, 32768, 2)


def case_ties():
    rng = random.Random(1016)
    frames = []

    # Ties of f where k = 16384, and ties of d where k = 131070, in alternate segments
    rows = [(16384, 0, 0) if segment % 2 else FLAT_ROW for segment in range(16)]
    atoms = [(tie_coordinate(rng), tie_coordinate(rng), tie_coordinate(rng), -32768,
              rng.getrandbits(16)) for _ in range(200)]
    frames.append(frame(config(full_config_words([rows, rows], CUTOFF_LIMIT, 0)),
                        atoms_in_order(atoms)))

    # Ties of qq from 4096 a times odd b, and of k from qq = 65536 with g = 131071 or -131071
    rows = [(131071 if segment % 2 else -131071, 0, 0) for segment in range(16)]
    atoms = [uniform_atom(rng)[:3] + (tie_charge(rng), rng.getrandbits(16)) for _ in range(200)]
    frames.append(frame(config(full_config_words([rows, rows], CUTOFF_LIMIT, 1)),
                        atoms_in_order(atoms)))

    # Ties of p1 in even segments and of p2 in odd ones, both at every odd t
    rows = [(-65536, 131071, -131072) if segment % 2 == 0 else (65536, -131072, 0)
            for segment in range(16)]
    atoms = [uniform_atom(rng)[:3] + (-32768, rng.getrandbits(16)) for _ in range(200)]
    frames.append(frame(config(full_config_words([rows, rows], CUTOFF_LIMIT, 0)),
                        atoms_in_order(atoms)))

    # Every tile holds an atom one below the cutoff from the last atom with even parts, and atoms
    # on the cutoff with an odd part on each axis. All share one cell, so the lower address owns.
    cutoff = 100_000_001
    centre = [BOUNDARIES[1] + (BOUNDARIES[1] >> 1)] * 3
    offsets = [[2 * part for part in placed(displacement_in(rng, cutoff // 4, cutoff // 4), rng)]
               for _ in range(TILES)]
    offsets += [exact_pair(rng, cutoff, axis, 1) for axis in range(3) for _ in range(TILES)]
    atoms = [tuple((u - (d << 16) - rng.randint(-30000, 30000)) & MASK32
                   for u, d in zip(centre, offset)) + (large_charge(rng), rng.getrandbits(16))
             for offset in offsets]
    atoms.append(tuple(centre) + (large_charge(rng), rng.getrandbits(16)))
    assert len({cell_key(atom) for atom in atoms}) == 1
    flat = [FLAT_ROW] * 16
    frames.append(frame(config(full_config_words([flat, flat], cutoff, 0)), atoms_in_order(atoms)))
    return frames


def pair_shape(rng, step, label, segment, rows):
    """Charges and coordinate offset of a pair whose one rounding in the class changes its force."""
    atom_i, atom_j, row = tie_pair(rng, step, label, segment, rows)
    offset = [wrap32(u_j - u_i) for u_i, u_j in zip(atom_i[:3], atom_j[:3])]
    return (atom_i.q, atom_j.q, offset), row


def rounding_frames(rng, shapes, prefix):
    """Frames that give every tile a pair of each shape, rotating the shapes over the tiles.

    The held atoms sit in cell 0 ahead of their partners, which lie in cell 0 or a forward cell, so
    tile k holds address k and owns its pair.
    """
    frames = []
    for turn in range(len(shapes)):
        held = []
        partners = []
        for tile in range(TILES):
            charge_i, charge_j, offset = shapes[(tile + turn) % len(shapes)]
            while True:
                position = atom_in_cell(rng, 0)[:3]
                other = shifted(position + (0, 0), offset)[:3]
                if cell_key(other) == 0 or FORWARD[0][cell_key(other)]:
                    break
            held.append(position + (charge_i, rng.getrandbits(16)))
            partners.append(other + (charge_j, rng.getrandbits(16)))
        frames.append(frame(config(prefix if turn == 0 else []), atoms_in_order(held + partners)))
    return frames


def case_rounding():
    rng = random.Random(1017)
    flat = [FLAT_ROW] * 16
    plain = [(step, label) for step, label in ROUNDING_CLASSES if step not in ("k", "p1", "p2")]
    rowed = [(step, label) for step, label in ROUNDING_CLASSES if step in ("k", "p1", "p2")]

    frames = []
    for first in range(0, len(plain), TILES):
        shapes = [pair_shape(rng, step, label, None, flat)[0]
                  for step, label in plain[first:first + TILES]]
        prefix = full_config_words([flat, flat], CUTOFF_LIMIT, 0) if first == 0 else []
        frames += rounding_frames(rng, shapes, prefix)

    # k, p1 and p2 need rows of their own, eight in set 1 at a time
    for first in range(0, len(rowed), 8):
        rows = list(flat)
        shapes = []
        for segment, (step, label) in zip(range(8, 16), rowed[first:first + 8]):
            shape, rows[segment] = pair_shape(rng, step, label, segment, rows)
            shapes.append(shape)
        words = [coefficient_word(1, segment, *rows[segment]) for segment in range(8, 16)]
        frames += rounding_frames(rng, shapes, words + [select_word(1)])
    return frames

# CASE CHECKS

def frame_pairs(result, cutoff):
    """Unmasked pairs of a frame as (tile, atom_i, atom_j)."""
    held = [None] * TILES
    for slot in result.slots:
        if slot.kind == SLOT_EXCHANGE:
            held[slot.tile] = slot.atom
            continue
        for tile, atom_i in enumerate(held):
            if atom_i is not None and pair_mask(atom_i, slot.atom,
                                                distance_squared(atom_i, slot.atom), cutoff):
                yield tile, atom_i, slot.atom


def check_table(results, settings):
    """Every tile evaluates two pairs or more in every segment of the set each frame selects."""
    fewest = None
    for index, (result, (cutoff, _)) in enumerate(zip(results, settings)):
        counts = defaultdict(int)
        for tile, atom_i, atom_j in frame_pairs(result, cutoff):
            counts[(tile, segment_and_offset(distance_squared(atom_i, atom_j))[0])] += 1
        thin = [key for key in ((tile, segment) for tile in range(TILES) for segment in range(16))
                if counts[key] < 2]
        if thin:
            raise AssertionError(f"table frame {index}: under two pairs at (tile, segment) {thin}")
        least = min(counts.values())
        fewest = least if fewest is None else min(fewest, least)
    return {"fewest_pairs_per_segment": fewest}


def check_ties(results, settings):
    """Every tile sees an even and an odd tie at every rounding step, and each changes an export."""
    covered = defaultdict(set)
    for result, (cutoff, rows) in zip(results, settings):
        for tile, labels in rounding_coverage(frame_pairs(result, cutoff), cutoff, rows).items():
            covered[tile] |= labels
    for tile in range(TILES):
        missing = sorted(set(TIE_CLASSES) - covered[tile])
        if missing:
            raise AssertionError(f"ties: tile {tile} shows no {missing}")
    return {"fewest_classes_per_tile": min(len(covered[tile] & set(ROUNDING_CLASSES))
                                           for tile in range(TILES))}


def check_rounding(results, settings):
    """Every tile shows every rounding class with a change in some exported force."""
    covered = defaultdict(set)
    for result, (cutoff, rows) in zip(results, settings):
        for tile, labels in rounding_coverage(frame_pairs(result, cutoff), cutoff, rows).items():
            covered[tile] |= labels
    for tile in range(TILES):
        missing = sorted(set(ROUNDING_CLASSES) - covered[tile])
        if missing:
            raise AssertionError(f"rounding: tile {tile} shows no {missing}")
    return {"classes_per_tile": len(ROUNDING_CLASSES)}


TOP_CASES = {
    "workload": case_workload,
    "frames": case_frames,
    "cells": case_cells,
    "groups": case_groups,
    "bounds": case_bounds,
    "errors": case_errors,
    "stalls": case_stalls,
    "reset": case_reset,
    "table": case_table,
    "ties": case_ties,
    "rounding": case_rounding,
    "causes": case_causes,
}

TOP_CHECKS = {"table": check_table, "ties": check_ties, "rounding": check_rounding}


EXPECTED_ERRORS = {
    "bounds": [0] * 23 + [1, 1, 1, 0],
    "errors": [1, 0, 1, 0, 1, 0, 1, 0, 1, 1, 0],
    "causes": [0, 1, 0, 1, 1, 1, 1, 0, 1, 1, 1, 1, 0, 1, 0],
}

# Causes as in bits [127:124] of a record: 1 beyond the 512th atom, 2 cell order, 4 clamp, 8 reserved
# imp_type or unknown kind
EXPECTED_CAUSES = {
    "bounds": [0] * 23 + [4, 4, 4, 0],
    "errors": [1, 0, 2, 0, 8, 0, 8, 0, 2, 8, 0],
    "causes": [0, 9, 0, 2, 4, 8, 8, 0, 6, 8, 10, 6, 0, 1, 0],
}


def same_result(first, second):
    keys = ("exports", "error", "evaluations", "cycles", "best_window")
    return all(getattr(first, key) == getattr(second, key) for key in keys)


def top_files(name, frames):
    unit = Unit(TILES)
    results = []
    settings = []
    for words in frames:
        results.append(unit.run_frame(words))
        reference = unit.tiles[0]
        settings.append((reference.cutoff, tuple(reference.tables[reference.select])))
    errors = [int(result.error) for result in results]
    if errors != EXPECTED_ERRORS.get(name, [0] * len(frames)):
        raise AssertionError(f"{name}: frame_error per frame {errors}")
    causes = [result.causes for result in results]
    if causes != EXPECTED_CAUSES.get(name, [0] * len(frames)):
        raise AssertionError(f"{name}: error causes per frame {causes}")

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
                 | result.cycles << 32 | result.best_window << 16 | result.causes << 1
                 | int(result.error))
        summary.append(f"{value:032x}")
    assert len(frames) < 1 << 16 and len(imports) < 1 << 16 and len(exports) < 1 << 16
    counts = [f"{len(frames) << 48 | len(imports) << 16 | len(exports):016x}"]
    files = {"counts.hex": counts, "imports.hex": imports, "exports.hex": exports,
             "frames.hex": summary}
    checked = TOP_CHECKS[name](results, settings) if name in TOP_CHECKS else {}
    return files, results, checked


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
        self.resets = 0
        self.reset_next = False
        self.evaluated = []
        self.figures = {}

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

        marker = int(self.reset_next)
        if self.reset_next:
            self.tile.reset()
            self.reset_next = False

        if kind == SLOT_PAIR and self.tile.atom is not None:
            atom_j, _ = decode_slot_data(data)
            r2 = distance_squared(self.tile.atom, atom_j)
            if pair_mask(self.tile.atom, atom_j, r2, self.tile.cutoff):
                self.unmasked += 1
                rows = tuple(self.tile.tables[self.tile.select])
                self.evaluated.append((self.tile.atom, atom_j, self.tile.cutoff, rows))
        partial = self.tile.step(kind, sel, data)
        self.slots.append(f"{marker << 131 | kind << 129 | sel << 128 | data:033x}")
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

    def reset(self):
        """Bit 131 of the next slot holds the tile in reset for 16 cycles before it."""
        while len(self.slots) - self.last_config <= CONFIG_GAP:
            self.add(SLOT_IDLE)
        self.reset_next = True
        self.resets += 1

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


# TABLE WRITES

def owned_partner(rng, atom_i, offset, charge):
    """Atom j at atom_i plus a coordinate offset, or None when atom_i would not own the pair."""
    x, y, z, _, _ = shifted(atom_i[:4] + (0,), offset)
    cell = cell_of(x, y, z)
    if cell == atom_i.cell:
        address = rng.randrange(atom_i.address + 1, 512)
    elif FORWARD[atom_i.cell][cell]:
        address = rng.randrange(512)
    else:
        return None
    return Atom(x, y, z, charge, 0, address, cell)


def place_pair(rng, charge_i, charge_j, offset):
    """A held atom and an owned partner at a coordinate offset from it."""
    while True:
        atom_i = as_atom(uniform_atom(rng)[:3] + (charge_i, 0), rng.randrange(500))
        atom_j = owned_partner(rng, atom_i, offset, charge_j)
        if atom_j is not None:
            return atom_i, atom_j


def case_tile_table():
    rng = random.Random(1012)
    stream = SlotStream()
    stream.configure(full_config_words(TABLES, KERNEL_CUTOFF, 0))
    tables = test_tables(rng)
    stream.configure(full_config_words(tables, CUTOFF_LIMIT, 0))

    # Every row is evaluated after cutoff and select words that name it, and each row's pairs
    # tell it from every other row, from the rows it replaced and from the stray words
    others = {row for rows in tables + list(TABLES) for row in rows}
    for kernel_set in (0, 1):
        strays = stray_words(rng, CUTOFF_LIMIT, kernel_set)
        stream.configure(strays)
        others.update(decode_coefficient_word(word)[2] for word in strays)
        rows = tables[kernel_set]
        for segment in range(16):
            low = segment << 26
            high = min((segment + 1) << 26, CUTOFF_LIMIT) - 1
            atom_i = as_atom(uniform_atom(rng)[:3] + (large_charge(rng), 0), rng.randrange(500))
            stream.load(atom_i)
            missing = sorted(others - {rows[segment]})
            pairs = 0
            for _ in range(2000):
                if not missing and pairs >= 3:
                    break
                d = placed(displacement_in(rng, low, high), rng)
                atom_j = owned_partner(rng, atom_i, offset_for(d, rng), large_charge(rng))
                if atom_j is None:
                    continue
                force = pair_terms(atom_i, atom_j, rows)["f"]
                left = [row for row in missing
                        if pair_terms(atom_i, atom_j, with_row(rows, segment, row))["f"] == force]
                if len(left) < len(missing) or not missing:
                    stream.pair(atom_j)
                    pairs += 1
                    missing = left
            if missing:
                raise AssertionError(f"tile_table: set {kernel_set} segment {segment} cannot tell "
                                     f"its row from {missing}")
    stream.empty()
    return stream


# ROUNDING TIES


def tie_candidate(rng, step, label, segment):
    """Charges, coordinate offset and, for k, p1 and p2, the row of a pair in a rounding class."""
    shift = ROUNDING_SHIFTS[step]
    residue = class_residue(step, label)
    modulus = 1 << (shift + 1)

    if step in ("dx", "dy", "dz"):
        offset = offset_for([rng.randint(-4000, 4000) for _ in range(3)], rng)
        offset["xyz".index(step[1])] = solve(rng, 1, residue, modulus, -(30000 << 16), 30000 << 16)
        return -32768, -32768, offset, None

    # With qi = 8192 and the flat row, qq and k both equal qj
    if step in ("fx", "fy", "fz"):
        while True:
            charge = rng.choice((-1, 1)) * rng.randrange(2001, 32768, 2)
            part = solve(rng, charge, residue, modulus, -32000, 32000)
            if part is not None and abs(part) >= 1000:
                break
        d = [rng.randint(-3000, 3000) for _ in range(3)]
        d["xyz".index(step[1])] = part
        return 8192, charge, offset_for(d, rng), None

    if step == "qq":
        while True:
            charge_i = rng.choice((-1, 1)) * rng.randrange(3, 32768, 2)
            charge_j = solve(rng, charge_i, residue, modulus, -32768, 32767)
            if charge_j is not None:
                break
        d = placed([rng.randint(20000, 32000), rng.randint(0, 3000), rng.randint(0, 3000)], rng)
        return charge_i, charge_j, offset_for(d, rng), None

    low = segment << 26
    high = min((segment + 1) << 26, CUTOFF_LIMIT) - 1
    if step == "k":
        charge = rng.choice((-1, 1)) * rng.randrange(1001, 32768, 2)
        scale = solve(rng, charge, residue, 1 << 18, -131072, 131071)
        d = placed(displacement_in(rng, low, high), rng)
        return 8192, charge, offset_for(d, rng), (scale, 0, 0)

    # p1 and p2 take t from r2, so the distance follows t
    while True:
        t = rng.randrange((1 << 17) + 1, 1 << 18, 2)
        coefficient = solve(rng, t, residue, modulus, -131072, 131071)
        if coefficient is not None and (low | t << 8) + 255 <= high:
            break
    d = placed(displacement_in(rng, low | t << 8, (low | t << 8) + 255), rng)
    row = (0, 0, coefficient) if step == "p1" else (0, coefficient, 0)
    return -32768, -32768, offset_for(d, rng), row


def tie_pair(rng, step, label, segment, rows):
    for _ in range(5000):
        charge_i, charge_j, offset, row = tie_candidate(rng, step, label, segment)
        trial = rows if row is None else with_row(rows, segment, row)
        atom_i, atom_j = place_pair(rng, charge_i, charge_j, offset)
        if (step, label) in visible_roundings(atom_i, atom_j, CUTOFF_LIMIT, trial):
            return atom_i, atom_j, row
    raise AssertionError(f"no pair shows the {label} of {step}")


def case_tile_ties():
    rng = random.Random(1013)
    stream = SlotStream()
    flat = [FLAT_ROW] * 16
    stream.configure(full_config_words([flat, flat], CUTOFF_LIMIT, 0))

    # Roundings of d, qq and f on the flat rows of set 0
    for step, label in ROUNDING_CLASSES:
        if step not in ("k", "p1", "p2"):
            atom_i, atom_j, _ = tie_pair(rng, step, label, None, flat)
            stream.load(atom_i)
            stream.pair(atom_j)

    # Roundings of k, p1 and p2 each need a row of their own, so they take set 1 eight at a time
    targets = [(step, label) for step, label in ROUNDING_CLASSES if step in ("k", "p1", "p2")]
    for first in range(0, len(targets), 8):
        rows = list(flat)
        pairs = []
        for segment, (step, label) in zip(range(8, 16), targets[first:first + 8]):
            atom_i, atom_j, rows[segment] = tie_pair(rng, step, label, segment, rows)
            pairs.append((atom_i, atom_j))
        stream.configure([coefficient_word(1, segment, *rows[segment]) for segment in range(8, 16)]
                         + [select_word(1)])
        for atom_i, atom_j in pairs:
            stream.load(atom_i)
            stream.pair(atom_j)

    # One below the cutoff with an even part, and on it with an odd part, on each axis. The
    # largest cutoff is left out, because 32767^2 - 1 = 2^16 * 16383 is no sum of three squares.
    cutoffs = []
    while len(cutoffs) < 4:
        cutoff = rng.randrange(1 << 24, CUTOFF_LIMIT)
        if cutoff % 4 and three_squares(cutoff) and three_squares(cutoff - 1):
            cutoffs.append(cutoff)
    stream.configure([select_word(0)])
    for cutoff in cutoffs:
        stream.configure([cutoff_word(cutoff)])
        for axis in range(3):
            for r2, parity in ((cutoff - 1, 0), (cutoff, 1)):
                d = exact_pair(rng, r2, axis, parity)
                atom_i, atom_j = place_pair(rng, large_charge(rng), large_charge(rng),
                                            offset_for(d, rng))
                stream.load(atom_i)
                stream.pair(atom_j)

    # Largest qq, k and f
    stream.configure([cutoff_word(CUTOFF_LIMIT), coefficient_word(1, 15, -131072, 0, 0),
                      select_word(1)])
    for charge_i, charge_j in ((-32768, -32768), (-32768, 32767), (32767, 32767)):
        for axis in range(3):
            d = [0, 0, 0]
            d[axis] = rng.choice((-1, 1)) * 32766
            atom_i, atom_j = place_pair(rng, charge_i, charge_j, offset_for(d, rng))
            stream.load(atom_i)
            stream.pair(atom_j)

    # Quotients one bit away from -32768, which the clamp leaves alone
    stream.configure([select_word(0)])
    for axis in range(3):
        for bit in range(15):
            offset = [rng.randint(-HALF + 1, HALF - 1) for _ in range(3)]
            offset[axis] = ((-32768 + (1 << bit)) << 16) + rng.randint(0, HALF - 1)
            atom_i, atom_j = place_pair(rng, -32768, -32768, offset)
            stream.load(atom_i)
            stream.pair(atom_j)
    stream.empty()

    covered = set()
    for atom_i, atom_j, cutoff, rows in stream.evaluated:
        covered.update(visible_roundings(atom_i, atom_j, cutoff, rows))
    missing = sorted(set(ROUNDING_CLASSES) - covered)
    if missing:
        raise AssertionError(f"tile_ties: no visible pair for {missing}")
    stream.figures["classes"] = len(covered & set(ROUNDING_CLASSES))
    return stream


# RESETS

def case_tile_reset():
    rng = random.Random(1014)
    stream = SlotStream()
    stream.configure(full_config_words(TABLES, KERNEL_CUTOFF, 1))
    cutoff = KERNEL_CUTOFF

    for index in range(16):
        atom_i = random_tile_atom(rng)
        stream.load(atom_i)
        for _ in range(rng.randint(24, 40)):
            stream.pair(neighbour(rng, atom_i, cutoff, rng.random() < 0.9))

        # The reset meets pairs in flight, f_i on its way out, a fresh atom or a second reset
        variant = index % 4
        if variant == 1:
            stream.load(random_tile_atom(rng))
            for _ in range(rng.randint(0, 12)):
                stream.add(SLOT_IDLE, 0, rng.getrandbits(128))
        elif variant == 2:
            atom_i = random_tile_atom(rng)
            stream.load(atom_i)
            for _ in range(rng.randint(0, 3)):
                stream.add(SLOT_IDLE, 0, rng.getrandbits(128))
        stream.reset()
        if variant == 3:
            for _ in range(rng.randint(1, 3)):
                stream.pair(neighbour(rng, atom_i, cutoff, True))
            stream.reset()

        # The tile is empty after the reset, so pairs give zero and the exchange returns zero
        for _ in range(rng.randint(2, 6)):
            stream.pair(neighbour(rng, atom_i, cutoff, True))
        stream.add(SLOT_EXCHANGE, 1, slot_data(random_tile_atom(rng), 0))

        # Configuration written between resets is kept too
        if index in (6, 11):
            cutoff = rng.choice([600_000_000, CUTOFF_LIMIT])
            stream.configure([cutoff_word(cutoff), select_word(index % 2)])
    stream.empty()
    return stream


TILE_CASES = {
    "tile_random": case_tile_random,
    "tile_bounds": case_tile_bounds,
    "tile_workload": case_tile_workload,
    "tile_table": case_tile_table,
    "tile_ties": case_tile_ties,
    "tile_reset": case_tile_reset,
}


# OUTPUT

def render(lines):
    return "\n".join(HEADER + lines) + "\n"


def build(name):
    if name in TOP_CASES:
        files, results, checked = top_files(name, TOP_CASES[name]())
        figures = {
            "frames": len(results),
            "words": sum(result.words for result in results),
            "records": sum(len(result.exports) for result in results),
            "evaluations": sum(result.evaluations for result in results),
            "cycles": sum(result.cycles for result in results),
            "best": max(result.best_window for result in results),
            "errors": sum(int(result.error) for result in results),
            **checked,
        }
        return files, figures
    stream = TILE_CASES[name]()
    figures = {"slots": len(stream.slots), "pairs": stream.pairs, "unmasked": stream.unmasked,
               "resets": stream.resets, **stream.figures}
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
