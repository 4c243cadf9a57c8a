#!/usr/bin/env python3
# ============================================================================
# gen_cov_vectors.py : reference vectors for the covariance unit bench
# ============================================================================

import argparse
import math
import pathlib
import random
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parents[2] / "model"))

import gen_cases  # noqa: E402
import gen_gain_vectors  # noqa: E402
import srt_fixed as fx  # noqa: E402
import srt_float  # noqa: E402

Q20 = 1 << 20
FULL = (1 << 20) - 1
DEFAULT = fx.DEFAULT_SETTINGS

# Record fields, low bits first; the top bit of a record is left clear.
# gain holds the mantissas Km, and the unit applies K = Km 2^exponent.
FIELDS = [("gain", 198), ("lower", 126), ("w", 36), ("q", 20), ("r", 20), ("x", 63),
          ("tag", 8), ("expected", 126), ("exponent", 4)]
RECORD_BITS = 604


def record(gain, six, w, q, r, x, tag, exponent=0):
    scaled = [[value << exponent for value in row] for row in gain]
    _, expected = fx.joseph(None, fx.lower(six), scaled, w, q, r, False, None)
    values = {"gain": fx.pack_fields([value for row in gain for value in row], 22),
              "lower": fx.pack_fields(six, 21), "w": fx.pack_fields(w, 12), "q": q, "r": r,
              "x": x, "tag": tag, "expected": fx.pack_fields(expected, 21),
              "exponent": exponent}
    word = 0
    offset = 0
    for name, width in FIELDS:
        word |= fx.to_unsigned(values[name], width) << offset
        offset += width
    return word


def write_records(path, words):
    digits = RECORD_BITS // 4
    with open(path, "w") as handle:
        for word in words:
            handle.write(format(word, "0%dx" % digits) + "\n")


# ----------------------------------------------------------------------------
# Random inputs
# ----------------------------------------------------------------------------

def log_uniform(rng, low, high):
    return int(math.exp(rng.uniform(math.log(low), math.log(high))))


def random_gain_entry(rng):
    kind = rng.random()
    if kind < 0.6:
        return fx.sat(int(rng.uniform(-1.5, 1.5) * Q20), 22)
    if kind < 0.75:
        return fx.sat(int(rng.gauss(0, 0.05) * Q20), 22)
    if kind < 0.9:
        return rng.randrange(-(1 << 21), 1 << 21)
    return rng.choice([-(1 << 21), (1 << 21) - 1, -1, 0, 1, Q20, -Q20])


def random_gain(rng):
    kind = rng.random()
    if kind < 0.05:
        return [[Q20 if i == j else 0 for j in range(3)] for i in range(3)]
    if kind < 0.1:
        return [[0] * 3 for _ in range(3)]
    if kind < 0.15:
        value = rng.choice([-(1 << 21), (1 << 21) - 1])
        return [[value] * 3 for _ in range(3)]
    return [[random_gain_entry(rng) for _ in range(3)] for _ in range(3)]


def random_diagonal(rng):
    kind = rng.random()
    if kind < 0.1:
        return 0
    if kind < 0.2:
        return FULL
    if kind < 0.3:
        return rng.randrange(16)
    return log_uniform(rng, 1, FULL)


def random_off_diagonal(rng, scale):
    kind = rng.random()
    if kind < 0.1:
        return 0
    if kind < 0.2:
        return rng.choice([-(1 << 20), FULL])
    if kind < 0.5:
        return rng.randrange(-(1 << 20), 1 << 20)
    return fx.sat(int(rng.uniform(-1, 1) * scale), 21)


def random_lower(rng):
    diagonal = [random_diagonal(rng) for _ in range(3)]
    scale = max(max(diagonal), 1)
    six = diagonal + [random_off_diagonal(rng, scale) for _ in range(3)]
    if rng.random() < 0.1:
        # One column only, so P is of rank one before the noise
        six = [diagonal[0], 0, 0, six[3], six[4], 0]
    return six


