from .arith import pair_force, wrap32
from .words import (CONFIG_COEFFICIENTS, CONFIG_CUTOFF, CONFIG_SELECT, SLOT_CONFIG,
                    SLOT_EXCHANGE, SLOT_IDLE, SLOT_PAIR, config_kind,
                    decode_coefficient_word, decode_slot_data)

ZERO = (0, 0, 0)


class UndefinedConfig(Exception):
    pass


class Tile:
    def __init__(self):
        self.tables = [[None] * 16, [None] * 16]
        self.cutoff = None
        self.select = None
        self.reset()

    def reset(self):
        self.atom = None
        self.force = [0, 0, 0]

    def configure(self, word):
        kind = config_kind(word)
        if kind == CONFIG_COEFFICIENTS:
            kernel_set, segment, row = decode_coefficient_word(word)
            self.tables[kernel_set][segment] = row
        elif kind == CONFIG_CUTOFF:
            self.cutoff = word & 0xFFFFFFFF
        elif kind == CONFIG_SELECT:
            self.select = word & 1
        else:
            raise ValueError(f"configuration kind {kind} never reaches a tile")

    def step(self, kind, sel, data):
        """One j bus slot. Returns the partial (fx, fy, fz) as signed integers."""
        if kind == SLOT_PAIR:
            if self.atom is None:
                return ZERO
            atom_j, _ = decode_slot_data(data)
            return self.pair(atom_j)

        if kind == SLOT_EXCHANGE:
            if not sel:
                return ZERO
            returned = tuple(self.force)
            self.force = [0, 0, 0]
            atom, load = decode_slot_data(data)
            self.atom = atom if load else None
            return returned

        if kind == SLOT_CONFIG:
            self.configure(data)
            return ZERO

        assert kind == SLOT_IDLE
        return ZERO

    def pair(self, atom_j):
        if self.cutoff is None or self.select is None:
            raise UndefinedConfig("cutoff or kernel select not loaded")
        rows = self.tables[self.select]
        if None in rows:
            raise UndefinedConfig("coefficient rows not loaded")

        f = pair_force(self.atom, atom_j, self.cutoff, rows)
        if f is None:
            return ZERO
        for axis in range(3):
            self.force[axis] = wrap32(self.force[axis] + f[axis])
        return (-f[0], -f[1], -f[2])
