#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# gds_image.py  Picture of a routed level from its GDS
# ---------------------------------------------------------------------------
# Renders the stream with the kit's layer colours and writes a PNG. Only
# the listed GDS layers are drawn (routing metals by default), since the
# cells' base layers would cover the wiring at this scale.

import argparse
import sys

import klayout.db as db
import klayout.lay as lay

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("--gds", required=True)
parser.add_argument("--layers", required=True, help="the kit's .lyp file")
parser.add_argument("--png", required=True)
parser.add_argument("--width", type=int, default=1600)
parser.add_argument("--show", default="20/0,30/0,40/0,50/0,60/0,70/0",
                    help="comma-separated GDS layer/datatype pairs to draw")
parser.add_argument("--levels", type=int, default=8, help="hierarchy levels drawn")
args = parser.parse_args()

view = lay.LayoutView()
view.set_config("background-color", "#000000")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
index = view.load_layout(args.gds, True)
view.load_layer_props(args.layers)
view.max_hier()
view.max_hier_levels = args.levels

wanted = {pair.strip() for pair in args.show.split(",") if pair.strip()}
shown = 0
iterator = view.begin_layers()
while not iterator.at_end():
    props = iterator.current()
    pair = f"{props.source_layer}/{props.source_datatype}"
    props.visible = pair in wanted
    shown += props.visible
    view.set_layer_properties(iterator, props)
    iterator.next()
if shown == 0:
    sys.exit("gds_image: no layer left to draw")

view.zoom_fit()
box = view.box()
height = max(1, int(args.width * box.height() / box.width()))
view.save_image(args.png, args.width, height)
print(f"gds_image: wrote {args.png} ({args.width} x {height})")
