# ============================================================================
# layout_image.py : PNG picture of a level's GDS
# ============================================================================

import argparse
import sys

import klayout.db as db
import klayout.lay as lay

parser = argparse.ArgumentParser()
parser.add_argument("gds")
parser.add_argument("png")
parser.add_argument("--width", type=int, default=1200)
parser.add_argument("--max-layer", type=int, default=40,
                    help="highest GDS layer number drawn, to keep the upper straps from hiding the cells")
args = parser.parse_args()

layout = db.Layout()
try:
    layout.read(args.gds)
except RuntimeError as error:
    sys.exit(f"cannot read {args.gds}: {error}")
tops = sorted(layout.top_cells(), key=lambda cell: cell.bbox().area(), reverse=True)
top = tops[0] if tops else None
if top is None or top.bbox().empty():
    sys.exit(f"{args.gds} holds no drawn top cell")

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
index = view.load_layout(args.gds, True)
view.max_hier()

# Layers above the limit are hidden; the rest keep their default colours.
iterator = view.begin_layers()
while not iterator.at_end():
    node = iterator.current()
    if node.source_layer > args.max_layer:
        node.visible = False
    iterator.next()

view.zoom_fit()
box = top.dbbox()
height = max(1, int(args.width * box.height() / box.width()))
view.save_image(args.png, args.width, height)
print(f"{args.png}: {top.name}, {box.width():.2f} x {box.height():.2f} um")
