"""Bit-true reference model of the Haarlem-DFE core."""

from dataclasses import dataclass, field, replace

TRAINING_LENGTH = 63
DELAY_COUNT = 64
BRANCHES = 4
ARRIVALS = 3
FEEDFORWARD_TAPS = BRANCHES * ARRIVALS
TAPS = 16
QPSK = 0
QAM16 = 1

# Fractional bits of a DFX part by its exponent: pi, k and c use FINE in the fine
# range and COARSE or C_COARSE in the coarse range
FINE = 16
COARSE = 8
C_COARSE = 4

# Matrix parts have a 2-bit exponent and a 14-bit significand, with these fractional
# bits for exponents 0 to 3 (ranges 0.125, 1, 4 and 16)
MATRIX_RANGES = (16, 13, 11, 9)
MATRIX_SIGNIFICAND = 14
MATRIX_TOP = MATRIX_RANGES[-1]

# The hold limit is 16 lambda^4 less this margin, in units of 2^-13
HOLD_MARGIN = 256

# Largest INIT_SCALE that the matrix's top range holds (15.996)
INIT_SCALE_MAX = 0x0FFF
ZERO_DFX = (0, FINE)
ZERO_MATRIX = (0, MATRIX_RANGES[0])
ONE = 1 << 16

# Register map
REG_ID = 0x00
REG_CTRL = 0x01
REG_LAMBDA = 0x02
REG_LAMBDA_INV = 0x03
REG_LAMBDA_ISQRT = 0x04
REG_INIT_SCALE = 0x05
REG_THRESHOLD = 0x06
REG_PROF_ADDR = 0x07
REG_STATUS = 0x08
REG_SYMBOLS = 0x09
REG_REINITS = 0x0A
REG_HELD = 0x0B
REG_PROF_DATA = 0x0C
REG_DELAYS = 0x10
REG_TAP = 0x20
CTRL_START = 1 << 8
CTRL_STOP = 1 << 9
STATE_TRACK = 2


@dataclass(frozen=True)
class Config:
    mod: int = QPSK
    lam: int = 0xFD71
    lam_inv: int = 0x10296
    lam_isqrt: int = 0x1014A
    init_scale: int = 0x0800
    threshold: int = 0x00280000

    def writes(self):
        return [
            (REG_CTRL, self.mod),
            (REG_LAMBDA, self.lam),
            (REG_LAMBDA_INV, self.lam_inv),
            (REG_LAMBDA_ISQRT, self.lam_isqrt),
            (REG_INIT_SCALE, self.init_scale),
            (REG_THRESHOLD, self.threshold),
        ]

    def written(self, address, data):
        if address == REG_CTRL:
            return replace(self, mod=data & 1)
        if address == REG_LAMBDA:
            return replace(self, lam=data & 0xFFFF)
        if address == REG_LAMBDA_INV:
            return replace(self, lam_inv=data & 0x1FFFF)
        if address == REG_LAMBDA_ISQRT:
            return replace(self, lam_isqrt=data & 0x1FFFF)
        if address == REG_INIT_SCALE:
            return replace(self, init_scale=data & 0x7FFF)
        if address == REG_THRESHOLD:
            return replace(self, threshold=data & 0xFFFFFFFF)
        return self


def config_for_lambda(lam, **settings):
    """Consistent LAMBDA, LAMBDA_INV and LAMBDA_ISQRT fields for a real lambda."""
    return Config(lam=round(lam * ONE),
                  lam_inv=min(round(ONE / lam), 0x1FFFF),
                  lam_isqrt=round(ONE / lam ** 0.5),
                  **settings)


# Integer primitives

def rnd(x, s):
    if s == 0:
        return x
    return (x + (1 << (s - 1))) >> s


def shift_right(x, s):
    return x >> s if s >= 0 else x << -s


def align(product, frac, target):
    return shift_right(product, frac - target)


def sat(x, bits):
    high = (1 << (bits - 1)) - 1
    low = -(1 << (bits - 1))
    return high if x > high else low if x < low else x


