# ============================================================================
# srt_fixed.py : bit-exact fixed-point model of Kangri-SRT
# ============================================================================

import math
from fractions import Fraction

CARRIERS = 8
BINS = 256
TOTAL_BINS = CARRIERS * BINS

P2_OFFSET = 1398101
ZERO_TAPS = 1024
REFERENCE_IDENTITY = [1 << 14, 0, 0, 0]

PAIRS = [(0, 0), (1, 1), (2, 2), (0, 1), (0, 2), (1, 2)]
PAIR_INDEX = [[0, 3, 4], [3, 1, 5], [4, 5, 2]]

# ----------------------------------------------------------------------------
# Operators
# ----------------------------------------------------------------------------

def sat(value, width):
    low = -(1 << (width - 1))
    high = (1 << (width - 1)) - 1
    return max(low, min(high, value))


def sh(value, shift):
    if shift >= 0:
        return value >> shift
    return value << -shift


def to_signed(value, width):
    value &= (1 << width) - 1
    if value >> (width - 1):
        value -= 1 << width
    return value


def to_unsigned(value, width):
    return value & ((1 << width) - 1)


def pack_fields(values, width):
    word = 0
    for index, value in enumerate(values):
        word |= to_unsigned(value, width) << (width * index)
    return word


def unpack_fields(word, width, count):
    return [to_signed(word >> (width * index), width) for index in range(count)]


# ----------------------------------------------------------------------------
# Words and packing
# ----------------------------------------------------------------------------

def pack_meas(fields):
    return pack_fields(fields, 10)


def unpack_meas(word):
    return unpack_fields(word, 10, 8)


def pack_taps(fields):
    return pack_fields(fields, 12)


def unpack_taps(word):
    return unpack_fields(word, 12, 4)


def pack_model(model):
    return pack_fields([model[j][k] for j in range(3) for k in range(3)], 18)


def unpack_model(word):
    flat = unpack_fields(word, 18, 9)
    return [flat[3 * j:3 * j + 3] for j in range(3)]


def pack_moments(moments):
    return pack_fields(moments, 24)


def unpack_moments(word):
    return unpack_fields(word, 24, 9)


def state_words(x, p):
    return (pack_fields(x, 21), pack_fields(p[0:3], 21), pack_fields(p[3:6], 21))


def state_from_words(word0, word1, word2):
    x = unpack_fields(word0, 21, 3)
    p = unpack_fields(word1, 21, 3) + unpack_fields(word2, 21, 3)
    return x, p


# ----------------------------------------------------------------------------
# Bin frequency
# ----------------------------------------------------------------------------

def bin_vq(n):
    return 2 * n - 2047


def bin_p2q(n):
    return bin_vq(n) ** 2 - P2_OFFSET


# ----------------------------------------------------------------------------
# Stokes mapping
# ----------------------------------------------------------------------------

def conj_mul(a_re, a_im, b_re, b_im):
    return a_re * b_re + a_im * b_im, a_re * b_im - a_im * b_re


def stokes_map(meas, rs):
    yx_re, yx_im, yy_re, yy_im, ex_re, ex_im, ey_re, ey_im = unpack_meas(meas)

    p1_re, p1_im = conj_mul(yx_re, yx_im, ex_re, ex_im)
    p2_re, p2_im = conj_mul(yy_re, yy_im, ey_re, ey_im)
    p3_re, p3_im = conj_mul(yx_re, yx_im, ey_re, ey_im)
    p4_re, p4_im = conj_mul(yy_re, yy_im, ex_re, ex_im)
    g = [p1_im - p2_im, p3_im + p4_im, p4_re - p3_re]
    e = [sat(2 * value, 21) for value in g]

    cross_re, cross_im = conj_mul(yx_re, yx_im, yy_re, yy_im)
    u = [yx_re * yx_re + yx_im * yx_im - yy_re * yy_re - yy_im * yy_im,
         2 * cross_re,
         2 * cross_im]
    w = [sat(round_shift(rs * value, 28), 12) for value in u]
    return e, w


# ----------------------------------------------------------------------------
# Model evaluation
# ----------------------------------------------------------------------------

def model_eval(model, n):
    vq = bin_vq(n)
    _, r1, r2 = model
    return [sat((r1[k] * vq * (1 << 11) + r2[k] * vq * vq) >> 19, 21) for k in range(3)]


