#!/usr/bin/env python3
# ============================================================================
# gen_reference_vectors.py : vectors for the testbench reference check
# ============================================================================

import argparse
import math
import pathlib
import random
import sys
from multiprocessing import Pool

ROOT = pathlib.Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT / "model"))

import gen_cases  # noqa: E402
import srt_fixed as fx  # noqa: E402
import srt_float  # noqa: E402

SLOT_BITS = 128
SLOTS     = 32
RESULT    = 21

STOKES     = 1
KALMAN     = 2
RSQRT      = 3
RECIPROCAL = 4
DIVIDE     = 5
FACTOR     = 6
INITIAL    = 7
ROM        = 8

TOP = (1 << 20) - 1
DEFAULT = fx.DEFAULT_SETTINGS


def record(kind, inputs, outputs):
    slots = [kind] + list(inputs)
    assert len(slots) <= RESULT and len(outputs) <= SLOTS - RESULT
    slots += [0] * (RESULT - len(slots)) + list(outputs)
    word = 0
    for index, value in enumerate(slots):
        word |= fx.to_unsigned(value, SLOT_BITS) << (SLOT_BITS * index)
    return word


def write_records(path, records):
    digits = SLOT_BITS * SLOTS // 4
    with open(path, "w") as handle:
        for word in records:
            handle.write(format(word, "0%dx" % digits) + "\n")


# ----------------------------------------------------------------------------
# Random operands
# ----------------------------------------------------------------------------

def magnitude(rng, bits):
    # Any bit length from 0 to bits, each about equally often
    length = rng.randint(0, bits)
    return rng.getrandbits(length) if length else 0


def signed(rng, bits):
    if rng.random() < 0.05:
        return rng.choice([-(1 << (bits - 1)), (1 << (bits - 1)) - 1, -1, 0, 1])
    value = magnitude(rng, bits - 1)
    return -value if rng.random() < 0.5 else value


def random_setting(rng):
    kind = rng.random()
    if kind < 0.2:
        return 0
    if kind < 0.35:
        return 1
    if kind < 0.55:
        return rng.randrange(2, 0x1000)
    if kind < 0.7:
        return TOP
    if kind < 0.8:
        return rng.choice([DEFAULT['q'], DEFAULT['r'], DEFAULT['p0']])
    return rng.randrange(1 << 20)


def random_factor(rng):
    kind = rng.random()
    if kind < 0.05:
        return [0] * 6
    if kind < 0.15:
        root = math.isqrt(random_setting(rng) << 18)
        return [root, root, root, 0, 0, 0]
    if kind < 0.22:
        return [TOP, TOP, TOP] + [rng.choice([-(1 << 20), TOP, 0]) for _ in range(3)]
    factor = [magnitude(rng, 20) for _ in range(3)] + [signed(rng, 21) for _ in range(3)]
    if kind < 0.4:
        # One column of the factor is zero, so L is rank-deficient
        column = rng.randrange(3)
        for index, (_, j) in enumerate(fx.LOWER):
            if j == column:
                factor[index] = 0
    return factor


def random_noise(rng):
    kind = rng.random()
    if kind < 0.15:
        return [0, 0, 0]
    if kind < 0.25:
        return [rng.choice([-2048, 2047, 0]) for _ in range(3)]
    if kind < 0.5:
        return [rng.randint(-16, 16) for _ in range(3)]
    return [rng.randint(-2048, 2047) for _ in range(3)]


def kalman_record(xs, l, e, w, xp, q, r):
    x_new, l_new = fx.kalman(xs, l, e, w, xp, q, r)
    return record(KALMAN, list(xs) + list(l) + list(e) + list(w) + list(xp) + [q, r],
                  list(x_new) + list(l_new))


def random_kalman(rng, count):
    records = []
    for _ in range(count):
        xs = [signed(rng, 22) for _ in range(3)]
        e = [signed(rng, 21) for _ in range(3)]
        xp = [signed(rng, 21) for _ in range(3)]
        q = random_setting(rng)
        r = 0 if rng.random() < 0.25 else random_setting(rng)
        records.append(kalman_record(xs, random_factor(rng), e, random_noise(rng), xp, q, r))
    return records


def random_meas(rng):
    if rng.random() < 0.1:
        return fx.pack_meas([rng.choice([-512, -511, -1, 0, 1, 511]) for _ in range(8)])
    return rng.getrandbits(80)


def stokes_record(meas, rs):
    e, w = fx.stokes_map(meas, rs)
    return record(STOKES, [meas, rs], e + w)


def random_stokes(rng, count):
    return [stokes_record(random_meas(rng), rng.choice([0, 1, DEFAULT['rs'], TOP, rng.randrange(1 << 20)]))
            for _ in range(count)]