def wrap(x, bits):
    x &= (1 << bits) - 1
    return x - (1 << bits) if x >> (bits - 1) else x


def fits(x, bits):
    """A wide sum, which the formats keep inside its signed range."""
    if not -(1 << (bits - 1)) <= x < (1 << (bits - 1)):
        raise OverflowError(f"{x} overflows {bits} bits")
    return x


def to_signed(word, bits):
    return wrap(word, bits)


# Dual fixed point

def dfx(wide, frac, coarse=COARSE):
    fine = rnd(wide, frac - FINE)
    if -16384 <= fine <= 16383:
        return (fine, FINE)
    return (sat(rnd(wide, frac - coarse), 15), coarse)


def dfx_scale(part, factor, coarse=COARSE):
    significand, frac = part
    return dfx(significand * factor, frac + 16, coarse)


def matrix_dfx(wide, frac):
    """Matrix part from a wide integer: the finest range that holds rnd(W, F - f)."""
    high = (1 << (MATRIX_SIGNIFICAND - 1)) - 1
    low = -(1 << (MATRIX_SIGNIFICAND - 1))
    for range_frac in MATRIX_RANGES:
        significand = rnd(wide, frac - range_frac)
        if low <= significand <= high:
            return (significand, range_frac)
    return (sat(significand, MATRIX_SIGNIFICAND), MATRIX_TOP)


def matrix_scale(part, factor):
    significand, frac = part
    return matrix_dfx(significand * factor, frac + 16)


def matrix_part_word(part):
    significand, frac = part
    exponent = MATRIX_RANGES.index(frac)
    return (exponent << MATRIX_SIGNIFICAND) | (significand & ((1 << MATRIX_SIGNIFICAND) - 1))


def matrix_part_from_word(word):
    return (to_signed(word, MATRIX_SIGNIFICAND), MATRIX_RANGES[(word >> MATRIX_SIGNIFICAND) & 3])


def diagonal_load(frac):
    """The rounding step of a matrix part with `frac` fractional bits, at 24."""
    return 1 << (24 - frac)


def dfx_word(part):
    significand, frac = part
    exponent = 0 if frac == FINE else 1
    return (exponent << 15) | (significand & 0x7FFF)


def dfx_from_word(word, coarse=COARSE):
    frac = coarse if (word >> 15) & 1 else FINE
    return (to_signed(word, 15), frac)


def dfx_value(part):
    return part[0] / (1 << part[1])


# Training sequence

def training_bits():
    register = [1] * 6
    bits = []
    for _ in range(TRAINING_LENGTH):
        bits.append(register[5])
        register = [register[4] ^ register[5]] + register[:5]
    return bits


TRAINING_BITS = training_bits()
TRAINING_SYMBOLS = [(-1024, -1024) if bit else (1024, 1024) for bit in TRAINING_BITS]


# Correlation and pick

def correlate(samples):
    """Complex correlation and profile of every branch and delay.

    samples[s][b] is the (I, Q) integer pair of sample s on branch b.
    """
    signs = [-1 if bit else 1 for bit in TRAINING_BITS]
    sums = []
    profile = []
    for branch in range(BRANCHES):
        for tau in range(DELAY_COUNT):
            real = 0
            imag = 0
            for k, sign in enumerate(signs):
                x_i, x_q = samples[k + tau][branch]
                real += sign * (x_i + x_q)
                imag += sign * (x_q - x_i)
            sums.append((real, imag))
            profile.append(((real * real + imag * imag) >> 4) & 0xFFFFFFFF)
    return profile, sums


def pick(profile, threshold):
    """Delays and used flags of arrivals m = 0..2 of each branch, strongest first."""
    delays = []
    used = []
    for branch in range(BRANCHES):
        entries = profile[DELAY_COUNT * branch:DELAY_COUNT * (branch + 1)]
        ranked = sorted(range(DELAY_COUNT), key=lambda tau: (-entries[tau], tau))
        chosen = [tau for tau in ranked[:ARRIVALS] if entries[tau] > threshold]
        delays.append(chosen + [0] * (ARRIVALS - len(chosen)))
        used.append([m < len(chosen) for m in range(ARRIVALS)])
    return delays, used


