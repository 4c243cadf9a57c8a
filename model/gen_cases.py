#!/usr/bin/env python3
# ============================================================================
# gen_cases.py : closed-loop test cases for the Kangri-SRT testbench
# ============================================================================
"""Write the test cases of Kangri-SRT into tests/cases/NAME/.

Every case runs the fixed-point model in closed loop with the channel
emulation of srt_float. All cases use ENGINES = 1 (bin spacing 8 cycles,
gap 48 cycles) and leave settings words 10 to 15 at zero. The testbench
must pulse rst_n alone after it has committed the settings, because the
state initialization reads p0 and AXI transfers are refused while the
first initialization runs.

workload    Static rotation with first-order PMD and noise on all carriers.
pmd2        Pure 0.3 v^2 rotation about s1, no noise.
pmd2_mask3  As pmd2 with carrier 3 masked from the fit.
drift       Slowly drifting rotation with noise.
errors      Carrier 2 repeats bin 17 in block 2, carrier 5 skips bin 100
            in block 3 and carrier 6 sends bin 40 before bin 39 in
            block 2. Each of those blocks is dropped from the bad bin on.
p0          p0 = 0.5 with non-default q and r.
small_r     The workload channel with noise 0.005 and r = 0x00100, far
            below p0, so the covariance update removes nearly all of Pm.
rotation_step
            Rotation of 3.0 rad about s1 with q = 0x1000, no noise. From
            block 12 the fiber adds 0.1 rad about s2 at the output side.
late_join   Rotation of 2.0 rad about s1 with q = 0x1000, no noise. Carrier
            3 sends nothing in blocks 0 to 5, settles in block 6 on the
            reference the others have turned and updates from block 7.
late_join_mask3
            As late_join with carrier 3 masked from the fit.
"""

import argparse
import os
import sys
from multiprocessing import Pool

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import srt_fixed
from srt_fixed import BINS, CARRIERS
from srt_float import Channel, run_loop

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CASE_DIR = os.path.join(ROOT, 'tests', 'cases')

SPACING = 8
GAP = 48

WORKLOAD = {'r0': (0.5, -0.35, 0.25), 'r1': (0.12, 0.08, -0.10), 'noise': 0.02}
PMD2 = {'r2': (0.3, 0.0, 0.0)}
ROTATION_STEP = {'r0': (3.0, 0.0, 0.0), 'step': (12, (0.0, 0.1, 0.0))}
LATE_JOIN = {'r0': (2.0, 0.0, 0.0)}
LATE_BLOCKS = [(b, 3, 'idle', 0) for b in range(6)]

# name: blocks, settings, channel, seed, idle carriers, bin errors
# bin errors: (block, carrier, kind, bin), kind repeat, skip, swap or idle
# (the whole block)
CASES = {
    'workload':   (5, {}, WORKLOAD, 11, 0, []),
    'pmd2':       (6, {}, PMD2, 21, 0, []),
    'pmd2_mask3': (6, {'mask': 0xF7}, PMD2, 21, 0, []),
    'drift':      (6, {}, {'r0': (0.3, -0.2, 0.1), 'r1': (0.05, 0.0, 0.06),
                           'drift': (0.02, 0.015, -0.02), 'noise': 0.01}, 41, 0, []),
    'errors':     (5, {}, WORKLOAD, 51, 0, [(2, 2, 'repeat', 17), (3, 5, 'skip', 100),
                                             (2, 6, 'swap', 39)]),
    'p0':         (4, {'p0': 0x80000, 'q': 0x00200, 'r': 0x051EC},
                   {'r0': (-0.4, 0.3, 0.6), 'r1': (0.1, -0.05, 0.05), 'noise': 0.02}, 61, 0, []),
    'small_r':    (6, {'r': 0x00100}, dict(WORKLOAD, noise=0.005), 71, 0, []),
    'rotation_step': (27, {'q': 0x1000}, ROTATION_STEP, 71, 0, []),
    'late_join':  (10, {'q': 0x1000}, LATE_JOIN, 71, 0, LATE_BLOCKS),
    'late_join_mask3': (10, {'q': 0x1000, 'mask': 0xF7}, LATE_JOIN, 71, 0, LATE_BLOCKS),
}


def case_settings(name):
    settings = dict(srt_fixed.DEFAULT_SETTINGS)
    settings.update(CASES[name][1])
    return settings


def case_schedule(name):
    idle = CASES[name][4]
    errors = CASES[name][5]

    def schedule(b, c):
        if (idle >> c) & 1:
            return [(0, k) for k in range(BINS)]
        slots = [(1, k) for k in range(BINS)]
        for block, carrier, kind, bin_index in errors:
            if (block, carrier) != (b, c):
                continue
            if kind == 'repeat':
                slots[bin_index + 1] = (1, bin_index)
            elif kind == 'skip':
                slots[bin_index] = (0, bin_index)
            elif kind == 'swap':
                slots[bin_index] = (1, bin_index + 1)
                slots[bin_index + 1] = (1, bin_index)
            elif kind == 'idle':
                slots = [(0, k) for k in range(BINS)]
        return slots

    return schedule


def case_channel(name):
    return Channel(seed=CASES[name][3], **CASES[name][2])


def run_case(name, tracker, fixed=True):
    blocks = CASES[name][0]
    return run_loop(tracker, case_channel(name), blocks, case_schedule(name), fixed=fixed)


def case_files(name, records=None):
    blocks = CASES[name][0]
    settings = case_settings(name)
    if records is None:
        records = run_case(name, srt_fixed.FixedTracker(settings))

    words = [blocks, settings['q'], settings['r'], settings['rs'], settings['p0'],
             settings['mask'], 0, SPACING, GAP, CASES[name][4]] + [0] * 6
    files = {'settings.hex': ['%08x' % value for value in words]}
    meas, valid, bins, taps, model, moments = [], [], [], [], [], []
    for record in records:
        for c in range(CARRIERS):
            for slot, (sent, bin_index) in enumerate(record['plan'][c]):
                meas.append('%020x' % record['meas'][c][slot])
                valid.append('%x' % sent)
                bins.append('%02x' % bin_index)
                tap = record['taps'][c][slot]
                taps.append('ffffffffffff' if tap is None else '%012x' % tap)
            report = record['reports'][c]
            word = srt_fixed.pack_moments(report.moments) if report and report.complete else 0
            moments.append('%054x' % word)
        model.append('%041x' % srt_fixed.pack_model(record['model']))
    files.update({'meas.hex': meas, 'valid.hex': valid, 'bin.hex': bins, 'taps.hex': taps,
                  'model.hex': model, 'moments.hex': moments})
    header = '// generated by model/gen_cases.py (case %s)\n' % name
    return {file_name: header + '\n'.join(lines) + '\n' for file_name, lines in files.items()}


def write_case(name, out_dir):
    folder = os.path.join(out_dir, name)
    os.makedirs(folder, exist_ok=True)
    for file_name, text in case_files(name).items():
        with open(os.path.join(folder, file_name), 'w') as handle:
            handle.write(text)
    return name


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument('names', nargs='*', default=list(CASES))
    parser.add_argument('--out', default=CASE_DIR)
    parser.add_argument('--jobs', type=int, default=4)
    args = parser.parse_args()
    with Pool(min(args.jobs, len(args.names))) as pool:
        for name in pool.starmap(write_case, [(name, args.out) for name in args.names]):
            print('wrote', os.path.join(args.out, name))


if __name__ == '__main__':
    main()
