# ============================================================================
# srt_float.py : float reference and closed-loop channel emulation
# ============================================================================

import math
import random

import srt_fixed
from srt_fixed import BINS, CARRIERS, TOTAL_BINS, PAIRS, PAIR_INDEX, Report

MEAN_SQUARE = (2048 * 2048 - 1) / (12 * 1024 * 1024)


def bin_frequency(n):
    return (n - 1023.5) / 1024


def basis(v):
    return (1.0, v, v * v - MEAN_SQUARE)


# ----------------------------------------------------------------------------
# Rotations
# ----------------------------------------------------------------------------

IDENTITY = ((1 + 0j, 0j), (0j, 1 + 0j))


def jones(x):
    """Butterfly of rotation vector x: cos|h| I - i sin|h| (h/|h|).sigma, h = x/2."""
    h = [value / 2 for value in x]
    angle = math.sqrt(h[0] * h[0] + h[1] * h[1] + h[2] * h[2])
    scale = math.sin(angle) / angle if angle > 0 else 1.0
    a = complex(math.cos(angle), -scale * h[0])
    b = complex(scale * h[2], -scale * h[1])
    return ((a, -b.conjugate()), (b, a.conjugate()))


def matmul(m, n):
    return tuple(tuple(sum(m[i][k] * n[k][j] for k in range(2)) for j in range(2))
                 for i in range(2))


def apply(m, vector):
    return (m[0][0] * vector[0] + m[0][1] * vector[1], m[1][0] * vector[0] + m[1][1] * vector[1])


def adjoint(m):
    return ((m[0][0].conjugate(), m[1][0].conjugate()), (m[0][1].conjugate(), m[1][1].conjugate()))


def rotation_vector(m):
    """Rotation vector of a 2x2 unitary, inverse of jones() after removing a phase."""
    det = m[0][0] * m[1][1] - m[0][1] * m[1][0]
    phase = det ** 0.5
    a = m[0][0] / phase
    b = m[1][0] / phase
    if a.real < 0:
        a, b = -a, -b
    sine = [-a.imag, -b.imag, b.real]
    length = math.sqrt(sum(value * value for value in sine))
    angle = math.atan2(length, a.real)
    if length == 0:
        return [0.0, 0.0, 0.0]
    return [2 * angle * value / length for value in sine]


# ----------------------------------------------------------------------------
# Float tracker
# ----------------------------------------------------------------------------

def stokes_map(y, e, rs):
    yx, yy = y
    ex, ey = e
    p1 = yx.conjugate() * ex
    p2 = yy.conjugate() * ey
    p3 = yx.conjugate() * ey
    p4 = yy.conjugate() * ex
    error = [2 * (p1.imag - p2.imag), 2 * (p3.imag + p4.imag), 2 * (p4.real - p3.real)]
    cross = yx.conjugate() * yy
    u = [abs(yx) ** 2 - abs(yy) ** 2, 2 * cross.real, 2 * cross.imag]
    ra = [rs * rs * u[i] * u[j] for i, j in PAIRS]
    return error, ra


def full(six):
    return [[six[PAIR_INDEX[i][j]] for j in range(3)] for i in range(3)]


def inverse(m):
    adj = [[m[1][1] * m[2][2] - m[1][2] * m[2][1], m[0][2] * m[2][1] - m[0][1] * m[2][2],
            m[0][1] * m[1][2] - m[0][2] * m[1][1]],
           [m[1][2] * m[2][0] - m[1][0] * m[2][2], m[0][0] * m[2][2] - m[0][2] * m[2][0],
            m[0][2] * m[1][0] - m[0][0] * m[1][2]],
           [m[1][0] * m[2][1] - m[1][1] * m[2][0], m[0][1] * m[2][0] - m[0][0] * m[2][1],
            m[0][0] * m[1][1] - m[0][1] * m[1][0]]]
    det = m[0][0] * adj[0][0] + m[0][1] * adj[1][0] + m[0][2] * adj[2][0]
    return [[value / det for value in row] for row in adj]


def product(m, n):
    return [[sum(m[i][k] * n[k][j] for k in range(3)) for j in range(3)] for i in range(3)]


