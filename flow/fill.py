# ============================================================================
# fill.py  Tiled Activ and GatPoly fill outside the cells
# ============================================================================

import pya

layout = pya.Layout()
layout.read(input)
top = layout.top_cell()
dbu = layout.dbu

ACTIV_FILL = layout.layer(1, 22)
GATPOLY_FILL = layout.layer(5, 22)
EDGE_SEAL = layout.layer(39, 0)


def um(value):
    return int(round(value / dbu))


# ----------------------------------------------------------------------------
# Area open to fill
# ----------------------------------------------------------------------------

# Inside the seal ring and 5 um clear of it, and 1.2 um from every instance
# (cells, fill cells, memories and pads, not metal fill or vias), which covers the fill rules'
# spacings to Activ, poly, contacts and wells. The top cell itself holds no
# device layer, so the instances' outlines are the whole keep-out.
inside = pya.Region(top.begin_shapes_rec(EDGE_SEAL)).merged().holes().sized(-um(5.0))
instances = pya.Region()
for instance in top.each_inst():
    name = layout.cell(instance.cell_index).name
    if name.endswith("FILL_CELL") or name.startswith("VIA") or "sealring" in name.lower():
        continue
    instances.insert(instance.bbox())
open_area = inside - instances.sized(um(1.2))

# ----------------------------------------------------------------------------
# Fill tile
# ----------------------------------------------------------------------------

# One Activ square and one poly bar, 1.1 apart, on a 6.6 x 8.0 um pitch
tile = layout.create_cell("kinneret_fill_tile")
tile.shapes(ACTIV_FILL).insert(pya.Box(0, 0, um(3.4), um(3.4)))
tile.shapes(GATPOLY_FILL).insert(pya.Box(0, um(4.5), um(5.0), um(5.9)))
tile_box = pya.Box(0, 0, um(6.6), um(8.0))

top.fill_region(open_area, tile.cell_index(), tile_box, pya.Point(0, 0))

# Fill stays as plain shapes of the top cell, with no cell of its own
placed = [instance for instance in top.each_inst() if instance.cell_index == tile.cell_index()]
for instance in placed:
    for layer in (ACTIV_FILL, GATPOLY_FILL):
        for shape in tile.shapes(layer).each():
            for transform in instance.cell_inst.each_trans():
                top.shapes(layer).insert(shape.box.transformed(transform))
    instance.delete()
layout.delete_cell(tile.cell_index())
print(f"fill: {len(placed)} tiles")

layout.write(output)
