from collections import namedtuple

from .arith import MASK32, cell_axes, cell_of, signed

Atom = namedtuple("Atom", "x y z q ident address cell")

IMPORT_ATOM = 0
IMPORT_LAST = 1
IMPORT_CONFIG = 2
IMPORT_RESERVED = 3

CONFIG_COEFFICIENTS = 0
CONFIG_CUTOFF = 1
CONFIG_SELECT = 2

SLOT_IDLE = 0
SLOT_PAIR = 1
SLOT_EXCHANGE = 2
SLOT_CONFIG = 3

CAUSE_BEYOND = 1    # atom beyond the 512th
CAUSE_ORDER = 2     # atom below the previous stored atom's cell
CAUSE_CLAMP = 4     # cutoff above the limit
CAUSE_UNKNOWN = 8   # reserved imp_type or unknown configuration kind

MASK18 = (1 << 18) - 1


# IMPORT AND EXPORT RECORDS

def atom_record(x, y, z, q, ident):
    return ((x & MASK32) | (y & MASK32) << 32 | (z & MASK32) << 64
            | (q & 0xFFFF) << 96 | (ident & 0xFFFF) << 112)


def decode_atom_record(data, address=None):
    x = data & MASK32
    y = (data >> 32) & MASK32
    z = (data >> 64) & MASK32
    return Atom(x, y, z, signed(data >> 96, 16), (data >> 112) & 0xFFFF,
                address, cell_of(x, y, z))


def export_record(force, ident, causes=0):
    fx, fy, fz = force
    return ((fx & MASK32) | (fy & MASK32) << 32 | (fz & MASK32) << 64 | (ident & 0xFFFF) << 96
            | (causes & 15) << 124)


# CONFIGURATION WORDS

def coefficient_word(kernel_set, segment, c0, c1, c2):
    return (CONFIG_COEFFICIENTS << 124 | (kernel_set & 1) << 116 | (segment & 15) << 112
            | (c2 & MASK18) << 36 | (c1 & MASK18) << 18 | (c0 & MASK18))


def cutoff_word(value):
    return CONFIG_CUTOFF << 124 | (value & MASK32)


def select_word(kernel_set):
    return CONFIG_SELECT << 124 | (kernel_set & 1)


def config_kind(word):
    return (word >> 124) & 15


def decode_coefficient_word(word):
    return ((word >> 116) & 1, (word >> 112) & 15,
            (signed(word, 18), signed(word >> 18, 18), signed(word >> 36, 18)))


def full_config_words(tables, cutoff, kernel_set):
    words = []
    for table_set, rows in enumerate(tables):
        for segment, (c0, c1, c2) in enumerate(rows):
            words.append(coefficient_word(table_set, segment, c0, c1, c2))
    words.append(cutoff_word(cutoff))
    words.append(select_word(kernel_set))
    return words


# J BUS

def slot_data(atom, load):
    cx, cy, cz = cell_axes(atom.cell)
    return ((atom.x & MASK32) | (atom.y & MASK32) << 32 | (atom.z & MASK32) << 64
            | (atom.q & 0xFFFF) << 96 | (atom.address & 0x1FF) << 112
            | cx << 121 | cy << 123 | cz << 125 | (load & 1) << 127)


def decode_slot_data(data):
    x = data & MASK32
    y = (data >> 32) & MASK32
    z = (data >> 64) & MASK32
    cell = ((data >> 121) & 3) + 3 * ((data >> 123) & 3) + 9 * ((data >> 125) & 3)
    atom = Atom(x, y, z, signed(data >> 96, 16), None, (data >> 112) & 0x1FF, cell)
    return atom, (data >> 127) & 1


def partial_word(force):
    fx, fy, fz = force
    return (fx & MASK32) | (fy & MASK32) << 32 | (fz & MASK32) << 64
