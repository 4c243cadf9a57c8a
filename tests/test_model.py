# ============================================================================
# test_model.py : checks of the Kangri-SRT reference models
# ============================================================================

import filecmp
import math
from fractions import Fraction
import os
import random
import subprocess
import sys
from multiprocessing import Pool

import pytest

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, os.path.join(ROOT, 'model'))

import gen_cases
import srt_fixed
import srt_float
from srt_fixed import BINS, CARRIERS, TOTAL_BINS, FixedTracker
from srt_float import Channel, FloatTracker, run_loop

# Fixed against float, closed loop, over the cases
ROTATION_BOUND = 0.008
TAP_BOUND = 4


def block_differences(record, reference):
    rotation = 0.0
    tap = 0.0
    for c in range(CARRIERS):
        for k in range(BINS):
            estimate = record['estimates'][c][k]
            expected = reference['estimates'][c][k]
            rotation = max(rotation, max(abs(a - b) for a, b in zip(estimate, expected)))
        for slot, word in enumerate(record['taps'][c]):
            if word is None:
                assert reference['taps'][c][slot] is None
                continue
            matrix = reference['taps'][c][slot]
            expected = [matrix[0][0].real, matrix[0][0].imag, matrix[1][0].real,
                        matrix[1][0].imag]
            fields = srt_fixed.unpack_taps(word)
            tap = max(tap, max(abs(a - 1024 * b) for a, b in zip(fields, expected)))
    return rotation, tap


def compare_case(name):
    settings = gen_cases.case_settings(name)
    fixed = gen_cases.run_case(name, FixedTracker(settings))
    exact = gen_cases.run_case(name, FloatTracker(settings), fixed=False)
    rotation = 0.0
    tap = 0.0
    for record, reference in zip(fixed, exact):
        block_rotation, block_tap = block_differences(record, reference)
        rotation = max(rotation, block_rotation)
        tap = max(tap, block_tap)
    return name, rotation, tap, fixed


@pytest.fixture(scope='module')
def comparisons():
    with Pool(4) as pool:
        results = pool.map(compare_case, list(gen_cases.CASES))
    return {name: (rotation, tap, records) for name, rotation, tap, records in results}


def rotation_records(settings, channel, blocks, schedule=srt_float.nominal_slots):
    tracker = FixedTracker(settings)
    return tracker, run_loop(tracker, channel, blocks, schedule)


# ----------------------------------------------------------------------------
# Formats
# ----------------------------------------------------------------------------

def test_pack_round_trips():
    meas = [-512, 511, 0, -1, 255, -256, 1, 100]
    assert srt_fixed.unpack_meas(srt_fixed.pack_meas(meas)) == meas
    assert srt_fixed.pack_meas([1, 0, 0, 0, 0, 0, 0, -1]) == 1 | (0x3FF << 70)

    model = [[-131072, 131071, 5], [0, -1, 77], [9830, -3, 0]]
    word = srt_fixed.pack_model(model)
    assert word < 1 << 162
    assert (word >> 18) & 0x3FFFF == 131071
    assert srt_fixed.unpack_model(word) == model

    moments = [-(1 << 23), (1 << 23) - 1, 0, 1, -1, 12345, -54321, 7, 8]
    assert srt_fixed.unpack_moments(srt_fixed.pack_moments(moments)) == moments

    x = [-(1 << 20), (1 << 20) - 1, -3]
    p = [(1 << 20) - 1, 0, 5, -(1 << 20), 17, -17]
    words = srt_fixed.state_words(x, p)
    assert all(value >> 63 == 0 for value in words)
    assert words[0] & 0x1FFFFF == 1 << 20
    assert srt_fixed.state_from_words(*words) == (x, p)


def test_zero_rotation_taps():
    assert srt_fixed.tap_gen([0, 0, 0]) == 0x400
    assert srt_fixed.unpack_taps(srt_fixed.ZERO_TAPS) == [1024, 0, 0, 0]


