#!/usr/bin/env python3
# ============================================================================
# carrier_check.py : partition stimulus, expected results and run
# ============================================================================

import argparse
import math
import pathlib
import random
import re
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT / "model"))

import srt_fixed as fx  # noqa: E402

BINS = fx.BINS
INIT_CYCLES = 147

ORDER = 1
SPACING = 2
DROP = 4
LATE_MODEL = 8


def package_constant(name):
    text = (pathlib.Path(__file__).resolve().parents[2] / "rtl" / "srt_pkg.sv").read_text()
    return int(re.search(r"localparam int %s\s*=\s*(\d+);" % name, text).group(1))


# A bin 0 outside a block waits RESTART - s j cycles after the last
# accepted bin j, with s = floor(8/ENGINES)
RESTART = package_constant("KALMAN_LATENCY_K") + package_constant("KALMAN_LATENCY_COV") + 12

SOURCES = [
    "rtl/srt_pkg.sv",
    "rtl/srt_carrier.sv",
    "tests/unit/srt_carrier_tb.sv",
]

# Other modules are found by name in these folders
LIBRARIES = ["rtl", "tb/models"]


# ----------------------------------------------------------------------------
# Port cycles
# ----------------------------------------------------------------------------

class Cycle:

    def __init__(self, settings):
        self.meas = None
        self.model = None
        self.reset = False
        self.settings = dict(settings)


class Schedule:
    """Port values cycle by cycle, settings held until changed."""

    def __init__(self, settings):
        self.cycles = []
        self.settings = dict(settings)

    def at(self, index):
        while len(self.cycles) <= index:
            self.cycles.append(Cycle(self.settings))
        return self.cycles[index]

    def bin(self, index, bin_index, data):
        self.at(index).meas = (bin_index, data)

    def model(self, index, model):
        self.at(index).model = model

    def reset(self, index, length):
        for offset in range(length):
            self.at(index + offset).reset = True

    def setting(self, index, name, value):
        self.at(index)
        for cycle in self.cycles[index:]:
            cycle.settings[name] = value
        self.settings[name] = value

    def end(self):
        return len(self.cycles)


# ----------------------------------------------------------------------------
# Timed partition model
# ----------------------------------------------------------------------------

