# ============================================================================
# check_floorplan.py : floorplan and scan targets of both levels
# ============================================================================

import argparse
import re
import sys

import odb

UTILIZATION = 0.53
UTILIZATION_TOLERANCE = 0.03
ASPECT = 1.3
ASPECT_TOLERANCE = 0.05
CHANNEL_MAX = 12.0
SPINE_MIN = 23.0
PIN_ALIGN = 0.5

failures = []


def report(name, passed, figure):
    print(f"{'PASS' if passed else 'FAIL'}  {name:34s} {figure}")
    if not passed:
        failures.append(name)


def read_config(path):
    settings = {}
    pattern = re.compile(r"^\s*(?:export\s+)?(\w+)\s*[:?]?=\s*(.*?)\s*$")
    with open(path) as handle:
        for line in handle:
            match = pattern.match(line.split("#")[0])
            if match:
                settings[match.group(1)] = match.group(2)
    return settings


def load(path):
    database = odb.dbDatabase.create()
    if odb.read_db(database, path) is None:
        raise RuntimeError(f"cannot read {path}")
    return database.getChip().getBlock()


def microns(block, value):
    return value / block.getDbUnitsPerMicron()


def box_um(block, box):
    return [microns(block, v) for v in (box.xMin(), box.yMin(), box.xMax(), box.yMax())]


def signal_pins(block):
    return [bterm for bterm in block.getBTerms() if bterm.getSigType() not in ("POWER", "GROUND")]


def pin_side(block, bterm):
    pins = bterm.getBPins()
    if not pins:
        return "unplaced"
    x0, y0, x1, y1 = box_um(block, pins[0].getBBox())
    die = box_um(block, block.getDieArea())
    distances = {"west": x0 - die[0], "east": die[2] - x1, "south": y0 - die[1], "north": die[3] - y1}
    return min(distances, key=distances.get)


def next_scan_input(net):
    # Repair may put buffers or inverter pairs between a flop's QN and the
    # next SI, so the search passes through them, nearest first.
    frontier = [net]
    seen = set()
    while frontier:
        current = frontier.pop(0)
        if current is None or current.getName() in seen:
            continue
        seen.add(current.getName())
        for iterm in current.getITerms():
            master = iterm.getInst().getMaster().getName()
            if iterm.getMTerm().getName() == "SI" and master.startswith("SDFH"):
                return iterm.getInst()
        for iterm in current.getITerms():
            master = iterm.getInst().getMaster().getName()
            if iterm.getMTerm().getName() == "A" and master.startswith(("BUF", "INV")):
                frontier.append(iterm.getInst().findITerm("Y").getNet())
    return None


def chain_lengths(block, first, count):
    lengths = []
    for chain in range(first, first + count):
        bterm = block.findBTerm(f"scan_in[{chain}]")
        net = bterm.getNet() if bterm else None
        length = 0
        visited = set()
        while net is not None:
            flop = next_scan_input(net)
            if flop is None or flop.getName() in visited:
                break
            visited.add(flop.getName())
            length += 1
            net = flop.findITerm("QN").getNet()
        lengths.append(length)
    return lengths


# ============================================================================
# Partition
# ============================================================================

def check_carrier(config, block, floorplan_block):
    die = box_um(block, block.getDieArea())
    width, height = die[2] - die[0], die[3] - die[1]
    aspect = width / height
    report("carrier aspect ratio", abs(aspect - ASPECT) <= ASPECT_TOLERANCE,
           f"{aspect:.3f} ({width:.2f} x {height:.2f} um, target {ASPECT} +- {ASPECT_TOLERANCE})")

    core = box_um(floorplan_block, floorplan_block.getCoreArea())
    used = 0.0
    for inst in floorplan_block.getInsts():
        master = inst.getMaster()
        if master.getName().startswith(("TAPCELL", "FILLER", "DECAP")):
            continue
        used += microns(floorplan_block, master.getWidth()) * microns(floorplan_block, master.getHeight())
    utilization = used / ((core[2] - core[0]) * (core[3] - core[1]))
    report("carrier starting utilization", abs(utilization - UTILIZATION) <= UTILIZATION_TOLERANCE,
           f"{100 * utilization:.1f}% (target {100 * UTILIZATION:.0f} +- {100 * UTILIZATION_TOLERANCE:.0f})")

    macros = sorted((inst for inst in block.getInsts() if inst.getMaster().isBlock()),
                    key=lambda inst: inst.getBBox().xMin())
    orients = {inst.getOrient() for inst in macros}
    report("carrier macro orientation", orients == {"R0"} and len(macros) == 6,
           f"{len(macros)} macros, {' '.join(sorted(orients)) or 'none'}")

    edges = [die[0]] + [v for inst in macros for v in box_um(block, inst.getBBox())[0:3:2]] + [die[2]]
    gaps = [edges[i + 1] - edges[i] for i in range(0, len(edges) - 1, 2)]
    north = [die[3] - box_um(block, inst.getBBox())[3] for inst in macros]
    widest = max(gaps[:-1] + north) if macros else float("inf")
    report("carrier macro channels", widest <= CHANNEL_MAX,
           f"widest {widest:.2f} um (limit {CHANNEL_MAX})")

    pins = signal_pins(block)
    misplaced = []
    for bterm in pins:
        name = bterm.getName()
        expected = "west" if name.startswith(("meas_", "tap_")) else "east"
        if pin_side(block, bterm) != expected:
            misplaced.append(name)
    report("carrier pin sides", not misplaced,
           f"{len(pins) - len(misplaced)} of {len(pins)} on their edge {' '.join(misplaced[:4])}")

    layer = config.get("MAX_ROUTING_LAYER", "unset")
    report("carrier top routing layer", layer == "M5", f"{layer} (target M5)")

    check_scan(config, block, "carrier", 0, 2)


