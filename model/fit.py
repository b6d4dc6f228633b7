"""Bit-exact model of the fit unit (bethel_fit).

All quantities are integers. A complex value is an (I, Q) pair. The subspace U
holds two columns of eight 16-bit entries (value / 2^15). The published factor
is a list of 36 (real, imag) 24-bit pairs, entry (i, j) with j >= i at address
i*8 - i*(i-1)/2 + (j - i). A steering vector is eight 16-bit (I, Q) pairs.

seed() models the work after start, step() one fit at fit_start. Every
operation mirrors one pass of the unit's complex multiply-accumulate: products
are exact, an accumulation starts from its preload plus half of its final
divisor, and the result is shifted right (floor) and saturated.
"""

from dataclasses import dataclass

ROWS = 8
ENTRIES = 36
TABLE_SIZE = 128
WINDOW = 4
GUARD = 2
FIT_FLOOR = 16
SEED_FLOOR = 4
PARALLEL_FLOOR = 8
UNIT = (1 << 15) - 1


@dataclass
class State:
    """Subspace and tracked indices kept by the unit between fits."""
    u: list          # u[m][c] = (I, Q), 16-bit
    index0: int
    index1: int


def address(row, column):
    """Factor address of entry (row, column), column >= row."""
    return row * ROWS - row * (row - 1) // 2 + (column - row)


def empty_factor():
    """The published factor as cleared after start."""
    return [(0, 0)] * ENTRIES


def saturate(value, bits):
    """Clamp to the signed range of the given width."""
    high = (1 << (bits - 1)) - 1
    return max(-high - 1, min(high, value))


def wrap(value, bits):
    """Two's complement value of the low bits."""
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        value -= 1 << bits
    return value


def cmul(a, b, conj_a=False, conj_b=False):
    """Exact complex product with optional conjugates."""
    ar, ai = a
    br, bi = b
    if conj_a:
        ai = -ai
    if conj_b:
        bi = -bi
    return (ar * br - ai * bi, ar * bi + ai * br)


def result(acc, shift, bits):
    """Shift right (floor) and saturate one accumulator component."""
    return saturate(acc >> shift, bits)


def rounding(shift):
    """Half of the divisor, added at the start of every accumulation."""
    return 1 << (shift - 1)


def accumulate(pairs, shift, bits, preload=(0, 0), subtract=False,
               conj_a=False, conj_b=False):
    """One accumulation of products a*b over pairs, scaled to bits."""
    acc_r = preload[0] + rounding(shift)
    acc_i = preload[1] + rounding(shift)
    for a, b in pairs:
        pr, pi = cmul(a, b, conj_a, conj_b)
        if subtract:
            acc_r -= pr
            acc_i -= pi
        else:
            acc_r += pr
            acc_i += pi
    return (result(acc_r, shift, bits), result(acc_i, shift, bits))


def magnitude_bits(value):
    """Bits of a 24-bit value below its sign, v or ~v."""
    return value if value >= 0 else ~value


def exponent(column):
    """Left shift that brings the largest 24-bit component to bit 22.

    23 for a column of zeros.
    """
    bits = 0
    for re, im in column:
        bits |= magnitude_bits(re) | magnitude_bits(im)
    if bits == 0:
        return 23
    return 23 - bits.bit_length()


def normalize(value, shift):
    """16-bit normalized component, (v << shift) >> 8."""
    return (value << shift) >> 8


def normalized(column, shift):
    return [(normalize(re, shift), normalize(im, shift)) for re, im in column]


def widen(value):
    """A 16-bit pair placed in the multiplier's 24-bit port."""
    return (value[0] << 8, value[1] << 8)


def squared_norm(column):
    """Squared norm of a normalized column, binary point 30."""
    pairs = [(widen(x), x) for x in column]
    return accumulate(pairs, 8, 48, conj_b=True)[0]


def below_floor(norm, scale, floor):
    """Norm floor test: norm < 2^(30 + 2*(scale - floor))."""
    t = 30 + 2 * (scale - floor)
    if t >= 35:
        return True
    if t <= 0:
        return norm == 0
    return (norm >> t) == 0


def rsqrt(norm):
    """Reciprocal square root of a squared norm at binary point 30.

    The norm is scaled by 4^t into [2^32, 2^34], cut to a 16-bit mantissa M
    that saturates at 0xFFFF (reached only at a norm of 2^34), and S is the largest 16-bit integer with S^2 * M <= 2^44. The result is
    S * 2^t, 1/sqrt(norm / 2^30) at binary point 16.
    """
    if norm >= 1 << 32:
        t = 0
    elif norm >= 1 << 30:
        t = 1
    else:
        t = 2
    mantissa = min((norm << (2 * t)) >> 18, 0xFFFF)
    root = 0
    for k in range(15, -1, -1):
        trial = root | (1 << k)
        if trial * trial * mantissa <= 1 << 44:
            root = trial
    return root << t