class Partition:
    """Bin checks, block framing and data path of one partition."""

    def __init__(self, carrier, engines, p0):
        self.carrier = carrier
        self.engines = engines
        self.spacing = 8 // engines
        self.taps = []
        self.reports = []
        self.events = []
        self.ignore_until = -1
        self.in_reset = False
        self.cover = dict.fromkeys(("settling blocks", "settling after a count of 2",
                                    "held blocks", "held bins", "held block dropped"), 0)
        self.clear(p0)

    def clear(self, p0):
        self.open = False
        self.skipping = False
        self.expected = 0
        self.last_accept = None
        self.last_bin = None
        self.last_engine = [None] * self.engines
        self.settling = True
        root = math.isqrt(p0 << 18)
        self.state = [([0, 0, 0], [root, root, root, 0, 0, 0]) for _ in range(BINS)]
        self.model_register = [[0, 0, 0] for _ in range(3)]
        self.remainder = [0, 0, 0]
        self.shadow = list(fx.REFERENCE_IDENTITY)
        self.reference = list(fx.REFERENCE_IDENTITY)
        self.pending = [0, 0, 0]
        self.block_step = [0, 0, 0]
        self.held = None
        self.held_from = BINS
        self.dropped_from = None
        self.count = 0
        self.block_model = None
        self.block_settings = None
        self.sums = None

    def too_soon(self, index, bin_index):
        if self.last_accept is not None and index - self.last_accept < self.spacing:
            return True
        if (bin_index == 0 and not self.open and self.last_accept is not None
                and index - self.last_accept < self.restart_wait()):
            return True
        engine = self.last_engine[bin_index % self.engines]
        return engine is not None and index - engine < 8

    def restart_wait(self):
        return RESTART - self.spacing * self.last_bin

    def step(self, index, cycle):
        # The port reset is registered once, and initialization takes
        # INIT_CYCLES cycles after it is released
        if cycle.reset:
            self.in_reset = True
            self.ignore_until = index + INIT_CYCLES
            return
        if self.in_reset:
            self.in_reset = False
            self.clear(cycle.settings['p0'])
        if index <= self.ignore_until:
            if cycle.model is not None:
                self.take_model(cycle.model)
            return
        events = 0
        if cycle.model is not None and self.open:
            events |= LATE_MODEL
        if cycle.meas is not None:
            events |= self.bin(index, cycle, *cycle.meas)
        if cycle.model is not None:
            self.take_model(cycle.model)
        if events:
            self.events.append((index, events))

    def take_model(self, model):
        # R1 and the shadow turn. A model in the cycle of bin 0 comes after
        # the bin has taken the pending step, the count and the shadow.
        self.model_register = model
        turn, self.remainder = fx.split_step(self.remainder, model)
        self.shadow = fx.turn_reference(self.shadow, turn)
        self.pending = add_step(self.pending, turn)
        self.count = min(self.count + 1, 2)

    def bin(self, index, cycle, bin_index, data):
        order_ok = bin_index == self.expected if self.open else bin_index == 0
        spacing_ok = not self.too_soon(index, bin_index)
        if order_ok and spacing_ok:
            events = LATE_MODEL if bin_index == 0 and cycle.model is not None else 0
            self.accept(index, cycle, bin_index, data)
            return events
        if self.skipping and not self.open and bin_index != 0:
            return 0
        events = (0 if order_ok else ORDER) | (0 if spacing_ok else SPACING)
        if self.open:
            events |= DROP
            self.reports.append((False, None, index))
            self.drop_block(self.expected)
        self.open = False
        self.skipping = True
        return events

    def start_block(self):
        dropped_step = self.block_step
        self.block_step = self.pending
        self.pending = [0, 0, 0]
        self.reference = self.shadow
        if self.count >= 2:
            self.cover["settling after a count of 2"] += 1
            self.settling = True
        self.cover["settling blocks"] += self.settling
        self.count = 0
        self.held = None
        self.held_from = BINS
        if self.dropped_from is not None and not self.settling:
            self.held = add_step(dropped_step, self.block_step)
            self.held_from = self.dropped_from
            self.cover["held blocks"] += 1
        self.dropped_from = None

    def drop_block(self, first_unwritten):
        if self.settling:
            return
        if self.held is not None:
            self.cover["held block dropped"] += 1
            self.settling = True
        else:
            self.dropped_from = first_unwritten

    def accept(self, index, cycle, bin_index, data):
        if bin_index == 0:
            self.block_model = self.model_register
            self.block_settings = dict(cycle.settings)
            self.sums = [0] * 9
            self.start_block()
        self.open = bin_index != BINS - 1
        self.skipping = False
        self.expected = bin_index + 1
        self.last_accept = index
        self.last_bin = bin_index
        self.last_engine[bin_index % self.engines] = index

        if self.settling:
            _, l = self.state[bin_index]
            self.state[bin_index] = ([0, 0, 0], l)
            self.taps.append((bin_index, fx.tap_gen([0, 0, 0], self.reference), index))
        else:
            n = BINS * self.carrier + bin_index
            settings = self.block_settings
            e, w = fx.stokes_map(data, settings['rs'])
            xp = fx.model_eval(self.block_model, n)
            xs, l = self.state[bin_index]
            step = self.block_step
            if bin_index >= self.held_from:
                self.cover["held bins"] += 1
                step = self.held
            xs = [xs[k] - step[k] for k in range(3)]
            x, l = fx.kalman(xs, l, e, w, xp, settings['q'], settings['r'])
            self.state[bin_index] = (x, l)
            self.taps.append((bin_index, fx.tap_gen(x, self.reference), index))
            terms = fx.moment_terms(x, n)
            self.sums = [total + term for total, term in zip(self.sums, terms)]

        if bin_index == BINS - 1:
            if self.settling:
                self.settling = False
            else:
                self.reports.append((True, fx.pack_moments(self.sums), index))


def add_step(first, second):
    return [fx.sat(first[k] + second[k], 21) for k in range(3)]


# ----------------------------------------------------------------------------
# Scenario
# ----------------------------------------------------------------------------

def random_meas(rng, large=False):
    if large:
        return fx.pack_meas([rng.randint(-512, 511) for _ in range(8)])
    y = [rng.randint(-360, 360) for _ in range(4)]
    e = [rng.randint(-48, 48) for _ in range(4)]
    return fx.pack_meas(y + e)


def random_model(rng):
    scales = [1 << 14, 1 << 12, 1 << 11]
    return [[rng.randint(-scales[j], scales[j] - 1) for _ in range(3)] for j in range(3)]


def extreme_model(rng):
    model = random_model(rng)
    model[0] = [rng.choice([-(1 << 17), (1 << 17) - 1, rng.randint(-(1 << 17), (1 << 17) - 1)])
                for _ in range(3)]
    return model