def split_step(remainder, model):
    # R1 turns by whole units of 2^-13 rad, the rest waits for the next broadcast
    total = [sat(remainder[k] + 8 * model[0][k], 21) for k in range(3)]
    kept = [value & 31 for value in total]
    return [total[k] - kept[k] for k in range(3)], kept


def step_cycle(pending, turn=None, bin_zero=False):
    # R1 and R2 of one cycle. When both act, R2 takes the sum
    total = pending if turn is None else [sat(pending[k] + turn[k], 21) for k in range(3)]
    if bin_zero:
        return [0, 0, 0], total
    return total, None


# ----------------------------------------------------------------------------
# Kalman update
# ----------------------------------------------------------------------------

# The state holds the lower Cholesky factor L of P (P = L L^T), each entry
# Q19 in 21 bits, in the order 00 11 22 10 20 21.
LOWER = [(0, 0), (1, 1), (2, 2), (1, 0), (2, 0), (2, 1)]

FACTOR_FRAC = 28
STATE_FRAC = 19
GAIN_FRAC = 20
GAIN_WIDTH = 22
GAIN_EXPONENT_TOP = 12
GAIN_BITS = 28
FACTOR_FLOOR = 1 << (2 * FACTOR_FRAC - 32)

RECIPROCAL_ROM = [round((1 << 63) / ((index + 128.5) * (1 << 24))) for index in range(128)]
RSQRT_ROM = [round((1 << 43) / math.sqrt((index + 64.5) * (1 << 22))) for index in range(192)]


def full(six):
    return [[six[PAIR_INDEX[i][j]] for j in range(3)] for i in range(3)]


def lower(six):
    m = [[0] * 3 for _ in range(3)]
    for value, (i, j) in zip(six, LOWER):
        m[i][j] = value
    return m


def round_shift(value, shift):
    if shift > 0:
        return (value + (1 << (shift - 1))) >> shift
    return value << -shift


def rsqrt(d):
    # 1/sqrt(d) = y 2^-(43 + k/2), y in (2^28, 2^29]; 0 for d <= 0
    if d <= 0:
        return 0, 0
    k = d.bit_length() - 30
    k += k & 1
    md = sh(d, k)
    y = RSQRT_ROM[(md >> 22) - 64]
    for _ in range(2):
        square = (y * y) >> 28
        p = (md * square) >> 28
        y = (y * (3 * (1 << 30) - p)) >> 31
    return y, 43 + k // 2


def divide_root(value, root):
    # value / sqrt(d): the numerator is rounded to the bits that the
    # quotient can use before the product with y
    y, shift = root
    pre = max(0, shift - 33)
    return round_shift(round_shift(value, pre) * y, shift - pre)


def factor(m):
    # Lower factor of m, Q56 in Q28. Each column is scaled by
    # 1/sqrt(d + floor), so a pivot far below the floor gives a column near 0
    # rather than one of rounding noise.
    f = [[0] * 3 for _ in range(3)]
    for j in range(3):
        d = m[j][j] - sum(f[j][k] * f[j][k] for k in range(j))
        root = rsqrt(d + FACTOR_FLOOR)
        f[j][j] = divide_root(max(d, 0), root)
        for i in range(j + 1, 3):
            v = m[i][j] - sum(f[i][k] * f[j][k] for k in range(j))
            f[i][j] = divide_root(v, root)
    return f


def joseph(x_new, lm, gain, w, q, r, trace, steps):
    # gain holds the values Km 2^ke of E6
    frac = FACTOR_FRAC

    # E8 Joseph form P+ = G Pm G^T + K R K^T, G = I - K, Q56
    g = [[((1 << GAIN_FRAC) if i == j else 0) - gain[i][j] for j in range(3)] for i in range(3)]
    a = [[sat(round_shift(sum(g[i][k] * lm[k][j] for k in range(3)), GAIN_FRAC + STATE_FRAC - frac), 31)
          for j in range(3)] for i in range(3)]
    b = [sat(sum(gain[i][k] * w[k] for k in range(3)), 33) for i in range(3)]
    drop = 2 * GAIN_FRAC + 20 - 2 * frac
    p_new = [[0] * 3 for _ in range(3)]
    for i in range(3):
        for j in range(i + 1):
            value = sum(a[i][k] * a[j][k] for k in range(3))
            value += round_shift(q * sum(g[i][k] * g[j][k] for k in range(3))
                                 + r * sum(gain[i][k] * gain[j][k] for k in range(3))
                                 + b[i] * b[j], drop)
            p_new[i][j] = p_new[j][i] = value

    # E9 factor of P+, stored in Q19
    lp = factor(p_new)
    l_new = [sat(round_shift(lp[i][j], frac - STATE_FRAC), 21) for i, j in LOWER]
    for i in range(3):
        l_new[i] = max(l_new[i], 0)

    if not trace:
        return x_new, l_new
    steps.update({'x': x_new, 'A': a, 'b': b, 'P': p_new, 'Lp': lp, 'L': l_new})
    return x_new, l_new, steps




