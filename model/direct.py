import numpy as np


def _rhe(value, shift):
    quotient = value >> shift
    remainder = value & ((1 << shift) - 1)
    half = 1 << (shift - 1)
    up = (remainder > half) | ((remainder == half) & ((quotient & 1) == 1))
    return quotient + up


def _sat(value, bits):
    return np.clip(value, -(1 << (bits - 1)), (1 << (bits - 1)) - 1)


def direct_forces(atoms, cutoff, rows):
    """Every atom's force as its own sum over all partners inside the cutoff.

    No cells, groups or pair ownership are used: each ordered pair is computed
    with the atom itself as the held atom.
    """
    count = len(atoms)
    position = np.array([[atom.x, atom.y, atom.z] for atom in atoms], dtype=np.int64)
    charge = np.array([atom.q for atom in atoms], dtype=np.int64)
    table = np.array(rows, dtype=np.int64)
    forces = np.zeros((count, 3), dtype=np.int64)

    for i in range(count):
        w = (position - position[i] + (1 << 31)) % (1 << 32) - (1 << 31)
        d = np.clip(_sat(_rhe(w, 16), 16), -32767, 32767)
        r2 = (d * d).sum(axis=1)

        row = table[(r2 >> 26) & 15]
        t = (r2 >> 8) & 0x3FFFF
        p1 = _rhe(t * row[:, 2], 18)
        s1 = _sat(row[:, 1] + p1, 18)
        p2 = _rhe(t * s1, 18)
        g = _sat(row[:, 0] + p2, 18)

        qq = _sat(_rhe(charge[i] * charge, 13), 18)
        k = _sat(_rhe(qq * g, 17), 18)
        f = _sat(_rhe(k[:, None] * d, 15), 18)

        inside = r2 < cutoff
        inside[i] = False
        forces[i] = f[inside].sum(axis=0)

    forces = (forces + (1 << 31)) % (1 << 32) - (1 << 31)
    return [tuple(int(value) for value in row) for row in forces]
