#!/usr/bin/env python3
# ============================================================================
# gen_gain_vectors.py : reference vectors for the Kalman gain unit bench
# ============================================================================
"""Write vectors of srt_kalman_gain, one hexadecimal record a line.

Random inputs cover every operand range. Traced inputs are the calls of
kalman() made by FixedTracker in closed loop with the channel of srt_float,
at q and r of 1, 0x100 or the default and rs of the default or 0xFFFFF.
Large-gain inputs give gain exponents of 1 to 12: two fixed cases, then w
close to the large eigenvector of Pm with q or r of 1 LSB, and near-singular
S at q = r = 0.
"""

import argparse
import math
import pathlib
import random
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parents[2] / "model"))

import srt_fixed as fx  # noqa: E402
import srt_float  # noqa: E402

FULL = (1 << 20) - 1

# ----------------------------------------------------------------------------
# Records
# ----------------------------------------------------------------------------

# Input fields, least significant first, then the expected x+, the gain
# mantissas Km and the exponent ke
FIELDS = [("tag", 8, 1), ("state_x", 21, 3), ("state_l", 21, 6), ("error", 21, 3),
          ("w", 12, 3), ("pred", 21, 3), ("ref_step", 21, 3), ("q", 20, 1), ("r", 20, 1),
          ("x", 21, 3), ("gain", 22, 9), ("exponent", 4, 1)]
RECORD_BITS = sum(width * count for _, width, count in FIELDS)
DIGITS = (RECORD_BITS + 3) // 4


def record(tag, xs, st, l, e, w, xp, q, r):
    x_new, l_new, steps = fx.kalman([xs[k] - st[k] for k in range(3)], l, e, w, xp, q, r, trace=True)
    gain = [steps["K"][i][j] for i in range(3) for j in range(3)]
    values = {"tag": [tag], "state_x": xs, "state_l": l, "error": e, "w": w, "pred": xp,
              "ref_step": st, "q": [q], "r": [r], "x": x_new, "gain": gain,
              "exponent": [steps["ke"]]}
    word = 0
    offset = 0
    for name, width, count in FIELDS:
        assert len(values[name]) == count
        for value in values[name]:
            if name in ("tag", "q", "r", "exponent"):
                assert 0 <= value < (1 << width)
            else:
                assert -(1 << (width - 1)) <= value < (1 << (width - 1)), (name, value)
            word |= fx.to_unsigned(value, width) << offset
            offset += width
    return format(word, "0%dx" % DIGITS)


# ----------------------------------------------------------------------------
# Random inputs
# ----------------------------------------------------------------------------

def magnitude(rng):
    kind = rng.random()
    if kind < 0.05:
        return 0
    if kind < 0.12:
        return FULL
    return int(math.exp(rng.uniform(0.0, math.log(FULL))))


def signed_field(rng, width):
    kind = rng.random()
    top = 1 << (width - 1)
    if kind < 0.05:
        return rng.choice([-top, top - 1, 0, -1, 1])
    if kind < 0.5:
        return rng.randrange(-top, top)
    return rng.choice([-1, 1]) * min(top - 1, int(math.exp(rng.uniform(0.0, math.log(top)))))


def random_factor(rng):
    # Lower factor with a non-negative diagonal, each entry at its own range
    # or all of them at one range
    if rng.random() < 0.5:
        scale = magnitude(rng)
        diagonal = [min(FULL, int(scale * rng.random())) for _ in range(3)]
        off = [int(scale * rng.uniform(-1.0, 1.0)) for _ in range(3)]
    else:
        diagonal = [magnitude(rng) for _ in range(3)]
        off = [rng.choice([-1, 1]) * magnitude(rng) for _ in range(3)]
    if rng.random() < 0.03:
        off = [rng.choice([-(1 << 20), FULL]) for _ in range(3)]
    for k in range(3):
        if rng.random() < 0.1:
            diagonal[k] = 0
        if rng.random() < 0.1:
            off[k] = 0
    return diagonal + off


def random_setting(rng):
    kind = rng.random()
    if kind < 0.2:
        return 0
    if kind < 0.4:
        return 1
    if kind < 0.6:
        return rng.randrange(2, 0x400)
    if kind < 0.75:
        return FULL
    return rng.randrange(1 << 20)


