# ============================================================================
# test_model.py : checks of the Kangri-SRT reference models
# ============================================================================

import filecmp
import math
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


def test_reciprocal():
    for md in range(1 << 15, 1 << 16):
        dpos = md << 20
        n, md_out, _, _, rd = srt_fixed.reciprocal(dpos)
        assert (n, md_out) == (35, md)
        assert 1 << 15 <= rd <= 1 << 16
        assert abs(rd - (1 << 31) / md) < 8


def test_kalman_trace_names():
    _, _, steps = srt_fixed.kalman([0] * 3, [1 << 18] * 3 + [0] * 3, [1000, 0, 0], [0] * 6,
                                   [0] * 3, 105, 10486, trace=True)
    for name in ('S', 'C', 'det', 'n', 'md', 'y0', 'rd', 'nu', 'g', 'h', 'D', 'W', 'Y'):
        assert name in steps


# ----------------------------------------------------------------------------
# Kalman engine
# ----------------------------------------------------------------------------

def settled_inputs():
    p = [2000, 2200, 1800, 30, -20, 10]
    ra = [13107, 0, 0, 0, 0, 0]
    xs = [100000, -50000, 20000]
    e = [300, -200, 150]
    xp = [99000, -50500, 21000]
    return xs, p, e, ra, xp, 0x69, 0x28F6


def float_update(xs, p, e, ra, xp, q, r):
    return srt_float.kalman([v / (1 << 18) for v in xs], [v / (1 << 20) for v in p],
                            [v / (1 << 18) for v in e], [v / (1 << 20) for v in ra],
                            [v / (1 << 18) for v in xp], q / (1 << 20), r / (1 << 20))


def test_kalman_matches_float_when_settled():
    xs, p, e, ra, xp, q, r = settled_inputs()
    x, p_new = srt_fixed.kalman(xs, p, e, ra, xp, q, r)
    x_float, p_float = float_update(xs, p, e, ra, xp, q, r)
    assert max(abs(a - b * (1 << 18)) for a, b in zip(x, x_float)) < 40
    assert max(abs(a - b * (1 << 20)) for a, b in zip(p_new, p_float)) < 8


def width(value):
    return (value if value >= 0 else ~value).bit_length() + 1


def test_engine_widths(monkeypatch):
    # Every step stays inside the width the data path gives it
    kalman = srt_fixed.kalman
    widest = {}

    def traced(*args, **kwargs):
        x, p, steps = kalman(*args, trace=True)
        for name in ('S', 'Sn', 'Pn', 'Sh', 'Pnh', 'C', 'det', 'nu', 'g', 'h', 'D', 'Y', 'T'):
            values = steps[name] if isinstance(steps[name], list) else [steps[name]]
            widest[name] = max(widest.get(name, 0), max(width(v) for v in values))
        widest['W'] = max(widest.get('W', 0), max(width(v) for row in steps['W'] for v in row))
        return x, p

    monkeypatch.setattr(srt_fixed, 'kalman', traced)
    for name in ('workload', 'p0'):
        gen_cases.run_case(name, FixedTracker(gen_cases.case_settings(name)))
    limits = {'S': 23, 'Sn': 21, 'Pn': 21, 'Sh': 16, 'Pnh': 16, 'C': 16, 'det': 32, 'nu': 16,
              'g': 16, 'h': 16, 'D': 22, 'W': 16, 'Y': 16, 'T': 22}
    for name, limit in limits.items():
        assert widest[name] <= limit, (name, widest[name])


def random_covariance(rng):
    rows = [[rng.uniform(-1.0, 1.0) for _ in range(3)] for _ in range(3)]
    p = [[sum(rows[i][k] * rows[j][k] for k in range(3)) for j in range(3)] for i in range(3)]
    scale = rng.uniform(0.0, 0.99) / max(p[i][i] for i in range(3))
    return [int(scale * p[i][j] * (1 << 20)) for i, j in srt_fixed.PAIRS]