# ============================================================================
# Top level
# ============================================================================

def check_top(config, block):
    die = box_um(block, block.getDieArea())
    carriers = {}
    for inst in block.getInsts():
        if inst.getMaster().getName() == "srt_carrier":
            carriers[int(re.search(r"(\d+)", inst.getName()).group(1))] = inst

    wrong = [f"u_carrier{index}:{inst.getOrient()}" for index, inst in sorted(carriers.items())
             if inst.getOrient() != ("R0" if index < 4 else "MY")]
    report("top partition orientation", len(carriers) == 8 and not wrong,
           f"{len(carriers)} partitions, R0 west and MY east {' '.join(wrong)}")

    boxes = {index: box_um(block, inst.getBBox()) for index, inst in carriers.items()}
    if len(boxes) == 8:
        channels = []
        for row in range(4):
            west, east = boxes[row], boxes[row + 4]
            channels += [west[0] - die[0], die[2] - east[2]]
            if row < 3:
                channels += [boxes[row + 1][1] - west[3], boxes[row + 5][1] - east[3]]
        channels += [boxes[0][1] - die[1], die[3] - boxes[3][3]]
        spine = min(boxes[row + 4][0] - boxes[row][2] for row in range(4))
        report("top channels", max(channels) <= CHANNEL_MAX,
               f"widest {max(channels):.2f} um (limit {CHANNEL_MAX})")
        report("top spine column", spine >= SPINE_MIN, f"{spine:.2f} um (minimum {SPINE_MIN})")
        rows = all(abs(boxes[row][1] - boxes[row + 4][1]) < 1e-3 for row in range(4))
        report("top partition rows", rows, "pairs share their row" if rows else "pairs offset")

    pins = signal_pins(block)
    misplaced = []
    misaligned = []
    for bterm in pins:
        name = bterm.getName()
        match = re.match(r"(meas_valid|meas_bin|meas_data|tap_valid|tap_bin|tap_data)\[(\d+)\]", name)
        if match:
            width = {"meas_valid": 1, "meas_bin": 8, "meas_data": 80,
                     "tap_valid": 1, "tap_bin": 8, "tap_data": 48}[match.group(1)]
            expected = "west" if int(match.group(2)) // width < 4 else "east"
        elif name.startswith(("s_axi_", "axi_")) or name in ("clk", "rst_n", "axi_phase"):
            expected = "north"
        else:
            expected = "south"
        if pin_side(block, bterm) != expected:
            misplaced.append(name)
        if match and bterm.getBPins():
            pin_y = sum(box_um(block, bterm.getBPins()[0].getBBox())[1::2]) / 2
            for iterm in bterm.getNet().getITerms():
                inst = iterm.getInst()
                if inst.getMaster().getName().startswith("BUF"):
                    inner = inst.findITerm("Y" if iterm.getMTerm().getName() == "A" else "A").getNet()
                    iterms = inner.getITerms()
                else:
                    iterms = [iterm]
                for target in iterms:
                    if target.getInst().getMaster().getName() == "srt_carrier":
                        target_y = sum(box_um(block, target.getBBox())[1::2]) / 2
                        if abs(target_y - pin_y) > PIN_ALIGN:
                            misaligned.append(name)
    count = len(pins)
    report("top pin edges", not misplaced,
           f"{count - len(misplaced)} of {count} on their edge {' '.join(misplaced[:4])}")
    report("top carrier pins lined up", not misaligned,
           f"{len(misaligned)} off their partition pin by more than {PIN_ALIGN} um {' '.join(misaligned[:4])}")

    layer = config.get("MAX_ROUTING_LAYER", "unset")
    report("top routing layer", layer == "M7", f"{layer} (target M7)")
    spine = float(config.get("SPINE_WIDTH", "0"))
    report("top spine width setting", spine >= SPINE_MIN, f"{spine} um (minimum {SPINE_MIN})")

    check_scan(config, block, "top", 16, 2)


# ============================================================================
# Scan
# ============================================================================

def check_scan(config, block, level, first, count):
    plain = [inst.getName() for inst in block.getInsts() if inst.getMaster().getName().startswith("DFFHQ")]
    scan = sum(1 for inst in block.getInsts() if inst.getMaster().getName().startswith("SDFH"))
    report(f"{level} scan flops", not plain and scan > 0, f"{scan} SDFH, {len(plain)} plain DFFHQ")

    lengths = chain_lengths(block, first, count)
    if sum(lengths) == 0:
        print(f"NOTE  {f'{level} scan chains':34s} not stitched in this database")
        return
    # The partition's chains are balanced; the top's two are split by clock.
    balanced = max(lengths) - min(lengths) <= 1 or level == "top"
    report(f"{level} scan chains", sum(lengths) == scan and balanced,
           f"{count} chains of {' '.join(map(str, lengths))} flops, {scan} scan flops")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--carrier-config")
    parser.add_argument("--carrier-odb")
    parser.add_argument("--carrier-floorplan-odb")
    parser.add_argument("--top-config")
    parser.add_argument("--top-odb")
    args = parser.parse_args()

    try:
        if args.carrier_config:
            floorplan = args.carrier_floorplan_odb or args.carrier_odb.replace("3_place.odb", "2_1_floorplan.odb")
            check_carrier(read_config(args.carrier_config), load(args.carrier_odb), load(floorplan))
        if args.top_config:
            check_top(read_config(args.top_config), load(args.top_odb))
    except Exception as error:
        report("inputs read", False, str(error))

    if not (args.carrier_config or args.top_config):
        report("inputs read", False, "no level given")
    print(f"{'FAIL' if failures else 'PASS'}  {len(failures)} of the checks failed")
    sys.exit(1 if failures else 0)


main()