def reciprocal(det):
    # 1/det = rd 2^-(31 + n), rd in (2^31, 2^32]
    n = det.bit_length()
    md = sh(det, n - 32)
    rd = RECIPROCAL_ROM[(md >> 24) - 128]
    for _ in range(2):
        rd = (rd * ((1 << 33) - ((md * rd) >> 31))) >> 32
    return rd, n


def kalman(xs, l, e, w, xp, q, r, trace=False):
    frac = FACTOR_FRAC
    lm = lower(l)

    # E1 prediction, Q56
    pm = [[sh(sum(lm[i][k] * lm[j][k] for k in range(3)), 2 * STATE_FRAC - 2 * frac)
           + ((q << (2 * frac - 20)) if i == j else 0) for j in range(3)] for i in range(3)]

    # E2 innovation covariance, R = r I + w w^T
    s = [[pm[i][j] + ((w[i] * w[j] + (r if i == j else 0)) << (2 * frac - 20))
          for j in range(3)] for i in range(3)]

    # E3 common scale, largest diagonal of Sn in [2^27, 2^28]
    top = max(s[0][0], s[1][1], s[2][2]).bit_length()
    scale = max(0, top - GAIN_BITS)
    sn = [[round_shift(s[i][j], scale) for j in range(3)] for i in range(3)]
    pn = [[round_shift(pm[i][j], scale) for j in range(3)] for i in range(3)]

    # E4 adjugate and determinant, exact
    adj = [[sn[(j + 1) % 3][(i + 1) % 3] * sn[(j + 2) % 3][(i + 2) % 3]
            - sn[(j + 1) % 3][(i + 2) % 3] * sn[(j + 2) % 3][(i + 1) % 3] for j in range(3)]
           for i in range(3)]
    det = max(sum(sn[0][k] * adj[k][0] for k in range(3)), 1)

    # E5 inverse C = adj / det with a common exponent, 34 bits
    rd, n = reciprocal(det)
    width = max(abs(value) for row in adj for value in row).bit_length()
    c = [[round_shift(round_shift(adj[i][j], width - 33) * rd, 33) for j in range(3)]
         for i in range(3)]

    # E6 gain K = Km 2^ke, Km Q20 in 22 bits
    # With q and r of a few LSB, K = Pm S^-1 reaches several hundred, so the
    # nine values share an exponent of 0 to 12 rather than saturate at +-2.
    drop = 31 + n - width - GAIN_FRAC
    sums = [[sum(pn[i][k] * c[k][j] for k in range(3)) for j in range(3)] for i in range(3)]
    top = max(abs(value) for row in sums for value in row).bit_length()
    exponent = min(max(0, top - drop - (GAIN_WIDTH - 1)), GAIN_EXPONENT_TOP)
    mantissa = [[sat(round_shift(sums[i][j], drop + exponent), GAIN_WIDTH) for j in range(3)]
                for i in range(3)]
    gain = [[value << exponent for value in row] for row in mantissa]

    # E7 rotation x+ = xp + Pn adj nu / det, beside E5 and E6
    nu = [xs[k] + e[k] - xp[k] for k in range(3)]
    h = [round_shift(sum(adj[i][k] * nu[k] for k in range(3)), width - 12) for i in range(3)]
    u = [sum(pn[i][k] * h[k] for k in range(3)) for i in range(3)]
    total = 43 + n - width
    pre = max(0, total - 33)
    x_new = [sat(xp[i] + round_shift(round_shift(u[i], pre) * rd, total - pre), 21)
             for i in range(3)]

    steps = {'Pm': pm, 'S': s, 'scale': scale, 'Sn': sn, 'Pn': pn, 'adj': adj, 'det': det,
             'rd': rd, 'n': n, 'C': c, 'K': mantissa, 'ke': exponent, 'nu': nu, 'h': h, 'u': u}
    return joseph(x_new, lm, gain, w, q, r, trace, steps)


