#!/usr/bin/env python3
# ============================================================================
# pad_check.py  Pad ring of the released GDS against the pad list
# ============================================================================

import argparse
import re
import sys
import traceback

PADS = 60
PADS_PER_SIDE = 15

# The pad list gives centres to 0.01 um
TOLERANCE = 0.006

# TopMetal2 pin text, as the kit's sg13g2.map streams the DEF's pin names
LABEL_LAYER = (134, 25)

# Pads counterclockwise from the top of the left side, and the lead before
# each side's first pad, which is left open
SIDES = [("left", True, 1), ("bottom", False, 17), ("right", False, 33), ("top", True, 49)]

SUPPLIES = ("sg13g2_IOPadVdd", "sg13g2_IOPadVss", "sg13g2_IOPadIOVdd", "sg13g2_IOPadIOVss")

ROW = re.compile(r"^(\d+)\s+(\d+)\s+(left|bottom|right|top)\s+(\S+)\s+(in|out|supply)\s+(\S+)\s+(-?\d+\.\d+)$")


class CannotRun(Exception):
    pass


# ----------------------------------------------------------------------------
# Pad list
# ----------------------------------------------------------------------------

def read_pad_list(path):
    try:
        with open(path) as source:
            lines = source.read().splitlines()
    except OSError as error:
        raise CannotRun(f"cannot read {path}: {error.strerror}")

    header = [number for number, line in enumerate(lines) if line.split()[:4] == ["Pad", "Lead", "Side", "Name"]]
    if len(header) != 1:
        raise CannotRun(f"{path}: {len(header)} pad tables found, 1 expected")
    start = header[0] + 2
    if start > len(lines) or not lines[start - 1].startswith("==="):
        raise CannotRun(f"{path}:{start}: no rule under the pad table's header")

    rows = []
    for number in range(start, len(lines)):
        line = lines[number].strip()
        if line.startswith("==="):
            break
        match = ROW.match(line)
        if not match:
            raise CannotRun(f"{path}:{number + 1}: unparsed line '{line}'")
        pad, lead, side, name, direction, cell, centre = match.groups()
        rows.append({"pad": int(pad), "lead": int(lead), "side": side, "name": name,
                     "dir": direction, "cell": cell, "centre": float(centre)})
    else:
        raise CannotRun(f"{path}: pad table has no closing rule")
    return rows


# ----------------------------------------------------------------------------
# Pads in the GDS
# ----------------------------------------------------------------------------

def read_gds(path, top_name):
    try:
        import klayout.db as db
    except ImportError:
        raise CannotRun("no klayout.db module in this Python")

    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        raise CannotRun(f"cannot read {path}: {error}")
    top = layout.cell(top_name)
    if top is None:
        raise CannotRun(f"{path} has no cell {top_name}")
    die = top.dbbox()

    pads = []
    bonds = []
    ring = 0
    for instance in top.each_inst():
        cell = instance.cell.name
        if not (cell.startswith("sg13g2_IOPad") or cell.startswith("sg13g2_Filler")
                or cell.startswith("sg13g2_Corner") or cell.startswith("bondpad")):
            continue
        if instance.is_regular_array():
            raise CannotRun(f"{cell} is placed as an array, which this check does not read")
        box = instance.dbbox()
        if cell.startswith("bondpad"):
            bonds.append(box)
        elif cell.startswith("sg13g2_IOPad"):
            pads.append((cell, box))
        else:
            ring += 1

    found = []
    for cell, box in pads:
        side, centre = place(box, die)
        found.append({"side": side, "cell": cell, "centre": centre, "names": set()})

    # Pin labels sit on the bond pads, which are centred on their pad cells
    layer = layout.find_layer(*LABEL_LAYER)
    labels = []
    if layer is not None:
        for shape in top.shapes(layer).each(db.Shapes.STexts):
            labels.append((shape.dtext.string, db.DPoint(shape.dtext.x, shape.dtext.y)))
    if not labels:
        raise CannotRun(f"{path} has no pin labels on layer {LABEL_LAYER[0]}/{LABEL_LAYER[1]}")
    for text, point in labels:
        bond = [box for box in bonds if box.contains(point)]
        if len(bond) != 1:
            raise CannotRun(f"label {text} at ({point.x:.2f}, {point.y:.2f}) lies on {len(bond)} bond pads")
        side, centre = place(bond[0], die)
        owners = [pad for pad in found if pad["side"] == side and abs(pad["centre"] - centre) < TOLERANCE]
        if len(owners) != 1:
            raise CannotRun(f"label {text} at ({point.x:.2f}, {point.y:.2f}) belongs to {len(owners)} pad cells")
        owners[0]["names"].add(text)
    return found, ring, len(labels)