def random_steps(rng, count):
    records = []
    for _ in range(count):
        d = signed(rng, 70)
        records.append(record(RSQRT, [d], list(fx.rsqrt(d))))
        det = max(1, magnitude(rng, 88))
        records.append(record(RECIPROCAL, [det], list(fx.reciprocal(det))))
        value = signed(rng, 68)
        d = max(1, magnitude(rng, 66))
        records.append(record(DIVIDE, [value, d], [fx.divide_root(value, fx.rsqrt(d))]))
    return records


def random_factor_input(rng):
    kind = rng.random()
    if kind < 0.05:
        return [[0] * 3 for _ in range(3)]
    if kind < 0.25:
        # Symmetric, with no bound on the off-diagonal
        p = [[0] * 3 for _ in range(3)]
        for i in range(3):
            p[i][i] = signed(rng, 66)
            for j in range(i):
                p[i][j] = p[j][i] = signed(rng, 66)
        return p
    f = [[signed(rng, 32) for _ in range(3)] for _ in range(3)]
    rank = rng.choice([1, 2, 3, 3])
    p = [[sum(f[i][k] * f[j][k] for k in range(rank)) for j in range(3)] for i in range(3)]
    for i in range(3):
        for j in range(i + 1):
            p[i][j] += rng.randint(-4, 4) if rng.random() < 0.3 else 0
            p[j][i] = p[i][j]
    return p


def random_factors(rng, count):
    records = []
    for _ in range(count):
        p = random_factor_input(rng)
        m = fx.factor(p)
        records.append(record(FACTOR, [p[i][j] for i, j in fx.LOWER], [m[i][j] for i, j in fx.LOWER]))
    return records


def initial_records(rng):
    values = [0, 1, 2, 3, 4, TOP, TOP - 1, DEFAULT['p0'], 0x12345, 0x18000, 0xF0000]
    values += [rng.randrange(1 << 20) for _ in range(200)]
    return [record(INITIAL, [p0], [fx.FixedTracker({'p0': p0}).initial_state()[1][0]])
            for p0 in values]


def rom_records():
    return [record(ROM, [index], [fx.RECIPROCAL_ROM[index] if index < 128 else 0, fx.RSQRT_ROM[index]])
            for index in range(192)]


# ----------------------------------------------------------------------------
# Updates traced from closed-loop runs
# ----------------------------------------------------------------------------

TRACE_NOISE = dict(gen_cases.WORKLOAD, noise=0.005)
TRACE_SEED = 11


def traced_run(job):
    settings, blocks, count, seed = job
    updates = []
    maps = []
    kalman = fx.kalman
    stokes_map = fx.stokes_map

    def traced_kalman(*args):
        result = kalman(*args)
        updates.append((args, result))
        return result

    def traced_map(meas, rs):
        result = stokes_map(meas, rs)
        maps.append(((meas, rs), result))
        return result

    fx.kalman = traced_kalman
    fx.stokes_map = traced_map
    try:
        srt_float.run_loop(fx.FixedTracker(settings), srt_float.Channel(seed=TRACE_SEED, **TRACE_NOISE),
                           blocks)
    finally:
        fx.kalman = kalman
        fx.stokes_map = stokes_map

    rng = random.Random(seed)
    records = []
    for args, (x_new, l_new) in rng.sample(updates, min(count, len(updates))):
        xs, l, e, w, xp, q, r = args
        records.append(record(KALMAN, list(xs) + list(l) + list(e) + list(w) + list(xp) + [q, r],
                              list(x_new) + list(l_new)))
    for (meas, rs), (e, w) in rng.sample(maps, min(count // 4, len(maps))):
        records.append(record(STOKES, [meas, rs], e + w))
    return settings, len(updates), records


def traced(count, blocks, seed):
    settings = [{'q': q, 'r': r, 'rs': rs}
                for q in (1, 0x100, DEFAULT['q'])
                for r in (1, 0x100, DEFAULT['r'])
                for rs in (DEFAULT['rs'], TOP)]
    share = -(-count // len(settings))
    jobs = [(values, blocks, share, seed + index) for index, values in enumerate(settings)]
    with Pool(4) as pool:
        results = pool.map(traced_run, jobs)
    records = []
    for values, updates, run_records in results:
        print("traced q 0x%05x r 0x%05x rs 0x%05x: %d updates" % (values['q'], values['r'], values['rs'],
                                                                updates))
        records += run_records
    return records


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("output")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--random", type=int, default=4000, help="random Kalman updates")
    parser.add_argument("--traced", type=int, default=16000, help="Kalman updates from closed loops")
    parser.add_argument("--blocks", type=int, default=4, help="blocks of each closed loop")
    args = parser.parse_args()

    rng = random.Random(args.seed)
    records = rom_records() + initial_records(rng)
    records += random_steps(rng, 1000)
    records += random_factors(rng, 1000)
    records += random_stokes(rng, 2000)
    records += random_kalman(rng, args.random)
    records += traced(args.traced, args.blocks, args.seed)
    write_records(args.output, records)
    print("%d records in %s" % (len(records), args.output))


if __name__ == "__main__":
    main()
