# ------------------------------------------------------------------------------
# eco_picture.py : draws the rectangles from eco_picture.tcl over the GDS
# ------------------------------------------------------------------------------

import sys

import klayout.db as db
import klayout.lay as lay

gds_file, rects_file, png_file = sys.argv[1], sys.argv[2], sys.argv[3]

# GDS layers of M1 to M3 in the platform's layer map, drawn hatched, and
# the outlines from eco_picture.tcl on layers of their own above them:
# name, GDS layer, fill, frame, dither pattern
styles = [
    ("M1",    (10, 0),   0xa0a0a0, 0x808080, 5),
    ("M2",    (20, 0),   0x4060ff, 0x4060ff, 9),
    ("M3",    (30, 0),   0x30b030, 0x30b030, 9),
    ("fill",  (1000, 0), 0xffffff, 0xd0d0d0, 1),
    ("cell",  (1001, 0), 0x8fb0dc, 0x5f80ac, 1),
    ("macro", (1002, 0), 0x4a556b, 0x1e2430, 0),
    ("eco",   (1003, 0), 0xe03030, 0x800000, 0),
]

layout = db.Layout()
layout.read(gds_file)
top = layout.top_cell()
targets = {name: layout.layer(*number) for name, number, _, _, _ in styles}

window = None
with open(rects_file) as rects:
    for line in rects:
        kind, x0, y0, x1, y1 = line.split()
        # The rectangle file is in database units of 1 nm.
        box = db.DBox(int(x0) / 1000, int(y0) / 1000, int(x1) / 1000, int(y1) / 1000)
        if kind == "window":
            window = box
        elif kind in targets and kind not in ("M1", "M2", "M3"):
            top.shapes(targets[kind]).insert(box)
        else:
            raise SystemExit(f"eco_picture.py: unknown kind {kind}")
if window is None:
    raise SystemExit("eco_picture.py: no window line")

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.show_layout(layout, False)
view.clear_layers()
for name, (number, datatype), fill, frame, dither in styles:
    node = lay.LayerPropertiesNode()
    node.source = "%d/%d@1" % (number, datatype)
    node.fill_color = fill
    node.frame_color = frame
    node.dither_pattern = dither
    view.insert_layer(view.end_layers(), node)
view.max_hier()
view.zoom_box(window)
view.save_image(png_file, 900, 600)