def test_kalman_trace_names():
    root = 1 << 18
    _, _, steps = srt_fixed.kalman([0] * 3, [root] * 3 + [0] * 3, [1000, 0, 0], [0] * 3,
                                   [0] * 3, 105, 10486, trace=True)
    for name in ('Pm', 'S', 'Sn', 'Pn', 'adj', 'det', 'rd', 'C', 'K', 'ke', 'nu', 'h', 'u', 'A', 'b',
                 'P', 'Lp', 'L'):
        assert name in steps


# ----------------------------------------------------------------------------
# Kalman engine
# ----------------------------------------------------------------------------

def factor_of(p):
    # Q19 lower factor of a Q20 covariance, by float Cholesky
    m = [[p[srt_fixed.PAIR_INDEX[i][j]] / (1 << 20) for j in range(3)] for i in range(3)]
    f = [[0.0] * 3 for _ in range(3)]
    for j in range(3):
        f[j][j] = math.sqrt(m[j][j] - sum(f[j][k] ** 2 for k in range(j)))
        for i in range(j + 1, 3):
            f[i][j] = (m[i][j] - sum(f[i][k] * f[j][k] for k in range(j))) / f[j][j]
    return [round(f[i][j] * (1 << 19)) for i, j in srt_fixed.LOWER]


def implied(l):
    # Q20 covariance of a Q19 factor
    m = srt_fixed.lower(l)
    return [sum(m[i][k] * m[j][k] for k in range(3)) / (1 << 18) for i, j in srt_fixed.PAIRS]


def settled_inputs():
    l = factor_of([2000, 2200, 1800, 30, -20, 10])
    w = [114, 0, 0]
    xs = [100000, -50000, 20000]
    e = [300, -200, 150]
    xp = [99000, -50500, 21000]
    return xs, l, e, w, xp, 0x69, 0x28F6


def float_update(xs, l, e, w, xp, q, r):
    ra = [w[i] * w[j] / (1 << 20) for i, j in srt_fixed.PAIRS]
    return srt_float.kalman([v / (1 << 18) for v in xs], [v / (1 << 20) for v in implied(l)],
                            [v / (1 << 18) for v in e], ra,
                            [v / (1 << 18) for v in xp], q / (1 << 20), r / (1 << 20))


def test_kalman_matches_float_when_settled():
    xs, l, e, w, xp, q, r = settled_inputs()
    x, l_new = srt_fixed.kalman(xs, l, e, w, xp, q, r)
    x_float, p_float = float_update(xs, l, e, w, xp, q, r)
    assert max(abs(a - b * (1 << 18)) for a, b in zip(x, x_float)) < 2
    assert max(abs(a - b * (1 << 20)) for a, b in zip(implied(l_new), p_float)) < 2


def width(value):
    return (value if value >= 0 else ~value).bit_length() + 1


ENGINE_WIDTHS = {'S': 62, 'Sn': 30, 'Pn': 30, 'adj': 58, 'det': 87, 'C': 34, 'K': 22,
                 'nu': 23, 'h': 37, 'u': 68, 'A': 31, 'b': 33, 'P': 65, 'Lp': 33}


def flat(value):
    if isinstance(value, list):
        return [item for part in value for item in flat(part)]
    return [value]


def test_engine_widths(monkeypatch):
    # Every step stays inside the width that the data path gives it
    kalman = srt_fixed.kalman
    widest = {}

    def traced(*args, **kwargs):
        x, l, steps = kalman(*args, trace=True)
        for name in ENGINE_WIDTHS:
            widest[name] = max(widest.get(name, 0), max(width(v) for v in flat(steps[name])))
        return x, l

    monkeypatch.setattr(srt_fixed, 'kalman', traced)
    for name in ('workload', 'p0', 'small_r'):
        gen_cases.run_case(name, FixedTracker(gen_cases.case_settings(name)))
    for name, limit in ENGINE_WIDTHS.items():
        assert widest[name] <= limit, (name, widest[name])