def scale_column(column, root):
    """u = x * r, 16-bit."""
    return [accumulate([((root, 0), x)], 16, 16) for x in column]


def smallest_entry(u0):
    """Index of the entry with the smallest |I| + |Q|, the first on ties."""
    best = 0
    best_size = None
    for m, (re, im) in enumerate(u0):
        size = abs(re) + abs(im)
        if best_size is None or size < best_size:
            best = m
            best_size = size
    return best


def orthogonalize(source, u0):
    """x = s - (u0^H s) u0 with s 16-bit, stored 24-bit at binary point 21."""
    d = accumulate([(widen(s), u) for s, u in zip(source, u0)], 17, 24, conj_b=True)
    return [accumulate([(d, u)], 15, 24, preload=(s[0] << 21, s[1] << 21), subtract=True)
            for s, u in zip(source, u0)]


def unit_orthogonal(m, u0):
    """x = e_m - conj(u0_m) u0, stored 24-bit at binary point 21."""
    d = (u0[m][0] << 6, -u0[m][1] << 6)
    return [accumulate([(d, u)], 15, 24, preload=((1 << 36) if k == m else 0, 0),
                       subtract=True)
            for k, u in enumerate(u0)]


def gram_schmidt(x0, x1, scale0, scale1, previous, fit):
    """Orthonormalize two stored 24-bit columns with the floor and fallbacks.

    x0, x1: 24-bit columns. scale0, scale1: scale exponents of the stored
    columns (see the specification). previous: the subspace before this step.
    fit: True for a fit (floor FIT_FLOOR and a fallback to the previous u1),
    False for seeding (floor SEED_FLOOR, no previous u1). A column 1 candidate
    is also held when its part orthogonal to u0 is below PARALLEL_FLOOR
    relative to the candidate itself.
    Returns (u, held0, held1).
    """
    floor = FIT_FLOOR if fit else SEED_FLOOR

    # column 0
    e0 = exponent(x0)
    x = normalized(x0, e0)
    norm = squared_norm(x)
    held0 = below_floor(norm, scale0 + e0, floor)
    u0 = [p[0] for p in previous] if held0 else scale_column(x, rsqrt(norm))

    # column 1 attempts
    e1 = exponent(x1)
    attempts = [(normalized(x1, e1), scale1 + e1)]
    if fit:
        attempts.append(([p[1] for p in previous], None))
    held1 = False
    chosen = None
    for number, (source, scale) in enumerate(attempts):
        y = orthogonalize(source, u0)
        e = exponent(y)
        x = normalized(y, e)
        norm = squared_norm(x)
        held = below_floor(norm, e - 2, PARALLEL_FLOOR)
        if scale is not None:
            held = held or below_floor(norm, scale + e - 2, floor)
        if not held:
            chosen = (x, norm)
            break
        if number == 0:
            held1 = True
    if chosen is None:
        y = unit_orthogonal(smallest_entry(u0), u0)
        x = normalized(y, exponent(y))
        chosen = (x, squared_norm(x))
    u1 = scale_column(chosen[0], rsqrt(chosen[1]))
    return [[u0[m], u1[m]] for m in range(ROWS)], held0, held1


def initial_subspace():
    """U before seeding: the first two unit vectors."""
    u = [[(0, 0), (0, 0)] for _ in range(ROWS)]
    u[0][0] = (UNIT, 0)
    u[1][1] = (UNIT, 0)
    return u


def seed(vectors, index0, index1):
    """Subspace and indices after start.

    vectors: 128 steering vectors, each 8 (I, Q) pairs of 16 bits.
    The steering vectors at index0 and index1 are stored at binary point 21
    (a << 6) and orthonormalized. A column below the floor keeps e_0 (column
    0) or falls back to the unit vector e_m of case 4 (column 1).
    """
    x0 = [(re << 6, im << 6) for re, im in vectors[index0]]
    x1 = [(re << 6, im << 6) for re, im in vectors[index1]]
    u, _, _ = gram_schmidt(x0, x1, -2, -2, initial_subspace(), fit=False)
    return State(u, index0, index1)


def factor_exponent(published):
    """Left shift of the whole factor, 23 when it is zero."""
    return exponent(published)