def tiny_inputs(rng):
    # S below 2^28 needs w = 0 and q = r = 0, which leaves the common scale
    # at zero
    top = rng.choice([2, 16, 40])
    l = [rng.randrange(0, top) for _ in range(3)] + [rng.randrange(-top, top) for _ in range(3)]
    if rng.random() < 0.5:
        return l, [0, 0, 0], 0, 0
    w = [rng.choice([0, 0, -1, 1]) for _ in range(3)]
    return l, w, rng.choice([0, 1]), rng.choice([0, 1])


def random_inputs(rng, count):
    lines = []
    for index in range(count):
        xs = [signed_field(rng, 21) for _ in range(3)]
        st = [signed_field(rng, 21) for _ in range(3)]
        e = [signed_field(rng, 21) for _ in range(3)]
        xp = [signed_field(rng, 21) for _ in range(3)]
        if rng.random() < 0.3:
            st = [0, 0, 0]
        if rng.random() < 0.08:
            l, w, q, r = tiny_inputs(rng)
        else:
            l = random_factor(rng)
            w = [signed_field(rng, 12) for _ in range(3)]
            q = random_setting(rng)
            r = random_setting(rng)
        lines.append(record(index & 0xFF, xs, st, l, e, w, xp, q, r))
    return lines


# ----------------------------------------------------------------------------
# Large gains
# ----------------------------------------------------------------------------

# Block 2, carrier 0, bin 188 of source 177 at q = r = 1 LSB and rs = 0xFFFFF,
# where K12 = -2.067, and the largest gain of the model's adversarial search
# (848, exponent 9)
LARGE_FIXED = [([46761, 2337, 563, 208231, -97615, -1043], [-112, -1027, 10], 1, 1),
               ([19169, 0, 475689, -683719, -1048576, 967550], [-22, 742, 2047], 0, 1)]


def unit_vector(rng):
    v = [rng.gauss(0.0, 1.0) for _ in range(3)]
    norm = math.sqrt(sum(x * x for x in v))
    return [x / norm for x in v]


def cross(a, b):
    return [a[1] * b[2] - a[2] * b[1], a[2] * b[0] - a[0] * b[2], a[0] * b[1] - a[1] * b[0]]


def limit(value, width):
    return max(min(int(round(value)), (1 << (width - 1)) - 1), -(1 << (width - 1)))


def aligned_case(rng):
    # First column of L along u, so that Pm has one large eigenvalue, the
    # others small, and w within a few mrad of u. One of q and r is 1 LSB.
    u = unit_vector(rng)
    if u[0] < 0:
        u = [-x for x in u]
    big = rng.uniform(0.3, 1.99) * (1 << 19)
    small = rng.choice([0, 1, 4, 60, 500])
    l = [limit(big * u[0], 21), rng.randrange(small + 1), rng.randrange(small + 1),
         limit(big * u[1], 21), limit(big * u[2], 21), rng.randrange(-small, small + 1)]
    side = cross(u, unit_vector(rng))
    norm = math.sqrt(sum(x * x for x in side))
    side = [x / norm for x in side]
    angle = math.exp(rng.uniform(math.log(1e-4), math.log(3e-2)))
    size = rng.uniform(1.0, 2.0) / max(abs(x) for x in u) * 1024
    w = [limit(size * (math.cos(angle) * u[k] + math.sin(angle) * side[k]), 12) for k in range(3)]
    q, r = rng.choice([(0, 1), (1, 0), (1, 1)])
    return l, w, q, r


def singular_case(rng):
    # L of rank two and w a little out of its plane, at q = r = 0, so that S
    # is close to singular
    first = unit_vector(rng)
    if first[0] < 0:
        first = [-x for x in first]
    big = rng.uniform(0.05, 1.99) * (1 << 19)
    second = rng.uniform(0.0, 1.99) * (1 << 19)
    l = [limit(big * first[0], 21), int(rng.uniform(0.0, 1.0) * second), 0,
         limit(big * first[1], 21), limit(big * first[2], 21),
         limit(rng.uniform(-1.0, 1.0) * second, 21)]
    normal = cross([l[0], l[3], l[4]], [0, l[1], l[5]])
    norm = math.sqrt(sum(x * x for x in normal)) or 1.0
    within = [rng.uniform(-2000, 2000) for _ in range(3)]
    lift = rng.choice([1, -1]) * math.exp(rng.uniform(0.0, math.log(400)))
    w = [limit(within[k] - sum(within[m] * normal[m] for m in range(3)) * normal[k] / norm ** 2
               + lift * normal[k] / norm, 12) for k in range(3)]
    return l, w, 0, 0


