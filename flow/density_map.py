#!/usr/bin/env python3
# ============================================================================
# density_map.py  Layer density over the die and 800 um windows
# ============================================================================

import argparse
import multiprocessing
import sys

import klayout.db as db

# Layers as the kit's density deck counts them: drawn, mask and fill data
# types joined, slits taken out. Limits are die minimum and maximum, then
# window minimum and maximum.
LAYERS = [
    ("Activ",     [(1, 0), (1, 20)], [(1, 22)],   [],          0.35, 0.55, 0.25, 0.65),
    ("GatPoly",   [(5, 0)],          [(5, 22)],   [],          0.15, None, None, None),
    ("Metal1",    [(8, 0)],          [(8, 22)],   [(8, 24)],   0.35, 0.60, 0.25, 0.75),
    ("Metal2",    [(10, 0)],         [(10, 22)],  [(10, 24)],  0.35, 0.60, 0.25, 0.75),
    ("Metal3",    [(30, 0)],         [(30, 22)],  [(30, 24)],  0.35, 0.60, 0.25, 0.75),
    ("Metal4",    [(50, 0)],         [(50, 22)],  [(50, 24)],  0.35, 0.60, 0.25, 0.75),
    ("Metal5",    [(67, 0)],         [(67, 22)],  [(67, 24)],  0.35, 0.60, 0.25, 0.75),
    ("TopMetal1", [(126, 0)],        [(126, 22)], [(126, 24)], 0.25, 0.70, None, None),
    ("TopMetal2", [(134, 0)],        [(134, 22)], [(134, 24)], 0.25, 0.70, None, None),
]
WINDOW = 800.0
STEP = 400.0

layout = None
top = None


def region(pairs, box):
    result = db.Region()
    for layer, datatype in pairs:
        index = layout.find_layer(layer, datatype)
        if index is not None:
            result.insert(db.RecursiveShapeIterator(layout, top, index, box, False))
    return result & db.Region(box)


def bin_areas(task):
    name, drawn, fill, slit, box = task
    slits = region(slit, box)
    drawn_region = region(drawn, box) - slits
    fill_region = region(fill, box) - slits
    scale = layout.dbu ** 2
    return drawn_region.area() * scale, (drawn_region + fill_region).area() * scale


# Windows step by half their side from the lower left corner, and a last row
# and column end on the top and right edges, as the deck places them
def window_starts(low, high):
    count = max(1 + int((high - low - WINDOW) // STEP), 1)
    starts = [low + step * STEP for step in range(count)]
    if high - low > WINDOW + (count - 1) * STEP:
        starts.append(high - WINDOW)
    return starts


def main():
    global layout, top
    parser = argparse.ArgumentParser(description="Density of each layer over the die and its 800 um windows")
    parser.add_argument("gds")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--windows", action="store_true", help="print every window, not only the worst")
    arguments = parser.parse_args()

    layout = db.Layout()
    layout.read(arguments.gds)
    top = layout.top_cell()

    # Chip area as the deck takes it: prBoundary, else the seal ring's
    # boundary, else the extent
    chip_region = db.Region(top.bbox())
    for layer, datatype in [(39, 4), (189, 0)]:
        index = layout.find_layer(layer, datatype)
        if index is not None and not db.Region(top.begin_shapes_rec(index)).is_empty():
            chip_region = db.Region(top.begin_shapes_rec(index))
    chip = chip_region.bbox().to_dtype(layout.dbu)
    chip_area = chip_region.area() * layout.dbu ** 2

    # ------------------------------------------------------------------------
    # Areas between all window edges
    # ------------------------------------------------------------------------

    starts_x = window_starts(chip.left, chip.right)
    starts_y = window_starts(chip.bottom, chip.top)
    cuts_x = sorted({value for start in starts_x for value in (start, start + WINDOW)} | {chip.left, chip.right})
    cuts_y = sorted({value for start in starts_y for value in (start, start + WINDOW)} | {chip.bottom, chip.top})
    bins = [db.DBox(cuts_x[i], cuts_y[j], cuts_x[i + 1], cuts_y[j + 1])
            for i in range(len(cuts_x) - 1) for j in range(len(cuts_y) - 1)]

    tasks = [(name, drawn, fill, slit, box.to_itype(layout.dbu))
             for name, drawn, fill, slit, *_ in LAYERS for box in bins]
    with multiprocessing.get_context("fork").Pool(arguments.threads) as pool:
        results = pool.map(bin_areas, tasks, chunksize=1)
    areas = {name: [] for name, *_ in LAYERS}
    for (name, *_), box, result in zip(tasks, bins * len(LAYERS), results):
        areas[name].append((box, result))

    def window(name, x, y):
        frame = db.DBox(x, y, x + WINDOW, y + WINDOW).enlarged(1e-3, 1e-3)
        drawn = sum(result[0] for box, result in areas[name] if frame.contains(box.p1) and frame.contains(box.p2))
        total = sum(result[1] for box, result in areas[name] if frame.contains(box.p1) and frame.contains(box.p2))
        return drawn / WINDOW ** 2, total / WINDOW ** 2

    # ------------------------------------------------------------------------
    # Report
    # ------------------------------------------------------------------------

    print(f"density_map: {arguments.gds}")
    print(f"chip {chip.width():.2f} x {chip.height():.2f} um, area {chip_area:.1f} um2, "
          f"{len(starts_x) * len(starts_y)} windows of {WINDOW:.0f} um")
    print(f"{'layer':<10} {'die %':>7} {'drawn %':>8} {'limits':>8}   {'worst window':<20} {'%':>6} "
          f"{'drawn %':>8} {'best %':>7} {'low':>4} {'high':>4}")
    missed = 0
    for name, drawn, fill, slit, die_min, die_max, window_min, window_max in LAYERS:
        die_drawn = sum(result[0] for box, result in areas[name]) / chip_area
        die = sum(result[1] for box, result in areas[name]) / chip_area
        ratios = {(x, y): window(name, x, y) for x in starts_x for y in starts_y}
        worst = min(ratios, key=lambda key: ratios[key][1])
        best = max(ratios, key=lambda key: ratios[key][1])
        low = sum(1 for value in ratios.values() if window_min is not None and value[1] < window_min)
        high = sum(1 for value in ratios.values() if window_max is not None and value[1] > window_max)
        die_missed = die < die_min or (die_max is not None and die > die_max)
        missed += low + high + die_missed

        limits = f"{die_min * 100:.0f}-{die_max * 100:.0f}" if die_max is not None else f"{die_min * 100:.0f}-"
        where = f"({worst[0]:.2f},{worst[1]:.2f})"
        print(f"{name:<10} {die * 100:7.2f} {die_drawn * 100:8.2f} {limits:>8}   {where:<20} "
              f"{ratios[worst][1] * 100:6.2f} {ratios[worst][0] * 100:8.2f} {ratios[best][1] * 100:7.2f} "
              f"{low:4d} {high:4d}" + ("  die" if die_missed else ""))
        if arguments.windows:
            for (x, y), (window_drawn, window_total) in sorted(ratios.items(), key=lambda item: item[0][::-1]):
                where = f"({x:.2f},{y:.2f})"
                print(f"    {name:<10} {where:<20} {window_total * 100:6.2f} {window_drawn * 100:8.2f}")

    # A diagnosis only: the kit's density deck is the judge
    print(f"density_map: {missed} limits missed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
