#!/usr/bin/env python3
# ============================================================================
# em_check.py  DC current density of the supply grid and pads
# ============================================================================

import argparse
import csv
import glob
import math
import os
import sys
import tomllib
from collections import defaultdict

EXCESS = 1
CANNOT_RUN = 2

CURRENT_HEADER = ["Node0 Layer", "Node0 X location", "Node0 Y location",
                  "Node1 Layer", "Node1 X location", "Node1 Y location", "Current"]
VOLTAGE_HEADER = ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]

# Coordinates in the current files have four decimals, the DEF has 1 nm
TOLERANCE = 0.001
BUCKET = 20.0


class CannotRun(Exception):
    pass


def fail(message):
    raise CannotRun(message)


# ----------------------------------------------------------------------------
# Technology LEF
# ----------------------------------------------------------------------------

def lef_tokens(path):
    if not os.path.isfile(path):
        fail(f"technology LEF {path} not found")
    tokens = []
    with open(path) as lef:
        for line in lef:
            tokens.extend(line.split("#", 1)[0].split())
    return tokens


def statements(tokens):
    statement = []
    for token in tokens:
        if token == ";":
            yield statement
            statement = []
        else:
            statement.append(token)


# Block headers and END lines carry no semicolon, so blocks are cut out by
# their names before the statements inside are split
def lef_blocks(tokens):
    named = ("LAYER", "VIA", "VIARULE", "SITE", "MACRO", "NONDEFAULTRULE")
    bare = ("UNITS", "PROPERTYDEFINITIONS", "SPACING", "BEGINEXT")
    index = 0
    while index < len(tokens):
        keyword = tokens[index].upper()
        if keyword in named or keyword in bare:
            name = tokens[index + 1] if keyword in named else tokens[index]
            end = index + 1
            while end + 1 < len(tokens) and not (tokens[end] == "END" and tokens[end + 1] == name):
                end += 1
            if end + 1 >= len(tokens):
                fail(f"technology LEF: {keyword} {name} has no END")
            yield keyword, name, tokens[index + 2:end]
            index = end + 2
        elif keyword == "END":
            break
        else:
            while index < len(tokens) and tokens[index] != ";":
                index += 1
            index += 1


def read_limits(path):
    layers = {}
    order = []
    vias = {}
    for keyword, name, body in lef_blocks(lef_tokens(path)):
        if keyword == "LAYER":
            layer = {"name": name, "type": None, "limit": None, "widths": None}
            layers[name] = layer
            order.append(name)
            table = False
            for statement in statements(body):
                if not statement:
                    continue
                word = statement[0].upper()
                if word == "TYPE":
                    layer["type"] = statement[1].upper()
                elif word == "DCCURRENTDENSITY":
                    read_density(layer, statement)
                    table = layer["widths"] is not None
                elif word == "TABLEENTRIES" and table:
                    read_density(layer, ["DCCURRENTDENSITY", "AVERAGE"] + statement)
                    table = False
        elif keyword == "VIA":
            via = {"layers": [], "cuts": defaultdict(int), "boxes": defaultdict(list)}
            vias[name] = via
            via_layer = None
            for statement in statements(body):
                if not statement:
                    continue
                word = statement[0].upper()
                if word == "LAYER":
                    via_layer = statement[1]
                    via["layers"].append(via_layer)
                elif word == "RECT":
                    values = [value for value in statement[1:] if value not in ("(", ")")]
                    if values and values[0].upper() == "MASK":
                        values = values[2:]
                    via["cuts"][via_layer] += 1
                    via["boxes"][via_layer].append([float(value) for value in values[:4]])
    return layers, order, vias


def read_density(layer, statement):
    words = statement[1:]
    if not words or words[0].upper() != "AVERAGE":
        fail(f"{layer['name']}: DCCURRENTDENSITY {' '.join(words)} is not an AVERAGE limit")
    words = words[1:]
    try:
        if len(words) == 1:
            layer["limit"] = float(words[0])
        elif words and words[0].upper() == "WIDTH":
            layer["widths"] = [float(value) for value in words[1:]]
        elif words and words[0].upper() == "TABLEENTRIES" and layer["widths"]:
            entries = [float(value) for value in words[1:]]
            if len(entries) != len(layer["widths"]):
                fail(f"{layer['name']}: {len(entries)} TABLEENTRIES for {len(layer['widths'])} widths")
            layer["limit"] = list(zip(layer["widths"], entries))
        else:
            fail(f"{layer['name']}: DCCURRENTDENSITY AVERAGE {' '.join(words)} is not read")
    except ValueError:
        fail(f"{layer['name']}: DCCURRENTDENSITY {' '.join(words)} has a value that is no number")


# Width tables are interpolated linearly and held at their ends
def metal_limit(layer, width):
    limit = layer["limit"]
    if not isinstance(limit, list):
        return limit
    if width <= limit[0][0]:
        return limit[0][1]
    for (width0, value0), (width1, value1) in zip(limit, limit[1:]):
        if width <= width1:
            return value0 + (value1 - value0) * (width - width0) / (width1 - width0)
    return limit[-1][1]