def gain_error(steps):
    # Largest difference of Km 2^ke from Pn C of step E6, in LSB of the
    # mantissa, which exceeds one only where K saturates
    exponent = steps.get('ke', 0)
    width = max(abs(value) for row in steps['adj'] for value in row).bit_length()
    drop = 31 + steps['n'] - width - srt_fixed.GAIN_FRAC
    worst = 0
    for i in range(3):
        for j in range(3):
            exact = Fraction(sum(steps['Pn'][i][k] * steps['C'][k][j] for k in range(3)))
            exact = exact / (1 << drop) if drop >= 0 else exact * (1 << -drop)
            worst = max(worst, abs((steps['K'][i][j] << exponent) - exact) / (1 << exponent))
    return worst


def test_gain_beyond_two():
    # Block 2, carrier 0, bin 188 of source 177 at q = r = 1 LSB and
    # rs = 0xFFFFF. The exact gain has K12 = -2.067, which a gain limited
    # to +-2 clipped.
    l = [46761, 2337, 563, 208231, -97615, -1043]
    w = [-112, -1027, 10]
    _, _, steps = srt_fixed.kalman([0] * 3, l, [0] * 3, w, [0] * 3, 1, 1, trace=True)
    assert gain_error(steps) <= 1
    gain = (steps['K'][1][2] << steps.get('ke', 0)) / (1 << 20)
    assert abs(gain + 2.0667) < 0.001, gain


def test_gain_exponent_worst_found():
    # The largest gain of a search over adversarial inputs (w a few
    # mrad from the large eigenvector of Pm, q = 0, r = 1 LSB), 848
    l = [19169, 0, 475689, -683719, -1048576, 967550]
    _, _, steps = srt_fixed.kalman([0] * 3, l, [0] * 3, [-22, 742, 2047], [0] * 3, 0, 1,
                                   trace=True)
    assert steps.get('ke', 0) == 9
    assert gain_error(steps) <= 1
    assert max(abs(value) for value in flat(steps['A'])) < 1 << 29
    for name, limit in ENGINE_WIDTHS.items():
        assert max(width(v) for v in flat(steps[name])) <= limit, name


def random_factor(rng):
    f = [rng.uniform(0.0, 1.4) for _ in range(3)] + [rng.uniform(-1.0, 1.0) for _ in range(3)]
    scale = rng.choice([1e-6, 1e-3, 0.1, 1.0])
    return [round(value * math.sqrt(scale) * (1 << 19)) for value in f]


def test_engine_bounds():
    # Random factors, settings in [0, 1) and outputs of at most unit power:
    # the scale of E3, the widths, the gain's range and a non-negative
    # diagonal of P+ and of the stored factor
    rng = random.Random(7)
    for _ in range(3000):
        l = random_factor(rng)
        q, r, rs = [rng.randrange(1, 1 << 20) for _ in range(3)]
        meas = srt_fixed.pack_meas([rng.randrange(-256, 256) for _ in range(8)])
        e, w = srt_fixed.stokes_map(meas, rs)
        xs, xp = [[rng.randrange(-(1 << 20), 1 << 20) for _ in range(3)] for _ in range(2)]
        _, l_new, steps = srt_fixed.kalman(xs, l, e, w, xp, q, r, trace=True)
        top = max(steps['Sn'][i][i] for i in range(3))
        assert (1 << 27) <= top <= (1 << 28) or steps['scale'] == 0
        assert steps['det'] >= 1
        assert 0 <= steps['ke'] <= srt_fixed.GAIN_EXPONENT_TOP
        assert gain_error(steps) <= 1
        assert all(steps['P'][i][i] >= 0 for i in range(3))
        assert all(value >= 0 for value in l_new[:3])
        for name, limit in ENGINE_WIDTHS.items():
            assert max(width(v) for v in flat(steps[name])) <= limit, name


# ----------------------------------------------------------------------------
# Moments and fit
# ----------------------------------------------------------------------------