def kalman(xs, p, e, ra, xp, q, r):
    pm = full(p)
    for i in range(3):
        pm[i][i] += q
    s = [[pm[i][j] + ra[PAIR_INDEX[i][j]] + (r if i == j else 0.0) for j in range(3)]
         for i in range(3)]
    gain = product(pm, inverse(s))
    nu = [xs[k] + e[k] - xp[k] for k in range(3)]
    x_new = [xp[i] + sum(gain[i][j] * nu[j] for j in range(3)) for i in range(3)]
    correction = product(gain, pm)
    p_new = [pm[i][j] - correction[i][j] for i, j in PAIRS]
    return x_new, p_new


def model_eval(model, n):
    v = bin_frequency(n)
    return [model[1][k] * v + model[2][k] * v * v for k in range(3)]


def fill_constants():
    table = []
    for c in range(CARRIERS):
        rows = [[0.0] * 3 for _ in range(3)]
        for k in range(BINS):
            v = bin_frequency(BINS * c + k)
            for j, value in enumerate(basis(v)):
                for i in range(3):
                    rows[j][i] += value * v ** i
        table.append(rows)
    return table


FILL = fill_constants()
NORM = [TOTAL_BINS,
        sum(bin_frequency(n) ** 2 for n in range(TOTAL_BINS)),
        sum(basis(bin_frequency(n))[2] ** 2 for n in range(TOTAL_BINS))]


class FloatTracker(srt_fixed.FixedTracker):
    """Same protocol as the fixed model, float64 arithmetic, exact taps."""

    def zero_model(self):
        return [[0.0, 0.0, 0.0] for _ in range(3)]

    def zero_moments(self):
        return [0.0] * 9

    def initial_state(self):
        p0 = self.settings['p0'] / (1 << 20)
        return [0.0, 0.0, 0.0], [p0, p0, p0, 0.0, 0.0, 0.0]

    def identity(self):
        return IDENTITY

    def zero_step(self):
        return [0.0, 0.0, 0.0]

    def split_step(self, remainder, model):
        return list(model[0]), remainder

    def add_step(self, first, second):
        return [first[k] + second[k] for k in range(3)]

    def turn_reference(self, reference, step):
        return matmul(jones(step), reference)

    def reference_taps(self, reference):
        return reference

    def update(self, carrier, bin_index, data):
        n = BINS * carrier.index + bin_index
        settings = {name: value / (1 << 20) for name, value in carrier.settings.items()
                    if name != 'mask'}
        y, e = data
        error, ra = stokes_map(y, e, settings['rs'])
        xp = model_eval(carrier.model, n)
        xs, p = carrier.state[bin_index]
        step = self.working_step(carrier, bin_index)
        xs = [xs[k] - step[k] for k in range(3)]
        x, p = kalman(xs, p, error, ra, xp, settings['q'], settings['r'])
        carrier.state[bin_index] = (x, p)
        carrier.written[bin_index] = carrier.reference
        weights = basis(bin_frequency(n))
        taps = matmul(jones(x), carrier.reference)
        return taps, [weights[j] * x[k] for j in range(3) for k in range(3)]

    def fill_in(self, model, c):
        return [sum(model[i][k] * FILL[c][j][i] for i in (1, 2))
                for j in range(3) for k in range(3)]

    def fit(self, contribs):
        total = [sum(contrib[index] for contrib in contribs) for index in range(9)]
        a = [[total[3 * j + k] / NORM[j] for k in range(3)] for j in range(3)]
        r0 = [a[0][k] - MEAN_SQUARE * a[2][k] for k in range(3)]
        return [r0, a[1], a[2]]

    def estimate(self, c, bin_index):
        carrier = self.carriers[c]
        x = carrier.state[bin_index][0]
        return rotation_vector(matmul(jones(x), carrier.written[bin_index]))

    def tap_matrix(self, taps):
        return taps


# ----------------------------------------------------------------------------
# Channel emulation
# ----------------------------------------------------------------------------