def delays_word(delays, used):
    word = 0
    for m in range(ARRIVALS):
        if used[m]:
            word |= (delays[m] | 0x80) << (8 * m)
    return word


# Reciprocal

RECIPROCAL_TABLE = [((1 << 24) + d) // (2 * d) for d in (129 + 2 * i for i in range(64))]


def reciprocal(alpha):
    """Table seed and one Newton step: 1/alpha = r1 * 2^(4 - lead) for alpha in units of 2^-20."""
    lead = alpha.bit_length() - 1
    mantissa = shift_right(alpha, lead - 15)
    seed = RECIPROCAL_TABLE[(mantissa >> 9) & 63]
    correction = ((1 << 32) - mantissa * seed) >> 15
    return (seed * correction) >> 16, lead


# Slicer

def slice_axis(y, mod):
    """Level, sign bit and outer bit of one axis."""
    sign = 1 if y < 0 else 0
    if mod == QPSK:
        return (-1024 if sign else 1024), sign, 0
    outer = 1 if (y >= 4096 or y < -4096) else 0
    magnitude = 1536 if outer else 512
    return (-magnitude if sign else magnitude), sign, outer


def soft_sign(y):
    return sat(rnd(y, 6), 8) & 0xFF


def soft_outer(y):
    return sat(rnd(4096 - abs(y), 6), 8) & 0xFF


def decide(y, mod):
    """Decision (dI, dQ), dec_bits and dec_soft for filter output y."""
    y_i, y_q = y
    level_i, sign_i, outer_i = slice_axis(y_i, mod)
    level_q, sign_q, outer_q = slice_axis(y_q, mod)
    if mod == QPSK:
        bits = (sign_i << 1) | sign_q
        soft = (soft_sign(y_i) << 8) | soft_sign(y_q)
    else:
        bits = (sign_i << 3) | (outer_i << 2) | (sign_q << 1) | outer_q
        soft = ((soft_sign(y_i) << 24) | (soft_outer(y_i) << 16)
                | (soft_sign(y_q) << 8) | soft_outer(y_q))
    return (level_i, level_q), bits, soft


def decision_word(first, mod, bits, soft):
    return (first << 37) | (mod << 36) | (bits << 32) | soft


# Symbol loop

def hold_limit(lam):
    """Diagonal value from which a tap is held, in units of 2^-13: 16 lambda^4 from the
    top eight bits of LAMBDA, squared twice with the square cut to eight bits, less
    HOLD_MARGIN."""
    top = lam >> 8
    square = (top * top) >> 8
    return max(2 * square * square - HOLD_MARGIN, 0)


class SymbolLoop:
    """Taps, matrix and gain state of one training, updated one pass at a time."""

    def __init__(self, used):
        self.used = list(used)
        self.weights = [(0, 0)] * TAPS
        self.matrix = [[(ZERO_MATRIX, ZERO_MATRIX)] * TAPS for _ in range(TAPS)]
        self.pi = [(ZERO_DFX, ZERO_DFX)] * TAPS
        self.gain = [(ZERO_DFX, ZERO_DFX)] * TAPS
        # held flags written by pass n-1 and by pass n-2, as bit masks
        self.held_last = 0
        self.held_before = 0
        self.reinits = 0
        self.guards = 0

    def initial_matrix(self, init_scale):
        for i in range(TAPS):
            for j in range(i, TAPS):
                self.matrix[i][j] = (ZERO_MATRIX, ZERO_MATRIX)
            if self.used[i]:
                self.matrix[i][i] = ((min(init_scale, INIT_SCALE_MAX) << 1, MATRIX_TOP),
                                     ZERO_MATRIX)

    def initial_pi(self, u, init_scale):
        scale = min(init_scale, INIT_SCALE_MAX)
        self.pi = [(dfx(scale * u_i, 19), dfx(scale * u_q, 19)) for u_i, u_q in u]

    def initial_flags(self, config):
        """Held flags of the initial matrix: every used tap when S0 reaches the hold limit."""
        if min(config.init_scale, INIT_SCALE_MAX) << 5 < hold_limit(config.lam):
            return 0
        return sum(1 << i for i in range(TAPS) if self.used[i])

    def initialise(self, u0, config):
        self.weights = [(0, 0)] * TAPS
        self.initial_matrix(config.init_scale)
        self.initial_pi(u0, config.init_scale)
        self.held_before = self.held_last = self.initial_flags(config)
        self.last_config = config

    def filter(self, u):
        acc_i = 0
        acc_q = 0
        for (w_i, w_q), (u_i, u_q) in zip(self.weights, u):
            acc_i += w_i * u_i + w_q * u_q
            acc_q += w_i * u_q - w_q * u_i
        return sat(rnd(acc_i, 11), 16), sat(rnd(acc_q, 11), 16)

    def update_gain(self, u, config):
        a_sum = 0
        for (u_i, u_q), ((pi_i, p_i), (pi_q, p_q)) in zip(u, self.pi):
            a_sum += align(u_i * pi_i, 11 + p_i, 20) + align(u_q * pi_q, 11 + p_q, 20)
        a_sum = fits(a_sum, 34)
        guard = a_sum < 0
        if guard:
            self.gain = [(ZERO_DFX, ZERO_DFX)] * TAPS
            return True
        alpha = (config.lam << 4) + a_sum
        inverse, lead = reciprocal(alpha)
        gain = []
        for i in range(TAPS):
            if not self.used[i]:
                gain.append((ZERO_DFX, ZERO_DFX))
                continue
            parts = []
            for significand, frac in self.pi[i]:
                parts.append(dfx(fits(shift_right(significand * inverse, lead + frac - 24), 34), 20))
            gain.append(tuple(parts))
        self.gain = gain
        return False

    def update_taps(self, error):
        e_i, e_q = error
        weights = []
        for i, ((k_i, p_i), (k_q, p_q)) in enumerate(self.gain):
            w_i, w_q = self.weights[i]
            if self.used[i]:
                real = align(k_i * e_i, p_i + 13, 29) + align(k_q * e_q, p_q + 13, 29)
                imag = align(k_q * e_i, p_q + 13, 29) - align(k_i * e_q, p_i + 13, 29)
                w_i = sat(w_i + rnd(real, 16), 18)
                w_q = sat(w_q + rnd(imag, 16), 18)
            weights.append((w_i, w_q))
        self.weights = weights

    def scale_factors(self, config):
        held = self.held_before
        tap_scale = [ONE if (held >> i) & 1 else config.lam_isqrt for i in range(TAPS)]
        by_count = (config.lam_inv, config.lam_isqrt, ONE)
        entry_scale = [[by_count[((held >> i) & 1) + ((held >> j) & 1)] for j in range(TAPS)]
                       for i in range(TAPS)]
        return tap_scale, entry_scale

    def matrix_pass(self, u_next, config, u_config=None):
        tap_scale, entry_scale = self.scale_factors(config)

        # u''(n+1) is formed during the pass before, with that pass's LAMBDA_ISQRT
        u_scale, _ = self.scale_factors(u_config or config)
        scaled = [(rnd(u_i * s, 16), rnd(u_q * s, 16)) for (u_i, u_q), s in zip(u_next, u_scale)]

        # v = P u'' from the entries as read
        # A conjugate entry reuses the stored significands and applies its sign after
        # each product is aligned, because the floor shift is not symmetric about zero.
        v = [[0, 0] for _ in range(TAPS)]
        for i in range(TAPS):
            for j in range(i, TAPS):
                (p_re, f_re), (p_im, f_im) = self.matrix[i][j]
                u_i, u_q = scaled[j]
                v[i][0] += align(p_re * u_i, 11 + f_re, 20) - align(p_im * u_q, 11 + f_im, 20)
                v[i][1] += align(p_re * u_q, 11 + f_re, 20) + align(p_im * u_i, 11 + f_im, 20)
                if j != i:
                    u_i, u_q = scaled[i]
                    v[j][0] += align(p_re * u_i, 11 + f_re, 20) + align(p_im * u_q, 11 + f_im, 20)
                    v[j][1] += align(p_re * u_q, 11 + f_re, 20) - align(p_im * u_i, 11 + f_im, 20)

        # c = pi^H u''
        c_re = 0
        c_im = 0
        for ((pi_i, p_i), (pi_q, p_q)), (u_i, u_q) in zip(self.pi, scaled):
            c_re += align(pi_i * u_i, 11 + p_i, 20) + align(pi_q * u_q, 11 + p_q, 20)
            c_im += align(pi_i * u_q, 11 + p_i, 20) - align(pi_q * u_i, 11 + p_q, 20)
        (c_i, g_i), (c_q, g_q) = dfx(fits(c_re, 34), 20, C_COARSE), dfx(fits(c_im, 34), 20, C_COARSE)

        # next pi
        next_pi = []
        for i in range(TAPS):
            (k_i, p_i), (k_q, p_q) = self.gain[i]
            t_re = v[i][0] - align(k_i * c_i, p_i + g_i, 20) + align(k_q * c_q, p_q + g_q, 20)
            t_im = v[i][1] - align(k_i * c_q, p_i + g_q, 20) - align(k_q * c_i, p_q + g_i, 20)
            next_pi.append((dfx_scale(dfx(fits(t_re, 39), 20), tap_scale[i]),
                            dfx_scale(dfx(fits(t_im, 39), 20), tap_scale[i])))

        # P update and held flags
        held = 0
        limit = hold_limit(config.lam)
        for i in range(TAPS):
            (k_i, p_i), (k_q, p_q) = self.gain[i]
            for j in range(i, TAPS):
                if not (self.used[i] and self.used[j]):
                    self.matrix[i][j] = (ZERO_MATRIX, ZERO_MATRIX)
                    continue
                (m_re, f_re), (m_im, f_im) = self.matrix[i][j]
                (pi_i, q_i), (pi_q, q_q) = self.pi[j]
                acc_re = (align(m_re, f_re, 24)
                          - align(k_i * pi_i, p_i + q_i, 24) - align(k_q * pi_q, p_q + q_q, 24))
                acc_im = (align(m_im, f_im, 24)
                          - align(k_q * pi_i, p_q + q_i, 24) + align(k_i * pi_q, p_i + q_q, 24))
                if j == i and not (self.held_before >> i) & 1:
                    acc_re += diagonal_load(f_re)
                factor = entry_scale[i][j]
                real = matrix_scale(matrix_dfx(fits(acc_re, 40), 24), factor)
                if j == i:
                    self.matrix[i][i] = (real, ZERO_MATRIX)
                    if real[0] << (24 - real[1]) >= limit << 11:
                        held |= 1 << i
                else:
                    imag = matrix_scale(matrix_dfx(fits(acc_im, 40), 24), factor)
                    self.matrix[i][j] = (real, imag)

        self.pi = next_pi
        self.held_before = self.held_last
        self.held_last = held

    def reinitialise(self, u_next, config):
        self.initial_matrix(config.init_scale)
        self.initial_pi(u_next, config.init_scale)
        self.held_before = self.held_last = self.initial_flags(config)
        self.reinits += 1

    def run_pass(self, u, u_next, error, config):
        """One pass: gain, tap update and matrix update. Returns the guard flag."""
        guard = self.update_gain(u, config)
        self.update_taps(error)
        if guard:
            self.guards += 1
            self.reinitialise(u_next, config)
        else:
            self.matrix_pass(u_next, config, self.last_config)
        self.last_config = config
        return guard

    def matrix_word(self, i, j):
        real, imag = self.matrix[i][j]
        return (matrix_part_word(real) << 16) | matrix_part_word(imag)


# One training and its tracking

@dataclass
class Training:
    """Outcome of one training: its pick, every symbol's filter values, and the core state at the stall."""
    profile: list
    sums: list
    delays: list
    used: list
    loop: SymbolLoop
    decisions: list = field(default_factory=list)
    outputs: list = field(default_factory=list)
    errors: list = field(default_factory=list)
    held_history: list = field(default_factory=list)
    guard_symbols: list = field(default_factory=list)
    symbols_queued: int = 0

    def tap_word(self, i):
        w_i, w_q = self.loop.weights[i]
        return (((w_i >> 2) & 0xFFFF) << 16) | ((w_q >> 2) & 0xFFFF)

    def registers(self):
        values = {
            REG_STATUS: STATE_TRACK,
            REG_SYMBOLS: self.symbols_queued,
            REG_REINITS: self.loop.reinits,
            REG_HELD: self.loop.held_last,
        }
        for branch in range(BRANCHES):
            values[REG_DELAYS + branch] = delays_word(self.delays[branch], self.used[branch])
        for i in range(TAPS):
            values[REG_TAP + i] = self.tap_word(i)
        return values


def tap_mask(used):
    mask = [used[b][m] for b in range(BRANCHES) for m in range(ARRIVALS)]
    return mask + [True] * (TAPS - FEEDFORWARD_TAPS)


def run_training(samples, config, decisions, changes=()):
    """Run one training on samples[s][b] = (I, Q) and track until `decisions` are listed.

    The loop then stalls with two more decisions sliced, so the passes up to and
    including the one that slices the last of them are applied. `changes` holds
    (K, address, data) configuration writes that take effect from decision K.
    """
    profile, sums = correlate(samples)
    delays, used = pick(profile, config.threshold)
    mask = tap_mask(used)
    loop = SymbolLoop(mask)
    result = Training(profile, sums, delays, used, loop)

    # a write for decision K is taken by the pass that slices symbol 63 + K
    pass_configs = {}
    current = config
    for index, address, data in sorted(changes):
        current = current.written(address, data)
        pass_configs[TRAINING_LENGTH + index - 1] = current

    def config_of_pass(n):
        chosen = config
        for start in sorted(pass_configs):
            if n >= start:
                chosen = pass_configs[start]
        return chosen

    history = []

    def regressor(n):
        u = []
        for b in range(BRANCHES):
            for m in range(ARRIVALS):
                u.append(samples[n + delays[b][m]][b] if used[b][m] else (0, 0))
        for lag in range(1, 5):
            u.append(history[n - lag] if n - lag >= 0 else (0, 0))
        return u

    first_track = TRAINING_LENGTH
    last_slice = TRAINING_LENGTH + decisions + 1
    u = regressor(0)
    loop.initialise(u, config)
    for n in range(last_slice + 1):
        y = loop.filter(u)
        if n < first_track:
            d = TRAINING_SYMBOLS[n]
        else:
            mod = config_of_pass(n - 1).mod
            d, bits, soft = decide(y, mod)
            result.decisions.append(decision_word(int(n == first_track), mod, bits, soft))
        error = (sat((d[0] << 2) - y[0], 16), sat((d[1] << 2) - y[1], 16))
        history.append(d)
        result.outputs.append(y)
        result.errors.append(error)
        if n == last_slice:
            break
        u_next = regressor(n + 1)
        if loop.run_pass(u, u_next, error, config_of_pass(n)):
            result.guard_symbols.append(n)
        result.held_history.append(loop.held_last)
        u = u_next

    result.symbols_queued = len(result.decisions)
    return result


def samples_needed(decisions):
    """Sample count that lets the loop reach its stall for every delay the pick may choose."""
    return TRAINING_LENGTH + decisions + 2 + DELAY_COUNT + 8
