"""Bit-exact reference model of Penang-PIMC, complex values as (re, im) integer tuples."""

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
    "delta": 64,
    "floor": 4,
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
    """Return (g, sh) with g / 65536 * 2**(-1 - sh/2) close to 1/sqrt(a / 2**28)."""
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
    received sample. Internal values are Q6.14 in 20 bits, rotation
    coefficients Q2.14 in 16 bits. The state is changed in place and returned.
    """
    taps = state.taps if taps is None else taps
    terms = selected_terms(mask, taps)
    state.terms = terms

    inputs = [crnd(x_list[t], 1) for t in terms]
    inputs += [(0, 0)] * (taps - len(inputs))
    rhs = crnd(y, 1)

    for row in range(taps):
        rho = state.r[row][row][0]
        x = inputs[row]
        br = rnd(beta * rho, 16)
        a = br * br + x[0] * x[0] + x[1] * x[1]

        if row >= len(terms) or a < floor * floor or a < 1:
            state.inverse[row] = None
            continue

        g, sh = rsqrt(a)
        k = 17 + sh // 2
        c = sat(rnd(br * g, k), 16)
        s = csat(crnd(cscale(x, g), k), 16)
        cb = sat(rnd(c * beta, 16), 16)
        sb = csat(crnd(cscale(s, beta), 16), 16)

        diagonal = cb * rho + s[0] * x[0] + s[1] * x[1]
        state.r[row][row] = (sat(rnd(diagonal, 14), 20), 0)
        state.inverse[row] = (g, sh)

        for column in range(row + 1, taps + 1):
            if column < taps:
                rj = state.r[row][column]
                v = inputs[column]
            else:
                rj = state.z[row]
                v = rhs
            rotated = csat(crnd(cadd(cscale(rj, cb), cmul(conj(s), v)), 14), 20)
            passed = csat(crnd(csub(cscale(v, c), cmul(sb, rj)), 14), 20)
            if column < taps:
                state.r[row][column] = rotated
                inputs[column] = passed
            else:
                state.z[row] = rotated
                rhs = passed

    return state


def back_substitute(state):
    """Solve R w = z with the rounded tap weights of the rows below, and return
    the eight Q4.12 weights in term order."""
    taps = state.taps
    w = [(0, 0)] * taps
    tap = [(0, 0)] * taps
    for row in range(taps - 1, -1, -1):
        acc = (state.z[row][0] << 12, state.z[row][1] << 12)
        for column in range(row + 1, taps):
            acc = csub(acc, cmul(state.r[row][column], tap[column]))
        num = csat(crnd(acc, 12), 20)
        if state.inverse[row] is None:
            w[row] = (0, 0)
        else:
            g, sh = state.inverse[row]
            w[row] = csat(crnd(cscale(num, g), 17 + sh // 2), 20)
        tap[row] = csat(crnd(w[row], 2), 16)
    state.w = w

    weights = [(0, 0)] * TERMS
    for row, term in enumerate(state.terms):
        weights[term] = tap[row]
    state.weights = weights
    return weights


# Tap filter

def tap_filter(x_list, y, weights, mask, taps=8):
    """Cleaned sample e = SAT(y - RND(sum W_t x_t, 12), 16)."""
    acc = (0, 0)
    for t in selected_terms(mask, taps):
        acc = cadd(acc, cmul(weights[t], x_list[t]))
    return csat(csub(y, crnd(acc, 12)), 16)


# Slot schedule

def ceil_div(numerator, denominator):
    return -(-numerator // denominator)


def slot_offset(slot):
    """Cycles from the phase reference to the strobe of slot (ceil(m * 53125 / 6144))."""
    return ceil_div(slot * SLOT_NUM, SLOT_DEN)


def slot_strobe(sysref_cycle, slot):
    return sysref_cycle + K_SYSREF + slot_offset(slot)


def release_slot(release_index, release_delay):
    return SLOTS_PER_MULTIBLOCK * release_index + release_delay


def latency_cycles(release_index, release_delay, k_out):
    first = SLOTS_PER_MULTIBLOCK * release_index
    span = slot_offset(first + release_delay) - slot_offset(first)
    return span + K_SYSREF + k_out


# Transmit FIFO

def transmit_fifo(beats, strobes, depth=4, keep=2):
    """Transmit samples taken at the slots whose strobes are given, release first.

    beats is a list of (cycle, streams) in cycle order. Returns the samples
    (four complex streams each) and the underflow and overflow flags.
    """
    queue = []
    samples = []
    underflow = False
    overflow = False
    index = 0
    silent = [(0, 0)] * STREAMS

    for slot, strobe in enumerate(strobes):
        while index < len(beats) and beats[index][0] + K_TX <= strobe:
            streams = beats[index][1]
            index += 1
            if slot == 0:
                queue.append(streams)
                if len(queue) > keep:
                    queue.pop(0)
            elif len(queue) >= depth:
                overflow = True
            else:
                queue.append(streams)

        if queue:
            samples.append(queue.pop(0))
        else:
            samples.append(silent)
            underflow = True

    return samples, underflow, overflow


def basis_history(transmit, increment, change=None):
    """Basis sample m (all eight terms) for m = 0..len(transmit); sample 0 is never written.

    change = (first, new_increment) makes every NCO step after transmit sample
    first use new_increment, as after a write of NCO_INCREMENT in traffic.
    """
    history = [None]
    for sample, streams in enumerate(transmit):
        phase = nco_phase(sample, increment)
        if change is not None and sample > change[0]:
            first, new_increment = change
            phase = (nco_phase(first, increment) + nco_phase(sample - first, new_increment)) & 0xFFFFFFFF
        history.append(basis_terms(streams, phase))
    return history


def clamp_delay(delay):
    return min(max(delay, DELAY_MIN), DELAY_MAX)


def filter_inputs(history, delays, slot):
    """Basis values that a branch with the given eight delays receives at slot n."""
    inputs = []
    for term in range(TERMS):
        sample = slot - clamp_delay(delays[term])
        if sample < 1:
            inputs.append((0, 0))
        else:
            inputs.append(history[sample][term])
    return inputs


# Branches and RLS frames

class ChipConfig:
    """Register settings of one run, per branch where the registers are per branch."""

    def __init__(self, sysref_cycle, release_index=RESET_REGS["release_index"],
                 release_delay=RESET_REGS["release_delay"], nco_increment=0, taps=8):
        self.sysref_cycle = sysref_cycle
        self.release_index = release_index
        self.release_delay = release_delay
        self.nco_increment = nco_increment
        self.taps = taps
        self.delays = [[RESET_REGS["delay"]] * TERMS for _ in range(BRANCHES)]
        self.masks = [RESET_REGS["mask"]] * BRANCHES
        self.rls_enable = [False] * BRANCHES
        self.beta = [RESET_REGS["beta"]] * (BRANCHES // 2)
        self.delta = [RESET_REGS["delta"]] * (BRANCHES // 2)
        self.floor = [RESET_REGS["floor"]] * (BRANCHES // 2)

    def strobes(self, count):
        first = release_slot(self.release_index, self.release_delay)
        return [slot_strobe(self.sysref_cycle, first + n) for n in range(count)]


class ChipRun:
    """Cleaned samples of every branch for slots n = 0..count-1 after the release."""

    def __init__(self, config, history, received, count):
        self.config = config
        self.clean = [[] for _ in range(BRANCHES)]
        self.updates = []
        self.states = []
        self._run(history, received, count)

    def _run(self, history, received, count):
        config = self.config
        strobes = config.strobes(count)
        release = strobes[0]
        states = [RlsState(config.taps, config.delta[b // 2]) for b in range(BRANCHES)]
        weights = [[(0, 0)] * TERMS for _ in range(BRANCHES)]
        pending = []
        frame = 1

        for n, strobe in enumerate(strobes):
            while pending and strobe >= pending[0][0]:
                weights = pending.pop(0)[1]

            inputs = [filter_inputs(history, config.delays[b], n) for b in range(BRANCHES)]

            for b in range(BRANCHES):
                e = tap_filter(inputs[b], received[b][n], weights[b], config.masks[b], config.taps)
                self.clean[b].append(e)

            if strobe >= release + FRAME_CYCLES * frame:
                for b in range(BRANCHES):
                    if config.rls_enable[b]:
                        part = b // 2
                        rls_update(states[b], inputs[b], received[b][n], config.masks[b],
                                   config.beta[part], config.floor[part], config.taps)
                        back_substitute(states[b])
                idle = sum(state.inverse[:len(state.terms)].count(None) for state in states)
                self.updates.append((frame, n, idle))
                load = release + FRAME_CYCLES * frame + LOAD_CYCLES
                pending.append((load, [list(state.weights) for state in states]))
                frame += 1

        self.states = states


# Lane framing

PILOT = (0, 0, 0, 0, 1)
SCRAMBLER_TAPS = (39, 58)


def header_stream(rng):
    """Sync-header bits of one multiblock, ending in the pilot.

    A 1 at every position p with p mod 4 == 3 keeps runs of zeros shorter than
    four, so the pilot can appear only at the end.
    """
    bits = []
    for position in range(BLOCKS_PER_MULTIBLOCK - len(PILOT)):
        bits.append(1 if position % 4 == 3 else rng.getrandbits(1))
    return bits + list(PILOT)


def block_payload(sample0, sample1):
    return pack(sample0) | (pack(sample1) << 32)


class Scrambler:
    """Self-synchronous 1 + x^39 + x^58 scrambler, payload bit 0 first."""

    def __init__(self, seed):
        self.history = seed & ((1 << 58) - 1)

    def _bit(self, bit):
        feedback = (self.history >> 38) ^ (self.history >> 57)
        out = (bit ^ feedback) & 1
        self.history = ((self.history << 1) | out) & ((1 << 58) - 1)
        return out

    def scramble(self, payload):
        out = 0
        for i in range(64):
            out |= self._bit((payload >> i) & 1) << i
        return out


class Descrambler:
    def __init__(self):
        self.history = 0

    def descramble(self, payload):
        out = 0
        for i in range(64):
            bit = (payload >> i) & 1
            feedback = (self.history >> 38) ^ (self.history >> 57)
            out |= ((bit ^ feedback) & 1) << i
            self.history = ((self.history << 1) | bit) & ((1 << 58) - 1)
        return out


def frame_lane(samples, offset, rng):
    """66-bit PHY words of a lane carrying samples (two per block, whole multiblocks).

    The bit stream starts with offset filler bits, then block 0 of the first
    multiblock. Header 2'b01 carries header bit 0 and 2'b10 carries bit 1.
    """
    per_multiblock = 2 * BLOCKS_PER_MULTIBLOCK
    if len(samples) % per_multiblock:
        raise ValueError("lane samples must fill whole multiblocks")

    scrambler = Scrambler(rng.getrandbits(58) | 1)
    stream = rng.getrandbits(offset) if offset else 0
    length = offset
    headers = []
    for block in range(len(samples) // 2):
        if block % BLOCKS_PER_MULTIBLOCK == 0:
            headers = header_stream(rng)
        header = headers[block % BLOCKS_PER_MULTIBLOCK]
        payload = scrambler.scramble(block_payload(samples[2 * block], samples[2 * block + 1]))
        bits = (0b10 if header else 0b01) | (payload << 2)
        stream |= bits << length
        length += WORD_BITS

    tail = (-length) % WORD_BITS
    stream |= rng.getrandbits(tail) << length if tail else 0
    length += tail
    mask = (1 << WORD_BITS) - 1
    return [(stream >> (WORD_BITS * k)) & mask for k in range(length // WORD_BITS)]


class LaneReceiver:
    """Block lock, descrambler and multiblock alignment of one lane, one word per call."""

    def __init__(self):
        self.previous = 0
        self.offset = 0
        self.good = 0
        self.block_lock = False
        self.window = 0
        self.errors = 0
        self.descrambler = Descrambler()
        self.headers = []
        self.since_pilot = None
        self.misses = 0
        self.multiblock_lock = False

    def word(self, data):
        """Take one PHY word; return (payload, mb_start, locked, valid)."""
        pair = (data << WORD_BITS) | self.previous
        self.previous = data
        block = (pair >> self.offset) & ((1 << WORD_BITS) - 1)
        header = block & 3
        header_ok = header in (0b01, 0b10)
        payload = self.descrambler.descramble(block >> 2)

        if not self.block_lock:
            if header_ok:
                self.good += 1
                self.block_lock = self.good == 64
                self.window = 0
                self.errors = 0
            else:
                self.offset = (self.offset + 1) % WORD_BITS
                self.good = 0
            self._lose_multiblock()
            return payload, False, False, False

        self.window += 1
        self.errors += 0 if header_ok else 1
        if self.errors == 16:
            self.block_lock = False
            self.good = 0
            self._lose_multiblock()
            return payload, False, False, False
        if self.window == 64:
            self.window = 0
            self.errors = 0

        mb_start = self._align(1 if header == 0b10 else 0)
        locked = self.block_lock and self.multiblock_lock
        return payload, mb_start and locked, locked, True

    def _lose_multiblock(self):
        self.headers = []
        self.since_pilot = None
        self.misses = 0
        self.multiblock_lock = False

    def _align(self, bit):
        """Track the pilot; return whether this block starts a multiblock."""
        self.headers = (self.headers + [bit])[-len(PILOT):]
        pilot = tuple(self.headers) == PILOT
        if self.since_pilot is not None:
            self.since_pilot += 1
        mb_start = self.multiblock_lock and self.since_pilot == 1

        if self.multiblock_lock:
            if self.since_pilot == BLOCKS_PER_MULTIBLOCK:
                self.misses = 0 if pilot else self.misses + 1
                self.since_pilot = 0
                if self.misses == 2:
                    self._lose_multiblock()
        elif pilot:
            self.multiblock_lock = self.since_pilot == BLOCKS_PER_MULTIBLOCK
            self.since_pilot = 0

        return mb_start
