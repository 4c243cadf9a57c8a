# ============================================================================
# test_rotation.py : reference rotation checks of the Kangri-SRT models
# ============================================================================

import math
import os
import random
import sys
from multiprocessing import Pool

import pytest

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, os.path.join(ROOT, 'model'))

import gen_cases
import srt_fixed
import srt_float
from srt_fixed import BINS, CARRIERS, FixedTracker
from srt_float import Channel, FloatTracker, run_loop

RESIDUAL_BOUND = 0.01
ROTATION_BOUND = 0.008
TAP_BOUND = 4
STEP_BLOCK = 12
SETTLE_BLOCKS = 15


def angle(matrix):
    return math.sqrt(sum(value * value for value in srt_float.rotation_vector(matrix)))


def residuals(tracker, channel, records):
    # Taps of block b against the fiber of block b + 1, where they are applied
    worst = []
    for b, record in enumerate(records):
        largest = 0.0
        for c in range(CARRIERS):
            for k in range(BINS):
                fiber = channel.fiber(srt_float.bin_frequency(BINS * c + k), b + 1)
                taps = tracker.tap_matrix(record['taps'][c][k])
                largest = max(largest, angle(srt_float.matmul(taps, fiber)))
        worst.append(largest)
    return worst


def step_run(args):
    theta, fixed = args
    settings = gen_cases.case_settings('rotation_step')
    channel = dict(gen_cases.ROTATION_STEP, r0=(theta, 0.0, 0.0))
    tracker = FixedTracker(settings) if fixed else FloatTracker(settings)
    channel = Channel(seed=gen_cases.CASES['rotation_step'][3], **channel)
    records = run_loop(tracker, channel, STEP_BLOCK + SETTLE_BLOCKS, fixed=fixed)
    return theta, fixed, residuals(tracker, channel, records)


@pytest.fixture(scope='module')
def step_residuals():
    runs = [(theta, fixed) for theta in (0.5, 2.0, 2.5, 3.0) for fixed in (True, False)]
    with Pool(4) as pool:
        results = pool.map(step_run, runs)
    return {(theta, fixed): worst for theta, fixed, worst in results}


# ----------------------------------------------------------------------------
# Reference arithmetic
# ----------------------------------------------------------------------------

def test_identity_reference_taps():
    assert srt_fixed.tap_gen([0, 0, 0]) == srt_fixed.ZERO_TAPS
    assert srt_fixed.turn_reference(srt_fixed.REFERENCE_IDENTITY, [0, 0, 0]) == \
        srt_fixed.REFERENCE_IDENTITY


def test_turned_reference_matches_rotation():
    # One turn of a unit reference by a step of up to 0.5 rad is exact to
    # within 2^-10 rad
    rng = random.Random(3)
    for _ in range(2000):
        start = [rng.uniform(-1.0, 1.0) for _ in range(4)]
        length = math.sqrt(sum(value * value for value in start))
        reference = [round(value / length * (1 << 14)) for value in start]
        step = [round(rng.uniform(-0.29, 0.29) * (1 << 18)) for _ in range(3)]
        turned = srt_fixed.turn_reference(reference, step)
        exact = srt_fixed.compose(srt_fixed.exact_turn([value / (1 << 18) for value in step]),
                                  [value / (1 << 14) for value in reference])
        inverse = [exact[0], -exact[1], -exact[2], -exact[3]]
        error = srt_fixed.compose([value / (1 << 14) for value in turned], inverse)
        assert math.sqrt(sum(v * v for v in srt_fixed.rotation_of(error))) < 2 ** -10


def test_reference_keeps_unit_norm():
    # The renormalization holds |Q|^2 to 1 however many steps are taken
    rng = random.Random(5)
    reference = list(srt_fixed.REFERENCE_IDENTITY)
    for _ in range(2000):
        step = [rng.randrange(-2000, 2001) for _ in range(3)]
        reference = srt_fixed.turn_reference(reference, step)
        norm = sum(value * value for value in reference) / (1 << 28)
        assert abs(norm - 1) < 2 ** -12


def test_large_step_reference():
    # A step of up to 3.2 rad in one round still gives a unit reference
    for theta in (1.0, 2.0, 3.0, 3.2):
        reference = srt_fixed.turn_reference(srt_fixed.REFERENCE_IDENTITY,
                                             [round(theta * (1 << 18)), 0, 0])
        norm = sum(value * value for value in reference) / (1 << 28)
        assert abs(norm - 1) < 2 ** -12
        turn = srt_fixed.rotation_of([value / (1 << 14) for value in reference])
        wrapped = theta - 2 * math.pi if theta > math.pi else theta
        assert abs(turn[0] - wrapped) < 0.06 and turn[1:] == [0.0, 0.0]