def random_noise(rng):
    return rng.choice([0, 1, rng.randrange(2, 256), FULL, rng.randrange(1 << 20),
                       DEFAULT["q"], DEFAULT["r"]])


def random_w(rng):
    kind = rng.random()
    if kind < 0.1:
        return [0, 0, 0]
    if kind < 0.2:
        return [rng.choice([-2048, 2047, -1, 0, 1]) for _ in range(3)]
    return [rng.randrange(-2048, 2048) for _ in range(3)]


def random_records(rng, count):
    words = []
    for index in range(count):
        gain = random_gain(rng)
        six = random_lower(rng)
        w = random_w(rng)
        q = random_noise(rng)
        r = random_noise(rng)
        kind = rng.random()
        if kind < 0.1:
            # Singular P+: no process noise, no measurement noise
            q, r, w = 0, 0, [0, 0, 0]
        elif kind < 0.2:
            r = 0
        elif kind < 0.25:
            q, r = 0, 0
        words.append(record(gain, six, w, q, r, rng.getrandbits(63), index % 256))
    return words


def exponent_records(rng, count):
    # Any mantissa at exponents 1 to 12. q and r stay at 0 or 1 LSB, where
    # the sums keep within the unit's widths for any gain; larger settings
    # with a large gain do not come from the gain unit.
    words = []
    for index in range(count):
        exponent = 1 + index % fx.GAIN_EXPONENT_TOP
        gain = random_gain(rng)
        q, r = rng.choice([(0, 0), (0, 1), (1, 0), (1, 1)])
        words.append(record(gain, random_lower(rng), random_w(rng), q, r, rng.getrandbits(63),
                            index % 256, exponent))
    return words


def extreme_records():
    # Largest magnitudes of every input, with and without noise
    words = []
    for gain_value in (-(1 << 21), (1 << 21) - 1):
        for lower_value in (-(1 << 20), FULL):
            for w_value in (-2048, 2047):
                for q, r in ((FULL, FULL), (0, 0), (0, FULL)):
                    gain = [[gain_value] * 3 for _ in range(3)]
                    six = [FULL] * 3 + [lower_value] * 3
                    words.append(record(gain, six, [w_value] * 3, q, r, 0, len(words)))
    # The same at the largest exponent without noise settings
    for gain_value in (-(1 << 21), (1 << 21) - 1):
        for lower_value in (-(1 << 20), FULL):
            for w_value in (-2048, 2047):
                gain = [[gain_value] * 3 for _ in range(3)]
                six = [FULL] * 3 + [lower_value] * 3
                words.append(record(gain, six, [w_value] * 3, 0, 0, 0, len(words),
                                    fx.GAIN_EXPONENT_TOP))
    return words


# ----------------------------------------------------------------------------
# Large gains
# ----------------------------------------------------------------------------

def large_records(rng, per_exponent):
    # Km and ke of the gain unit's large-gain inputs, with their L, w, q, r
    words = []
    for l, w, q, r in gen_gain_vectors.large_gain_inputs(rng, per_exponent):
        _, _, steps = fx.kalman([0] * 3, l, [0] * 3, w, [0] * 3, q, r, trace=True)
        words.append(record(steps["K"], l, w, q, r, rng.getrandbits(63), len(words) % 256,
                            steps["ke"]))
    return words


# ----------------------------------------------------------------------------
# One pivot
# ----------------------------------------------------------------------------

def root_record(pivot, numerators):
    # The unit limits an off-diagonal quotient to 35 bits, and rounds the
    # diagonal to its stored Q19 entry.
    root = fx.rsqrt(pivot)
    quotients = [fx.sat(fx.divide_root(value, root), 35) for value in numerators]
    diagonal = fx.divide_root(max(pivot - fx.FACTOR_FLOOR, 0), root)
    quotients.append(max(fx.sat(fx.round_shift(diagonal, 9), 21), 0))
    word = fx.to_unsigned(pivot, 72)
    for index, value in enumerate(numerators):
        word |= fx.to_unsigned(value, 72) << (72 + 72 * index)
    for index, value in enumerate(quotients):
        word |= fx.to_unsigned(value, 40) << (216 + 40 * index)
    return word


