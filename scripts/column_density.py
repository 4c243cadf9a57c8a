# ============================================================================
# column_density.py : cell utilization map of a window of a placed database
# ============================================================================
# Prints the share of each bin's area that standard cells cover (tap cells
# and macros aside), north row first, and the highest bin. Used to read the
# spine column of the top before routing.
#
#   openroad -python -exit scripts/column_density.py -- DB.odb \
#       [--x 190 240] [--y 340 450] [--bin 2 10]

import argparse
import sys

import odb

parser = argparse.ArgumentParser()
parser.add_argument("odb")
parser.add_argument("--x", type=float, nargs=2, default=[190.0, 240.0])
parser.add_argument("--y", type=float, nargs=2, default=[340.0, 450.0])
parser.add_argument("--bin", type=float, nargs=2, default=[2.0, 10.0],
                    help="bin width and height in um")
args = parser.parse_args(sys.argv[sys.argv.index("--") + 1:] if "--" in sys.argv else None)

db = odb.dbDatabase.create()
if odb.read_db(db, args.odb) is None or db.getChip() is None:
    sys.exit(f"cannot read {args.odb}")
block = db.getChip().getBlock()
unit = block.getDbUnitsPerMicron()

(x0, x1), (y0, y1), (bw, bh) = args.x, args.y, args.bin
columns = int(round((x1 - x0) / bw))
rows = int(round((y1 - y0) / bh))
covered = [[0.0] * columns for _ in range(rows)]
for inst in block.getInsts():
    master = inst.getMaster()
    if master.isBlock() or master.getName().startswith("TAPCELL"):
        continue
    box = inst.getBBox()
    left, right = box.xMin() / unit, box.xMax() / unit
    bottom, top = box.yMin() / unit, box.yMax() / unit
    if right <= x0 or left >= x1 or top <= y0 or bottom >= y1:
        continue
    for column in range(max(0, int((left - x0) // bw)), min(columns, int((right - x0) // bw) + 1)):
        cx = x0 + column * bw
        dx = min(right, cx + bw) - max(left, cx)
        if dx <= 0:
            continue
        for row in range(max(0, int((bottom - y0) // bh)), min(rows, int((top - y0) // bh) + 1)):
            cy = y0 + row * bh
            dy = min(top, cy + bh) - max(bottom, cy)
            if dy > 0:
                covered[row][column] += dx * dy

print(f"utilization % of {bw:g} x {bh:g} um bins in {args.odb}")
print("   y \\ x " + " ".join(f"{x0 + c * bw:4.0f}" for c in range(columns)))
worst = (0.0, 0.0, 0.0)
for row in range(rows - 1, -1, -1):
    shares = [100.0 * covered[row][c] / (bw * bh) for c in range(columns)]
    print(f"{y0 + row * bh:8.0f} " + " ".join(f"{s:4.0f}" for s in shares))
    for c, share in enumerate(shares):
        if share > worst[0]:
            worst = (share, x0 + c * bw, y0 + row * bh)
print(f"highest bin: {worst[0]:.0f}% at x {worst[1]:g}, y {worst[2]:g} um")