# ----------------------------------------------------------------------------
# Cell, pad and memory LEF
# ----------------------------------------------------------------------------

def read_macros(paths):
    macros = {}
    for path in paths:
        for keyword, name, body in lef_blocks(lef_tokens(path)):
            if keyword != "MACRO":
                continue
            macro = {"size": None, "rects": [], "pins": defaultdict(list)}
            macros[name] = macro
            index = 0
            while index < len(body):
                token = body[index]
                if token == "SIZE":
                    macro["size"] = (float(body[index + 1]), float(body[index + 3]))
                    index += 4
                elif token == "PIN":
                    pin = body[index + 1]
                    end = index + 2
                    while not (body[end] == "END" and body[end + 1] == pin):
                        end += 1
                    read_pin(body[index + 2:end], macro["pins"][pin])
                    macro["rects"].extend(macro["pins"][pin])
                    index = end + 2
                elif token == "OBS":
                    while body[index] != "END":
                        index += 1
                    index += 1
                else:
                    index += 1
            if macro["size"] is None:
                fail(f"{path}: macro {name} has no SIZE")
    return macros


def read_pin(tokens, rects):
    layer = None
    index = 0
    while index < len(tokens):
        if tokens[index] == "LAYER":
            layer = tokens[index + 1]
            index += 2
        elif tokens[index] == "RECT":
            values = [value for value in tokens[index + 1:index + 9] if value not in ("(", ")")]
            if values[0] == "MASK":
                values = values[2:]
                index += 2
            rects.append((layer, *(float(value) for value in values[:4])))
            index += 5
        else:
            index += 1


# Placement of a point of a cell, as in the DEF's orientations
def place(orientation, width, height, x, y):
    return {"N": (x, y), "S": (width - x, height - y), "FN": (width - x, y), "FS": (x, height - y),
            "W": (height - y, x), "E": (y, width - x), "FW": (y, x), "FE": (height - y, width - x)}[orientation]


def read_components(lines, units, macros):
    placed = []
    for statement in def_statements(lines):
        if len(statement) < 3 or statement[0] != "-":
            continue
        master = statement[2]
        for index, word in enumerate(statement):
            if word in ("PLACED", "FIXED", "COVER"):
                x, y = float(statement[index + 2]) / units, float(statement[index + 3]) / units
                orientation = statement[index + 5]
                break
        else:
            continue
        if master not in macros:
            fail(f"DEF component {statement[1]}: master {master} is in no cell LEF")
        width, height = macros[master]["size"]
        if orientation in ("E", "W", "FE", "FW"):
            box = (x, y, x + height, y + width)
        else:
            box = (x, y, x + width, y + height)
        placed.append((statement[1], master, orientation, x, y, box))
    return placed


def pin_rects(macro, orientation, x, y):
    width, height = macro["size"]
    for layer, x0, y0, x1, y1 in macro["rects"]:
        corner0 = place(orientation, width, height, x0, y0)
        corner1 = place(orientation, width, height, x1, y1)
        yield (layer, x + min(corner0[0], corner1[0]), y + min(corner0[1], corner1[1]),
               x + max(corner0[0], corner1[0]), y + max(corner0[1], corner1[1]))


# ----------------------------------------------------------------------------
# DEF: via definitions and supply wiring
# ----------------------------------------------------------------------------

def def_sections(path, names):
    if not os.path.isfile(path):
        fail(f"DEF {path} not found")
    sections = defaultdict(list)
    units = None
    current = None
    with open(path) as design:
        for line in design:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS" and len(words) >= 4:
                units = float(words[3])
            elif words[0] in names and current is None:
                current = words[0]
            elif words[0] == "END" and len(words) > 1 and words[1] == current:
                current = None
            elif current is not None:
                sections[current].append(line)
    if units is None:
        fail(f"{path}: no UNITS DISTANCE MICRONS line")
    for name in names:
        if name not in sections:
            fail(f"{path}: no {name} section")
    return units, sections


def def_statements(lines):
    return statements(token for line in lines for token in line.split())


