#!/usr/bin/env python3
# ============================================================================
# srt_spine_vectors.py : fill-in and fit round vectors
# ============================================================================

import argparse
import pathlib
import random
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parents[2] / "model"))

import srt_fixed as fx  # noqa: E402

ABSENT = 0
COMPLETE = 1
INCOMPLETE = 2


def word(value, width=32):
    return format(fx.to_unsigned(value, width), "08x")


def random_model(rng, scale):
    return [[rng.randint(-scale, scale - 1) for _ in range(3)] for _ in range(3)]


# ----------------------------------------------------------------------------
# Fill-in: model, 72 fill-in moments, 9 totals
# ----------------------------------------------------------------------------

def fill_vectors(rng, count):
    lines = []
    # The first two models hold the extreme coefficients of the multiplier
    extremes = [[[-(1 << 17)] * 3 for _ in range(3)], [[(1 << 17) - 1] * 3 for _ in range(3)]]
    for index in range(count):
        scale = [1 << 17, 1 << 14, 1 << 10, 1 << 4][index % 4]
        model = extremes[index] if index < len(extremes) else random_model(rng, scale)
        fills = [fx.fill_in(model, c) for c in range(fx.CARRIERS)]
        totals = [sum(fills[c][m] for c in range(fx.CARRIERS)) for m in range(9)]
        lines += [word(value) for value in fx.unpack_fields(fx.pack_model(model), 18, 9)]
        lines += [word(fills[c][m]) for c in range(fx.CARRIERS) for m in range(9)]
        lines += [word(value) for value in totals]
    return lines


# ----------------------------------------------------------------------------
# Rounds: mask, kinds, offsets, moments, expected result
# ----------------------------------------------------------------------------

def round_vectors(rng, count):
    lines = []
    model = [[0] * 3 for _ in range(3)]
    for index in range(count):
        choice = rng.random()
        if index == 0 or choice < 0.5:
            mask = 0xFF
        elif choice < 0.9:
            mask = rng.randint(1, 0xFE)
        else:
            mask = 0

        kinds = []
        offsets = []
        for _ in range(fx.CARRIERS):
            draw = rng.random()
            kinds.append(COMPLETE if draw < 0.7 else INCOMPLETE if draw < 0.85 else ABSENT)
            offsets.append(rng.choice([0, 0, 0, 1, 2, 3, 4, 5]))

        truth = random_model(rng, 1 << 13) if rng.random() < 0.8 else random_model(rng, 1 << 17)
        moments = []
        for c in range(fx.CARRIERS):
            base = fx.fill_in(truth, c)
            moments.append([fx.sat(value + rng.randint(-4096, 4095), 24) for value in base])

        eligible = [kinds[c] == COMPLETE and (mask >> c) & 1 for c in range(fx.CARRIERS)]
        opened = any(eligible)
        joined = 0
        late = 0
        if opened:
            first = min(offsets[c] for c in range(fx.CARRIERS) if eligible[c])
            for c in range(fx.CARRIERS):
                if eligible[c] and offsets[c] <= first + 2:
                    joined |= 1 << c
                elif eligible[c]:
                    late |= 1 << c
            contribs = [moments[c] if (joined >> c) & 1 else fx.fill_in(model, c)
                        for c in range(fx.CARRIERS)]
            model = fx.fit(contribs)

        lines.append(word(mask))
        lines += [word(kinds[c]) for c in range(fx.CARRIERS)]
        lines += [word(offsets[c]) for c in range(fx.CARRIERS)]
        lines += [word(moments[c][m]) for c in range(fx.CARRIERS) for m in range(9)]
        lines.append(word(int(opened)))
        lines.append(word(joined | (~joined & 0xFF) << 8 if opened else 0))
        lines.append(word(late))
        lines += [word(value) for value in fx.unpack_fields(fx.pack_model(model), 18, 9)]
    return lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("out", type=pathlib.Path)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--models", type=int, default=64)
    parser.add_argument("--rounds", type=int, default=96)
    args = parser.parse_args()

    rng = random.Random(args.seed)
    args.out.mkdir(parents=True, exist_ok=True)
    (args.out / "fill_in.hex").write_text("\n".join(fill_vectors(rng, args.models)) + "\n")
    (args.out / "rounds.hex").write_text("\n".join(round_vectors(rng, args.rounds)) + "\n")


if __name__ == "__main__":
    main()