# The side is the die edge nearest to the cell, and the centre is measured
# along it from the origin, the die's lower-left corner in the streamed DEF
def place(box, die):
    gaps = {"left": box.left - die.left, "right": die.right - box.right,
            "bottom": box.bottom - die.bottom, "top": die.top - box.top}
    side = min(gaps, key=gaps.get)
    return side, box.center().y if side in ("left", "right") else box.center().x


def order(pads):
    rows = []
    for side, decreasing, first_lead in SIDES:
        on_side = sorted([pad for pad in pads if pad["side"] == side], key=lambda pad: pad["centre"], reverse=decreasing)
        for index, pad in enumerate(on_side):
            rows.append(dict(pad, lead=first_lead + 1 + index, count=len(on_side)))
    for number, row in enumerate(rows, 1):
        row["pad"] = number
    return rows


# ----------------------------------------------------------------------------
# Comparison
# ----------------------------------------------------------------------------

def compare(listed, placed):
    errors = []
    if len(placed) != PADS:
        errors.append(f"{len(placed)} pad cells in the GDS, {PADS} expected")
    if len(listed) != PADS:
        errors.append(f"{len(listed)} pads in the pad list, {PADS} expected")
    for side, _, _ in SIDES:
        count = sum(1 for pad in placed if pad["side"] == side)
        if count != PADS_PER_SIDE:
            errors.append(f"{count} pad cells on the {side} side, {PADS_PER_SIDE} expected")

    for number in range(max(len(listed), len(placed))):
        row = listed[number] if number < len(listed) else None
        pad = placed[number] if number < len(placed) else None
        if row is None or pad is None:
            errors.append(f"pad {number + 1} is only in the {'GDS' if row is None else 'pad list'}")
            continue
        names = sorted(pad["names"])
        if len(names) != 1:
            errors.append(f"pad {number + 1} has labels {names or 'none'}")
        name = names[0] if names else "-"
        direction = "supply" if pad["cell"] in SUPPLIES else "in" if pad["cell"] == "sg13g2_IOPadIn" else "out"
        wrong = [f"{key} {row[key]} in the pad list, {value} in the GDS"
                 for key, value in [("pad", pad["pad"]), ("lead", pad["lead"]), ("side", pad["side"]),
                                    ("name", name), ("dir", direction), ("cell", pad["cell"])]
                 if row[key] != value]
        if abs(row["centre"] - pad["centre"]) > TOLERANCE:
            wrong.append(f"centre {row['centre']:.2f} in the pad list, {pad['centre']:.3f} in the GDS")
        for text in wrong:
            errors.append(f"pad {number + 1}: {text}")
    return errors


def main():
    parser = argparse.ArgumentParser(description="Pad ring of the released GDS against the pad list")
    parser.add_argument("gds")
    parser.add_argument("pad_list")
    parser.add_argument("--top", default="kinneret_chip")
    arguments = parser.parse_args()

    try:
        listed = read_pad_list(arguments.pad_list)
        pads, ring, labels = read_gds(arguments.gds, arguments.top)
    except CannotRun as error:
        print(f"PADS FAIL cannot run: {error}")
        return 2
    except Exception:
        traceback.print_exc()
        print("PADS FAIL cannot run: the check stopped on an error")
        return 2
    placed = order(pads)

    for pad in placed:
        print(f"pad {pad['pad']:2d} lead {pad['lead']:2d} {pad['side']:6s} {','.join(sorted(pad['names'])) or '-':12s} "
              f"{pad['cell']:20s} {pad['centre']:8.2f}")
    print(f"pad_check: {len(placed)} pad cells, {ring} fillers and corners, {labels} pin labels in {arguments.gds}")
    errors = compare(listed, placed)
    for error in errors:
        print(f"differs: {error}")
    if errors:
        print(f"PADS FAIL {len(errors)} differences between the GDS and {arguments.pad_list}")
        return 1
    print(f"PADS PASS {len(placed)} pads match {arguments.pad_list}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
