from collections import namedtuple

from .arith import CELLS, CUTOFF_LIMIT, HALF_SHELL, MASK32, wrap32
from .direct import direct_forces
from .tile import Tile, UndefinedConfig
from .words import (CAUSE_BEYOND, CAUSE_CLAMP, CAUSE_ORDER, CAUSE_UNKNOWN, CONFIG_COEFFICIENTS,
                    CONFIG_CUTOFF, CONFIG_SELECT, IMPORT_CONFIG, IMPORT_LAST, IMPORT_RESERVED,
                    SLOT_CONFIG, SLOT_EXCHANGE, SLOT_PAIR, config_kind, decode_atom_record,
                    export_record, slot_data)

MAX_ATOMS = 512
WINDOW = 64
BANK_DISTANCE = 3

Slot = namedtuple("Slot", "kind tile atom bank_address evaluations")
FrameResult = namedtuple(
    "FrameResult",
    "words atoms start exports error causes evaluations cycles best_window slots issue")


# LOAD PHASE

class FrontEnd:
    def __init__(self):
        self.start = [None] * (CELLS + 1)

    def load(self, words, configure):
        atoms = []
        previous_cell = -1
        causes = 0

        for position, (imp_type, data) in enumerate(words):
            last = position == len(words) - 1
            if (imp_type == IMPORT_LAST) != last:
                raise ValueError("a frame ends with its only imp_type 1 word")

            if imp_type == IMPORT_RESERVED:
                causes |= CAUSE_UNKNOWN
                continue

            if imp_type == IMPORT_CONFIG:
                kind = config_kind(data)
                if kind == CONFIG_CUTOFF and data & MASK32 > CUTOFF_LIMIT:
                    data = (data & ~MASK32) | CUTOFF_LIMIT
                    causes |= CAUSE_CLAMP
                elif kind not in (CONFIG_COEFFICIENTS, CONFIG_CUTOFF, CONFIG_SELECT):
                    causes |= CAUSE_UNKNOWN
                    continue
                configure(data)
                continue

            # An atom beyond the 512th is counted as such alone, whatever its cell
            atom = decode_atom_record(data, len(atoms))
            if len(atoms) == MAX_ATOMS:
                causes |= CAUSE_BEYOND
                continue
            if atom.cell < previous_cell:
                causes |= CAUSE_ORDER
                continue
            for cell in range(previous_cell + 1, atom.cell + 1):
                self.start[cell] = atom.address
            previous_cell = atom.cell
            atoms.append(atom)

        for cell in range(previous_cell + 1, CELLS + 1):
            self.start[cell] = len(atoms)
        return atoms, causes


# COMPUTE PHASE

def schedule(atoms, start, tiles):
    count = len(atoms)
    groups = (count + tiles - 1) // tiles
    slots = []

    for group in range(groups + 1):
        for k in range(tiles):
            old = (group - 1) * tiles + k
            new = group * tiles + k
            old = old if group > 0 and old < count else None
            new_atom = atoms[new] if group < groups and new < count else None
            if old is not None or new_atom is not None:
                slots.append(Slot(SLOT_EXCHANGE, k, new_atom, old, 0))

        if group == groups:
            break

        members = atoms[group * tiles:(group + 1) * tiles]
        walk = set()
        for atom in members:
            walk.update(HALF_SHELL[atom.cell])
        for cell in sorted(walk):
            for address in range(start[cell], start[cell + 1]):
                slots.append(Slot(SLOT_PAIR, None, atoms[address], address, len(members)))

    return slots


def issue(slots):
    """Cycle by cycle issue under the bank rule: (bank, evaluations), or None when idle."""
    cycles = []
    for slot in slots:
        bank = None if slot.bank_address is None else slot.bank_address & 1
        while (bank is not None and len(cycles) >= BANK_DISTANCE
               and cycles[-BANK_DISTANCE] is not None
               and cycles[-BANK_DISTANCE][0] == bank):
            cycles.append(None)
        cycles.append((bank, slot.evaluations))
    return cycles


def best_window(cycles, width=WINDOW):
    evaluations = [0 if cycle is None else cycle[1] for cycle in cycles]
    if len(evaluations) < width:
        return sum(evaluations)
    total = best = sum(evaluations[:width])
    for t in range(width, len(evaluations)):
        total += evaluations[t] - evaluations[t - width]
        best = max(best, total)
    return best


# UNIT

class Unit:
    def __init__(self, tiles=16, cross_check=True):
        self.tile_count = tiles
        self.tiles = [Tile() for _ in range(tiles)]
        self.front_end = FrontEnd()
        self.banks = [[0, 0, 0] for _ in range(MAX_ATOMS)]
        self.cross_check = cross_check

    def configure(self, word):
        for tile in self.tiles:
            tile.step(SLOT_CONFIG, 0, word)

    def run_frame(self, words):
        atoms, causes = self.front_end.load(words, self.configure)
        start = list(self.front_end.start)

        slots = schedule(atoms, start, self.tile_count)
        for slot in slots:
            self.execute(slot)
        cycles = issue(slots)

        if self.cross_check:
            self.check_direct(atoms)

        exports = []
        for atom in atoms:
            force = self.banks[atom.address]
            last = int(atom.address == len(atoms) - 1)
            exports.append((last, export_record(force, atom.ident, causes)))
            self.banks[atom.address] = [0, 0, 0]

        evaluations = sum(cycle[1] for cycle in cycles if cycle is not None)
        return FrameResult(len(words), atoms, start, exports, causes != 0, causes, evaluations,
                           len(cycles), best_window(cycles), slots, cycles)

    def execute(self, slot):
        if slot.kind == SLOT_PAIR:
            data = slot_data(slot.atom, 0)
            total = [0, 0, 0]
            for tile in self.tiles:
                partial = tile.step(SLOT_PAIR, 0, data)
                for axis in range(3):
                    total[axis] += partial[axis]
        else:
            data = 0 if slot.atom is None else slot_data(slot.atom, 1)
            total = [0, 0, 0]
            for k, tile in enumerate(self.tiles):
                partial = tile.step(SLOT_EXCHANGE, int(k == slot.tile), data)
                for axis in range(3):
                    total[axis] += partial[axis]
            if slot.bank_address is None:
                assert total == [0, 0, 0]
                return

        entry = self.banks[slot.bank_address]
        for axis in range(3):
            entry[axis] = wrap32(entry[axis] + total[axis])

    def check_direct(self, atoms):
        reference = self.tiles[0]
        for tile in self.tiles[1:]:
            assert (tile.tables, tile.cutoff, tile.select) == \
                (reference.tables, reference.cutoff, reference.select)
        if reference.cutoff is None or reference.select is None:
            raise UndefinedConfig("cutoff or kernel select not loaded")
        rows = reference.tables[reference.select]
        if None in rows:
            raise UndefinedConfig("coefficient rows not loaded")

        expected = direct_forces(atoms, reference.cutoff, rows)
        for atom, force in zip(atoms, expected):
            scheduled = tuple(self.banks[atom.address])
            if scheduled != force:
                raise AssertionError(
                    f"atom {atom.address}: scheduled {scheduled}, direct {force}")
