MASK32 = (1 << 32) - 1
CUTOFF_LIMIT = 32767 * 32767
DISPLACEMENT_LIMIT = 32767
CELLS = 27


# ROUNDING AND SATURATION

def rhe(value, shift):
    if shift == 0:
        return value
    quotient = value >> shift
    remainder = value - (quotient << shift)
    half = 1 << (shift - 1)
    if remainder > half or (remainder == half and quotient & 1):
        quotient += 1
    return quotient


def sat(value, bits):
    high = (1 << (bits - 1)) - 1
    low = -(1 << (bits - 1))
    return low if value < low else high if value > high else value


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def wrap32(value):
    return signed(value, 32)


# CELLS

def cell_index(coordinate):
    return (3 * (coordinate & MASK32)) >> 32


def cell_of(x, y, z):
    return cell_index(x) + 3 * cell_index(y) + 9 * cell_index(z)


def cell_axes(cell):
    return cell % 3, (cell // 3) % 3, cell // 9


def is_forward(cell_i, cell_j):
    xi, yi, zi = cell_axes(cell_i)
    xj, yj, zj = cell_axes(cell_j)
    ox = (xj - xi) % 3
    oy = (yj - yi) % 3
    oz = (zj - zi) % 3
    return oz == 1 or (oz == 0 and oy == 1) or (oz == 0 and oy == 0 and ox == 1)


FORWARD = [[is_forward(i, j) for j in range(CELLS)] for i in range(CELLS)]
HALF_SHELL = [[j for j in range(CELLS) if j == i or FORWARD[i][j]] for i in range(CELLS)]


# PAIR ARITHMETIC

def displacement(u_i, u_j):
    w = wrap32(u_j - u_i)
    d = sat(rhe(w, 16), 16)
    return max(-DISPLACEMENT_LIMIT, min(DISPLACEMENT_LIMIT, d))


def distance_squared(atom_i, atom_j):
    dx = displacement(atom_i.x, atom_j.x)
    dy = displacement(atom_i.y, atom_j.y)
    dz = displacement(atom_i.z, atom_j.z)
    return dx * dx + dy * dy + dz * dz


def segment_and_offset(r2):
    return (r2 >> 26) & 15, (r2 >> 8) & 0x3FFFF


def kernel(rows, r2):
    segment, t = segment_and_offset(r2)
    c0, c1, c2 = rows[segment]
    p1 = rhe(t * c2, 18)
    s1 = sat(c1 + p1, 18)
    p2 = rhe(t * s1, 18)
    return sat(c0 + p2, 18)


def charge_product(q_i, q_j):
    return sat(rhe(q_i * q_j, 13), 18)


def pair_terms(atom_i, atom_j, rows):
    """Unmasked pair arithmetic of j against the held atom i, with every step."""
    d = [displacement(atom_i.x, atom_j.x),
         displacement(atom_i.y, atom_j.y),
         displacement(atom_i.z, atom_j.z)]
    r2 = d[0] * d[0] + d[1] * d[1] + d[2] * d[2]
    g = kernel(rows, r2)
    qq = charge_product(atom_i.q, atom_j.q)
    k = sat(rhe(qq * g, 17), 18)
    f = [sat(rhe(k * component, 15), 18) for component in d]
    return {"d": d, "r2": r2, "g": g, "qq": qq, "k": k, "f": f}


def pair_mask(atom_i, atom_j, r2, cutoff):
    if r2 >= cutoff:
        return False
    if atom_i.cell == atom_j.cell:
        return atom_j.address > atom_i.address
    return FORWARD[atom_i.cell][atom_j.cell]


def pair_force(atom_i, atom_j, cutoff, rows):
    """Force f on the held atom i, or None when the pair is masked."""
    if atom_i.cell == atom_j.cell:
        if atom_j.address <= atom_i.address:
            return None
    elif not FORWARD[atom_i.cell][atom_j.cell]:
        return None

    dx = displacement(atom_i.x, atom_j.x)
    dy = displacement(atom_i.y, atom_j.y)
    dz = displacement(atom_i.z, atom_j.z)
    r2 = dx * dx + dy * dy + dz * dz
    if r2 >= cutoff:
        return None

    g = kernel(rows, r2)
    qq = charge_product(atom_i.q, atom_j.q)
    k = sat(rhe(qq * g, 17), 18)
    return (sat(rhe(k * dx, 15), 18),
            sat(rhe(k * dy, 15), 18),
            sat(rhe(k * dz, 15), 18))
