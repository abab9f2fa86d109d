# ============================================================================
# unit_picture.py  KLayout picture of the routed die by unit
# ============================================================================

import os
import pya

build = os.environ["BUILD_DIR"]
size = 700

# ----------------------------------------------------------------------------
# Colours
# ----------------------------------------------------------------------------

unit_colours = {
    "accumulator":  0xd62728,
    "dump_ctrl":    0x1f77b4,
    "code_gen":     0x2ca02c,
    "correlator":   0xff7f0e,
    "host_bridge":  0x9467bd,
    "state_access": 0x17becf,
    "carrier_nco":  0xf0c800,
    "fe0_window":   0x8c564b,
    "fe1_window":   0xe377c2,
    "scheduler":    0xbcbd22,
}
memory_colour = 0xd9c8a0
other_colour  = 0xbab0ac

# Label sizes in microns. Units with less cell area go unlabelled.
label_area   = 30000.0
label_height = 70.0
label_halo   = 7.0
label_gap    = 10.0
label_bin    = 25.0
label_reach  = 4

# ----------------------------------------------------------------------------
# Boxes
# ----------------------------------------------------------------------------

cells = {}
memories = []
ring = {"pad_filler": [], "pad": [], "bond": []}
with open(os.path.join(build, "14_final.unit_boxes")) as boxes:
    for line in boxes:
        kind, unit, *corners = line.split()
        box = pya.DBox(*(float(value) for value in corners))
        if kind == "die":
            die = box
        elif kind == "core":
            core = box
        elif kind == "cell":
            cells.setdefault(unit, []).append(box)
        elif kind == "memory":
            memories.append((unit, box))
        else:
            ring[kind].append(box)

# ----------------------------------------------------------------------------
# Layers, back to front
# ----------------------------------------------------------------------------

layout = pya.Layout()
layout.dbu = 0.01
top = layout.create_cell("kinneret_chip")
styles = []

def layer(colour, frame=None, width=1):
    index = layout.layer(len(styles), 0)
    styles.append((len(styles), colour, colour if frame is None else frame, width))
    return top.shapes(index)

die_shapes = layer(0xf2f2f2, 0x303030, 2)
die_shapes.insert(die)

for kind, colour, frame in (("pad_filler", 0xc8c8c8, 0xc8c8c8),
                            ("pad",        0x8a8a8a, 0x5a5a5a),
                            ("bond",       0x505050, 0x2a2a2a)):
    shapes = layer(colour, frame)
    for box in ring[kind]:
        shapes.insert(box)

core_shapes = layer(0xffffff, 0xa0a0a0)
core_shapes.insert(core)

# Cells of the memory wrappers take the memory colour, and the small units
# and the few cells without a unit one grey
for unit in sorted(cells, key=lambda name: -len(cells[name])):
    if unit in unit_colours:
        colour = unit_colours[unit]
    elif any(unit == name for name, _ in memories):
        colour = memory_colour
    else:
        colour = other_colour
    shapes = layer(colour)
    for box in cells[unit]:
        shapes.insert(box)

memory_shapes = layer(memory_colour, 0x604020)
for _, box in memories:
    memory_shapes.insert(box)

# ----------------------------------------------------------------------------
# Labels
# ----------------------------------------------------------------------------

font = pya.TextGenerator.default_generator()

# KLayout's standard font draws capitals only
def label(text, centre):
    glyphs = font.text(text.upper(), layout.dbu, label_height / font.dbu() / font.height())
    bounds = glyphs.bbox()
    shift = pya.Vector(round(centre.x / layout.dbu) - bounds.center().x,
                       round(centre.y / layout.dbu) - bounds.center().y)
    return glyphs.moved(shift)

# Cell area of each unit per bin
bins_x = int(die.width() / label_bin) + 1
bins_y = int(die.height() / label_bin) + 1
density = {}
for unit, boxes in cells.items():
    grid = [[0.0] * bins_y for _ in range(bins_x)]
    for box in boxes:
        grid[int((box.center().x - die.left) / label_bin)][int((box.center().y - die.bottom) / label_bin)] += box.area()
    density[unit] = grid

def window_area(grid, column, row, reach):
    return sum(grid[x][y]
               for x in range(max(column - reach, 0), min(column + reach + 1, bins_x))
               for y in range(max(row - reach, 0), min(row + reach + 1, bins_y)))

# A spread unit's centroid can fall in another unit's cluster, so the label
# goes at the centroid of the unit's own cells within a window around its
# densest spot, moved inside the core. A spot whose label would cover a
# memory or an earlier label is passed over for the next densest.
areas = {unit: sum(box.area() for box in boxes) for unit, boxes in cells.items()}
labelled = sorted((unit for unit in unit_colours if areas.get(unit, 0.0) >= label_area),
                  key=lambda name: -areas[name])
text = pya.Region()
taken = [box for _, box in memories]
for unit in labelled:
    grid = density[unit]
    spots = sorted(((window_area(grid, x, y, label_reach), x, y)
                    for x in range(bins_x) for y in range(bins_y) if grid[x][y] > 0),
                   reverse=True)
    for _, column, row in spots:
        near = [box for box in cells[unit]
                if abs(box.center().x - die.left - (column + 0.5) * label_bin) <= (label_reach + 0.5) * label_bin
                and abs(box.center().y - die.bottom - (row + 0.5) * label_bin) <= (label_reach + 0.5) * label_bin]
        near_area = sum(box.area() for box in near)
        centre = pya.DPoint(sum(box.center().x * box.area() for box in near) / near_area,
                            sum(box.center().y * box.area() for box in near) / near_area)
        glyphs = label(unit, centre)
        bounds = glyphs.bbox().to_dtype(layout.dbu).enlarged(label_gap, label_gap)
        inward = pya.DVector(max(core.left - bounds.left, 0.0) - max(bounds.right - core.right, 0.0),
                             max(core.bottom - bounds.bottom, 0.0) - max(bounds.top - core.top, 0.0))
        glyphs = label(unit, centre + inward)
        bounds = bounds.moved(inward)
        if not any(bounds.overlaps(box) for box in taken):
            break
    else:
        raise SystemExit(f"unit_picture: no free spot for the label of {unit}")
    taken.append(bounds)
    text += glyphs

for unit, box in memories:
    text += label(unit, box.center())

# Each label sits on a white halo, so that it reads over any colour
halo = text.sized(round(label_halo / layout.dbu))
layer(0xffffff).insert(halo)
layer(0x000000).insert(text)

# ----------------------------------------------------------------------------
# Picture
# ----------------------------------------------------------------------------

view = pya.LayoutView()
view.set_config("drawing-workers", "2")
view.show_layout(layout, False)
view.max_hier()
for index, fill, frame, width in styles:
    properties = pya.LayerPropertiesNode()
    properties.source = f"{index}/0"
    properties.fill_color = fill
    properties.frame_color = frame
    properties.dither_pattern = 0
    properties.width = width
    view.insert_layer(view.end_layers(), properties)

view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.save_image_with_options(os.path.join(build, "layout_units.png"), size, size, 0, 2, 0,
                             die.enlarged(20.0, 20.0), False)
