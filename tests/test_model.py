import random
import subprocess
import sys
from collections import Counter
from fractions import Fraction
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
sys.path.insert(0, str(ROOT))
sys.path.insert(0, str(ROOT / "tests"))

from model import (CUTOFF_LIMIT, FORWARD, FrontEnd, Tile, Unit, charge_product,  # noqa: E402
                   displacement, issue, kernel, pair_terms, rhe, sat, schedule)
from model.arith import cell_of  # noqa: E402
from model.direct import direct_forces  # noqa: E402
from model.kernel_table import KERNEL_CUTOFF, TABLES  # noqa: E402
from model.unit import Slot  # noqa: E402
from model.kernels import (fit_tables, kernel_errors, kernel_tolerance,  # noqa: E402
                           pair_force_errors)
from model.words import (CAUSE_BEYOND, CAUSE_CLAMP, CAUSE_ORDER, CAUSE_UNKNOWN,  # noqa: E402
                         IMPORT_ATOM, IMPORT_CONFIG, IMPORT_LAST, IMPORT_RESERVED, SLOT_EXCHANGE,
                         SLOT_PAIR, Atom, atom_record, coefficient_word, cutoff_word,
                         full_config_words, select_word, slot_data)
import gen_cases  # noqa: E402

MASK32 = (1 << 32) - 1
CELL_WIDTH = (1 << 32) // 3


# FRAME BUILDERS