def test_basis_orthogonal():
    vq = [srt_fixed.bin_vq(n) for n in range(TOTAL_BINS)]
    p2q = [srt_fixed.bin_p2q(n) for n in range(TOTAL_BINS)]
    assert sum(vq) == 0
    assert sum(p2q) == 0
    assert sum(a * b for a, b in zip(vq, p2q)) == 0
    assert all(value % 2 for value in vq)


def test_fill_constants():
    table = srt_fixed.fill_constants()
    assert sum(table[c][0][0] for c in range(CARRIERS)) == TOTAL_BINS * 4096
    assert sum(table[c][1][0] for c in range(CARRIERS)) == 0
    assert sum(table[c][2][0] for c in range(CARRIERS)) == 0
    assert table[3][1] == [-table[4][1][0], table[4][1][1], -table[4][1][2]]


def test_fit_pure_second_order():
    r2 = round(0.3 * (1 << 18))
    contribs = []
    for c in range(CARRIERS):
        total = [0] * 9
        for k in range(BINS):
            n = BINS * c + k
            v = srt_float.bin_frequency(n)
            x = [round(0.3 * v * v * (1 << 18)), 0, 0]
            total = [a + b for a, b in zip(total, srt_fixed.moment_terms(x, n))]
        contribs.append(total)
    model = srt_fixed.fit(contribs)
    assert all(abs(value) <= 1 for value in model[0])
    assert model[1][1:] == [0, 0] and model[2][1:] == [0, 0]
    assert abs(model[2][0] - r2 / 8) < 64


def test_fill_in_matches_moments():
    model = [[5000, -3000, 2000], [1000, 500, -700], [100, 200, -300]]
    for c in range(CARRIERS):
        total = [0] * 9
        for k in range(BINS):
            n = BINS * c + k
            x = srt_fixed.model_eval(model, n)
            total = [a + b for a, b in zip(total, srt_fixed.moment_terms(x, n))]
        fill = srt_fixed.fill_in(model, c)
        assert max(abs(a - b) for a, b in zip(total, fill)) <= 4 * BINS


# ----------------------------------------------------------------------------
# Block-level behaviour
# ----------------------------------------------------------------------------

def test_settling_block():
    settings = {'rs': 0}
    tracker, records = rotation_records(settings, Channel(r0=(0.3, -0.2, 0.1), seed=5), 2)
    first = records[0]
    assert all(tap == srt_fixed.ZERO_TAPS for row in first['taps'] for tap in row)
    assert all(report is None for report in first['reports'])
    assert first['model'] == [[0, 0, 0]] * 3

    # First update at the p0 gain: x+ = e (p0 + q) / (p0 + q + r), to within
    # the 64 LSB step of the innovation and the rounding of D
    p0 = srt_fixed.DEFAULT_SETTINGS['p0']
    q = srt_fixed.DEFAULT_SETTINGS['q']
    r = srt_fixed.DEFAULT_SETTINGS['r']
    gain = (p0 + q) / (p0 + q + r)
    for c in range(CARRIERS):
        for k in range(BINS):
            e, _ = srt_fixed.stokes_map(records[1]['meas'][c][k], 0)
            x = tracker.carriers[c].state[k][0]
            assert max(abs(a - gain * b) for a, b in zip(x, e)) <= 80
    assert all(report.complete for report in records[1]['reports'])


def test_incomplete_report_filled_in():
    def schedule(b, c):
        slots = [(1, k) for k in range(BINS)]
        if c == 7:
            return [(0, k) for k in range(BINS)]
        if (b, c) == (2, 4):
            slots[200] = (0, 200)
        return slots

    tracker = FixedTracker({'mask': 0xFD})
    channel = Channel(r0=(0.3, -0.2, 0.1), r1=(0.1, 0.0, 0.0), seed=9)
    records = run_loop(tracker, channel, 3, schedule)

    reports = records[2]['reports']
    assert not reports[4].complete
    assert reports[7] is None
    assert reports[1].complete
    assert tracker.joined == 0x6D and tracker.filled == 0x92

    before = records[1]['model']
    contribs = [srt_fixed.fill_in(before, c) if c in (1, 4, 7) else reports[c].moments
                for c in range(CARRIERS)]
    assert records[2]['model'] == srt_fixed.fit(contribs)

    taps = records[2]['taps'][4]
    assert all(tap is not None for tap in taps[:200])
    assert all(tap is None for tap in taps[200:])
    state = records[1]['estimates'][4]
    after = records[2]['estimates'][4]
    assert all(after[k] != state[k] for k in range(0, 200, 25))
    assert all(after[k] == state[k] for k in range(200, BINS))


