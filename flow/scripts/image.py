#!/usr/bin/env python3
"""Placement picture of sabie_fca from the boxes that image.tcl writes."""
import argparse
import re

import klayout.db as db
import klayout.lay as lay

parser = argparse.ArgumentParser()
parser.add_argument("--boxes", required=True)
parser.add_argument("--out", required=True)
parser.add_argument("--width", type=int, default=900)
parser.add_argument("--drc", help="detailed router's violation report: each marker drawn as a 1 um red square")
args = parser.parse_args()

# Drawing order and colours by kind
styles = {
    "die": (0xffffff, 0x333333, 1),
    "cell": (0xa8c5d6, 0xa8c5d6, 0),
    "flop": (0x5b8db8, 0x5b8db8, 0),
    "halo": (0xf2c14e, 0xc08a1e, 5),
    "macro": (0x2b3a55, 0x111827, 0),
    "pad": (0xd98c8c, 0xb04545, 9),
    "pin": (0xb91c1c, 0xb91c1c, 0),
    "marker": (0xe11d48, 0xe11d48, 0),
}

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("sabie_fca")
layers = {kind: layout.layer(index + 1, 0) for index, kind in enumerate(styles)}
with open(args.boxes) as text:
    for line in text:
        kind, *numbers = line.split()
        x0, y0, x1, y1 = (int(n) for n in numbers)
        if kind == "die":
            top.shapes(layers[kind]).insert(db.Path([db.Point(x0, y0), db.Point(x1, y0), db.Point(x1, y1),
                                                    db.Point(x0, y1), db.Point(x0, y0)], 400))
        else:
            top.shapes(layers[kind]).insert(db.Box(x0, y0, x1, y1))

markers = 0
if args.drc:
    pattern = re.compile(r"bbox = \(\s*([-\d.]+),\s*([-\d.]+)\s*\) - \(\s*([-\d.]+),\s*([-\d.]+)\s*\)")
    with open(args.drc) as text:
        for line in text:
            found = pattern.search(line)
            if found:
                x0, y0, x1, y1 = (float(n) for n in found.groups())
                cx, cy = int((x0 + x1) / 2 / layout.dbu), int((y0 + y1) / 2 / layout.dbu)
                top.shapes(layers["marker"]).insert(db.Box(cx - 500, cy - 500, cx + 500, cy + 500))
                markers += 1
    if markers == 0 and "violation type" in open(args.drc).read():
        raise SystemExit(f"image.py: no marker box could be read from {args.drc}")
    print(f"image.py: {markers} router markers drawn")

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
index = view.create_layout(False)
view.cellview(index).layout().assign(layout)
view.cellview(index).cell = view.cellview(index).layout().top_cell()
for kind, (fill, frame, dither) in styles.items():
    node = lay.LayerProperties()
    node.source = f"{list(styles).index(kind) + 1}/0@1"
    node.fill_color = fill
    node.frame_color = frame
    node.dither_pattern = dither
    view.insert_layer(view.end_layers(), node)
view.max_hier()
view.zoom_fit()
box = view.cellview(index).layout().top_cell().dbbox()
height = int(args.width * box.height() / box.width())
view.save_image(args.out, args.width, height)
print(f"image.py: wrote {args.out} ({args.width} x {height})")
