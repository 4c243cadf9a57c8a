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
STEP_ANGLES = (0.5, 2.0, 2.5, 3.0, 3.1)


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


def carrier_residuals(tracker, channel, records, stride=4):
    # Per carrier, over every stride-th bin, with the equalizer as it stands
    equalizer = [[srt_float.IDENTITY] * BINS for _ in range(CARRIERS)]
    worst = []
    for b, record in enumerate(records):
        for c in range(CARRIERS):
            for slot, tap in enumerate(record['taps'][c]):
                if tap is not None:
                    equalizer[c][record['plan'][c][slot][1]] = tracker.tap_matrix(tap)
        row = []
        for c in range(CARRIERS):
            largest = 0.0
            for k in range(0, BINS, stride):
                fiber = channel.fiber(srt_float.bin_frequency(BINS * c + k), b + 1)
                largest = max(largest, angle(srt_float.matmul(equalizer[c][k], fiber)))
            row.append(largest)
        worst.append(row)
    return worst


class IdleBlocks:

    def __init__(self, carrier, blocks):
        self.carrier = carrier
        self.blocks = set(blocks)

    def __call__(self, b, c):
        sent = 0 if c == self.carrier and b in self.blocks else 1
        return [(sent, k) for k in range(BINS)]


class SkippedBin:

    def __init__(self, block, carrier, bin_index):
        self.block = block
        self.carrier = carrier
        self.bin_index = bin_index

    def __call__(self, b, c):
        slots = [(1, k) for k in range(BINS)]
        if (b, c) == (self.block, self.carrier):
            slots[self.bin_index] = (0, self.bin_index)
        return slots


# name: settings, fiber, blocks, schedule
IDLE_CASES = {
    'late_start': ({'q': 0x1000}, (3.0, 0.0, 0.0), 22, IdleBlocks(3, range(16))),
    'late_start_default': ({}, (1.0, 0.0, 0.0), 20, IdleBlocks(3, range(8))),
    'return': ({'q': 0x1000}, (3.0, 0.0, 0.0), 16, IdleBlocks(3, range(1, 12))),
    'late_start_masked': ({'q': 0x1000, 'mask': 0xF7}, (3.0, 0.0, 0.0), 30,
                          IdleBlocks(3, range(16))),
    'skip': ({'q': 0x1000}, (3.0, 0.0, 0.0), 5, SkippedBin(2, 5, 100)),
}


def idle_run(args):
    name, fixed = args
    settings, r0, blocks, schedule = IDLE_CASES[name]
    tracker = FixedTracker(settings) if fixed else FloatTracker(settings)
    channel = Channel(r0=r0, seed=71)
    records = run_loop(tracker, channel, blocks, schedule, fixed=fixed)
    estimates = [record['estimates'] for record in records]
    shadows = [carrier.shadow for carrier in tracker.carriers]
    return name, fixed, carrier_residuals(tracker, channel, records), estimates, shadows


@pytest.fixture(scope='module')
def idle_runs():
    runs = [(name, True) for name in IDLE_CASES] + [('late_start_masked', False)]
    with Pool(4) as pool:
        results = pool.map(idle_run, runs)
    return {(name, fixed): result for name, fixed, *result in results}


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
    runs = [(theta, fixed) for theta in STEP_ANGLES for fixed in (True, False)]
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
        step = [rng.randrange(-2000, 2001) >> 5 << 5 for _ in range(3)]
        reference = srt_fixed.turn_reference(reference, step)
        norm = sum(value * value for value in reference) / (1 << 28)
        assert abs(norm - 1) < 2 ** -12


