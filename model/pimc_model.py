"""Bit-exact reference model of Penang-PIMC.

Complex values are (re, im) tuples of Python integers, and every rounding
follows RND and SAT of the specification, so results match the RTL bit for
bit. The functions are grouped as the hardware is: arithmetic, basis and NCO,
QR-RLS, lanes, transmit FIFO, slot schedule and the whole-chip run.
"""

import math

K_SYSREF = 3
K_TX = 1

SLOT_NUM = 53125
SLOT_DEN = 6144
SYSREF_PERIOD = 53125
SLOTS_PER_MULTIBLOCK = 64
BLOCKS_PER_MULTIBLOCK = 32
BRANCHES = 8
TERMS = 8
STREAMS = 4
FRAME_CYCLES = 256
LOAD_CYCLES = 288
DELAY_MIN = 2
DELAY_MAX = 254
WORD_BITS = 66

TERM_STREAMS = (
    (0, 0, 0),
    (1, 1, 1),
    (2, 2, 2),
    (3, 3, 3),
    (0, 1, 2),
    (1, 2, 3),
    (2, 3, 0),
    (3, 0, 1),
)

RESET_REGS = {
    "release_index": 2,
    "release_delay": 16,
    "nco_increment": 0,
    "delay": 2,
    "mask": 0xFF,
    "beta": 65207,
    "delta": 256,
    "floor": 16,
}


# Rounding and complex arithmetic

def rnd(x, k):
    return (x + (1 << (k - 1))) >> k


def sat(x, n):
    high = (1 << (n - 1)) - 1
    low = -(1 << (n - 1))
    return min(max(x, low), high)


def crnd(value, k):
    return (rnd(value[0], k), rnd(value[1], k))


def csat(value, n):
    return (sat(value[0], n), sat(value[1], n))


def cmul(a, b):
    return (a[0] * b[0] - a[1] * b[1], a[0] * b[1] + a[1] * b[0])


def conj(a):
    return (a[0], -a[1])


def cadd(a, b):
    return (a[0] + b[0], a[1] + b[1])


def csub(a, b):
    return (a[0] - b[0], a[1] - b[1])


def cscale(a, k):
    return (a[0] * k, a[1] * k)


def to_signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def unpack(word):
    return (to_signed(word, 16), to_signed(word >> 16, 16))


def pack(value):
    return (value[0] & 0xFFFF) | ((value[1] & 0xFFFF) << 16)


def pack_terms(values, field=32):
    word = 0
    for index, value in enumerate(values):
        word |= pack(value) << (field * index)
    return word


# Basis terms and NCO

def nco_entry(k):
    angle = 2.0 * math.pi * k / 1024.0
    cosine = math.floor(32767.0 * math.cos(angle) + 0.5)
    sine = math.floor(32767.0 * math.sin(angle) + 0.5)
    return (cosine, sine)


NCO_TABLE = tuple(nco_entry(k) for k in range(1024))


def nco_phase(sample, increment):
    return (sample * increment) & 0xFFFFFFFF


def third_order(ua, ub, uc):
    p = csat(crnd(cmul(ua, ub), 15), 16)
    return csat(crnd(cmul(p, conj(uc)), 15), 16)


def basis_terms(streams, phase):
    """Eight basis values of one transmit sample (four streams) at NCO phase."""
    rotation = NCO_TABLE[phase >> 22]
    terms = []
    for a, b, c in TERM_STREAMS:
        q = third_order(streams[a], streams[b], streams[c])
        terms.append(csat(crnd(cmul(q, rotation), 15), 16))
    return terms


# Reciprocal square root

def rsqrt_g0(i):
    return math.floor(65536.0 / math.sqrt((i + 0.5) / 256.0) + 0.5)


G0_TABLE = tuple(rsqrt_g0(i) if i >= 64 else 0 for i in range(256))
G3_TABLE = tuple(rnd(g0 ** 3, 32) if g0 else 0 for g0 in G0_TABLE)