def refresh(published, u):
    """V = R^H (R U), returned as stored 24-bit columns with scale exponents.

    R' = R << eR. W = R' U at binary point 21, normalized per column by eW.
    V = R'^H W' at binary point 19, normalized per column by eV in the
    Gram-Schmidt. The scale exponent of a column is eW - 6.
    """
    shift = factor_exponent(published)

    def entry(i, j):
        re, im = published[address(i, j)]
        return (re << shift, im << shift)

    w = [[accumulate([(entry(i, k), u[k][c]) for k in range(i, ROWS)], 17, 24)
          for i in range(ROWS)] for c in range(2)]
    ew = [exponent(w[c]) for c in range(2)]
    wn = [normalized(w[c], ew[c]) for c in range(2)]
    v = [[accumulate([(entry(i, j), wn[c][i]) for i in range(j + 1)], 19, 24, conj_a=True)
          for j in range(ROWS)] for c in range(2)]
    return v, [ew[c] - 6 for c in range(2)]


def candidate_score(vector, u, weight0, weight1):
    """w0 |u0^H a|^2 + w1 |u1^H a|^2, 33-bit unsigned."""
    squares = []
    for c in range(2):
        cv = accumulate([(widen(a), u[m][c]) for m, a in enumerate(vector)], 17, 24,
                        conj_b=True)
        c16 = (cv[0] >> 8, cv[1] >> 8)
        squares.append(accumulate([(cv, c16)], 15, 24, conj_b=True)[0])
    pr, _ = cmul((squares[0], squares[1]), (weight0, weight1), conj_b=True)
    return (pr + rounding(8)) >> 8


def fraction(left, peak, right):
    """Parabola vertex offset in 1/512 of a table step, rounded half away from 0."""
    curvature = 2 * peak - left - right
    if curvature <= 0:
        return 0
    slope = right - left
    quotient = (512 * abs(slope) + curvature) // (2 * curvature)
    return -quotient if slope < 0 else quotient


def track(scores, centre, excluded):
    """Pick the best candidate of one window.

    scores: {q: score} for the in-table candidates of centre-4..centre+4.
    excluded: set of indices skipped by the guard.
    Returns (index, fraction, guard) with guard True if any in-table candidate
    was excluded.
    """
    best = None
    best_score = 0
    left = right = 0
    left_ok = right_ok = False
    need_right = False
    previous_score = 0
    previous_ok = False
    guard = False
    for position in range(2 * WINDOW + 1):
        q = centre - WINDOW + position
        in_table = 0 <= q < TABLE_SIZE
        ok = in_table and q not in excluded
        if in_table and q in excluded:
            guard = True
        score = scores.get(q, 0) if ok else 0
        if ok and (best is None or score > best_score or (score == best_score and q == centre)):
            best = q
            best_score = score
            left = previous_score
            left_ok = previous_ok
            need_right = True
            right_ok = False
        elif need_right:
            right = score
            right_ok = ok
            need_right = False
        previous_score = score
        previous_ok = ok
    if best is None:
        return centre, 0, guard
    offset = fraction(left, best_score, right) if (left_ok and right_ok) else 0
    return best, offset, guard


def angle(index, offset):
    """16-bit angle, index * 512 + offset modulo 2^16."""
    return (index * 512 + offset) & 0xFFFF


def step(state, published, vectors, weight0, weight1, fresh):
    """One fit: refresh U, score both tracks, return the new state and report.

    state: State before the fit. published: 36 (real, imag) factor entries.
    vectors: 128 steering vectors. weight0, weight1: unsigned 16-bit weights
    (0x8000 = 1.0). fresh: True if a publication came since the previous fit.
    Returns (state, angle0, angle1, flags).
    """
    v, scales = refresh(published, state.u)
    u, held0, held1 = gram_schmidt(v[0], v[1], scales[0], scales[1], state.u, fit=True)

    def window(centre):
        return {q: candidate_score(vectors[q], u, weight0, weight1)
                for q in range(centre - WINDOW, centre + WINDOW + 1) if 0 <= q < TABLE_SIZE}

    index0, offset0, _ = track(window(state.index0), state.index0, set())
    excluded = set(range(index0 - GUARD, index0 + GUARD + 1))
    index1, offset1, guard = track(window(state.index1), state.index1, excluded)

    flags = (int(guard) | (int(held0) << 1) | (int(held1) << 2) | (int(not fresh) << 3))
    new_state = State(u, index0, index1)
    return new_state, angle(index0, offset0), angle(index1, offset1), flags


def table_words(vectors):
    """Angle-table SRAM contents: (table A words, table B words), 256 each."""
    def pack(pair0, pair1):
        word = 0
        for re, im in (pair0, pair1):
            word = (word << 32) | ((re & 0xFFFF) << 16) | (im & 0xFFFF)
        return word

    table_a = []
    table_b = []
    for vector in vectors:
        table_a += [pack(vector[0], vector[1]), pack(vector[2], vector[3])]
        table_b += [pack(vector[4], vector[5]), pack(vector[6], vector[7])]
    return table_a, table_b