def test_engine_bounds():
    # Random positive semi-definite P, settings in [0, 1) and outputs of at
    # most unit power: only g and h may saturate, on large innovations
    rng = random.Random(7)
    for _ in range(3000):
        p = random_covariance(rng)
        p = [p[i] + 2 if i < 3 else p[i] for i in range(6)]
        q, r, rs = [rng.randrange(1 << 20) for _ in range(3)]
        meas = srt_fixed.pack_meas([rng.randrange(-256, 256) for _ in range(8)])
        e, ra = srt_fixed.stokes_map(meas, rs)
        xs, xp = [[rng.randrange(-(1 << 20), 1 << 20) for _ in range(3)] for _ in range(2)]
        _, _, steps = srt_fixed.kalman(xs, p, e, ra, xp, q, r, trace=True)
        assert (1 << 19) <= max(steps['Sn'][:3]) < (1 << 20)
        assert steps['Sh'] == [value >> 5 for value in steps['Sn']]
        assert steps['Pnh'] == [value >> 5 for value in steps['Pn']]
        assert all(-(1 << 15) < value < (1 << 15) for value in steps['C'])
        assert steps['det'] < 1 << 31
        assert all(abs(value) < (1 << 15) - 1 for row in steps['W'] for value in row)
        assert all(abs(value) < (1 << 15) - 1 for value in steps['Y'])
        assert all(value >= 0 for value in steps['P'][:3])


def test_unnormalized_engine_stalls():
    # Without the normalization the gain path underflows once P has settled
    xs, p, e, ra, xp, q, r = settled_inputs()
    x, p_new, steps = srt_fixed.kalman(xs, p, e, ra, xp, q, r, trace=True, normalize=False)
    assert steps['h'] == [0, 0, 0]
    assert x == xp and p_new == steps['Pm']
    x, p_new = srt_fixed.kalman(xs, p, e, ra, xp, q, r)
    assert x != xp and p_new != steps['Pm']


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
# Covariance kept positive semi-definite
# ----------------------------------------------------------------------------

LOW_NOISE = dict(gen_cases.WORKLOAD, noise=0.005)
LOW_NOISE_SEED = 11


def positive_semidefinite(p):
    # Every principal minor, exact in integers
    p00, p11, p22, p01, p02, p12 = p
    minors = [p00, p11, p22,
              p00 * p11 - p01 * p01, p00 * p22 - p02 * p02, p11 * p22 - p12 * p12,
              p00 * (p11 * p22 - p12 * p12) - p01 * (p01 * p22 - p12 * p02)
              + p02 * (p01 * p12 - p11 * p02)]
    return all(value >= 0 for value in minors)


class CovarianceWatch(FixedTracker):
    """Fixed tracker that counts the bins holding an indefinite P after each block."""

    def __init__(self, settings=None):
        self.indefinite = []
        self.first_indefinite = None
        super().__init__(settings)

    def run_block(self, slots):
        result = super().run_block(slots)
        count = 0
        for c, carrier in enumerate(self.carriers):
            for k, (_, p) in enumerate(carrier.state):
                if not positive_semidefinite(p):
                    count += 1
                    if self.first_indefinite is None:
                        self.first_indefinite = (len(self.indefinite), c, k, list(p))
        self.indefinite.append(count)
        return result


def test_small_measurement_noise():
    settings = {'r': 0x00100}
    blocks = 6
    tracker = CovarianceWatch(settings)
    fixed = run_loop(tracker, Channel(seed=LOW_NOISE_SEED, **LOW_NOISE), blocks)
    exact = run_loop(FloatTracker(settings), Channel(seed=LOW_NOISE_SEED, **LOW_NOISE), blocks,
                     fixed=False)
    differences = [block_differences(record, reference) for record, reference in zip(fixed, exact)]
    rotation = [round(value, 4) for value, _ in differences]
    tap = [round(value, 1) for _, value in differences]
    summary = ('indefinite P per block %s, first (block, carrier, bin, P) %s, difference from '
               'the float model per block %s rad and %s tap LSB' % (
                   tracker.indefinite, tracker.first_indefinite, rotation, tap))
    assert tracker.indefinite == [0] * blocks, summary
    assert max(rotation) < ROTATION_BOUND, summary
    assert max(tap) < TAP_BOUND, summary


def test_covariance_stays_semidefinite():
    # Q, R and p0 at both ends of [0, 1) and at random values, two updates each
    top = (1 << 20) - 1
    rng = random.Random(17)
    trials = [{'q': q, 'r': r, 'p0': p0} for q in (0, top) for r in (0, top) for p0 in (0, top)]
    trials += [{name: rng.randrange(1 << 20) for name in ('q', 'r', 'p0')} for _ in range(4)]
    failures = []
    for settings in trials:
        tracker = CovarianceWatch(settings)
        run_loop(tracker, Channel(seed=LOW_NOISE_SEED, **LOW_NOISE), 3)
        if any(tracker.indefinite):
            failures.append(({name: '0x%05X' % value for name, value in settings.items()},
                             tracker.indefinite, tracker.first_indefinite))
    assert not failures, '%d of %d settings leave an indefinite P: %s' % (
        len(failures), len(trials), failures)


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
