#!/usr/bin/env python3
# ============================================================================
# gen_gain_vectors.py : reference vectors for the Kalman gain unit bench
# ============================================================================
"""Write vectors of srt_kalman_gain, one hexadecimal record a line.

Random inputs cover every operand range. Traced inputs are the calls of
kalman() made by FixedTracker in closed loop with the channel of srt_float,
at q and r of 1, 0x100 or the default and rs of the default or 0xFFFFF.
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

# Input fields, least significant first, then the expected x+ and K
FIELDS = [("tag", 8, 1), ("state_x", 21, 3), ("state_l", 21, 6), ("error", 21, 3),
          ("w", 12, 3), ("pred", 21, 3), ("ref_step", 21, 3), ("q", 20, 1), ("r", 20, 1),
          ("x", 21, 3), ("gain", 22, 9)]
RECORD_BITS = sum(width * count for _, width, count in FIELDS)
DIGITS = (RECORD_BITS + 3) // 4


def record(tag, xs, st, l, e, w, xp, q, r):
    x_new, l_new, steps = fx.kalman([xs[k] - st[k] for k in range(3)], l, e, w, xp, q, r, trace=True)
    gain = [steps["K"][i][j] for i in range(3) for j in range(3)]
    values = {"tag": [tag], "state_x": xs, "state_l": l, "error": e, "w": w, "pred": xp,
              "ref_step": st, "q": [q], "r": [r], "x": x_new, "gain": gain}
    word = 0
    offset = 0
    for name, width, count in FIELDS:
        assert len(values[name]) == count
        for value in values[name]:
            if name in ("tag", "q", "r"):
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
    parser.add_argument("--seed", type=int, default=5)
    args = parser.parse_args()
    rng = random.Random(args.seed)
    lines = random_inputs(rng, args.random)
    if args.traced:
        lines += traced_inputs(rng, args.traced)
    with open(args.path, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("%s: %d records of %d bits" % (args.path, len(lines), RECORD_BITS))


if __name__ == "__main__":
    main()