def test_large_step_reference():
    # One turn by up to 3.5 rad leaves |Q|^2 within 3e-4 of 1, and the
    # series stays within 2.5 mrad of the exact turn up to 2 rad
    rng = random.Random(9)
    for theta, bound in ((1.0, 0.001), (2.0, 0.0025), (3.0, 0.031), (3.5, 0.08)):
        for _ in range(200):
            axis = [rng.gauss(0.0, 1.0) for _ in range(3)]
            length = math.sqrt(sum(value * value for value in axis))
            step = [theta * value / length for value in axis]
            turned = srt_fixed.turn_reference(srt_fixed.REFERENCE_IDENTITY,
                                              [round(value * (1 << 13)) << 5 for value in step])
            norm = sum(value * value for value in turned) / (1 << 28)
            assert abs(norm - 1) < 3e-4
            exact = srt_fixed.exact_turn(step)
            inverse = [exact[0], -exact[1], -exact[2], -exact[3]]
            error = srt_fixed.compose([value / (1 << 14) for value in turned], inverse)
            assert math.sqrt(sum(v * v for v in srt_fixed.rotation_of(error))) < bound


def test_turns_do_not_drift():
    # Small steps of either sign: the remainder of each turn waits for the
    # next, so 1,000 turns stay on the exact composition
    rng = random.Random(7)
    reference = list(srt_fixed.REFERENCE_IDENTITY)
    remainder = [0, 0, 0]
    exact = [1.0, 0.0, 0.0, 0.0]
    for _ in range(1000):
        r0 = [rng.randint(-3, 3) for _ in range(3)]
        turn, remainder = srt_fixed.split_step(remainder, [r0, [0, 0, 0], [0, 0, 0]])
        reference = srt_fixed.turn_reference(reference, turn)
        exact = srt_fixed.compose(srt_fixed.exact_turn([8 * v / (1 << 18) for v in r0]), exact)
    inverse = [exact[0], -exact[1], -exact[2], -exact[3]]
    error = srt_fixed.compose([value / (1 << 14) for value in reference], inverse)
    assert max(abs(value) for value in srt_fixed.rotation_of(error)) < 0.0005


def test_step_taken_in_whole_turns():
    # E7 subtracts exactly what Q has turned by, a multiple of 32 LSB
    remainder = [0, 0, 0]
    pending = [0, 0, 0]
    total = [0, 0, 0]
    for r0 in ([5, -3, 1], [1, 1, 1], [-7, 2, 0], [3, 3, -3]):
        turn, remainder = srt_fixed.split_step(remainder, [r0, [0, 0, 0], [0, 0, 0]])
        assert all(value % 32 == 0 for value in turn)
        pending, _ = srt_fixed.step_cycle(pending, turn)
        total = [total[k] + 8 * r0[k] for k in range(3)]
    _, step = srt_fixed.step_cycle(pending, bin_zero=True)
    assert [step[k] + remainder[k] for k in range(3)] == total


def test_broadcast_meets_bin_zero():
    # A broadcast whose R1 falls in the cycle of bin 0 belongs to that block:
    # R2 takes the pending step and the new turn together, nothing is lost or
    # taken twice
    rng = random.Random(11)
    pending = [0, 0, 0]
    turned = [0, 0, 0]
    taken = [0, 0, 0]
    for _ in range(500):
        turn = None
        if rng.random() < 0.5:
            turn = [rng.randrange(-64, 65) * 32 for _ in range(3)]
            turned = [turned[k] + turn[k] for k in range(3)]
        pending, step = srt_fixed.step_cycle(pending, turn, bin_zero=rng.random() < 0.3)
        if step is not None:
            taken = [taken[k] + step[k] for k in range(3)]
    assert [taken[k] + pending[k] for k in range(3)] == turned
    assert srt_fixed.step_cycle([64, 0, -32], [32, 32, 32], bin_zero=True) == \
        ([0, 0, 0], [96, 32, 0])


def test_composition_at_large_reference():
    # Review finding D13: at a reference of pi about s1, an error of 0.1 rad
    # about s2 must turn the taps by 0.1 rad about s2
    reference = srt_fixed.turn_reference(srt_fixed.REFERENCE_IDENTITY,
                                         [round(math.pi * (1 << 18)), 0, 0])
    error = [0, round(0.1 * (1 << 18)), 0]
    root = math.isqrt((1 << 19) << 18)
    x, _ = srt_fixed.kalman([0, 0, 0], [root] * 3 + [0] * 3, error, [0] * 3, [0, 0, 0], 0, 0)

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