def read_def_vias(lines, units, lef_vias, order):
    vias = {}

    # Kit vias, placed by name
    for name, via in lef_vias.items():
        stack = sorted(via["layers"], key=order.index)
        if len(stack) != 3:
            continue
        bottom, cut, top = stack
        vias[name] = {"bottom": bottom, "cut": cut, "top": top, "cuts": via["cuts"][cut],
                      "box": bounding(via["boxes"][bottom] + via["boxes"][top])}

    for statement in def_statements(lines):
        if not statement or statement[0] != "-":
            continue
        name = statement[1]
        words = statement[2:]
        fields = {}
        rects = defaultdict(list)
        index = 0
        while index < len(words):
            if words[index] != "+":
                fail(f"DEF via {name}: unexpected '{words[index]}'")
            key = words[index + 1]
            index += 2
            if key == "RECT":
                layer = words[index]
                numbers = [float(word) / units for word in words[index + 1:index + 9] if word not in ("(", ")")]
                rects[layer].append(numbers)
                index += 7
                continue
            values = []
            while index < len(words) and words[index] != "+":
                values.append(words[index])
                index += 1
            fields[key] = values
        if rects:
            layers = sorted(rects, key=order.index)
            if len(layers) != 3:
                fail(f"DEF via {name}: {len(layers)} layers")
            vias[name] = {"bottom": layers[0], "cut": layers[1], "top": layers[2],
                          "cuts": len(rects[layers[1]]),
                          "box": bounding(rects[layers[0]] + rects[layers[2]])}
            continue
        for key in ("CUTSIZE", "LAYERS", "CUTSPACING", "ENCLOSURE", "ROWCOL"):
            if key not in fields:
                fail(f"DEF via {name}: no {key}")
        unknown = set(fields) - {"VIARULE", "CUTSIZE", "LAYERS", "CUTSPACING", "ENCLOSURE", "ROWCOL", "ORIGIN"}
        if unknown:
            fail(f"DEF via {name}: {', '.join(sorted(unknown))} not read")
        cut_x, cut_y = (float(value) / units for value in fields["CUTSIZE"])
        space_x, space_y = (float(value) / units for value in fields["CUTSPACING"])
        bottom_x, bottom_y, top_x, top_y = (float(value) / units for value in fields["ENCLOSURE"])
        rows, columns = (int(value) for value in fields["ROWCOL"])
        origin_x, origin_y = (float(value) / units for value in fields.get("ORIGIN", ["0", "0"]))
        half_x = (columns * cut_x + (columns - 1) * space_x) / 2
        half_y = (rows * cut_y + (rows - 1) * space_y) / 2
        reach_x = half_x + max(bottom_x, top_x)
        reach_y = half_y + max(bottom_y, top_y)
        bottom, cut, top = fields["LAYERS"]
        vias[name] = {"bottom": bottom, "cut": cut, "top": top, "cuts": rows * columns,
                      "box": [origin_x - reach_x, origin_y - reach_y, origin_x + reach_x, origin_y + reach_y]}
    return vias


def bounding(boxes):
    return [min(box[0] for box in boxes), min(box[1] for box in boxes),
            max(box[2] for box in boxes), max(box[3] for box in boxes)]


def read_wiring(lines, units, nets, vias):
    wires = {net: [] for net in nets}
    placed = {net: [] for net in nets}
    for statement in def_statements(lines):
        if len(statement) < 2 or statement[0] != "-" or statement[1] not in nets:
            continue
        net = statement[1]
        words = statement
        index = 0
        while index < len(words):
            if words[index] == "+" and words[index + 1] in ("ROUTED", "FIXED", "COVER", "SHIELD"):
                index += 3 if words[index + 1] == "SHIELD" else 2
                index = read_path(words, index, units, vias, wires[net], placed[net], net)
            else:
                index += 1
    return wires, placed


def read_path(words, index, units, vias, wires, placed, net):
    while True:
        layer = words[index]
        width = float(words[index + 1]) / units
        index += 2
        while index < len(words) and words[index] == "+" and words[index + 1] in ("SHAPE", "STYLE", "MASK"):
            index += 3
        if index < len(words) and words[index] == "+" and words[index + 1] in ("RECT", "POLYGON"):
            fail(f"DEF net {net}: + {words[index + 1]} on {layer} is not read")
        point = None
        while index < len(words) and words[index] not in ("NEW", "+"):
            if words[index] == "(":
                end = words.index(")", index)
                values = words[index + 1:end]
                x = point[0] if values[0] == "*" else float(values[0]) / units
                y = point[1] if values[1] == "*" else float(values[1]) / units
                if point is not None and width > 0:
                    add_wire(wires, layer, width, point, (x, y), net)
                point = (x, y)
                index = end + 1
            else:
                name = words[index]
                if name not in vias:
                    fail(f"DEF net {net}: via {name} has no definition")
                if point is None:
                    fail(f"DEF net {net}: via {name} without a point")
                repeat = [1, 1, 0.0, 0.0]
                if index + 1 < len(words) and words[index + 1] == "DO":
                    repeat = [int(words[index + 2]), int(words[index + 4]),
                              float(words[index + 6]) / units, float(words[index + 7]) / units]
                    index += 7
                for column in range(repeat[0]):
                    for row in range(repeat[1]):
                        placed.append((name, point[0] + column * repeat[2], point[1] + row * repeat[3]))
                index += 1
        if index < len(words) and words[index] == "NEW":
            index += 1
            continue
        return index