def test_bin_order():
    order = srt_fixed.BinOrder()
    assert order.accept(5) == 'ignore'
    assert order.accept(0) == 'start'
    assert order.accept(1) == 'next'
    assert order.accept(1) == 'drop'
    assert order.accept(2) == 'ignore'
    assert order.accept(0) == 'start'
    events = [order.accept(k) for k in range(1, BINS)]
    assert events[-1] == 'complete' and events.count('next') == BINS - 2


# ----------------------------------------------------------------------------
# Closed loop against the float reference
# ----------------------------------------------------------------------------

def test_fixed_within_float_bound(comparisons):
    for name, (rotation, tap, _) in comparisons.items():
        assert rotation < ROTATION_BOUND, name
        assert tap < TAP_BOUND, name


def test_loop_converges(comparisons):
    records = comparisons['workload'][2]
    channel = gen_cases.case_channel('workload')
    errors = []
    for record in records[1:]:
        worst = 0.0
        for c in range(CARRIERS):
            for k in range(BINS):
                truth = channel.rotation(srt_float.bin_frequency(BINS * c + k), 0)
                estimate = record['estimates'][c][k]
                worst = max(worst, max(abs(a - b) for a, b in zip(estimate, truth)))
        errors.append(worst)
    assert errors == sorted(errors, reverse=True)
    assert errors[-1] < 0.1


def test_pmd2_case(comparisons):
    # Exact moments fit to r0 = 0 within 1 LSB (test_fit_pure_second_order).
    # In the closed loop the estimates carry the tracking error, so r0 is
    # held to the error bound, which is far below the 0.4 rad of a basis mix-up.
    records = comparisons['pmd2'][2]
    assert all(abs(record['model'][0][0]) / (1 << 15) < ROTATION_BOUND for record in records)
    assert all(record['model'][0][1:] == [0, 0] for record in records)
    assert all(record['model'][1][1:] == [0, 0] for record in records)
    assert abs(records[-1]['model'][2][0] / (1 << 15) - 0.3) < ROTATION_BOUND


def residual_error(phi, axis):
    worst = 0
    for bits in range(16):
        sx = complex(0.5 - (bits & 1), 0.5 - ((bits >> 1) & 1))
        sy = complex(0.5 - ((bits >> 2) & 1), 0.5 - ((bits >> 3) & 1))
        vector = [0.0, 0.0, 0.0]
        vector[axis] = phi
        y = srt_float.apply(srt_float.jones(vector), (sx, sy))
        e = srt_fixed.stokes_map(srt_float.meas_word(y, (y[0] - sx, y[1] - sy)), 0)[0]
        worst = max(worst, max(abs(value) for value in e))
    return worst


def test_input_dead_zone():
    # A noiseless residual rotation below 2^-8 rad (128 LSB of r0) moves no
    # 10-bit Q9 Jones component, so the error word is zero and the loop
    # stops. This bounds how close the closed loop brings r0 to its truth.
    for axis in range(3):
        assert residual_error(0.0039, axis) == 0
        assert residual_error(0.0040, axis) > 0


# ----------------------------------------------------------------------------
# Small measurement noise and the corners of the settings
# ----------------------------------------------------------------------------

LOW_NOISE = dict(gen_cases.WORKLOAD, noise=0.005)
LOW_NOISE_SEED = 11
TOP = (1 << 20) - 1