def test_every_partition_turns_alike():
    # Carrier 7 starts no block in blocks 2 and 3, yet its shadow reference
    # takes every turn as the others do; its pending step holds the turns
    # since its last bin 0, and at its next bin 0 it settles again
    def schedule(b, c):
        if c == 7 and b in (2, 3):
            return [(0, k) for k in range(BINS)]
        return [(1, k) for k in range(BINS)]

    tracker = FixedTracker({'mask': 0x7F})
    channel = Channel(r0=(0.6, -0.3, 0.2), seed=13)
    records = run_loop(tracker, channel, 4, schedule)
    idle = tracker.carriers[7]
    busy = tracker.carriers[0]
    assert all(carrier.shadow == busy.shadow for carrier in tracker.carriers)
    assert idle.count == 2 and busy.count == 1
    assert sum(abs(value) for value in idle.pending) > sum(abs(value) for value in busy.pending)

    record = run_loop(tracker, channel, 1, schedule)[0]
    assert idle.reference == busy.reference
    assert record['reports'][7] is None and record['reports'][0].complete
    assert set(record['taps'][7]) == {srt_fixed.tap_gen([0, 0, 0], idle.reference)}


def test_one_round_no_settling():
    # A partition that runs every block sees one broadcast between bins 0
    tracker = FixedTracker()
    run_loop(tracker, Channel(r0=(0.6, -0.3, 0.2), seed=13), 4)
    assert all(carrier.count == 1 and not carrier.settling for carrier in tracker.carriers)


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

@pytest.mark.parametrize('theta', STEP_ANGLES)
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


# ----------------------------------------------------------------------------
# Partitions that miss blocks
# ----------------------------------------------------------------------------

OTHERS = [c for c in range(CARRIERS) if c != 3]


def test_late_start_leaves_others_alone(idle_runs):
    # Carrier 3 settles in block 16, on the reference the others turned to;
    # its first update must not disturb the seven that have converged
    worst = idle_runs[('late_start', True)][0]
    for b in range(16, 22):
        assert max(worst[b][c] for c in OTHERS) < 0.006, b
    assert worst[16][3] < 0.01
    assert all(worst[b][3] < 0.006 for b in range(17, 22))


def test_late_start_default_settings(idle_runs):
    worst = idle_runs[('late_start_default', True)][0]
    for b in range(8, 20):
        assert max(worst[b][c] for c in OTHERS) <= max(worst[7][c] for c in OTHERS), b
    assert worst[19][3] < 0.03


def test_returning_partition_settles_again(idle_runs):
    # Carrier 3 runs block 0, misses blocks 1 to 11 and returns in block 12
    worst = idle_runs[('return', True)][0]
    for b in range(12, 16):
        assert max(worst[b][c] for c in OTHERS) <= max(worst[11][c] for c in OTHERS), b
    assert all(worst[b][3] < 0.006 for b in range(13, 16))


def test_masked_late_start_shares_reference(idle_runs):
    # Masked, carrier 3 never turns Q by itself: its reference stays equal to
    # the others', and the fixed model stays within the bound of the float
    worst, estimates, shadows = idle_runs[('late_start_masked', True)]
    _, exact, _ = idle_runs[('late_start_masked', False)]
    assert all(shadow == shadows[0] for shadow in shadows)
    assert all(worst[b][3] < ROTATION_BOUND for b in range(17, 30))
    difference = 0.0
    for ours, theirs in zip(estimates, exact):
        for k in range(BINS):
            difference = max(difference, max(abs(a - b) for a, b in zip(ours[3][k], theirs[3][k])))
    assert difference < ROTATION_BOUND


def test_bins_after_drop_keep_step(idle_runs):
    # Carrier 5 skips bin 100 of block 2 while the step is still 0.6 rad;
    # bins 100 to 255 take the steps of blocks 2 and 3 in block 3
    worst = idle_runs[('skip', True)][0]
    assert worst[3][5] < 1.1 * max(worst[3][c] for c in range(CARRIERS) if c != 5)