# ----------------------------------------------------------------------------
# Tap generation
# ----------------------------------------------------------------------------

def half_turn(x):
    t = [value >> 5 for value in x]
    u = (t[0] * t[0] + t[1] * t[1] + t[2] * t[2]) >> 14
    u2 = (u * u) >> 14
    c = (1 << 14) - (u >> 1) + ((683 * u2) >> 14)
    sf = (1 << 14) - ((2731 * u) >> 14) + ((137 * u2) >> 14)
    sn = [(value * sf) >> 14 for value in t]
    return [sat(value, 16) for value in (c, -sn[0], sn[2], -sn[1])]


def compose(first, second):
    a_re, a_im, b_re, b_im = first
    ra_re, ra_im, rb_re, rb_im = second
    return [a_re * ra_re - a_im * ra_im - b_re * rb_re - b_im * rb_im,
            a_re * ra_im + a_im * ra_re - b_re * rb_im + b_im * rb_re,
            b_re * ra_re - b_im * ra_im + a_re * rb_re + a_im * rb_im,
            b_re * ra_im + b_im * ra_re + a_re * rb_im - a_im * rb_re]


def tap_fields(x, reference=REFERENCE_IDENTITY):
    return [sat((value + (1 << 17)) >> 18, 12) for value in compose(half_turn(x), reference)]


def tap_gen(x, reference=REFERENCE_IDENTITY):
    return pack_taps(tap_fields(x, reference))


# ----------------------------------------------------------------------------
# Reference rotation
# ----------------------------------------------------------------------------

def exact_turn(x):
    angle = math.sqrt(sum(value * value for value in x)) / 2
    scale = math.sin(angle) / (2 * angle) if angle > 0 else 0.5
    return [math.cos(angle), -scale * x[0], scale * x[2], -scale * x[1]]


def rotation_of(fields):
    a_re, a_im, b_re, b_im = fields
    if a_re < 0:
        a_re, a_im, b_re, b_im = -a_re, -a_im, -b_re, -b_im
    sine = [-a_im, -b_im, b_re]
    length = math.sqrt(sum(value * value for value in sine))
    if length == 0:
        return [0.0, 0.0, 0.0]
    angle = 2 * math.atan2(length, a_re)
    return [angle * value / length for value in sine]


def turn_reference(reference, step):
    turned = [(value + (1 << 13)) >> 14 for value in compose(half_turn(step), reference)]
    norm = sum(value * value for value in turned)
    scale = (3 * (1 << 28) - norm) >> 15
    return [sat((value * scale + (1 << 13)) >> 14, 16) for value in turned]


# ----------------------------------------------------------------------------
# Moments, fill-in and fit
# ----------------------------------------------------------------------------

def moment_terms(x, n):
    vq = bin_vq(n)
    p2q = bin_p2q(n)
    xm = [(value + (1 << 7)) >> 8 for value in x]
    return ([value * 4 for value in xm]
            + [(vq * value + (1 << 8)) >> 9 for value in xm]
            + [(p2q * value + (1 << 19)) >> 20 for value in xm])