class PortWords(Channel):
    """The channel as the design sees it: every Jones value on the Q9 grid."""

    def measure(self, *args):
        y, e = super().measure(*args)
        grid = [complex(srt_float.quantize(v.real) / 512, srt_float.quantize(v.imag) / 512)
                for v in (*y, *e)]
        return (grid[0], grid[1]), (grid[2], grid[3])


def float_difference(record, reference):
    rotation = 0.0
    tap = 0.0
    for c in range(CARRIERS):
        for k in range(BINS):
            rotation = max(rotation, max(abs(a - b) for a, b in
                                         zip(record['estimates'][c][k], reference['estimates'][c][k])))
        for matrix, expected in zip(record['taps'][c], reference['taps'][c]):
            if matrix is not None:
                tap = max(tap, max(abs(matrix[i][j] - expected[i][j]) * 1024
                                   for i in range(2) for j in range(2)))
    return rotation, tap


def against_float(job):
    # Largest difference from the float model over the run, or None where
    # the float model itself divides by zero (q = r = 0)
    settings, seed, blocks = job
    full_settings = dict(srt_fixed.DEFAULT_SETTINGS)
    full_settings.update(settings)
    try:
        exact = run_loop(FloatTracker(full_settings), Channel(seed=seed, **LOW_NOISE), blocks,
                         fixed=False)
    except ZeroDivisionError:
        return settings, seed, None
    fixed = run_loop(FixedTracker(full_settings), Channel(seed=seed, **LOW_NOISE), blocks)
    differences = [block_differences(a, b) for a, b in zip(fixed, exact)]
    return settings, seed, (max(v[0] for v in differences), max(v[1] for v in differences))


def outside(results):
    return [(settings, seed, value) for settings, seed, value in results
            if value is not None and (value[0] >= ROTATION_BOUND or value[1] >= TAP_BOUND)]


def test_small_measurement_noise():
    # r = 0x100 (small_r), q = r = 1 LSB and q = 0x100 with r = 1 LSB, six
    # blocks of the workload channel at noise 0.005, over several sources
    jobs = [(settings, seed, 6) for settings in ({'r': 0x00100}, {'q': 1, 'r': 1},
                                                 {'q': 0x00100, 'r': 1})
            for seed in (7, 15, 26, 31, 71)]
    with Pool(4) as pool:
        results = pool.map(against_float, jobs)
    assert not outside(results), outside(results)


def test_small_measurement_noise_sources():
    # Sources whose port floor lies within the bound at q = 0x100 with
    # r = 1 LSB and at q = r = 1 LSB. Exact arithmetic in every step of the
    # update leaves these runs unchanged, and the 12-bit w and tap words
    # decide how far they lie beyond the port floor.
    jobs = [({'q': 0x00100, 'r': 1}, 45, 6)] + [({'q': 1, 'r': 1}, seed, 6)
                                               for seed in (167, 396, 306)]
    with Pool(4) as pool:
        results = pool.map(against_float, jobs)
    assert not outside(results), outside(results)


def test_setting_corners():
    # q, r and p0 at both ends of [0, 1) and four random points, three
    # blocks, against the float model wherever it has an answer
    rng = random.Random(17)
    trials = [{'q': q, 'r': r, 'p0': p0} for q in (0, TOP) for r in (0, TOP) for p0 in (0, TOP)]
    trials += [{name: rng.randrange(1 << 20) for name in ('q', 'r', 'p0')} for _ in range(4)]
    with Pool(4) as pool:
        results = pool.map(against_float, [(settings, LOW_NOISE_SEED, 3) for settings in trials])
    assert sum(1 for _, _, value in results if value is None) == 2
    assert not outside(results), outside(results)


