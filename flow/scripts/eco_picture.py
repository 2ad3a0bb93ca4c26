# ------------------------------------------------------------------------------
# eco_picture.py : draws the rectangles from eco_picture.tcl over the GDS
# ------------------------------------------------------------------------------

import sys

import klayout.db as db
import klayout.lay as lay

gds_file, rects_file, png_file = sys.argv[1], sys.argv[2], sys.argv[3]

# GDS layers of M2 and M3 in the platform's layer map, drawn hatched, and
# the outlines from eco_picture.tcl on layers of their own above them:
# name, GDS layer, fill, frame, dither pattern
styles = [
    ("fill",  (1000, 0), 0xffffff, 0xe8e8e8, 1),
    ("cell",  (1001, 0), 0xd8e4f4, 0xa8bcd8, 0),
    ("macro", (1002, 0), 0x4a556b, 0x1e2430, 0),
    ("M2",    (20, 0),   0x90a8ff, 0x90a8ff, 1),
    ("M3",    (30, 0),   0x90d890, 0x90d890, 1),
    ("eco",   (1003, 0), 0xe02020, 0x800000, 0),
    ("mark",  (1004, 0), 0xffffff, 0xe02020, 1),
]

layout = db.Layout()
layout.read(gds_file)
top = layout.top_cell()
targets = {name: layout.layer(*number) for name, number, _, _, _ in styles}

window = None
with open(rects_file) as rects:
    for line in rects:
        kind, x0, y0, x1, y1 = line.split()
        # The rectangle file is in um.
        box = db.DBox(float(x0), float(y0), float(x1), float(y1))
        if kind == "window":
            window = box
        elif kind in targets and kind not in ("M2", "M3", "mark"):
            top.shapes(targets[kind]).insert(box.to_itype(layout.dbu))
            # Each new cell also gets a frame 1 um wider, since the cells
            # are a fraction of a micron.
            if kind == "eco":
                top.shapes(targets["mark"]).insert(box.enlarged(1.0, 1.0).to_itype(layout.dbu))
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