def add_wire(wires, layer, width, start, end, net):
    (x0, y0), (x1, y1) = start, end
    half = width / 2
    if y0 == y1:
        wires.append((layer, min(x0, x1) - half, y0 - half, max(x0, x1) + half, y0 + half, width))
    elif x0 == x1:
        wires.append((layer, x0 - half, min(y0, y1) - half, x0 + half, max(y0, y1) + half, width))
    else:
        fail(f"DEF net {net}: diagonal wire on {layer}")


# ----------------------------------------------------------------------------
# Spatial lookup
# ----------------------------------------------------------------------------

class Index:
    def __init__(self):
        self.buckets = defaultdict(list)

    def add(self, key, box, item):
        for i in range(int(box[0] // BUCKET), int(box[2] // BUCKET) + 1):
            for j in range(int(box[1] // BUCKET), int(box[3] // BUCKET) + 1):
                self.buckets[(key, i, j)].append((box, item))

    def covering(self, key, *points):
        x, y = points[0]
        for box, item in self.buckets.get((key, int(x // BUCKET), int(y // BUCKET)), ()):
            if all(box[0] - TOLERANCE <= px <= box[2] + TOLERANCE and
                   box[1] - TOLERANCE <= py <= box[3] + TOLERANCE for px, py in points):
                yield item


    def nearest(self, key, point, reach):
        x, y = point
        best = None
        for i in range(int((x - reach) // BUCKET), int((x + reach) // BUCKET) + 1):
            for j in range(int((y - reach) // BUCKET), int((y + reach) // BUCKET) + 1):
                for box, item in self.buckets.get((key, i, j), ()):
                    distance = math.hypot(max(box[0] - x, 0, x - box[2]), max(box[1] - y, 0, y - box[3]))
                    if distance <= reach and (best is None or distance < best[0]):
                        best = (distance, item)
        return None if best is None else best[1]


# ----------------------------------------------------------------------------
# Current files
# ----------------------------------------------------------------------------

def read_rows(path, header):
    if not os.path.isfile(path):
        fail(f"{path} not found")
    with open(path, newline="") as table:
        reader = csv.reader(table)
        first = next(reader, None)
        if first != header:
            fail(f"{path}: header {first} is not {header}")
        for number, row in enumerate(reader, start=2):
            if len(row) != len(header):
                fail(f"{path}:{number}: {len(row)} columns, {len(header)} expected")
            yield number, row


def number(path, line, text):
    try:
        value = float(text)
    except ValueError:
        fail(f"{path}:{line}: '{text}' is no number")
    if not math.isfinite(value):
        fail(f"{path}:{line}: '{text}' is not finite")
    return value


def tally(table, layer, ratio, detail):
    entry = table.setdefault(layer, {"items": 0, "over": 0, "worst": None})
    entry["items"] += 1
    if ratio > 1:
        entry["over"] += 1
    if entry["worst"] is None or ratio > entry["worst"][0]:
        entry["worst"] = (ratio, *detail)


def check_net(folder, net, layers, order, wire_index, via_index):
    path = os.path.join(folder, f"{net}.current.csv")
    metal = {}
    via_current = defaultdict(float)
    unmatched = []
    segments = []
    for line, row in read_rows(path, CURRENT_HEADER):
        layer0, layer1 = row[0], row[3]
        for layer in (layer0, layer1):
            if layer not in layers:
                fail(f"{path}:{line}: layer {layer} is not in the technology LEF")
        x0, y0 = number(path, line, row[1]), number(path, line, row[2])
        x1, y1 = number(path, line, row[4]), number(path, line, row[5])
        current = number(path, line, row[6]) * 1000.0
        if current < 0:
            fail(f"{path}:{line}: negative current {row[6]}")
        segment = (layer0, x0, y0, layer1, x1, y1, current)
        segments.append(segment)

        if layer0 == layer1:
            widths = list(wire_index.covering(layer0, (x0, y0), (x1, y1)))
            if widths:
                # Where wires of one layer overlap, the metal is at least as
                # wide as the widest of them
                width = max(widths)
                ratio = current / (width * metal_limit(layers[layer0], width))
                tally(metal, layer0, ratio, (current, width, (x0, y0, x1, y1)))
                continue
        else:
            lower, upper = sorted(((layer0, x0, y0), (layer1, x1, y1)), key=lambda node: order.index(node[0]))
            # The solver ties a via to the nearest nodes of its two layers,
            # which can lie outside the via, so the middle is tried last
            middle = ((x0 + x1) / 2, (y0 + y1) / 2)
            found = None
            for point in (upper[1:], lower[1:]):
                found = next(via_index.covering((lower[0], upper[0]), point), None)
                if found is not None:
                    break
            if found is None:
                found = via_index.nearest((lower[0], upper[0]), middle, math.hypot(x1 - x0, y1 - y0))
            if found is not None:
                via_current[found] += current
                continue
        unmatched.append((line, segment))

    if not segments:
        fail(f"{path}: no segments")
    return metal, via_current, unmatched, segments


# Segments off the grid wiring run inside the supply pins of cells, pads and
# memories, whose metal the cell LEFs give
def check_pins(path, net, unmatched, layers, instances, macros):
    pins = {}
    pin_vias = defaultdict(lambda: [0, 0.0])
    for line, (layer0, x0, y0, layer1, x1, y1, current) in unmatched:
        widths = []
        inside = False
        if layer0 == layer1:
            # The two ends may lie in different rectangles of a pin, or in the
            # pins of two abutting cells, and then the narrower end counts
            ends = []
            for px, py in ((x0, y0), (x1, y1)):
                ends.append([min(right - left, top - bottom)
                             for master, orientation, x, y in instances.covering("cell", (px, py))
                             for layer, left, bottom, right, top in pin_rects(macros[master], orientation, x, y)
                             if layer == layer0 and left - TOLERANCE <= px <= right + TOLERANCE and
                             bottom - TOLERANCE <= py <= top + TOLERANCE])
            if ends[0] and ends[1]:
                widths.append(min(max(ends[0]), max(ends[1])))
        else:
            inside = any(True for _ in instances.covering("cell", (x0, y0), (x1, y1)))
        if widths:
            width = max(widths)
            ratio = current / (width * metal_limit(layers[layer0], width))
            tally(pins, layer0, ratio, (current, width, (x0, y0, x1, y1)))
        elif inside:
            entry = pin_vias[f"{layer0}-{layer1}"]
            entry[0] += 1
            entry[1] = max(entry[1], current)
        else:
            fail(f"{path}:{line}: segment {layer0} ({x0}, {y0}) to {layer1} ({x1}, {y1}) "
                 f"lies on no wire, via or pin of net {net}")
    return pins, pin_vias


# ----------------------------------------------------------------------------
# Feed points and pads
# ----------------------------------------------------------------------------

# A feed point's current is the sum over the segments that leave the grid
# nodes within the radius, which all carry current away from the feed
def feed_current(segments, layer, x, y, radius):
    inside = set()
    for layer0, x0, y0, layer1, x1, y1, current in segments:
        for node in ((layer0, x0, y0), (layer1, x1, y1)):
            if node[0] == layer and math.hypot(node[1] - x, node[2] - y) <= radius:
                inside.add(node)
    if not inside:
        return None
    total = 0.0
    for layer0, x0, y0, layer1, x1, y1, current in segments:
        if ((layer0, x0, y0) in inside) != ((layer1, x1, y1) in inside):
            total += current
    return total


# ----------------------------------------------------------------------------
# Supply pad rating
# ----------------------------------------------------------------------------

# Drawn shapes of each LEF layer, from the kit's stream layer map
def read_layer_map(path):
    if not os.path.isfile(path):
        fail(f"layer map {path} not found")
    numbers = {}
    with open(path) as table:
        for line in table:
            words = line.split("#", 1)[0].split()
            if len(words) == 4 and "VIA" in words[1].split(",") and words[0] not in numbers:
                numbers[words[0]] = (int(words[2]), int(words[3]))
    return numbers


# The pad's abstract gives only the two ends of its supply path, the bond pad
# port at the outer edge (y = 0) and the rails across the cell, so the metal
# between them is traced in the pad's GDS
def pad_rating(cell, pin, macro, layers, order, gds_path, map_path):
    width = macro["size"][0]
    rects = macro["pins"].get(pin)
    if not rects:
        fail(f"{cell} has no pin {pin} in the pad LEF")
    bond = [rect for rect in rects if rect[2] <= TOLERANCE and rect[3] - rect[1] < width - TOLERANCE]
    rails = [rect for rect in rects if rect[1] <= TOLERANCE and rect[3] >= width - TOLERANCE]
    if not bond or not rails:
        fail(f"{cell} pin {pin} has no bond pad port at its outer edge or no rail across the cell")
    band = (max(rect[4] for rect in bond), min(rect[2] for rect in rails))
    if band[0] >= band[1]:
        fail(f"{cell} pin {pin}: the bond pad port overlaps the rails")
    top_rail = max((rect[0] for rect in rails), key=order.index)

    routing = [name for name in order if layers[name]["type"] == "ROUTING"]
    stack = []
    for lower, upper in zip(routing, routing[1:]):
        between = [name for name in order[order.index(lower) + 1:order.index(upper)] if layers[name]["type"] == "CUT"]
        if len(between) != 1:
            fail(f"technology LEF: {len(between)} cut layers between {lower} and {upper}")
        stack.append((lower, between[0], upper))

    try:
        import klayout.db as db
    except ImportError:
        fail("klayout.db cannot be imported")
    if not os.path.isfile(gds_path):
        fail(f"pad GDS {gds_path} not found")
    numbers = read_layer_map(map_path)
    library = db.Layout()
    library.read(gds_path)
    top = library.cell(cell)
    if top is None:
        fail(f"{gds_path} has no cell {cell}")
    scale = 1 / library.dbu

    def box(x0, y0, x1, y1):
        return db.Box(round(x0 * scale), round(y0 * scale), round(x1 * scale), round(y1 * scale))

    shapes = {}
    for name in routing + [cut for _, cut, _ in stack]:
        if name not in numbers:
            fail(f"{map_path} has no stream layer for {name}")
        index = library.find_layer(*numbers[name])
        shapes[name] = db.Region() if index is None else db.Region(top.begin_shapes_rec(index)).merged()

    # Net of the pin, grown from the bond pad port through the cuts
    net = {name: db.Region() for name in routing}
    for layer, x0, y0, x1, y1 in bond:
        if layer not in net:
            fail(f"{cell} pin {pin}: bond pad port on {layer}, which is no routing layer")
        net[layer] += shapes[layer].interacting(db.Region(box(x0, y0, x1, y1)))
    area = None
    while area != sum(region.area() for region in net.values()):
        area = sum(region.area() for region in net.values())
        for lower, cut, upper in stack:
            down = shapes[cut].interacting(net[lower])
            up = shapes[cut].interacting(net[upper])
            net[upper] = (net[upper] + shapes[upper].interacting(down)).merged()
            net[lower] = (net[lower] + shapes[lower].interacting(up)).merged()
    for layer, x0, y0, x1, y1 in rails:
        if not (db.Region(box(x0, y0, x1, y1)) - net[layer]).is_empty():
            fail(f"{gds_path}: the {layer} rail of {cell} pin {pin} is not joined to its bond pad port")

    # Narrowest cross-section of each layer over the band
    frame = top.bbox()
    bottom, ceiling = round(band[0] * scale), round(band[1] * scale)
    metals = []
    for name in routing:
        inside = net[name] & db.Region(db.Box(frame.left, bottom, frame.right, ceiling))
        levels = sorted({bottom, ceiling} | {point.y for edge in inside.edges() for point in (edge.p1, edge.p2)})
        narrowest = None
        for low, high in zip(levels, levels[1:]):
            middle = (low + high) // 2
            section = (inside & db.Region(db.Box(frame.left, middle, frame.right, middle + 1))).area()
            narrowest = section if narrowest is None else min(narrowest, section)
        if narrowest:
            if layers[name]["limit"] is None:
                fail(f"{name}: no DCCURRENTDENSITY in the technology LEF")
            metal = narrowest / scale
            limit = metal_limit(layers[name], metal)
            metals.append((name, metal, limit, metal * limit))
    if not metals:
        fail(f"no metal of {cell} pin {pin} crosses from the bond pad port to the rails")

    # Cut layers in series up to the highest rail, where the core ring's stubs
    # land. Only the pad's own cuts count, though the rails carry current on
    # to the cuts of the cells beside it, so the rating is a lower bound.
    carrying = {name for name, *_ in metals}
    span = [routing.index(name) for name in carrying | {top_rail}]
    zone = db.Region(db.Box(frame.left, ceiling, frame.right, frame.top))
    cuts = []
    for lower, cut, upper in stack:
        if not min(span) <= routing.index(lower) < max(span) or {lower, upper} <= carrying:
            continue
        limit = layers[cut]["limit"]
        if limit is None or isinstance(limit, list):
            fail(f"{cut}: no single DCCURRENTDENSITY AVERAGE value in the technology LEF")
        count = shapes[cut].inside(zone).interacting(net[lower]).interacting(net[upper]).count()
        cuts.append((cut, count, limit, count * limit))

    rating = sum(capacity for *_, capacity in metals)
    weakest = "+".join(name for name, *_ in metals)
    for cut, _, _, capacity in cuts:
        if capacity < rating:
            rating, weakest = capacity, cut
    return {"metals": metals, "cuts": cuts, "band": band, "rail": top_rail, "rating": rating, "by": weakest}


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def default_cell_lefs():
    kit = os.path.join(os.environ.get("PDK_ROOT", ""), "ihp-sg13g2/libs.ref")
    platform = os.path.join(os.environ.get("FLOW_HOME", ""), "platforms/ihp-sg13g2/lef")
    return [os.path.join(platform, "sg13g2_stdcell.lef"), os.path.join(platform, "bondpad_70x70.lef"),
            os.path.join(kit, "sg13g2_io/lef/sg13g2_io.lef")] + \
        sorted(glob.glob(os.path.join(kit, "sg13g2_sram/lef/*.lef")))


def main():
    parser = argparse.ArgumentParser(description="DC current density of the supply grid and pads")
    parser.add_argument("ir", nargs="?", default="build/flow/signoff_full/ir")
    parser.add_argument("--def", dest="design", default="build/flow/14_final.def")
    parser.add_argument("--lef", default=os.path.join(os.environ.get("FLOW_HOME", ""),
                                                      "platforms/ihp-sg13g2/lef/sg13g2_tech.lef"))
    parser.add_argument("--cell-lef", action="append", default=[])
    parser.add_argument("--config", default="signoff/kinneret_chip.toml")
    parser.add_argument("--feed-radius", type=float, default=10.0)
    parser.add_argument("--pad", action="append", default=["VDD=sg13g2_IOPadVdd/vdd", "VSS=sg13g2_IOPadVss/vss"],
                        help="NET=CELL/PIN, the supply pad of a net and its pin")
    parser.add_argument("--pad-gds", default=os.path.join(os.environ.get("PDK_ROOT", ""),
                                                          "ihp-sg13g2/libs.ref/sg13g2_io/gds/sg13g2_io.gds"))
    parser.add_argument("--layer-map", default=os.path.join(os.environ.get("PDK_ROOT", ""),
                                                            "ihp-sg13g2/libs.tech/klayout/tech/sg13g2.map"))
    arguments = parser.parse_args()

    try:
        over, notes = run(arguments)
    except CannotRun as error:
        print(f"EM FAIL cannot run: {error}")
        return CANNOT_RUN
    for note in notes:
        print(f"note: {note}")
    if over:
        print(f"EM FAIL {over} items over their limit")
        return EXCESS
    if any(note.startswith("no rating") for note in notes):
        print("EM FAIL supply pads unrated")
        return CANNOT_RUN
    print("EM PASS")
    return 0


def run(arguments):
    pads = {}
    for entry in arguments.pad:
        net, _, cell = entry.partition("=")
        cell, _, pin = cell.partition("/")
        if not (net and cell and pin):
            fail(f"--pad {entry} is not NET=CELL/PIN")
        pads[net] = (cell, pin)

    # Every net with a supply pad must have its current file
    if not os.path.isdir(arguments.ir):
        fail(f"folder {arguments.ir} not found")
    found = {name[:-len(".current.csv")] for name in os.listdir(arguments.ir) if name.endswith(".current.csv")}
    for net in sorted(set(pads) - found):
        fail(f"{net}.current.csv not found in {arguments.ir}")
    nets = sorted(found)

    layers, order, lef_vias = read_limits(arguments.lef)
    units, sections = def_sections(arguments.design, ["VIAS", "COMPONENTS", "SPECIALNETS"])
    vias = read_def_vias(sections["VIAS"], units, lef_vias, order)
    wires, placed = read_wiring(sections["SPECIALNETS"], units, nets, vias)
    macros = read_macros(arguments.cell_lef or default_cell_lefs())
    instances = Index()
    centres = defaultdict(list)
    for name, master, orientation, x, y, box in read_components(sections["COMPONENTS"], units, macros):
        instances.add("cell", box, (master, orientation, x, y))
        centres[master].append((name, ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)))

    # Supply pad ratings, or the reason that there is none
    ratings = {}
    for net, (cell, pin) in pads.items():
        if cell not in macros:
            fail(f"pad cell {cell} is in no cell LEF")
        try:
            ratings[net] = pad_rating(cell, pin, macros[cell], layers, order, arguments.pad_gds,
                                      arguments.layer_map)
        except CannotRun as error:
            ratings[net] = str(error)

    if not os.path.isfile(arguments.config):
        fail(f"{arguments.config} not found")
    with open(arguments.config, "rb") as config:
        sources = tomllib.load(config).get("power", {}).get("sources", {})

    over = 0
    notes = []
    for net in nets:
        if not wires[net]:
            fail(f"{arguments.design}: no wiring of net {net}")

        # Grid wiring of the net
        wire_index = Index()
        for layer, x0, y0, x1, y1, width in wires[net]:
            wire_index.add(layer, (x0, y0, x1, y1), width)
        via_index = Index()
        for serial, (name, x, y) in enumerate(placed[net]):
            via = vias[name]
            box = via["box"]
            footprint = (x + box[0], y + box[1], x + box[2], y + box[3])
            via_index.add((via["bottom"], via["top"]), footprint, serial)

            # A via array's own metal joins the nodes of its cuts
            for layer in (via["bottom"], via["top"]):
                wire_index.add(layer, footprint, min(box[2] - box[0], box[3] - box[1]))

        if not os.path.isfile(os.path.join(arguments.ir, f"{net}.voltage.csv")):
            fail(f"{net}.voltage.csv not found in {arguments.ir}")
        metal, via_current, unmatched, segments = check_net(
            arguments.ir, net, layers, order, wire_index, via_index)
        pins, pin_vias = check_pins(os.path.join(arguments.ir, f"{net}.current.csv"), net, unmatched,
                                    layers, instances, macros)

        # Metal layers, grid wiring and pin metal
        for kind, table in (("metal", metal), ("pin", pins)):
            for layer in sorted(table, key=order.index):
                entry = table[layer]
                if layers[layer]["limit"] is None:
                    fail(f"{layer}: no DCCURRENTDENSITY in {arguments.lef}")
                ratio, current, width, where = entry["worst"]
                print(f"em net={net} layer={layer:<9} kind={kind:<5} items={entry['items']:<7d} "
                      f"over={entry['over']:<5d} worst_ratio={ratio:.3f} current_ma={current:.4f} "
                      f"width_um={width:.3f} limit_ma_per_um={metal_limit(layers[layer], width):g} "
                      f"at={where[0]:.3f},{where[1]:.3f}:{where[2]:.3f},{where[3]:.3f}")
                over += entry["over"]

        # Via layers, each array's current shared evenly among its cuts
        by_cut = {}
        for serial, current in via_current.items():
            name, x, y = placed[net][serial]
            via = vias[name]
            limit = layers[via["cut"]]["limit"]
            if limit is None or isinstance(limit, list):
                fail(f"{via['cut']}: no single DCCURRENTDENSITY AVERAGE value in {arguments.lef}")
            per_cut = current / via["cuts"]
            ratio = per_cut / limit
            tally(by_cut, via["cut"], ratio, (per_cut, via["cuts"], name, x, y))
            by_cut[via["cut"]]["limit"] = limit
        for cut in sorted(by_cut, key=order.index):
            entry = by_cut[cut]
            ratio, per_cut, cuts, name, x, y = entry["worst"]
            print(f"em net={net} layer={cut:<9} kind=via   items={entry['items']:<7d} over={entry['over']:<5d} "
                  f"worst_ratio={ratio:.3f} current_ma_per_cut={per_cut:.4f} cuts={cuts} "
                  f"limit_ma_per_cut={entry['limit']:g} at={x:.3f},{y:.3f} via={name}")
            over += entry["over"]

        for layers_crossed, (count, largest) in sorted(pin_vias.items()):
            notes.append(f"{net} {layers_crossed}: {count} vias inside cells or pads, largest {largest:.3f} mA, "
                         f"not judged because the LEF gives no cut count")

        # Feed points
        points = sources.get(net)
        if not points:
            fail(f"{arguments.config}: no [power] sources for {net}")
        if net not in pads:
            fail(f"no pad cell given for {net} (--pad {net}=CELL/PIN)")
        cell, pin = pads[net]
        placed_pads = sorted(centres.get(cell, []))
        if not placed_pads:
            fail(f"{arguments.design}: no {cell} pads")
        feeds = []
        for layer, x, y in points:
            current = feed_current(segments, layer, x, y, arguments.feed_radius)
            if current is None:
                fail(f"{net}: no {layer} node within {arguments.feed_radius} um of feed point ({x}, {y})")
            feeds.append((x, y, current, layer))
        nearest = {name: min(feeds, key=lambda feed: math.hypot(feed[0] - centre[0], feed[1] - centre[1]))
                   for name, centre in placed_pads}
        for x, y, current, layer in feeds:
            served = sum(1 for feed in nearest.values() if feed[:2] == (x, y))
            print(f"feed net={net} layer={layer} at={x:.2f},{y:.2f} current_ma={current:.2f} pads={served}")

        # Pad rating
        rating = ratings[net]
        if isinstance(rating, str):
            print(f"rating cell={cell} pin={pin} rating_ma=none reason: {rating}")
            notes.append(f"no rating for {cell} pin {pin}: {rating}, so the {net} pads are not judged")
        else:
            for layer, width, limit, capacity in rating["metals"]:
                print(f"rating cell={cell} pin={pin} layer={layer:<9} kind=metal width_um={width:.3f} "
                      f"limit_ma_per_um={limit:g} capacity_ma={capacity:.2f}")
            for cut, count, limit, capacity in rating["cuts"]:
                print(f"rating cell={cell} pin={pin} layer={cut:<9} kind=via   cuts={count} "
                      f"limit_ma_per_cut={limit:g} capacity_ma={capacity:.2f}")
            print(f"rating cell={cell} pin={pin} band_um={rating['band'][0]:g}:{rating['band'][1]:g} "
                  f"rail={rating['rail']} rating_ma={rating['rating']:.2f} limited_by={rating['by']}")

        # Pads, each charged with the whole current of the feed point nearest it
        total = sum(feed[2] for feed in feeds)
        pads_over = 0
        for name, centre in placed_pads:
            x, y, current, _ = nearest[name]
            if isinstance(rating, str):
                judged = "rating_ma=none"
            else:
                ratio = current / rating["rating"]
                judged = f"rating_ma={rating['rating']:.2f} ratio={ratio:.3f}"
                pads_over += ratio > 1
            print(f"pad  net={net} name={name} feed={x:.2f},{y:.2f} current_ma={current:.2f} {judged}")
        print(f"pad  net={net} cell={cell} pads={len(placed_pads)} net_ma={total:.2f} "
              f"share_ma={total / len(placed_pads):.2f} feed_max_ma={max(feed[2] for feed in feeds):.2f} "
              f"over={pads_over}")
        over += pads_over

    return over, notes


if __name__ == "__main__":
    sys.exit(main())