def fill_constants():
    mean_square = Fraction(2048 * 2048 - 1, 12 * 1024 * 1024)
    table = []
    for carrier in range(CARRIERS):
        rows = [[Fraction(0)] * 3 for _ in range(3)]
        for k in range(BINS):
            v = Fraction(bin_vq(BINS * carrier + k), 2048)
            basis = [Fraction(1), v, v * v - mean_square]
            for j in range(3):
                for i in range(3):
                    rows[j][i] += basis[j] * v ** i
        table.append([[int((4096 * value + Fraction(1, 2)) // 1) for value in row] for row in rows])
    return table


FILL = fill_constants()


def fill_in(model, c):
    return [sat(sum(model[i][k] * FILL[c][j][i] for i in (1, 2)) >> 15, 24)
            for j in range(3) for k in range(3)]


def fit(contribs):
    total = [sum(contrib[index] for contrib in contribs) for index in range(9)]
    a0 = [total[k] >> 8 for k in range(3)]
    a1 = [(12288 * total[3 + k]) >> 20 for k in range(3)]
    a2 = [(46080 * total[6 + k]) >> 20 for k in range(3)]
    r0 = [sat(a0[k] - ((349525 * a2[k]) >> 20), 18) for k in range(3)]
    r1 = [sat(value, 18) for value in a1]
    r2 = [sat(value, 18) for value in a2]
    return [r0, r1, r2]


# ----------------------------------------------------------------------------
# Block-level model
# ----------------------------------------------------------------------------

DEFAULT_SETTINGS = {'q': 0x00069, 'r': 0x028F6, 'rs': 0x393E5, 'p0': 0x40000, 'mask': 0xFF}


class BinOrder:

    def __init__(self):
        self.open = False
        self.last = -1

    def accept(self, bin_index):
        if not self.open:
            if bin_index != 0:
                return 'ignore'
            self.open = True
            self.last = 0
            return 'start'
        if bin_index != self.last + 1:
            self.open = False
            return 'drop'
        self.last = bin_index
        if bin_index == BINS - 1:
            self.open = False
            return 'complete'
        return 'next'


class Carrier:

    def __init__(self, index):
        self.index = index
        self.order = BinOrder()
        self.settling = True
        self.state = []
        self.settings = None
        self.model = None
        self.sums = None
        self.reference = None
        self.shadow = None
        self.remainder = None
        self.pending = None
        self.step = None
        self.held = None
        self.held_from = BINS
        self.dropped_from = None
        self.count = 0
        self.written = []


class Report:

    def __init__(self, complete, moments=None):
        self.complete = complete
        self.moments = moments


class FixedTracker:
    """Untimed model of all eight partitions and the spine."""

    def __init__(self, settings=None):
        self.settings = dict(DEFAULT_SETTINGS)
        self.settings.update(settings or {})
        self.model = self.zero_model()
        self.carriers = [Carrier(c) for c in range(CARRIERS)]
        self.rounds = 0
        self.joined = 0
        self.filled = 0
        self.reset()

    def reset(self):
        self.model = self.zero_model()
        for carrier in self.carriers:
            carrier.order = BinOrder()
            carrier.settling = True
            carrier.state = [self.initial_state() for _ in range(BINS)]
            carrier.reference = self.identity()
            carrier.shadow = self.identity()
            carrier.remainder = [0, 0, 0]
            carrier.pending = self.zero_step()
            carrier.step = self.zero_step()
            carrier.held = None
            carrier.held_from = BINS
            carrier.dropped_from = None
            carrier.count = 0
            carrier.written = [carrier.reference] * BINS

    # Arithmetic

    def zero_model(self):
        return [[0, 0, 0] for _ in range(3)]

    def zero_moments(self):
        return [0] * 9

    def initial_state(self):
        root = math.isqrt(self.settings['p0'] << (2 * STATE_FRAC - 20))
        return [0, 0, 0], [root, root, root, 0, 0, 0]

    def identity(self):
        return list(REFERENCE_IDENTITY)

    def zero_step(self):
        return [0, 0, 0]

    def split_step(self, remainder, model):
        return split_step(remainder, model)

    def add_step(self, first, second):
        return [sat(first[k] + second[k], 21) for k in range(3)]

    def turn_reference(self, reference, step):
        return turn_reference(reference, step)

    def reference_taps(self, reference):
        return tap_gen([0, 0, 0], reference)

    def update(self, carrier, bin_index, data):
        n = BINS * carrier.index + bin_index
        settings = carrier.settings
        e, w = stokes_map(data, settings['rs'])
        xp = model_eval(carrier.model, n)
        xs, l = carrier.state[bin_index]
        step = self.working_step(carrier, bin_index)
        xs = [xs[k] - step[k] for k in range(3)]
        x, l = kalman(xs, l, e, w, xp, settings['q'], settings['r'])
        carrier.state[bin_index] = (x, l)
        carrier.written[bin_index] = carrier.reference
        return tap_gen(x, carrier.reference), moment_terms(x, n)

    def working_step(self, carrier, bin_index):
        if bin_index >= carrier.held_from:
            return carrier.held
        return carrier.step

    def settle(self, carrier, bin_index):
        _, p = carrier.state[bin_index]
        carrier.state[bin_index] = (self.zero_step(), p)
        carrier.written[bin_index] = carrier.reference
        return self.reference_taps(carrier.reference)

    def fill_in(self, model, c):
        return fill_in(model, c)

    def fit(self, contribs):
        return fit(contribs)

    def estimate(self, c, bin_index):
        # Absolute rotation of the bin, against the reference it was written with
        carrier = self.carriers[c]
        x = [value / (1 << 18) for value in carrier.state[bin_index][0]]
        reference = [value / (1 << 14) for value in carrier.written[bin_index]]
        return rotation_of(compose(exact_turn(x), reference))

    def tap_matrix(self, word):
        a_re, a_im, b_re, b_im = [value / 1024 for value in unpack_taps(word)]
        a = complex(a_re, a_im)
        b = complex(b_re, b_im)
        return ((a, -b.conjugate()), (b, a.conjugate()))

    # Protocol

    def run_block(self, slots):
        """Run one block period.

        slots[c] is the list of slots of carrier c, each None (nothing sent)
        or a pair (bin, data). Returns the tap of every slot (None where no
        tap leaves the partition) and the report of every carrier.
        """
        taps = [[None] * len(slots[c]) for c in range(CARRIERS)]
        reports = [None] * CARRIERS
        for c, carrier in enumerate(self.carriers):
            for slot, item in enumerate(slots[c]):
                if item is None:
                    continue
                bin_index, data = item
                first_unwritten = carrier.order.last + 1
                event = carrier.order.accept(bin_index)
                if event == 'ignore':
                    continue
                if event == 'drop':
                    reports[c] = Report(False)
                    self.drop_block(carrier, first_unwritten)
                    continue
                if event == 'start':
                    carrier.settings = dict(self.settings)
                    carrier.model = self.model
                    carrier.sums = self.zero_moments()
                    self.start_block(carrier)
                if carrier.settling:
                    taps[c][slot] = self.settle(carrier, bin_index)
                else:
                    taps[c][slot], terms = self.update(carrier, bin_index, data)
                    carrier.sums = [total + term for total, term in zip(carrier.sums, terms)]
                if event == 'complete':
                    if carrier.settling:
                        carrier.settling = False
                    else:
                        reports[c] = Report(True, carrier.sums)
        self.fit_round(reports)
        return taps, reports

    def start_block(self, carrier):
        # R2 and the working reference
        dropped_step = carrier.step
        carrier.pending, carrier.step = step_cycle(carrier.pending, bin_zero=True)
        carrier.reference = carrier.shadow

        # A partition that missed a round holds deviations from an older
        # reference than E7 can bridge, so it settles again
        if carrier.count >= 2:
            carrier.settling = True
        carrier.count = 0

        # Bins after a drop were last written a block earlier
        carrier.held = None
        carrier.held_from = BINS
        if carrier.dropped_from is not None and not carrier.settling:
            carrier.held = self.add_step(dropped_step, carrier.step)
            carrier.held_from = carrier.dropped_from
        carrier.dropped_from = None

    def drop_block(self, carrier, first_unwritten):
        if carrier.settling:
            return
        if carrier.held is not None:
            carrier.settling = True
        else:
            carrier.dropped_from = first_unwritten

    def broadcast(self, carrier):
        # R1 and the shadow turn (R3 to R5), the same in every partition
        turn, carrier.remainder = self.split_step(carrier.remainder, self.model)
        carrier.shadow = self.turn_reference(carrier.shadow, turn)
        carrier.pending = self.add_step(carrier.pending, turn)
        carrier.count = min(carrier.count + 1, 2)

    def fit_round(self, reports):
        mask = self.settings['mask']
        joined = 0
        for c, report in enumerate(reports):
            if (mask >> c) & 1 and report is not None and report.complete:
                joined |= 1 << c
        if not joined:
            return
        contribs = []
        for c in range(CARRIERS):
            if (joined >> c) & 1:
                contribs.append(reports[c].moments)
            else:
                contribs.append(self.fill_in(self.model, c))
        self.model = self.fit(contribs)
        for carrier in self.carriers:
            self.broadcast(carrier)
        self.rounds += 1
        self.joined = joined
        self.filled = joined ^ 0xFF