def send_block(schedule, rng, start, engines, last=BINS - 1, skip=None, early=None,
               extra=0, large=False, step=None):
    """Send bins 0 to last from cycle start; return the cycle after the last."""
    spacing = 8 // engines
    if step is None:
        step = 3 if engines == 3 else spacing
    index = start
    for bin_index in range(last + 1):
        if bin_index == skip:
            continue
        schedule.bin(index, bin_index, random_meas(rng, large and bin_index % 7 == 3))
        gap = step + (rng.randint(0, extra) if extra else 0)
        if bin_index == early:
            gap = spacing - 1 if spacing > 1 else 1
        index += gap
    return index


def scenario(engines, seed):
    rng = random.Random(seed)
    settings = {name: fx.DEFAULT_SETTINGS[name] for name in ('q', 'r', 'rs', 'p0')}
    schedule = Schedule(settings)
    spacing = 8 // engines
    step = 3 if engines == 3 else spacing
    gap = 48

    # Settling block with a late model
    schedule.model(2, random_model(rng))
    end = send_block(schedule, rng, 10, engines)
    schedule.model(10 + 600 // engines, random_model(rng))

    # Out of order while idle, then the first updates
    schedule.bin(end + 20, 5, random_meas(rng))
    schedule.bin(end + 28, 6, random_meas(rng))
    end = send_block(schedule, rng, end + gap, engines)

    # A model and a new r in the cycle of bin 0
    start = end + gap + 20
    schedule.setting(start - 1, 'q', 0x00400)
    schedule.setting(start, 'r', 0x01000)
    schedule.model(start, random_model(rng))
    end = send_block(schedule, rng, start, engines, large=True)

    # Uneven spacing and a new rs
    start = end + gap
    schedule.setting(start - 3, 'rs', 0x20000)
    end = send_block(schedule, rng, start, engines, extra=3)

    # Order drop and ignored bins
    end = send_block(schedule, rng, end + gap, engines, last=100, skip=57)
    for bin_index in range(101, 110):
        schedule.bin(end, bin_index, random_meas(rng))
        end += spacing
    end += 100

    # Spacing drop
    end = send_block(schedule, rng, end, engines, last=40, early=30)
    end += 120

    # Shortest spacing, which finds an engine busy with three engines
    end = send_block(schedule, rng, end, engines, last=10, step=8 // engines)
    schedule.bin(end + 40, 200, random_meas(rng))
    end += 120

    # Early drop: a late model, a bin 0 inside the open block after bin 5,
    # a bin 0 one cycle short of the restart distance, and a new block
    # exactly at it, which takes the late model
    start = end
    end = send_block(schedule, rng, start, engines, last=5)
    schedule.model(start + 2, random_model(rng))
    last_bin = end - step
    schedule.bin(end, 0, random_meas(rng))
    wait = RESTART - spacing * 5
    schedule.bin(last_bin + wait - 1, 0, random_meas(rng))
    end = send_block(schedule, rng, last_bin + wait, engines)

    # Late drop: bin 200 repeated, then a new block at the normal spacing
    end = send_block(schedule, rng, end + gap, engines, last=200)
    last_bin = end - step
    schedule.bin(end, 200, random_meas(rng))
    end = send_block(schedule, rng, max(end + step, last_bin + 8), engines)
    end += gap

    # Two complete blocks to close
    end = send_block(schedule, rng, end + 60, engines)
    schedule.model(end + 30, random_model(rng))
    end = send_block(schedule, rng, end + gap, engines)

    # New q and r at a bin 0 that follows bin 255 at the normal spacing,
    # while the last bin of the block before still heads for its engine.
    # The block also takes a model that came late in the block before.
    schedule.model(end - 100, random_model(rng))
    schedule.setting(end - 1, 'q', 0x00200)
    schedule.setting(end - 1, 'r', 0x04000)
    end = send_block(schedule, rng, end, engines)

    # Core reset with a new p0, bins while initializing, then settling again
    schedule.setting(end + 20, 'p0', 0x10000)
    end += 100
    schedule.reset(end, 6)
    release = end + 6
    for bin_index in range(16):
        schedule.bin(release - 2 + 8 * bin_index, bin_index, random_meas(rng))
    schedule.bin(release + INIT_CYCLES - 2, 0, random_meas(rng))
    end = send_block(schedule, rng, release + INIT_CYCLES, engines, last=30, skip=12)
    end = send_block(schedule, rng, end + 60, engines)
    schedule.model(end + 10, random_model(rng))
    end = send_block(schedule, rng, end + gap, engines)
    end = send_block(schedule, rng, end + gap, engines, extra=2)

    # Reference steps at the limits: a step that saturates, a model in the
    # cycle before bin 0 and one in the cycle of bin 0, both with the next
    # bin 0 at the normal spacing after bin 255
    schedule.model(end + 10, extreme_model(rng))
    end = send_block(schedule, rng, end + gap, engines)
    schedule.model(end - 1, extreme_model(rng))
    end = send_block(schedule, rng, end, engines)
    schedule.model(end, random_model(rng))
    end = send_block(schedule, rng, end, engines)

    # A dropped block, then a block that holds the step from the first bin
    # the drop left unwritten and is followed at the normal spacing, so its
    # last bins reach the engines with the held step after the new block's
    # bin 0. A model comes in the cycle before that bin 0. The late model
    # above counts for the dropped block.
    end = send_block(schedule, rng, end + gap, engines, last=150, skip=120)
    end += 60
    schedule.model(end, random_model(rng))
    end = send_block(schedule, rng, end + gap, engines)
    schedule.model(end - 1, random_model(rng))
    end = send_block(schedule, rng, end, engines)

    # A model inside the block and one after it: the next block settles
    # again on the turned reference, and the one after updates
    start = end + gap
    schedule.model(start + 100, random_model(rng))
    end = send_block(schedule, rng, start, engines)
    schedule.model(end + 10, random_model(rng))
    end = send_block(schedule, rng, end + gap, engines)
    schedule.model(end + 10, random_model(rng))
    end = send_block(schedule, rng, end + gap, engines)

    # Idle through two broadcasts, then a late start that settles
    schedule.model(end + 10, random_model(rng))
    schedule.model(end + 10 + 1024 // engines, random_model(rng))
    end = send_block(schedule, rng, end + 2048 // engines, engines)
    schedule.model(end + 10, random_model(rng))
    end = send_block(schedule, rng, end + gap, engines)
    schedule.at(end + 200)
    return schedule, settings['p0']


def case_lines(name, file_name):
    path = ROOT / "tests" / "cases" / name / file_name
    lines = path.read_text().splitlines()
    return [line.strip() for line in lines if line.strip() and not line.startswith("//")]


def case_scenario(name, carrier):
    """One carrier of a case file at ENGINES = 1, with each model broadcast
    45 cycles after bin 255 as the spine does, and the case's expected taps
    and moments of that carrier. The block-level model is run on the case's
    bins to find the rounds that opened and the reports of the carrier, and
    its taps must equal the case file's."""
    words = [int(value, 16) for value in case_lines(name, "settings.hex")]
    blocks, q, r, rs, p0, mask = words[0:6]
    spacing, gap = words[7], words[8]
    settings = {'q': q, 'r': r, 'rs': rs, 'p0': p0}
    tracker = fx.FixedTracker(dict(settings, mask=mask))
    schedule = Schedule(settings)
    meas = case_lines(name, "meas.hex")
    valid = case_lines(name, "valid.hex")
    bins = case_lines(name, "bin.hex")
    taps = case_lines(name, "taps.hex")
    models = case_lines(name, "model.hex")
    expected_taps = []
    expected_reports = []
    start = 10
    for b in range(blocks):
        slots = []
        for c in range(fx.CARRIERS):
            first = (b * fx.CARRIERS + c) * BINS
            slots.append([(int(bins[first + slot], 16), int(meas[first + slot], 16))
                          if int(valid[first + slot], 16) else None for slot in range(BINS)])
        rounds = tracker.rounds
        block_taps, reports = tracker.run_block(slots)
        opened = tracker.rounds != rounds
        if opened and fx.pack_model(tracker.model) != int(models[b], 16):
            raise SystemExit("block-level model departs from case %s in block %d" % (name, b))
        for slot in range(BINS):
            line = (b * fx.CARRIERS + carrier) * BINS + slot
            tap = block_taps[carrier][slot]
            if (taps[line] == "ffffffffffff") != (tap is None) or (
                    tap is not None and tap != int(taps[line], 16)):
                raise SystemExit("block-level model departs from case %s in block %d" % (name, b))
            if int(valid[line], 16):
                schedule.bin(start + spacing * slot, int(bins[line], 16), int(meas[line], 16))
            if tap is not None:
                expected_taps.append((int(bins[line], 16), tap))
        report = reports[carrier]
        if report is not None and report.complete:
            expected_reports.append(fx.pack_moments(report.moments))
        last = start + spacing * (BINS - 1)
        if opened:
            schedule.model(last + 45, fx.unpack_model(int(models[b], 16)))
        start = last + gap
    schedule.at(start + 200)
    return schedule, p0, expected_taps, expected_reports


# ----------------------------------------------------------------------------
# Files
# ----------------------------------------------------------------------------

def hex_word(value, width):
    return format(value & ((1 << width) - 1), "0%dx" % ((width + 3) // 4))


def stimulus_word(cycle):
    word = 0
    if cycle.meas is not None:
        bin_index, data = cycle.meas
        word |= 1 | (bin_index << 1) | (data << 9)
    if cycle.model is not None:
        word |= (1 << 89) | (fx.pack_model(cycle.model) << 90)
    if cycle.reset:
        word |= 1 << 332
    settings = cycle.settings
    word |= settings['q'] << 252
    word |= settings['r'] << 272
    word |= settings['rs'] << 292
    word |= settings['p0'] << 312
    return hex_word(word, 336)


def write_files(out, schedule, partition):
    out.mkdir(parents=True, exist_ok=True)
    (out / "stimulus.hex").write_text(
        "".join(stimulus_word(cycle) + "\n" for cycle in schedule.cycles))
    (out / "taps.hex").write_text("".join(
        hex_word(index, 32) + hex_word(bin_index, 8) + hex_word(tap, 48) + "\n"
        for bin_index, tap, index in partition.taps))
    (out / "reports.hex").write_text("".join(
        hex_word(index, 32) + hex_word(int(complete), 4) + hex_word(data or 0, 216) + "\n"
        for complete, data, index in partition.reports))
    (out / "events.hex").write_text("".join(
        hex_word(index, 32) + hex_word(bits, 4) + "\n" for index, bits in partition.events))


# ----------------------------------------------------------------------------
# Build and run
# ----------------------------------------------------------------------------

def run(out, engines, carrier, counts, extra_sources, jobs, build=None):
    sources = [str(pathlib.Path(name).resolve()) for name in extra_sources]
    sources += [str(ROOT / name) for name in SOURCES]
    libraries = []
    for name in LIBRARIES:
        libraries += ["-y", str(ROOT / name)]
    build = out / "obj_dir" if build is None else pathlib.Path(build)
    command = ["verilator", "--binary", "--timing", "-j", str(jobs), "-Wno-fatal", "-Wno-lint",
               "-Wno-style", "-Wno-TIMESCALEMOD", "--top-module", "srt_carrier_tb",
               "-Mdir", str(build), "-GENGINES=%d" % engines] + libraries + sources
    subprocess.run(command, check=True, stdout=subprocess.DEVNULL)
    plusargs = ["+dir=%s/" % out, "+carrier=%d" % carrier] + \
        ["+%s=%d" % (name, value) for name, value in counts.items()]
    result = subprocess.run([str(build / "Vsrt_carrier_tb")] + plusargs,
                            capture_output=True, text=True)
    print(result.stdout, end="")
    return "PASS" in result.stdout and result.returncode == 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--engines", type=int, default=1)
    parser.add_argument("--carrier", type=int, default=3)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--out", default=str(ROOT / "build/carrier/run"))
    parser.add_argument("--run", action="store_true")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--replace", nargs="*", default=[],
                        help="sources read ahead of the units of the same name")
    parser.add_argument("--case", help="run one carrier of this case file at ENGINES = 1")
    parser.add_argument("--obj", help="Verilator build folder, shared between runs")
    args = parser.parse_args()

    if args.case:
        args.engines = 1
        schedule, p0, expected_taps, expected_reports = case_scenario(args.case, args.carrier)
    else:
        schedule, p0 = scenario(args.engines, args.seed)
    partition = Partition(args.carrier, args.engines, p0)
    for index, cycle in enumerate(schedule.cycles):
        partition.step(index, cycle)
    if args.case:
        # The timed model must reproduce the case file before the RTL is run
        taps = [(bin_index, tap) for bin_index, tap, _ in partition.taps]
        reports = [data for complete, data, _ in partition.reports if complete]
        if taps != expected_taps or reports != expected_reports:
            print("FAIL model against case %s: %d of %d taps, %d of %d reports equal" % (
                args.case, sum(a == b for a, b in zip(taps, expected_taps)), len(expected_taps),
                sum(a == b for a, b in zip(reports, expected_reports)), len(expected_reports)))
            return 1
        print("model matches case %s: %d taps, %d reports" % (args.case, len(taps),
                                                              len(reports)))

    out = pathlib.Path(args.out)
    write_files(out, schedule, partition)
    counts = {"cycles": schedule.end(), "taps": len(partition.taps),
              "reports": len(partition.reports), "events": len(partition.events)}
    print("vectors: %d cycles, %d taps, %d reports, %d events" % tuple(counts.values()))
    print("cover: " + ", ".join("%d %s" % (value, name) for name, value in partition.cover.items()))
    if not args.run:
        return 0
    passed = run(out, args.engines, args.carrier, counts, args.replace, args.jobs, args.obj)
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