def point_in_cell(rng, cell, spread=None):
    axes = (cell % 3, (cell // 3) % 3, cell // 9)
    if spread is None:
        return tuple(index * CELL_WIDTH + 1 + rng.randrange(CELL_WIDTH - 2) for index in axes)
    return tuple(index * CELL_WIDTH + CELL_WIDTH // 2 + rng.randrange(spread) for index in axes)


def atoms_from_cells(rng, cells, spread=None):
    values = []
    for cell in sorted(cells):
        x, y, z = point_in_cell(rng, cell, spread)
        values.append((x, y, z, rng.randrange(-32768, 32768), rng.getrandbits(16)))
    return values


def uniform_values(rng, count):
    values = [(rng.getrandbits(32), rng.getrandbits(32), rng.getrandbits(32),
               rng.randrange(-32768, 32768), rng.getrandbits(16)) for _ in range(count)]
    return sorted(values, key=lambda value: cell_of(*value[:3]))


def frame_words(values, config=()):
    words = [(IMPORT_CONFIG, word) for word in config]
    words += [(IMPORT_ATOM, atom_record(*value)) for value in values]
    words[-1] = (IMPORT_LAST, words[-1][1])
    return words


def as_atoms(values):
    return [Atom(x, y, z, q, ident, address, cell_of(x, y, z))
            for address, (x, y, z, q, ident) in enumerate(values)]


def full_config(cutoff=KERNEL_CUTOFF, kernel_set=0):
    return full_config_words(TABLES, cutoff, kernel_set)


def sample_frames(rng):
    yield uniform_values(rng, 1)
    yield uniform_values(rng, 17)
    yield uniform_values(rng, 100)
    yield atoms_from_cells(rng, [rng.randrange(27) for _ in range(40)])
    yield atoms_from_cells(rng, [13] * 30 + [14] * 20 + [26] * 5, spread=1 << 28)


# ROUNDING AND SATURATION

def test_rounding_ties():
    assert [rhe(value, 1) for value in (1, 3, 5, 7, -1, -3, -5, -7)] == [0, 2, 2, 4, 0, -2, -2, -4]
    assert [rhe(value, 16) for value in (0x18000, 0x28000, -0x18000, -0x28000)] == [2, 2, -2, -2]
    assert rhe(0x17FFF, 16) == 1 and rhe(0x18001, 16) == 2

    rng = random.Random(1)
    for _ in range(20000):
        shift = rng.choice([1, 13, 15, 16, 17, 18])
        value = rng.randrange(-(1 << 40), 1 << 40)
        if rng.random() < 0.3:
            value = (value >> shift << shift) | (1 << (shift - 1))
        assert rhe(value, shift) == round(Fraction(value, 1 << shift))
        assert rhe(-value, shift) == -rhe(value, shift)


def test_saturation():
    assert sat(131072, 18) == 131071 and sat(-131073, 18) == -131072 and sat(-131072, 18) == -131072

    assert displacement(0, 0x7FFF8000) == 32767
    assert displacement(0, 0x7FFF7FFF) == 32767
    assert displacement(0, 0x7FFE8000) == 32766
    assert displacement(0, 0x80000000) == -32767
    assert displacement(0x80000000, 0) == -32767
    assert displacement(0, -0x7FFF8000 & MASK32) == -32767
    assert displacement(0xFFFF0000, 0x00020000) == 3

    assert charge_product(-32768, -32768) == 131071
    assert charge_product(32767, 32767) == 131064
    assert charge_product(-32768, 32767) == -131068
    assert charge_product(4096, 3) == 2 and charge_product(4096, 5) == 2

    rows = [(131071, 131071, 131071), (-131072, -131072, -131072)] * 8
    assert kernel(rows, 0x3FFFF00) == 131071
    assert kernel(rows, (1 << 26) + 0x3FFFF00) == -131072


def test_antisymmetry():
    rng = random.Random(2)
    for _ in range(3000):
        base = [rng.getrandbits(32) for _ in range(3)]
        reach = rng.choice([1 << 20, 1 << 28, 1 << 31])
        other = [(value + rng.randrange(-reach, reach)) & MASK32 for value in base]
        if rng.random() < 0.2:
            other[0] = (base[0] + rng.randrange(-2, 3) * 0x8000 + rng.getrandbits(8) * 0x10000) & MASK32
        atom_i = Atom(*base, rng.randrange(-32768, 32768), 0, 0, 0)
        atom_j = Atom(*other, rng.randrange(-32768, 32768), 0, 1, 0)
        rows = TABLES[rng.randrange(2)]
        forward = pair_terms(atom_i, atom_j, rows)
        backward = pair_terms(atom_j, atom_i, rows)
        assert forward["r2"] == backward["r2"]
        if forward["r2"] < CUTOFF_LIMIT:
            assert forward["f"] == [-value for value in backward["f"]]


# CELLS AND SCHEDULE

def test_forward_neighbours():
    for i in range(27):
        assert not FORWARD[i][i]
        assert sum(FORWARD[i]) == 13
        for j in range(27):
            if i != j:
                assert FORWARD[i][j] != FORWARD[j][i]


def test_pairs_covered_once():
    rng = random.Random(3)
    for tiles in (12, 14, 16):
        for values in sample_frames(rng):
            atoms = as_atoms(values)
            front_end = FrontEnd()
            front_end.load(frame_words(values), lambda word: None)
            held = [None] * tiles
            evaluated = Counter()
            returned = Counter()

            for slot in schedule(atoms, front_end.start, tiles):
                if slot.kind == SLOT_EXCHANGE:
                    if held[slot.tile] is not None:
                        returned[held[slot.tile].address] += 1
                        assert slot.bank_address == held[slot.tile].address
                    held[slot.tile] = slot.atom
                    continue
                for atom_i in held:
                    if atom_i is None:
                        continue
                    atom_j = slot.atom
                    same = atom_i.cell == atom_j.cell
                    if (same and atom_j.address > atom_i.address) or FORWARD[atom_i.cell][atom_j.cell]:
                        evaluated[frozenset((atom_i.address, atom_j.address))] += 1

            count = len(atoms)
            assert held == [None] * tiles
            assert returned == Counter(range(count))
            assert len(evaluated) == count * (count - 1) // 2
            assert set(evaluated.values()) <= {1}


def test_cell_table_fill():
    rng = random.Random(4)
    front_end = FrontEnd()
    ignore = lambda word: None  # noqa: E731

    front_end.load(frame_words(atoms_from_cells(rng, [2, 2, 5, 26])), ignore)
    assert front_end.start == [0] * 3 + [2] * 3 + [3] * 21 + [4]

    front_end.load(frame_words(atoms_from_cells(rng, range(27))), ignore)
    assert front_end.start == list(range(28))

    front_end.load(frame_words(atoms_from_cells(rng, [13])), ignore)
    assert front_end.start == [0] * 14 + [1] * 14

    values = atoms_from_cells(rng, [3, 7]) + atoms_from_cells(rng, [5])
    atoms, error = front_end.load(frame_words(values), ignore)
    assert error and len(atoms) == 2
    assert front_end.start == [0] * 4 + [1] * 4 + [2] * 20

    for _ in range(50):
        cells = [rng.randrange(27) for _ in range(rng.randint(1, 60))]
        front_end.load(frame_words(atoms_from_cells(rng, cells)), ignore)
        assert front_end.start == [sum(cell < limit for cell in cells) for limit in range(28)]


def test_direct_matches_schedule():
    rng = random.Random(5)
    unit = Unit(cross_check=False)
    config = full_config()
    for values in list(sample_frames(rng)) + [uniform_values(rng, 300)]:
        result = unit.run_frame(frame_words(values, config))
        config = [select_word(rng.randrange(2)), cutoff_word(rng.choice([KERNEL_CUTOFF, CUTOFF_LIMIT]))]
        tile = unit.tiles[0]
        expected = direct_forces(result.atoms, tile.cutoff, tile.tables[tile.select])
        for (_, data), force, atom in zip(result.exports, expected, result.atoms):
            exported = tuple(((data >> shift) & MASK32) for shift in (0, 32, 64))
            assert exported == tuple(value & MASK32 for value in force), atom.address
            assert (data >> 96) & 0xFFFF == atom.ident


def test_stall_rule_hand_made():
    slots = [Slot(SLOT_PAIR, None, None, address, 1) for address in (None, 0, 1, 2, 4)]
    cycles = issue(slots)
    assert [cycle is None for cycle in cycles] == [False] * 4 + [True, False]

    # Group 1 walks address 0 then jumps to 16, and the last exchange returns 16
    rng = random.Random(6)
    values = atoms_from_cells(rng, [12] + [13] * 15 + [14])
    result = Unit().run_frame(frame_words(values, full_config()))
    idle = [t for t, cycle in enumerate(result.issue) if cycle is None]
    assert idle == [33, 51, 53]
    assert result.cycles == 55
    assert result.evaluations == 17 * 16 + 2 * 1
    assert result.best_window == result.evaluations

    # Best window against a plain scan of every 64-cycle span
    result = Unit().run_frame(frame_words(uniform_values(rng, 120), full_config()))
    per_cycle = [0 if cycle is None else cycle[1] for cycle in result.issue]
    spans = [sum(per_cycle[t:t + 64]) for t in range(len(per_cycle) - 63)]
    assert result.best_window == max(spans)
    assert result.evaluations == sum(per_cycle)


def test_front_end_errors():
    rng = random.Random(7)
    unit = Unit()

    result = unit.run_frame(frame_words(uniform_values(rng, 513), full_config()))
    assert result.error and len(result.atoms) == 512 and len(result.exports) == 512

    result = unit.run_frame(frame_words(uniform_values(rng, 20)))
    assert not result.error

    values = uniform_values(rng, 30)
    values.insert(20, atoms_from_cells(rng, [0])[0])
    result = unit.run_frame(frame_words(values))
    assert result.error and len(result.atoms) == 30

    words = frame_words(uniform_values(rng, 10))
    result = unit.run_frame([(IMPORT_RESERVED, 0)] + words)
    assert result.error and len(result.atoms) == 10

    unknown = coefficient_word(0, 2, 1, 2, 3) | 8 << 124
    result = unit.run_frame(frame_words(uniform_values(rng, 10), [unknown]))
    assert result.error and unit.tiles[0].tables[0][2] == TABLES[0][2]

    result = unit.run_frame(frame_words(uniform_values(rng, 10), [cutoff_word(CUTOFF_LIMIT)]))
    assert not result.error and unit.tiles[0].cutoff == CUTOFF_LIMIT
    result = unit.run_frame(frame_words(uniform_values(rng, 10), [cutoff_word(CUTOFF_LIMIT + 1)]))
    assert result.error and all(tile.cutoff == CUTOFF_LIMIT for tile in unit.tiles)

    noisy = select_word(1) | rng.getrandbits(123) << 1
    result = unit.run_frame(frame_words(uniform_values(rng, 10), [noisy]))
    assert not result.error and unit.tiles[0].select == 1


def test_front_end_causes():
    rng = random.Random(12)
    front_end = FrontEnd()
    ignore = lambda word: None  # noqa: E731

    def causes(words):
        return front_end.load(words, ignore)[1]

    # Each cause alone, and the limit itself is no cause
    values = uniform_values(rng, 40)
    assert causes(frame_words(values)) == 0
    assert causes(frame_words(uniform_values(rng, 513))) == CAUSE_BEYOND
    stray = atoms_from_cells(rng, [0])[0]
    assert cell_of(*values[29][:3]) > 0
    assert causes(frame_words(values[:30] + [stray] + values[30:])) == CAUSE_ORDER
    for cutoff, expected in ((CUTOFF_LIMIT, 0), (CUTOFF_LIMIT + 1, CAUSE_CLAMP),
                             (MASK32, CAUSE_CLAMP)):
        assert causes(frame_words(values, [cutoff_word(cutoff)])) == expected
    assert causes([(IMPORT_RESERVED, cutoff_word(MASK32))] + frame_words(values)) == CAUSE_UNKNOWN
    for kind in range(3, 16):
        assert causes(frame_words(values, [select_word(0) | kind << 124])) == CAUSE_UNKNOWN

    # A 513th atom below the previous cell counts as beyond the 512th only
    values = uniform_values(rng, 512)
    assert cell_of(*values[-1][:3]) > 0
    assert causes(frame_words(values + [stray])) == CAUSE_BEYOND
    assert causes(frame_words(values + [stray, values[-1], stray])) == CAUSE_BEYOND

    # Causes add up within a frame, and each frame starts clear
    words = frame_words(values[:100] + [stray] + values[100:] + [stray],
                        [cutoff_word(MASK32), 9 << 124])
    words.insert(50, (IMPORT_RESERVED, 0))
    assert causes(words) == CAUSE_BEYOND | CAUSE_ORDER | CAUSE_CLAMP | CAUSE_UNKNOWN
    assert causes(frame_words(values[:20], [cutoff_word(MASK32)])) == CAUSE_CLAMP
    assert causes(frame_words(values[:20])) == 0


def test_export_causes():
    rng = random.Random(13)
    unit = Unit()

    def records(words):
        result = unit.run_frame(words)
        assert result.error == (result.causes != 0)
        assert all((data >> 112) & 0xFFF == 0 for _, data in result.exports)
        assert {data >> 124 for _, data in result.exports} == {result.causes}
        return result

    values = uniform_values(rng, 40)
    stray = atoms_from_cells(rng, [0])[0]
    assert cell_of(*values[19][:3]) > 0
    result = records(frame_words(values[:20] + [stray] + values[20:], full_config()))
    assert result.causes == CAUSE_ORDER and len(result.exports) == 40

    words = frame_words(values, [cutoff_word(CUTOFF_LIMIT + 1)])
    result = records([(IMPORT_RESERVED, 0)] + words)
    assert result.causes == CAUSE_CLAMP | CAUSE_UNKNOWN

    # The forces and IDs are those of a clean frame, and the next frame exports no causes
    clean = Unit()
    for word in full_config(cutoff=CUTOFF_LIMIT):
        clean.configure(word)
    mask = (1 << 124) - 1
    assert [(last, data & mask) for last, data in result.exports] == clean.run_frame(
        frame_words(values)).exports
    assert records(frame_words(values)).causes == 0


def test_tile_exchange():
    tile = Tile()
    for word in full_config():
        tile.configure(word)
    atoms = as_atoms(atoms_from_cells(random.Random(8), [13, 13], spread=1 << 26))
    pair = pair_terms(atoms[0], atoms[1], TABLES[0])["f"]
    assert any(pair)

    assert tile.step(SLOT_EXCHANGE, 1, slot_data(atoms[0], 1)) == (0, 0, 0)
    assert tile.step(SLOT_PAIR, 0, slot_data(atoms[1], 0)) == tuple(-value for value in pair)
    assert tile.step(SLOT_PAIR, 0, slot_data(atoms[0], 1)) == (0, 0, 0)
    assert tile.step(SLOT_EXCHANGE, 0, slot_data(atoms[1], 0)) == (0, 0, 0)
    assert tile.step(SLOT_EXCHANGE, 1, 0) == tuple(pair)
    assert tile.atom is None
    assert tile.step(SLOT_PAIR, 0, slot_data(atoms[1], 0)) == (0, 0, 0)
    assert tile.step(SLOT_EXCHANGE, 1, slot_data(atoms[1], 1)) == (0, 0, 0)


def test_tile_reset():
    tile = Tile()
    for word in full_config(cutoff=CUTOFF_LIMIT, kernel_set=1):
        tile.configure(word)
    atoms = as_atoms(atoms_from_cells(random.Random(9), [13, 13], spread=1 << 26))
    tile.step(SLOT_EXCHANGE, 1, slot_data(atoms[0], 1))
    assert any(tile.step(SLOT_PAIR, 0, slot_data(atoms[1], 0)))

    tile.reset()
    assert tile.atom is None and tile.force == [0, 0, 0]
    assert (tile.cutoff, tile.select, tile.tables[1]) == (CUTOFF_LIMIT, 1, list(TABLES[1]))
    assert tile.step(SLOT_PAIR, 0, slot_data(atoms[1], 0)) == (0, 0, 0)
    assert tile.step(SLOT_EXCHANGE, 1, slot_data(atoms[0], 1)) == (0, 0, 0)


# KERNELS

def test_kernel_accuracy():
    for rows in TABLES:
        for row in rows:
            assert all(-(1 << 17) <= value < (1 << 17) for value in row)

    kernel_report = kernel_errors(TABLES, stride=64)
    force_report = pair_force_errors(TABLES, samples=100)
    lines = []
    for entry, force in zip(kernel_report, force_report):
        bound = kernel_tolerance(entry["segment"], entry["magnitude"])
        lines.append(f"set {entry['set']} segment {entry['segment']:2}: g error {entry['error']:7.2f}"
                     f" of {bound:7.1f}, pair force {force['error']:6.1f} LSB at"
                     f" {force['ratio']:.2f} of its bound")
    print("\n".join(lines))

    for entry, force in zip(kernel_report, force_report):
        assert entry["error"] <= kernel_tolerance(entry["segment"], entry["magnitude"]), entry
        assert entry["s1"] < (1 << 17) - 1 and entry["g"] < (1 << 17) - 1, entry
        assert force["ratio"] <= 1.0, force


def test_kernel_table_matches_fit():
    assert [list(rows) for rows in TABLES] == fit_tables()


# VECTORS

def test_cases_up_to_date():
    result = subprocess.run([sys.executable, str(ROOT / "tests" / "gen_cases.py"), "--check"],
                            capture_output=True, text=True, timeout=300)
    assert result.returncode == 0, result.stdout + result.stderr


def test_rounding_classes():
    assert gen_cases.rounding_class(0x28000, 16) == "even tie"
    assert gen_cases.rounding_class(0x18000, 16) == "odd tie"
    assert gen_cases.rounding_class(-0x18000, 16) == "even tie"
    assert gen_cases.rounding_class(0x28004, 16) == "half + 2^2"
    assert gen_cases.rounding_class(0x18004, 16) is None
    assert gen_cases.rounding_class(0x28006, 16) is None
    for step, label in gen_cases.ROUNDING_CLASSES:
        value = gen_cases.class_residue(step, label) + (5 << 40)
        assert gen_cases.rounding_class(value, gen_cases.ROUNDING_SHIFTS[step]) == label

    # Without a swap the traced pair is the model's, and a swap moves one rounding by one
    rng = random.Random(10)
    for _ in range(500):
        atom_i = Atom(*(rng.getrandbits(32) for _ in range(3)), rng.randrange(-32768, 32768), 0, 0, 0)
        offset = [rng.randrange(-(1 << 30), 1 << 30) for _ in range(3)]
        atom_j = Atom(*((u + d) & MASK32 for u, d in zip(atom_i[:3], offset)),
                      rng.randrange(-32768, 32768), 0, 1, 0)
        force, operands = gen_cases.traced_pair(atom_i, atom_j, CUTOFF_LIMIT, TABLES[0])
        if force is not None:
            assert list(force) == pair_terms(atom_i, atom_j, TABLES[0])["f"]
        _, swapped = gen_cases.traced_pair(atom_i, atom_j, CUTOFF_LIMIT, TABLES[0], "dx")
        assert swapped["dx"] == operands["dx"]


def test_case_checks_fail_on_plain_frames():
    rng = random.Random(11)
    frames = [gen_cases.uniform_frame(rng, 60, gen_cases.full_config(CUTOFF_LIMIT))]
    for check in gen_cases.TOP_CHECKS.values():
        unit = Unit()
        results = [unit.run_frame(words) for words in frames]
        tile = unit.tiles[0]
        settings = [(tile.cutoff, tuple(tile.tables[tile.select]))]
        try:
            check(results, settings)
        except AssertionError:
            continue
        raise AssertionError(f"{check.__name__} passed a plain frame")