def test_composition_at_large_reference():
    # Review finding D13: at a reference of pi about s1, an error of 0.1 rad
    # about s2 must turn the taps by 0.1 rad about s2
    reference = srt_fixed.turn_reference(srt_fixed.REFERENCE_IDENTITY,
                                         [round(math.pi * (1 << 18)), 0, 0])
    error = [0, round(0.1 * (1 << 18)), 0]
    p = [1 << 19] * 3 + [0] * 3
    x, _ = srt_fixed.kalman([0, 0, 0], p, error, [0] * 6, [0, 0, 0], 0, 0)

    tracker = FixedTracker()
    old = tracker.tap_matrix(srt_fixed.tap_gen([0, 0, 0], reference))
    new = tracker.tap_matrix(srt_fixed.tap_gen(x, reference))
    relative = srt_float.rotation_vector(srt_float.matmul(new, srt_float.adjoint(old)))
    assert max(abs(a - b) for a, b in zip(relative, [0.0, 0.1, 0.0])) < 0.003


def test_prediction_and_fill_in_leave_out_step():
    model = [[5000, -3000, 2000], [1000, 500, -700], [100, 200, -300]]
    shifted = [[-7000, 100, 0]] + model[1:]
    for n in (0, 700, 2047):
        assert srt_fixed.model_eval(model, n) == srt_fixed.model_eval(shifted, n)
    for c in range(CARRIERS):
        assert srt_fixed.fill_in(model, c) == srt_fixed.fill_in(shifted, c)


# ----------------------------------------------------------------------------
# Protocol
# ----------------------------------------------------------------------------

def test_steps_add_until_block_start():
    # Carrier 7 starts no block after block 1, so the steps of the rounds
    # after blocks 1 to 3 add up until its next bin 0
    def schedule(b, c):
        if c == 7 and b in (2, 3):
            return [(0, k) for k in range(BINS)]
        return [(1, k) for k in range(BINS)]

    tracker = FixedTracker({'mask': 0x7F})
    channel = Channel(r0=(0.6, -0.3, 0.2), seed=13)
    records = run_loop(tracker, channel, 4, schedule)
    idle = tracker.carriers[7]
    busy = tracker.carriers[0]
    expected = [0, 0, 0]
    for record in records[1:]:
        expected = srt_fixed.add_step(expected, record['model'])
    assert idle.pending == expected
    assert busy.pending == srt_fixed.add_step([0, 0, 0], records[3]['model'])


def test_masked_round_keeps_reference():
    # With every carrier masked no round opens, so no step is pending
    tracker = FixedTracker({'mask': 0x00})
    run_loop(tracker, Channel(r0=(0.6, -0.3, 0.2), seed=13), 3)
    for carrier in tracker.carriers:
        assert carrier.pending == [0, 0, 0]
        assert carrier.reference == srt_fixed.REFERENCE_IDENTITY


# ----------------------------------------------------------------------------
# Closed loop
# ----------------------------------------------------------------------------

@pytest.mark.parametrize('theta', [0.5, 2.0, 2.5, 3.0])
@pytest.mark.parametrize('fixed', [True, False])
def test_step_tracked_at_any_angle(step_residuals, theta, fixed):
    worst = step_residuals[(theta, fixed)]
    assert worst[STEP_BLOCK - 1] > 0.09
    assert worst[STEP_BLOCK - 1 + SETTLE_BLOCKS] < RESIDUAL_BOUND


def test_rotation_step_case_within_float_bound():
    settings = gen_cases.case_settings('rotation_step')
    fixed_tracker = FixedTracker(settings)
    float_tracker = FloatTracker(settings)
    fixed = gen_cases.run_case('rotation_step', fixed_tracker)
    exact = gen_cases.run_case('rotation_step', float_tracker, fixed=False)
    rotation = 0.0
    tap = 0.0
    for record, reference in zip(fixed, exact):
        for c in range(CARRIERS):
            for k in range(BINS):
                ours = fixed_tracker.tap_matrix(record['taps'][c][k])
                theirs = reference['taps'][c][k]
                rotation = max(rotation, angle(srt_float.matmul(ours,
                                                                srt_float.adjoint(theirs))))
                expected = [theirs[0][0].real, theirs[0][0].imag, theirs[1][0].real,
                            theirs[1][0].imag]
                fields = srt_fixed.unpack_taps(record['taps'][c][k])
                tap = max(tap, max(abs(a - 1024 * b) for a, b in zip(fields, expected)))
    assert rotation < ROTATION_BOUND
    assert tap < TAP_BOUND
