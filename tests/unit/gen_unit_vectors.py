#!/usr/bin/env python3
# ============================================================================
# gen_unit_vectors.py : reference vectors for the arithmetic unit benches
# ============================================================================

import argparse
import pathlib
import random
import re
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parents[2] / "model"))

import srt_fixed as fx  # noqa: E402

Q18 = 1 << 18
Q20 = 1 << 20


def package_constant(name):
    text = (pathlib.Path(__file__).resolve().parents[2] / "rtl" / "srt_pkg.sv").read_text()
    return int(re.search(r"localparam int %s\s*=\s*(\d+);" % name, text).group(1))


# A bin reaches the tap generator 5 + KALMAN_LATENCY_X cycles after its port
# cycle, and a turn is loaded 1 cycle after model_valid
TURN_LEAD = package_constant("KALMAN_LATENCY_X") + 5


def pack(fields):
    word = 0
    offset = 0
    for value, width in fields:
        word |= fx.to_unsigned(value, width) << offset
        offset += width
    return word, offset


def write_records(path, records):
    width = max(bits for _, bits in records)
    digits = (width + 3) // 4
    with open(path, "w") as handle:
        for word, _ in records:
            handle.write(format(word, "0%dx" % digits) + "\n")


# ----------------------------------------------------------------------------
# Random operands
# ----------------------------------------------------------------------------

def random_meas(rng):
    if rng.random() < 0.1:
        return fx.pack_meas([rng.choice([-512, -511, -1, 0, 1, 511]) for _ in range(8)])
    return rng.getrandbits(80)


def random_rotation(rng, limit=2.0):
    return [int(rng.uniform(-limit, limit) * Q18) for _ in range(3)]


def random_step(rng):
    kind = rng.random()
    if kind < 0.1:
        return [0, 0, 0]
    if kind < 0.2:
        return [rng.choice([-(1 << 20), (1 << 20) - 1, -1, 0, 1]) for _ in range(3)]
    if kind < 0.4:
        return [rng.randrange(-(1 << 20), 1 << 20) for _ in range(3)]
    return [fx.sat(int(rng.gauss(0, 0.1) * Q18), 21) for _ in range(3)]


# ----------------------------------------------------------------------------
# Units
# ----------------------------------------------------------------------------

def stokes_records(rng, count):
    records = []
    for index in range(count):
        rs = rng.randrange(Q20) if index % 4 == 0 else int(rng.uniform(0.0, 0.2) * Q20)
        meas = random_meas(rng)
        e, w = fx.stokes_map(meas, rs)
        records.append(pack([(meas, 80), (rs, 20), (fx.pack_fields(e, 21), 63),
                             (fx.pack_fields(w, 12), 36)]))
    return records


def model_records(rng, count):
    # One record per bin: load flag, carrier, bin, model, expected xp
    records = []
    while len(records) < count:
        model = [[rng.randrange(-(1 << 17), 1 << 17) for _ in range(3)] for _ in range(3)]
        if rng.random() < 0.5:
            model = [[value >> rng.randrange(4, 12) for value in row] for row in model]
        carrier = rng.randrange(8)
        length = 256 if rng.random() < 0.7 else rng.randrange(1, 256)
        for bin_index in range(length):
            xp = fx.model_eval(model, 256 * carrier + bin_index)
            records.append(pack([(1 if bin_index == 0 else 0, 1), (carrier, 3),
                                 (bin_index, 8), (fx.pack_model(model), 162),
                                 (fx.pack_fields(xp, 21), 63)]))
    return records[:count]


def tap_records(rng, count, engines=1):
    # One record per bin: x, bin, cycles since the previous bin, a turn of
    # the shadow (flag, load cycle from this bin, half angle) and the taps.
    # A bin 0 that enters in cycle T takes the turns loaded up to
    # T - TURN_LEAD.
    spacing = 8 // engines
    records = []
    turns = []
    applied = 0
    shadow = list(fx.REFERENCE_IDENTITY)
    issue = 64
    last_load = 0
    last_first = 0
    while len(records) < count:
        length = rng.randrange(1, 24)
        gap = spacing if rng.random() < 0.5 else rng.randrange(spacing, 61)
        issue += gap
        turn = None
        if rng.random() < 0.7:
            offset = rng.choice([-TURN_LEAD, 1 - TURN_LEAD, rng.randrange(-60, 11)])
            # Loads keep their order and do not reach back past the block
            # before, whose Q is already fixed
            if issue + offset >= max(last_load + 40, last_first + 1 - TURN_LEAD):
                step = [(value >> 5) for value in random_step(rng)]
                turn = (offset, step)
                last_load = issue + offset
                turns.append((last_load, step))
        while applied < len(turns) and turns[applied][0] <= issue - TURN_LEAD:
            shadow = fx.turn_reference(shadow, [value << 5 for value in turns[applied][1]])
            applied += 1
        reference = shadow
        last_first = issue
        for bin_index in range(length):
            if bin_index > 0:
                gap = spacing + (rng.randrange(4) if rng.random() < 0.125 else 0)
                issue += gap
            kind = rng.random()
            if kind < 0.1:
                x = [0, 0, 0]
            elif kind < 0.225:
                x = [rng.randrange(-(1 << 20), 1 << 20) for _ in range(3)]
            else:
                x = random_rotation(rng)
            offset, step = turn if (turn and bin_index == 0) else (0, [0, 0, 0])
            records.append(pack([(fx.pack_fields(x, 21), 63), (bin_index, 8), (gap, 8),
                                 (1 if (turn and bin_index == 0) else 0, 1), (offset, 8),
                                 (fx.pack_fields(step, 16), 48),
                                 (fx.tap_gen(x, reference), 48), (0, 1)]))
    return records[:count]


def moment_records(rng, blocks):
    # One record per bin: first, last, abort after, carrier, bin, x, expected sums
    records = []
    for _ in range(blocks):
        carrier = rng.randrange(8)
        length = 256 if rng.random() < 0.75 else rng.randrange(1, 256)
        sums = [0] * 9
        for bin_index in range(length):
            if rng.random() < 0.1:
                x = [rng.randrange(-(1 << 20), 1 << 20) for _ in range(3)]
            else:
                x = random_rotation(rng, 1.0)
            terms = fx.moment_terms(x, 256 * carrier + bin_index)
            sums = [total + term for total, term in zip(sums, terms)]
            last = 1 if bin_index == 255 else 0
            abort = 1 if bin_index == length - 1 and length < 256 else 0
            records.append(pack([(1 if bin_index == 0 else 0, 1), (last, 1), (abort, 1),
                                 (carrier, 3), (bin_index, 8), (fx.pack_fields(x, 21), 63),
                                 (fx.pack_moments([fx.sat(value, 24) for value in sums]),
                                  216)]))
    return records


UNITS = {
    "stokes": stokes_records,
    "model": model_records,
    "tap": tap_records,
    "moment": moment_records,
}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("unit", choices=sorted(UNITS))
    parser.add_argument("count", type=int)
    parser.add_argument("output")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--engines", type=int, default=1)
    args = parser.parse_args()
    rng = random.Random(args.seed)
    if args.unit == "tap":
        records = tap_records(rng, args.count, args.engines)
    else:
        records = UNITS[args.unit](rng, args.count)
    write_records(args.output, records)


if __name__ == "__main__":
    main()
