#!/usr/bin/env python3
# ============================================================================
# fill.py  Metal1 to Metal5, Activ and GatPoly fill
# ============================================================================

import argparse
import multiprocessing
import time

import klayout.db as db

parser = argparse.ArgumentParser(description="Metal1 to Metal5, Activ and GatPoly fill inside the seal ring")
parser.add_argument("input")
parser.add_argument("output")
parser.add_argument("--threads", type=int, default=4)
arguments = parser.parse_args()
start = time.time()

layout = db.Layout()
layout.read(arguments.input)
top = layout.top_cell()
dbu = layout.dbu


def um(value):
    return int(round(value / dbu))


def shapes(pairs, box=None):
    region = db.Region()
    for layer, datatype in pairs:
        index = layout.find_layer(layer, datatype)
        if index is None:
            continue
        if box is None:
            region.insert(top.begin_shapes_rec(index))
        else:
            region.insert(db.RecursiveShapeIterator(layout, top, index, box, False))
    return region


# ----------------------------------------------------------------------------
# Rules
# ----------------------------------------------------------------------------

METAL_TO_DRAWN   = 0.42    # MFil.c
METAL_TO_TRANS   = 1.0     # MFil.d
METAL_WIDTH      = 1.0     # MFil.a1
METAL_SPACE      = 0.42    # MFil.b
METAL_PITCH      = 5.0     # MFil.a2 is 5.0
METAL_GAP        = 1.2
METAL_SQUARE     = 3.0

FEOL_SEAL_MARGIN = 5.0
FEOL_CELL_MARGIN = 1.8
FEOL_SPACE       = 0.8     # GFil.c, above AFil.b

# ----------------------------------------------------------------------------
# Areas
# ----------------------------------------------------------------------------

inside = shapes([(39, 0)]).merged().holes().merged()
die = top.bbox()

# Cells, pads and memories, without the kit's fill cells and the seal ring
instances = db.Region()
memories = db.Region()
for instance in top.each_inst():
    name = layout.cell(instance.cell_index).name
    if name.endswith("FILL_CELL") or name.startswith("VIA") or "sealring" in name.lower():
        continue
    instances.insert(instance.bbox())
    if name.startswith("RM_IHPSG13_"):
        memories.insert(instance.bbox())
instances.merge()

# ----------------------------------------------------------------------------
# Metal1 to Metal5
# ----------------------------------------------------------------------------

# The memories' layouts fill Metal1 to Metal4 to 37-48% and their abstracts
# block those layers, so only Metal5 is filled over them
METALS = [
    ("Metal1", 8,  True),
    ("Metal2", 10, True),
    ("Metal3", 30, True),
    ("Metal4", 50, True),
    ("Metal5", 67, False),
]
TILE = 200.0
blockers = shapes([(26, 0)]).sized(um(METAL_TO_TRANS)) + shapes([(160, 0)])


# Every cell of a fixed 5 um grid takes one shape. A cell that lies wholly
# in the free area gets a 3.0 um square (36%). A cell that is only partly free
# is filled to the free area's own outline, so that the short gaps between
# routes in the core count. Cells are 1.2 um apart, which holds Metal5 under
# its 60% global limit over the memories and the ring, and tiles end on
# these gaps, so no shape crosses a tile.
def metal_tile(task):
    layer, over_memories, box = task
    context = box.enlarged(um(2.0), um(2.0))
    blocked = shapes([(layer, 0), (layer, 2)], context).sized(um(METAL_TO_DRAWN))
    blocked += shapes([(layer, 23)], context) + (blockers & db.Region(context))
    if over_memories:
        blocked += memories & db.Region(context)
    free = (inside & db.Region(box)) - blocked
    if free.is_empty():
        return []

    cells = db.Region()
    gap = um(METAL_GAP / 2)
    pitch = um(METAL_PITCH)
    for x in range(box.left, box.right, pitch):
        for y in range(box.bottom, box.top, pitch):
            cells.insert(db.Box(x + gap, y + gap, x + pitch - gap, y + pitch - gap))
    cells = cells.interacting(free)
    whole = cells.inside(free)
    squares = whole.sized(-um((METAL_PITCH - METAL_GAP - METAL_SQUARE) / 2))

    # Opening by just under half the width keeps every part at least 1.0 um
    # wide, since all edges lie on the 5 nm grid. Sizing grows past the
    # corner cells' 45 degree edges, so the parts are cut back to the free
    # area and only rectilinear ones are kept.
    half = um(METAL_WIDTH / 2) - 2
    parts = ((cells - whole) & free).sized(-half).sized(half) & free
    parts = parts.rectilinear()

    # Drop whatever still breaks a fill rule (necks cut by the opening)
    result = squares + parts
    bad = result.width_check(um(METAL_WIDTH)).polygons(1) + result.space_check(um(METAL_SPACE)).polygons(1)
    bad += result.grid_check(um(0.005), um(0.005)).polygons(1)
    if not bad.is_empty():
        result -= result.interacting(bad)
    return [str(polygon) for polygon in result.each()]