def random_signed(rng, bits):
    length = rng.randrange(bits)
    value = rng.getrandbits(length) | (1 << length) if length else rng.randrange(2)
    return value if rng.random() < 0.5 else -value


def root_records(rng, count):
    floor = fx.FACTOR_FLOOR
    fixed = [1, 2, 3, (1 << 10) - 1, 1 << 10, floor - 1, floor, floor + 1, (1 << 64) + floor,
             (1 << 65) - 1, 0, -1, -floor, -(1 << 70)]
    words = []
    for index in range(count):
        kind = rng.random()
        if index < len(fixed):
            pivot = fixed[index]
        elif kind < 0.5:
            length = rng.randrange(1, 66)
            pivot = rng.getrandbits(length - 1) | (1 << (length - 1))
        elif kind < 0.7:
            pivot = rng.randrange(1, 1 << 12)
        elif kind < 0.8:
            pivot = (1 << rng.randrange(66)) + rng.choice([-1, 0, 1])
        else:
            pivot = random_signed(rng, 71)
        numerators = []
        for _ in range(2):
            choice = rng.random()
            if choice < 0.1:
                numerators.append(rng.choice([0, (1 << 67) - 1, -(1 << 67), 1, -1]))
            else:
                numerators.append(random_signed(rng, 68))
        words.append(root_record(pivot, numerators))
    return words


# ----------------------------------------------------------------------------
# Closed-loop inputs
# ----------------------------------------------------------------------------

def loop_settings():
    settings = []
    for q in (1, 0x100, DEFAULT["q"]):
        for r in (0, 1, 0x100, DEFAULT["r"]):
            for rs in (DEFAULT["rs"], 0xFFFFF):
                settings.append({"q": q, "r": r, "rs": rs})
    return settings


def loop_records(count, blocks):
    # The arguments of every joseph() call of a run, thinned evenly
    settings = loop_settings()
    share = -(-count // len(settings))
    joseph = fx.joseph
    words = []
    for number, setting in enumerate(settings):
        calls = []

        def recorded(x_new, lm, gain, w, q, r, trace, steps):
            six = [lm[i][j] for i, j in fx.LOWER]
            calls.append(([list(row) for row in steps["K"]], steps["ke"], six, list(w), q, r,
                          x_new))
            return joseph(x_new, lm, gain, w, q, r, trace, steps)

        fx.joseph = recorded
        try:
            tracker = fx.FixedTracker(setting)
            channel = srt_float.Channel(seed=11 + number, **gen_cases.WORKLOAD)
            srt_float.run_loop(tracker, channel, blocks)
        finally:
            fx.joseph = joseph
        stride = max(1, len(calls) // share)
        for gain, exponent, six, w, q, r, x_new in calls[::stride][:share]:
            x = fx.pack_fields(x_new, 21)
            words.append(record(gain, six, w, q, r, x, len(words) % 256, exponent))
    return words


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("kind", choices=["random", "loop", "root", "large"])
    parser.add_argument("count", type=int, help="records, or for large records per exponent")
    parser.add_argument("output")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--blocks", type=int, default=4)
    args = parser.parse_args()
    if args.kind == "random":
        rng = random.Random(args.seed)
        words = extreme_records() + random_records(rng, args.count)
        words += exponent_records(rng, args.count // 4)
    elif args.kind == "large":
        words = large_records(random.Random(args.seed), args.count)
    elif args.kind == "root":
        words = root_records(random.Random(args.seed), args.count)
    else:
        words = loop_records(args.count, args.blocks)
    write_records(args.output, words)
    print("%s: %d records" % (args.output, len(words)))


if __name__ == "__main__":
    main()