def rsqrt(a):
    """Return (g, sh) with g / 65536 * 2**(1 - sh/2) close to 1/sqrt(a / 2**32)."""
    if a < 1:
        raise ValueError("rsqrt needs a >= 1")
    sh = 2 * -((30 - a.bit_length()) // 2)
    m = a >> sh if sh >= 0 else a << -sh
    i = m >> 22
    g = rnd(3 * G0_TABLE[i] * (1 << 30) - m * G3_TABLE[i], 31)
    return g, sh


# QR-RLS

def selected_terms(mask, taps):
    terms = [t for t in range(TERMS) if (mask >> t) & 1]
    return terms[:taps]


class RlsState:
    """Factor R, right-hand column z, row inverses and weights of one branch."""

    def __init__(self, taps=8, delta=RESET_REGS["delta"]):
        self.taps = taps
        self.reset(delta)

    def reset(self, delta):
        size = self.taps
        self.r = [[(delta, 0) if j == i else (0, 0) for j in range(size)] for i in range(size)]
        self.z = [(0, 0)] * size
        self.inverse = [None] * size
        self.w = [(0, 0)] * size
        self.terms = []
        self.weights = [(0, 0)] * TERMS

    def copy(self):
        other = RlsState.__new__(RlsState)
        other.taps = self.taps
        other.r = [list(row) for row in self.r]
        other.z = list(self.z)
        other.inverse = list(self.inverse)
        other.w = list(self.w)
        other.terms = list(self.terms)
        other.weights = list(self.weights)
        return other


def rls_update(state, x_list, y, mask, beta, floor, taps=None):
    """Fold one snapshot into the factor of state.

    x_list holds the eight 16-bit basis values in term order and y the 16-bit
    received sample. The state is changed in place and returned.
    """
    taps = state.taps if taps is None else taps
    terms = selected_terms(mask, taps)
    state.terms = terms

    inputs = [(2 * x_list[t][0], 2 * x_list[t][1]) for t in terms]
    inputs += [(0, 0)] * (taps - len(inputs))
    rhs = (2 * y[0], 2 * y[1])

    for row in range(taps):
        rho = state.r[row][row][0]
        x = inputs[row]
        br = rnd(beta * rho, 16)
        a = br * br + x[0] * x[0] + x[1] * x[1]

        if row >= len(terms) or a < floor * floor or a < 1:
            state.inverse[row] = None
            continue

        g, sh = rsqrt(a)
        k = 15 + sh // 2
        c = sat(rnd(br * g, k), 18)
        s = csat(crnd(cscale(x, g), k), 18)

        diagonal = c * br + s[0] * x[0] + s[1] * x[1]
        state.r[row][row] = (sat(rnd(diagonal, 16), 24), 0)
        state.inverse[row] = (g, sh)

        for column in range(row + 1, taps + 1):
            if column < taps:
                rj = state.r[row][column]
                v = inputs[column]
            else:
                rj = state.z[row]
                v = rhs
            bj = crnd(cscale(rj, beta), 16)
            rotated = csat(crnd(cadd(cscale(bj, c), cmul(conj(s), v)), 16), 24)
            passed = csat(crnd(csub(cscale(v, c), cmul(s, bj)), 16), 24)
            if column < taps:
                state.r[row][column] = rotated
                inputs[column] = passed
            else:
                state.z[row] = rotated
                rhs = passed

    return state


def back_substitute(state):
    """Solve R w = z, convert to Q4.12 and return the eight weights in term order."""
    taps = state.taps
    w = [(0, 0)] * taps
    for row in range(taps - 1, -1, -1):
        acc = (state.z[row][0] << 16, state.z[row][1] << 16)
        for column in range(row + 1, taps):
            acc = csub(acc, cmul(state.r[row][column], w[column]))
        num = csat(crnd(acc, 16), 24)
        if state.inverse[row] is None:
            w[row] = (0, 0)
        else:
            g, sh = state.inverse[row]
            w[row] = csat(crnd(cscale(num, g), 15 + sh // 2), 24)
    state.w = w

    weights = [(0, 0)] * TERMS
    for row, term in enumerate(state.terms):
        weights[term] = csat(crnd(w[row], 4), 16)
    state.weights = weights
    return weights


# Tap filter

def tap_filter(x_list, y, weights, mask, taps=8):
    """Cleaned sample e = SAT(y - RND(sum W_t x_t, 12), 16)."""
    acc = (0, 0)
    for t in selected_terms(mask, taps):
        acc = cadd(acc, cmul(weights[t], x_list[t]))
    return csat(csub(y, crnd(acc, 12)), 16)