def large_gain_inputs(rng, per_exponent, tries=60000):
    # Up to per_exponent cases of each exponent 1 to 12
    found = {exponent: [] for exponent in range(1, fx.GAIN_EXPONENT_TOP + 1)}
    for attempt in range(tries):
        if all(len(cases) >= per_exponent for cases in found.values()):
            break
        case = aligned_case(rng) if attempt % 2 == 0 else singular_case(rng)
        _, _, steps = fx.kalman([0] * 3, case[0], [0] * 3, case[1], [0] * 3, case[2], case[3],
                                trace=True)
        cases = found.get(steps["ke"])
        if cases is not None and len(cases) < per_exponent:
            cases.append(case)
    missing = [exponent for exponent, cases in found.items() if not cases]
    if missing:
        print("no large-gain case found for exponents %s" % missing, file=sys.stderr)
    return LARGE_FIXED + [case for exponent in sorted(found) for case in found[exponent]]


def large_inputs(rng, per_exponent):
    lines = []
    for l, w, q, r in large_gain_inputs(rng, per_exponent):
        xs = [signed_field(rng, 21) for _ in range(3)]
        st = [signed_field(rng, 21) for _ in range(3)]
        e = [signed_field(rng, 21) for _ in range(3)]
        xp = [signed_field(rng, 21) for _ in range(3)]
        lines.append(record(len(lines) & 0xFF, xs, st, l, e, w, xp, q, r))
    return lines


# ----------------------------------------------------------------------------
# Traced inputs
# ----------------------------------------------------------------------------

CHANNEL = {"r0": (0.5, -0.35, 0.25), "r1": (0.12, 0.08, -0.10), "noise": 0.02}


def traced_inputs(rng, count):
    settings_list = []
    for q in (1, 0x100, fx.DEFAULT_SETTINGS["q"]):
        for r in (1, 0x100, fx.DEFAULT_SETTINGS["r"]):
            for rs in (fx.DEFAULT_SETTINGS["rs"], 0xFFFFF):
                settings_list.append({"q": q, "r": r, "rs": rs})
    share = (count + len(settings_list) - 1) // len(settings_list)
    original = fx.kalman
    lines = []
    for run, settings in enumerate(settings_list):
        calls = []
        tracker = fx.FixedTracker(settings)
        working_step = tracker.working_step
        last_step = [None]

        def remember_step(carrier, bin_index):
            last_step[0] = working_step(carrier, bin_index)
            return last_step[0]

        def watch(xs, l, e, w, xp, q, r, trace=False):
            st = last_step[0]
            calls.append(([xs[k] + st[k] for k in range(3)], list(st), list(l), list(e), list(w),
                          list(xp), q, r))
            return original(xs, l, e, w, xp, q, r, trace)

        tracker.working_step = remember_step
        fx.kalman = watch
        try:
            srt_float.run_loop(tracker, srt_float.Channel(seed=11 + run, **CHANNEL), 3)
        finally:
            fx.kalman = original
        # Early bins, where the state is far from settled, and a spread over
        # the rest
        early = calls[:share // 4]
        rest = rng.sample(calls[share // 4:], share - len(early))
        for xs, st, l, e, w, xp, q, r in early + rest:
            lines.append(record(len(lines) & 0xFF, xs, st, l, e, w, xp, q, r))
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("random", type=int, help="random inputs")
    parser.add_argument("traced", type=int, help="inputs traced from closed-loop runs")
    parser.add_argument("path", help="output file")
    parser.add_argument("--large", type=int, default=20, help="large-gain inputs per exponent")
    parser.add_argument("--seed", type=int, default=5)
    args = parser.parse_args()
    rng = random.Random(args.seed)
    lines = random_inputs(rng, args.random)
    if args.large:
        lines += large_inputs(random.Random(args.seed + 1), args.large)
    if args.traced:
        lines += traced_inputs(rng, args.traced)
    with open(args.path, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("%s: %d records of %d bits" % (args.path, len(lines), RECORD_BITS))


if __name__ == "__main__":
    main()