tasks = []
for name, layer, over_memories in METALS:
    for x in range(die.left, die.right, um(TILE)):
        for y in range(die.bottom, die.top, um(TILE)):
            tasks.append((layer, over_memories, db.Box(x, y, x + um(TILE), y + um(TILE))))

with multiprocessing.get_context("fork").Pool(arguments.threads) as pool:
    results = pool.map(metal_tile, tasks, chunksize=1)

for (layer, over_memories, box), polygons in zip(tasks, results):
    target = top.shapes(layout.layer(layer, 22))
    for text in polygons:
        target.insert(db.Polygon.from_s(text))
for name, layer, over_memories in METALS:
    count = top.shapes(layout.layer(layer, 22)).size()
    print(f"fill: {name} {count} shapes")
print(f"fill: metal done after {time.time() - start:.0f} s")

# ----------------------------------------------------------------------------
# Activ and GatPoly
# ----------------------------------------------------------------------------

# Device layers stay off every cell, so the fill goes only into the channels,
# halos and the ring between core and pads. The margin to the instances
# covers their NWell, which reaches 0.62 um past the pad cells' outline,
# plus GFil.e (1.1 um).
open_area = inside.sized(-um(FEOL_SEAL_MARGIN)) - instances.sized(um(FEOL_CELL_MARGIN))

ACTIV_FILL = layout.layer(1, 22)
GATPOLY_FILL = layout.layer(5, 22)

# Tiles, largest first: a GatPoly square beside an Activ bar, then either
# alone for the strips that the pair does not fit
TILES = [
    [(GATPOLY_FILL, db.DBox(0, 0, 4.8, 4.8)), (ACTIV_FILL, db.DBox(5.4, 0, 8.8, 4.8))],
    [(GATPOLY_FILL, db.DBox(0, 0, 4.8, 4.8))],
    [(ACTIV_FILL, db.DBox(0, 0, 3.4, 3.4))],
    [(GATPOLY_FILL, db.DBox(0, 0, 4.8, 1.4))],
    [(ACTIV_FILL, db.DBox(0, 0, 1.4, 1.4))],
]

remaining = open_area
for number, tile in enumerate(TILES):
    cell = layout.create_cell(f"kinneret_fill_tile_{number}")
    for index, box in tile:
        cell.shapes(index).insert(box)
    extent = cell.bbox()
    scratch = layout.create_cell("kinneret_fill_scratch")
    left = db.Region()
    step = um(FEOL_SPACE)
    scratch.fill_region(remaining, cell.cell_index(), extent,
                        db.Vector(extent.width() + step, 0), db.Vector(0, extent.height() + step),
                        None, left, db.Vector(step, step), None)
    for index, box in tile:
        placed = db.Region()
        placed.insert(scratch.begin_shapes_rec(index))
        top.shapes(index).insert(placed)
    layout.delete_cell(scratch.cell_index())
    layout.delete_cell(cell.cell_index())
    remaining = left

print(f"fill: Activ {top.shapes(ACTIV_FILL).size()} and GatPoly {top.shapes(GATPOLY_FILL).size()} shapes")

layout.write(arguments.output)
print(f"fill: done after {time.time() - start:.0f} s")