class Channel:
    """Fiber rotation, QPSK source and noise of one case.

    The channel applies the inverse butterfly of r(v, t), so a tracker that
    has converged holds x = r. From block step[0] the rotation step[1] is
    composed with it on the output side. The Jones vector s has unit total power
    (each component +-1/2), the power for which e is the whole correction.
    """

    def __init__(self, r0=(0, 0, 0), r1=(0, 0, 0), r2=(0, 0, 0), drift=(0, 0, 0),
                 noise=0.0, seed=1, step=None):
        self.r0 = r0
        self.r1 = r1
        self.r2 = r2
        self.drift = drift
        self.step = step
        self.noise = noise
        self.random = random.Random(seed)
        self.blocks = []

    def rotation(self, v, t):
        return [self.r0[k] + self.r1[k] * v + self.r2[k] * v * v + self.drift[k] * t
                for k in range(3)]

    def block(self, b):
        while len(self.blocks) <= b:
            draw = self.random
            symbols = []
            for c in range(CARRIERS):
                row = []
                for slot in range(BINS):
                    bits = draw.getrandbits(4)
                    sx = complex(0.5 - (bits & 1), 0.5 - ((bits >> 1) & 1))
                    sy = complex(0.5 - ((bits >> 2) & 1), 0.5 - ((bits >> 3) & 1))
                    noise = [draw.gauss(0.0, 1.0) for _ in range(4)]
                    row.append((sx, sy, noise))
                symbols.append(row)
            self.blocks.append(symbols)
        return self.blocks[b]

    def fiber(self, v, t):
        turn = jones(self.rotation(v, t))
        if self.step is not None and t >= self.step[0]:
            turn = matmul(jones(self.step[1]), turn)
        return adjoint(turn)

    def measure(self, b, c, slot, bin_index, taps):
        sx, sy, noise = self.block(b)[c][slot]
        t = b + slot / BINS
        fiber = self.fiber(bin_frequency(BINS * c + bin_index), t)
        y = apply(matmul(taps, fiber), (sx, sy))
        y = (y[0] + self.noise * complex(noise[0], noise[1]),
             y[1] + self.noise * complex(noise[2], noise[3]))
        return y, (y[0] - sx, y[1] - sy)


def quantize(value):
    return max(-512, min(511, math.floor(value * 512 + 0.5)))


def meas_word(y, e):
    fields = []
    for value in (y[0], y[1], e[0], e[1]):
        fields += [quantize(value.real), quantize(value.imag)]
    return srt_fixed.pack_meas(fields)


# ----------------------------------------------------------------------------
# Closed loop
# ----------------------------------------------------------------------------

def nominal_slots(b, c):
    return [(1, k) for k in range(BINS)]


def run_loop(tracker, channel, blocks, schedule=nominal_slots, fixed=True):
    """Run the tracker against the channel, taps of block b applied in b + 1.

    Returns one record per block with the driven slots, the taps, the
    reports, the model after the round and the estimates of every bin.
    """
    equalizer = [[IDENTITY] * BINS for _ in range(CARRIERS)]
    records = []
    for b in range(blocks):
        plan = [schedule(b, c) for c in range(CARRIERS)]
        slots = []
        words = []
        for c in range(CARRIERS):
            row = []
            word_row = []
            for slot, (valid, bin_index) in enumerate(plan[c]):
                if not valid:
                    row.append(None)
                    word_row.append(0)
                    continue
                y, e = channel.measure(b, c, slot, bin_index, equalizer[c][bin_index])
                if fixed:
                    word = meas_word(y, e)
                    word_row.append(word)
                    row.append((bin_index, word))
                else:
                    row.append((bin_index, (y, e)))
            slots.append(row)
            words.append(word_row)

        taps, reports = tracker.run_block(slots)

        for c in range(CARRIERS):
            for slot, tap in enumerate(taps[c]):
                if tap is not None:
                    equalizer[c][plan[c][slot][1]] = tracker.tap_matrix(tap)
        estimates = [[tracker.estimate(c, k) for k in range(BINS)] for c in range(CARRIERS)]
        records.append({'plan': plan, 'meas': words, 'taps': taps, 'reports': reports,
                        'model': [list(row) for row in tracker.model], 'estimates': estimates})
    return records
