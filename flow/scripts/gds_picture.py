# ------------------------------------------------------------------------------
# gds_picture.py : small PNG of the routed GDS, M2 to M5
# ------------------------------------------------------------------------------

import sys

import klayout.lay as lay

import klayout.db as db

# An optional window in um (x0 y0 x1 y1) gives a close-up instead of the
# whole block.
gds_file, png_file = sys.argv[1], sys.argv[2]
window = [float(value) for value in sys.argv[3:7]] if len(sys.argv) >= 7 else None

# GDS layer numbers of M2 to M5 in the platform's layer map, with colours.
# M6 and M7 are left out, because the supply straps on them would hide the
# signal wiring.
metals = {20: 0x4060ff, 30: 0x30b030, 40: 0xe04040, 50: 0xc0a000}

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.load_layout(gds_file, False)
view.max_hier()

layer = view.begin_layers()
while not layer.at_end():
    node = layer.current()
    if node.source_layer in metals:
        node.fill_color = metals[node.source_layer]
        node.frame_color = metals[node.source_layer]
        node.dither_pattern = 0
        node.visible = True
    else:
        node.visible = False
    layer.next()

if window:
    view.zoom_box(db.DBox(*window))
else:
    view.zoom_fit()
view.save_image(png_file, 900, 600)
print(f"Picture: {png_file}")