def test_port_word_floor():
    # At rs = 0xFFFFF with q = r = 1 LSB the float model fed the 10-bit port
    # words already leaves the bound, so no design with these ports meets it
    # for every source there
    settings = dict(srt_fixed.DEFAULT_SETTINGS, q=1, r=1, rs=TOP)
    seed = 9
    exact = run_loop(FloatTracker(settings), Channel(seed=seed, **LOW_NOISE), 6, fixed=False)
    words = run_loop(FloatTracker(settings), PortWords(seed=seed, **LOW_NOISE), 6, fixed=False)
    rotation = max(float_difference(a, b)[0] for a, b in zip(words, exact))
    tap = max(float_difference(a, b)[1] for a, b in zip(words, exact))
    assert rotation >= ROTATION_BOUND or tap >= TAP_BOUND, (rotation, tap)


# ----------------------------------------------------------------------------
# Rotation step at a large stored angle
# ----------------------------------------------------------------------------

class StepChannel(Channel):
    """Fixed rotation about one axis, then a second rotation composed with it.

    From block step_block on, the output of an equalizer settled on the
    first rotation turns by the step, so the step is the same at any base.
    """

    def __init__(self, base, step, step_block, seed):
        super().__init__(r0=base, seed=seed)
        self.step = step
        self.step_block = step_block

    def fiber(self, b):
        rotation = srt_float.jones(self.r0)
        if b >= self.step_block:
            rotation = srt_float.matmul(srt_float.jones(self.step), rotation)
        return srt_float.adjoint(rotation)

    def measure(self, b, c, slot, bin_index, taps):
        sx, sy, _ = self.block(b)[c][slot]
        y = srt_float.apply(srt_float.matmul(taps, self.fiber(b)), (sx, sy))
        return y, (y[0] - sx, y[1] - sy)


def residual_angles(angle, step_block, blocks):
    channel = StepChannel((angle, 0.0, 0.0), (0.0, 0.1, 0.0), step_block, seed=31)
    tracker = FixedTracker({'q': 0x01000})
    records = run_loop(tracker, channel, blocks)
    angles = []
    for b, record in enumerate(records):
        fiber = channel.fiber(b)
        worst = 0.0
        for c in range(CARRIERS):
            for word in record['taps'][c]:
                output = srt_float.matmul(tracker.tap_matrix(word), fiber)
                worst = max(worst, math.sqrt(sum(value * value
                                                 for value in srt_float.rotation_vector(output))))
        angles.append(worst)
    return angles


def test_rotation_step_at_large_angle():
    # 0.1 rad about s2 composed with a stored rotation about s1, corrected
    # at 3.0 rad within 15 blocks as it is at 0.5 rad
    step_block = 12
    settle = 15
    failures = []
    for angle in (0.5, 3.0):
        angles = residual_angles(angle, step_block, step_block + settle)
        after = angles[step_block:]
        settled = [b for b in range(settle) if all(value < 0.01 for value in after[b:])]
        if not settled:
            failures.append('%.1f rad: worst residual after blocks %d to %d %s' % (
                angle, step_block, step_block + settle - 1, [round(value, 4) for value in after]))
    assert not failures, '; '.join(failures)


# ----------------------------------------------------------------------------
# Case files
# ----------------------------------------------------------------------------

def test_cases_match_generator(tmp_path):
    subprocess.run([sys.executable, os.path.join(ROOT, 'model', 'gen_cases.py'),
                    '--out', str(tmp_path)], check=True, capture_output=True)
    for name in gen_cases.CASES:
        folder = os.path.join(ROOT, 'tests', 'cases', name)
        files = sorted(os.listdir(tmp_path / name))
        assert files == sorted(os.listdir(folder))
        match, mismatch, errors = filecmp.cmpfiles(folder, tmp_path / name, files, shallow=False)
        assert not mismatch and not errors, (name, mismatch, errors)


def test_case_headers():
    for name in gen_cases.CASES:
        folder = os.path.join(ROOT, 'tests', 'cases', name)
        for file_name in os.listdir(folder):
            with open(os.path.join(folder, file_name)) as handle:
                assert handle.readline() == '// generated by model/gen_cases.py (case %s)\n' % name
