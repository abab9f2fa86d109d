# ============================================================================
# picture.py  KLayout picture of the placed layout
# ============================================================================

import os
import pya

build = os.environ["BUILD_DIR"]

# Drawing order and colours, back to front
styles = [
    ("die",           0xf4f4f4, 0),
    ("pad",           0x909090, 0),
    ("core",          0xffffff, 0),
    ("soft_blockage", 0x60c060, 5),
    ("blockage",      0xa0a0a0, 5),
    ("cell",          0x5080d0, 0),
    ("flop",          0x203070, 0),
    ("memory",        0xe0b040, 0),
    ("region",        0xd03030, 1),
    ("region_cell",   0xd03030, 0),
]

layout = pya.Layout()
layout.dbu = 0.01
top = layout.create_cell("placed")
layers = {kind: layout.layer(index, 0) for index, (kind, _, _) in enumerate(styles)}

with open(os.path.join(build, "9_detail_place.boxes")) as boxes:
    for line in boxes:
        kind, *corners = line.split()
        x0, y0, x1, y1 = (float(value) for value in corners)
        top.shapes(layers[kind]).insert(pya.DBox(x0, y0, x1, y1))

view = pya.LayoutView()
view.show_layout(layout, False)
view.max_hier()
for index, (kind, colour, pattern) in enumerate(styles):
    properties = pya.LayerPropertiesNode()
    properties.source = f"{index}/0"
    properties.fill_color = colour
    properties.frame_color = colour
    properties.dither_pattern = pattern
    properties.width = 1
    view.insert_layer(view.end_layers(), properties)

view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.zoom_fit()
view.save_image(os.path.join(build, "9_detail_place.png"), 1000, 1000)
