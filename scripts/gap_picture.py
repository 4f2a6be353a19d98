"""Draws a window of a level's GDS with its M2 to M4 wires and the markers of
the project's metal gap deck (signoff/metal_gaps.drc), as a PNG.

usage: python3 gap_picture.py GDS LYRDB OUT.png LEFT BOTTOM RIGHT TOP
(the window in um), with a Python that has KLayout's klayout module.
make eco-gap-picture draws runs/l1_cache_eco_gaps.png with it. Each marker is drawn as a red square of 0.4 um round its
gap, since the gaps themselves are a few nanometres wide.
"""

import re
import sys
import xml.etree.ElementTree as ElementTree

import klayout.db as db
import klayout.lay as lay

gds, rdb, out = sys.argv[1:4]
window = db.DBox(*map(float, sys.argv[4:8]))

view = lay.LayoutView()
view.load_layout(gds, False)
layout = view.active_cellview().layout()
top = view.active_cellview().cell
marks = layout.layer(999, 0)
count = 0
for value in ElementTree.parse(rdb).getroot().iterfind("items/item/values/value"):
    points = [tuple(map(float, pair)) for pair in re.findall(r"(-?[\d.]+),(-?[\d.]+)", value.text or "")]
    if not points:
        raise SystemExit(f"unreadable marker in {rdb}: {value.text}")
    xs, ys = zip(*points)
    centre = db.DPoint((min(xs) + max(xs)) / 2, (min(ys) + max(ys)) / 2)
    top.shapes(marks).insert(db.DBox(centre.x - 0.2, centre.y - 0.2, centre.x + 0.2, centre.y + 0.2))
    count += 1

view.clear_layers()
for number, colour, name in ((20, 0x8fa8ff, "M2"), (30, 0x8fdf9f, "M3"), (40, 0xf0d080, "M4"), (999, 0xff0000, "gap markers")):
    for datatype in ((0,) if number == 999 else (0, 251)):
        layer = lay.LayerPropertiesNode()
        layer.source = f"{number}/{datatype}@1"
        layer.name = name
        layer.fill_color = layer.frame_color = colour
        layer.dither_pattern = 1 if number == 999 else 0
        layer.transparent = number != 999
        layer.width = 3 if number == 999 else 1
        view.insert_layer(view.end_layers(), layer)
view.set_config("background-color", "#ffffff")
view.set_config("text-visible", "false")
view.max_hier()
view.zoom_box(window)
width = 2400
view.save_image(out, width, round(width * window.height() / window.width()))
print(f"{out}: {count} markers, window {window}")
