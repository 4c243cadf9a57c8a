#!/usr/bin/env python3
# ============================================================================
# gen_unit_vectors.py : reference vectors for the arithmetic unit benches
# ============================================================================

import argparse
import math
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

def log_uniform(rng, low, high):
    return math.exp(rng.uniform(math.log(low), math.log(high)))


def random_meas(rng):
    if rng.random() < 0.1:
        return fx.pack_meas([rng.choice([-512, -511, -1, 0, 1, 511]) for _ in range(8)])
    return rng.getrandbits(80)


def random_rotation(rng, limit=2.0):
    return [int(rng.uniform(-limit, limit) * Q18) for _ in range(3)]


def random_covariance(rng):
    kind = rng.random()
    if kind < 0.05:
        return [0] * 6
    if kind < 0.15:
        p0 = rng.randrange(Q20)
        return [p0, p0, p0, 0, 0, 0]
    top = log_uniform(rng, 1e-6, 0.999)
    factor = [[rng.gauss(0, 1) if j <= i else 0.0 for j in range(3)] for i in range(3)]
    full = [[sum(factor[i][k] * factor[j][k] for k in range(3)) for j in range(3)]
            for i in range(3)]
    largest = max(full[i][i] for i in range(3))
    diag = [min(Q20 - 1, int(full[i][i] / largest * top * Q20)) for i in range(3)]
    p = diag[:]
    for i, j in fx.PAIRS[3:]:
        value = int(full[i][j] / largest * top * Q20)
        bound = math.isqrt(diag[i] * diag[j])
        p.append(max(-bound, min(bound, value)))
    return p


def indefinite_covariance(rng):
    # Symmetric with a diagonal in range but no positive semi-definite
    # bound on the off-diagonal, as a rounded update may leave it
    top = log_uniform(rng, 1e-5, 0.999)
    diag = [int(top * Q20 * rng.uniform(0.0, 1.0) ** rng.choice([1, 4])) for _ in range(3)]
    p = diag[:]
    for i, j in fx.PAIRS[3:]:
        bound = math.isqrt(diag[i] * diag[j])
        p.append(fx.sat(int(rng.uniform(-1.6, 1.6) * bound), 21))
    return p


def random_settings(rng):
    if rng.random() < 0.1:
        return rng.randrange(Q20), rng.randrange(Q20), rng.randrange(Q20)
    if rng.random() < 0.05:
        return 0, 0, 0
    q = int(log_uniform(rng, 1e-5, 1e-2) * Q20)
    r = int(log_uniform(rng, 1e-6, 0.2) * Q20)
    rs = int(rng.uniform(0.0, 0.2) * Q20)
    return q, r, rs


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

def kalman_records(rng, count):
    records = []
    for _ in range(count):
        q, r, rs = random_settings(rng)
        e, ra = fx.stokes_map(random_meas(rng), rs)
        xs = random_rotation(rng)
        xp = random_rotation(rng)
        p = random_covariance(rng) if rng.random() < 0.7 else indefinite_covariance(rng)
        tag = rng.randrange(256)
        step = random_step(rng)
        moved = [xs[k] - step[k] for k in range(3)]
        x_new, p_new = fx.kalman(moved, p, e, ra, xp, q, r)
        records.append(pack([(fx.pack_fields(xs, 21), 63), (fx.pack_fields(p, 21), 126),
                             (fx.pack_fields(e, 21), 63), (fx.pack_fields(ra, 21), 126),
                             (fx.pack_fields(xp, 21), 63), (q, 20), (r, 20), (tag, 8),
                             (fx.pack_fields(x_new, 21), 63),
                             (fx.pack_fields(p_new, 21), 126),
                             (fx.pack_fields(step, 21), 63)]))
    return records


def case_records(name, count):
    # Every update of a case in closed loop, as the engine sees it, thinned
    # evenly to at most count records
    sys.path.insert(0, str(pathlib.Path(__file__).resolve().parents[2] / "model"))
    import gen_cases

    calls = []
    kalman = fx.kalman

    class Recorder(fx.FixedTracker):
        def working_step(self, carrier, bin_index):
            self.last_step = super().working_step(carrier, bin_index)
            return self.last_step

    def recorded(moved, p, e, ra, xp, q, r):
        x_new, p_new = kalman(moved, p, e, ra, xp, q, r)
        step = tracker.last_step
        xs = [moved[k] + step[k] for k in range(3)]
        calls.append((xs, p, e, ra, xp, q, r, x_new, p_new, step))
        return x_new, p_new

    tracker = Recorder(gen_cases.case_settings(name))
    fx.kalman = recorded
    try:
        gen_cases.run_case(name, tracker)
    finally:
        fx.kalman = kalman
    stride = max(1, -(-len(calls) // count))
    records = []
    for index, (xs, p, e, ra, xp, q, r, x_new, p_new, step) in enumerate(calls[::stride]):
        records.append(pack([(fx.pack_fields(xs, 21), 63), (fx.pack_fields(p, 21), 126),
                             (fx.pack_fields(e, 21), 63), (fx.pack_fields(ra, 21), 126),
                             (fx.pack_fields(xp, 21), 63), (q, 20), (r, 20), (index % 256, 8),
                             (fx.pack_fields(x_new, 21), 63),
                             (fx.pack_fields(p_new, 21), 126),
                             (fx.pack_fields(step, 21), 63)]))
    return records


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
    "kalman": kalman_records,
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
    parser.add_argument("--case", help="kalman only: the updates of this case instead of random ones")
    args = parser.parse_args()
    rng = random.Random(args.seed)
    if args.case:
        records = case_records(args.case, args.count)
    elif args.unit == "tap":
        records = tap_records(rng, args.count, args.engines)
    else:
        records = UNITS[args.unit](rng, args.count)
    write_records(args.output, records)


if __name__ == "__main__":
    main()
