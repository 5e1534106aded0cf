#!/usr/bin/env python3
# Power grid current density check

import argparse
import math
import os
import re
import sys
import time
from collections import defaultdict

# Keep numpy's maths library to one thread, because nothing here needs more and the machine is shared
os.environ.setdefault("OPENBLAS_NUM_THREADS", "1")
os.environ.setdefault("OMP_NUM_THREADS", "1")

import numpy as np  # noqa: E402

ORIENTATIONS = ("N", "S", "E", "W", "FN", "FS", "FE", "FW")

# The IR model puts a cell's supply node on the cell's pin finger beside the rail, and some via
# nodes on a neighbouring node of the other layer, so a node may sit off its shape. Half a cell
# row is allowed, beyond which a Metal1 node would be nearer the other supply's rail. The report
# gives the largest offset used on each layer.
NODE_OFFSET_UM = 1.89

# Nodes at a shape's end are allowed this much past it, for rounding in the IR model's output.
END_SLACK_UM = 0.01

TOKEN = re.compile(r'"[^"]*"|#[^\n]*|;|[^\s;"#]+')


def say(message):
    print(f"check_current: {message}", flush=True)


def tokens_of(text):
    return [token for token in TOKEN.findall(text) if not token.startswith("#")]


def skip_to(tokens, i, *words):
    while i < len(tokens) and tokens[i:i + len(words)] != list(words):
        i += 1
    return i + len(words)


def skip_statement(tokens, i):
    while i < len(tokens) and tokens[i] != ";":
        i += 1
    return i + 1


def orient_point(x, y, orientation):
    return {
        "N": (x, y), "W": (-y, x), "S": (-x, -y), "E": (y, -x),
        "FN": (-x, y), "FW": (-y, -x), "FS": (x, -y), "FE": (y, x),
    }[orientation]


def orient_rect(rect, orientation):
    x0, y0 = orient_point(rect[0], rect[1], orientation)
    x1, y1 = orient_point(rect[2], rect[3], orientation)
    return (min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1))


# LEF: layers, fixed vias, macro pins

def read_lef(path, library):
    tokens = tokens_of(open(path).read())
    i = 0
    while i < len(tokens):
        keyword = tokens[i].upper()
        if keyword == "LAYER":
            i = read_lef_layer(tokens, i + 1, library)
        elif keyword == "VIA":
            name = tokens[i + 1]
            end = skip_to(tokens, i + 2, "END", name)
            body = tokens[i + 2:end - 2]
            if body and body[0].upper() in ("DEFAULT", "GENERATED"):
                body = body[1:]
            library["lef_vias"][name] = read_lef_via(body, library["problems"], f"{path}: VIA {name}")
            i = end
        elif keyword == "MACRO":
            i = read_lef_macro(tokens, i + 1, library, path)
        elif keyword in ("VIARULE", "SITE", "NONDEFAULTRULE"):
            i = skip_to(tokens, i + 2, "END", tokens[i + 1])
        elif keyword in ("UNITS", "PROPERTYDEFINITIONS", "SPACING"):
            i = skip_to(tokens, i + 1, "END", tokens[i])
        elif keyword == "BEGINEXT":
            i = skip_to(tokens, i + 1, "ENDEXT")
        elif keyword == "END":
            i += 2
        else:
            i = skip_statement(tokens, i)


def read_lef_layer(tokens, i, library):
    name = tokens[i]
    end = skip_to(tokens, i + 1, "END", name)
    body = tokens[i + 1:end - 2]
    layer = library["layers"].setdefault(name, {"index": len(library["layers"]), "type": None, "limit": None, "problem": None})
    j = 0
    while j < len(body):
        word = body[j].upper()
        if word == "TYPE":
            layer["type"] = body[j + 1].upper()
        elif word == "DCCURRENTDENSITY":
            statement = body[j + 1:body.index(";", j)]
            if len(statement) == 2 and statement[0].upper() == "AVERAGE":
                layer["limit"] = float(statement[1])
            else:
                layer["problem"] = "DCCURRENTDENSITY " + " ".join(statement)
        j = body.index(";", j) + 1 if ";" in body[j:] else len(body)
    return end


def read_lef_macro(tokens, i, library, path):
    name = tokens[i]
    end = skip_to(tokens, i + 1, "END", name)
    macro = {"origin": (0.0, 0.0), "size": None, "pins": {}}
    j = i + 1
    while j < end - 2:
        word = tokens[j].upper()
        if word == "ORIGIN":
            macro["origin"] = (float(tokens[j + 1]), float(tokens[j + 2]))
            j = skip_statement(tokens, j)
        elif word == "SIZE":
            macro["size"] = (float(tokens[j + 1]), float(tokens[j + 3]))
            j = skip_statement(tokens, j)
        elif word == "PIN":
            pin = tokens[j + 1]
            pin_end = skip_to(tokens, j + 2, "END", pin)
            macro["pins"][pin] = read_pin_shapes(tokens[j + 2:pin_end - 2], f"{path}: {name} {pin}")
            j = pin_end
        elif word == "OBS":
            j = skip_to(tokens, j + 1, "END")
        else:
            j = skip_statement(tokens, j)
    library["macros"][name] = macro
    return end


def read_pin_shapes(body, where):
    shapes, problems, layer = [], [], None
    j = 0
    while j < len(body):
        word = body[j].upper()
        if word == "LAYER":
            layer = body[j + 1]
        elif word == "RECT":
            values = body[j + 1:body.index(";", j)]
            if values[0].upper() == "MASK":
                values = values[2:]
            x0, y0, x1, y1 = map(float, values)
            shapes.append((layer, min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1)))
        elif word in ("POLYGON", "PATH", "VIA"):
            problems.append(f"{where}: {word} shape not read")
        if word in ("PORT", "END"):
            j += 1
        else:
            j = body.index(";", j) + 1
    return {"shapes": shapes, "problems": problems}


# Via definitions, in microns from the LEF and in database units from the DEF

RULE_WORDS = ("VIARULE", "CUTSIZE", "LAYERS", "CUTSPACING", "ENCLOSURE", "ROWCOL", "ORIGIN", "OFFSET", "PATTERN")


def read_lef_via(body, problems, where):
    via = {"shapes": defaultdict(list)}
    rule, layer = {}, None
    statement = []
    for token in body:
        if token != ";":
            statement.append(token)
            continue
        word = statement[0].upper() if statement else ""
        if word == "LAYER":
            layer = statement[1]
        elif word == "RECT":
            numbers = statement[3:] if statement[1].upper() == "MASK" else statement[1:]
            add_box(via, layer, [float(value) for value in numbers[:4]])
        elif word in RULE_WORDS:
            rule[word] = statement[1:]
        elif word == "POLYGON":
            problems.append(f"{where}: POLYGON not read")
        statement = []
    finish_via_rule(via, rule, problems, where)
    return via


def read_def_via(body, problems, where):
    via = {"shapes": defaultdict(list)}
    rule = {}
    groups, group = [], []
    for token in body + ["+"]:
        if token == "+":
            if group:
                groups.append(group)
            group = []
        elif token not in (";",):
            group.append(token)
    for group in groups:
        word = group[0].upper()
        if word == "RECT":
            numbers = [value for value in group[2:] if value not in ("(", ")")]
            add_box(via, group[1], [int(value) for value in numbers[:4]])
        elif word in RULE_WORDS:
            rule[word] = group[1:]
        elif word == "POLYGON":
            problems.append(f"{where}: POLYGON not read")
        elif word != "MASK":
            problems.append(f"{where}: + {group[0]} not read")
    finish_via_rule(via, rule, problems, where)
    return via


def add_box(via, layer, numbers):
    x0, y0, x1, y1 = numbers
    via["shapes"][layer].append((min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1)))


def finish_via_rule(via, rule, problems, where):
    if not rule:
        return
    if "PATTERN" in rule:
        problems.append(f"{where}: cut PATTERN not read")
    try:
        cut_width, cut_height = (float(value) for value in rule["CUTSIZE"])
        bottom, cut, top = rule["LAYERS"]
        space_x, space_y = (float(value) for value in rule["CUTSPACING"])
        bottom_x, bottom_y, top_x, top_y = (float(value) for value in rule["ENCLOSURE"])
        rows, columns = (int(value) for value in rule.get("ROWCOL", ["1", "1"]))
        origin_x, origin_y = (float(value) for value in rule.get("ORIGIN", ["0", "0"]))
        offsets = [float(value) for value in rule.get("OFFSET", ["0", "0", "0", "0"])]
    except (KeyError, ValueError):
        problems.append(f"{where}: via rule parameters not read ({' '.join(rule)})")
        return

    # Centre the cut array on the origin and put each metal's enclosure round it
    width = columns * cut_width + (columns - 1) * space_x
    height = rows * cut_height + (rows - 1) * space_y
    left, low = origin_x - width / 2, origin_y - height / 2
    for row in range(rows):
        for column in range(columns):
            x = left + column * (cut_width + space_x)
            y = low + row * (cut_height + space_y)
            via["shapes"][cut].append((x, y, x + cut_width, y + cut_height))
    for layer, margin_x, margin_y, shift_x, shift_y in ((bottom, bottom_x, bottom_y, offsets[0], offsets[1]),
                                                         (top, top_x, top_y, offsets[2], offsets[3])):
        via["shapes"][layer].append((left - margin_x + shift_x, low - margin_y + shift_y,
                                     left + width + margin_x + shift_x, low + height + margin_y + shift_y))


def finish_via(name, via, layers, problems):
    cuts = [layer for layer in via["shapes"] if layers.get(layer, {}).get("type") == "CUT"]
    metals = sorted((layer for layer in via["shapes"] if layers.get(layer, {}).get("type") == "ROUTING"),
                    key=lambda layer: layers[layer]["index"])
    unknown = [layer for layer in via["shapes"] if layer not in layers]
    if len(cuts) != 1 or len(metals) != 2 or unknown:
        problems.append(f"via {name}: layers {sorted(via['shapes'])} not one cut between two metals")
        return None
    boxes = [box for layer in metals for box in via["shapes"][layer]]
    return {
        "cut_layer": cuts[0],
        "cuts": len(via["shapes"][cuts[0]]),
        "metals": tuple(metals),
        "footprint": (min(b[0] for b in boxes), min(b[1] for b in boxes), max(b[2] for b in boxes), max(b[3] for b in boxes)),
    }


# DEF: via definitions, macro placements and special wiring

def read_def(path, macro_names):
    sections = {"VIAS": [], "COMPONENTS": [], "SPECIALNETS": []}
    units = None
    current = None
    statement = []
    with open(path) as handle:
        for line in handle:
            stripped = line.strip()
            if current is None:
                if stripped.startswith("UNITS DISTANCE MICRONS"):
                    units = int(stripped.split()[3])
                word = stripped.split(" ", 1)[0]
                if word in sections and stripped.endswith(";"):
                    current = word
                    statement = []
                elif word == "NETS" and sections["SPECIALNETS"]:
                    break
                continue
            if stripped.startswith("END " + current):
                current = None
                continue
            if current == "COMPONENTS" and not statement and not any(name in stripped for name in macro_names):
                continue
            statement.append(stripped)
            if stripped.endswith(";"):
                sections[current].append(tokens_of(" ".join(statement)))
                statement = []
    return units, sections


def parse_components(statements, library):
    placed = []
    for tokens in statements:
        name, master = tokens[1], tokens[2]
        if master not in library["macros"]:
            continue
        try:
            place = next(k for k, token in enumerate(tokens) if token in ("FIXED", "PLACED", "COVER"))
            x, y = int(tokens[place + 2]), int(tokens[place + 3])
            orientation = tokens[place + 5]
        except (StopIteration, ValueError, IndexError):
            library["problems"].append(f"DEF component {name}: placement not read")
            continue
        placed.append((name, master, x, y, orientation))
    return placed


def parse_special_net(tokens, via_kinds, problems):
    net = {"name": tokens[1], "pins": set(), "instance_pins": set(), "wires": [], "vias": []}
    i, count = 2, len(tokens)
    while i < count and tokens[i] == "(":
        close = tokens.index(")", i)
        component, pin = tokens[i + 1], tokens[i + 2]
        if component == "*":
            net["pins"].add(pin)
        elif component != "PIN":
            net["instance_pins"].add((component, pin))
        i = close + 1
    while i < count and tokens[i] != ";":
        if tokens[i] != "+":
            problems.append(f"DEF {net['name']}: unexpected '{tokens[i]}' in special net")
            i += 1
            continue
        keyword = tokens[i + 1].upper()
        if keyword in ("ROUTED", "FIXED", "COVER"):
            i = parse_wiring(tokens, i + 2, net, via_kinds, problems)
        elif keyword == "SHIELD":
            i = parse_wiring(tokens, i + 3, net, via_kinds, problems)
        elif keyword in ("USE", "SOURCE", "WEIGHT", "VOLTAGE", "ORIGINAL", "PATTERN", "ESTCAP", "FREQUENCY"):
            i += 3
        elif keyword == "FIXEDBUMP":
            i += 2
        else:
            if keyword != "PROPERTY":
                problems.append(f"DEF {net['name']}: option + {keyword} not read")
            i += 2
            while i < count and tokens[i] not in ("+", ";"):
                i += 1
    return net


def parse_wiring(tokens, i, net, via_kinds, problems):
    count = len(tokens)
    while i < count:
        if tokens[i] == "+" and tokens[i + 1].upper() in ("RECT", "POLYGON", "VIA"):
            kind = tokens[i + 1].upper()
            i += 2
            if kind == "RECT":
                layer = tokens[i]
                x0, y0, x1, y1 = int(tokens[i + 2]), int(tokens[i + 3]), int(tokens[i + 6]), int(tokens[i + 7])
                net["wires"].append((layer, min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1)))
                i += 9
            elif kind == "VIA":
                name = tokens[i]
                i += 1
                orientation = "N"
                if tokens[i] in ORIENTATIONS:
                    orientation = tokens[i]
                    i += 1
                while i < count and tokens[i] == "(":
                    net["vias"].append((name, int(tokens[i + 1]), int(tokens[i + 2]), orientation))
                    i += 4
            else:
                problems.append(f"DEF {net['name']}: POLYGON not read")
                while i < count and tokens[i] not in ("NEW", "+", ";"):
                    i += 1
        else:
            i = parse_path(tokens, i, net, via_kinds, problems)
        if i < count and tokens[i] == "NEW":
            i += 1
            continue
        return i
    return i


def parse_path(tokens, i, net, via_kinds, problems):
    count = len(tokens)
    layer, width = tokens[i], int(tokens[i + 1])
    i += 2
    while i < count and tokens[i] == "+" and tokens[i + 1].upper() in ("SHAPE", "STYLE", "MASK"):
        if tokens[i + 1].upper() == "STYLE":
            problems.append(f"DEF {net['name']}: wire STYLE {tokens[i + 2]} not read")
        i += 3
    previous, points, vias = None, 0, 0
    while i < count and tokens[i] not in ("NEW", "+", ";"):
        token = tokens[i]
        if token == "(":
            close = tokens.index(")", i)
            values = tokens[i + 1:close]
            x = previous[0] if values[0] == "*" else int(values[0])
            y = previous[1] if values[1] == "*" else int(values[1])
            point = (x, y, int(values[2]) if len(values) > 2 else 0)
            if previous is not None and width > 0:
                add_path_wire(net, layer, width, previous, point, problems)
            previous = point
            points += 1
            i = close + 1
        elif token.upper() == "MASK":
            i += 2
        else:
            name = token
            i += 1
            orientation = "N"
            if i < count and tokens[i] in ORIENTATIONS:
                orientation = tokens[i]
                i += 1
            columns, rows, step_x, step_y = 1, 1, 0, 0
            if i < count and tokens[i].upper() == "DO":
                columns, rows = int(tokens[i + 1]), int(tokens[i + 3])
                step_x, step_y = int(tokens[i + 5]), int(tokens[i + 6])
                i += 7
            if previous is None:
                problems.append(f"DEF {net['name']}: via {name} without a point")
                continue
            for column in range(columns):
                for row in range(rows):
                    net["vias"].append((name, previous[0] + column * step_x, previous[1] + row * step_y, orientation))
            vias += 1

            # Carry on along the via's other metal
            kind = via_kinds.get(name)
            if kind and layer in kind["metals"]:
                layer = kind["metals"][1] if layer == kind["metals"][0] else kind["metals"][0]
            else:
                layer = None
    if points == 1 and width > 0 and vias == 0:
        problems.append(f"DEF {net['name']}: single-point {layer} wire not read")
    return i


def add_path_wire(net, layer, width, start, end, problems):
    if layer is None:
        problems.append(f"DEF {net['name']}: wire continues past a via of unknown layers")
        return
    (x0, y0, extension0), (x1, y1, extension1) = start, end
    half = width // 2
    if y0 == y1:
        low, high = (x0 - extension0, x1 + extension1) if x0 <= x1 else (x1 - extension1, x0 + extension0)
        net["wires"].append((layer, low, y0 - half, high, y0 + width - half))
    elif x0 == x1:
        low, high = (y0 - extension0, y1 + extension1) if y0 <= y1 else (y1 - extension1, y0 + extension0)
        net["wires"].append((layer, x0 - half, low, x0 + width - half, high))
    else:
        problems.append(f"DEF {net['name']}: diagonal {layer} wire not read")


# IR model currents

def read_currents(path):
    rows, bad = [], []
    with open(path) as handle:
        header = handle.readline().strip().split(",")
        if len(header) != 7 or not header[0].startswith("Node0 Layer") or not header[6].startswith("Current"):
            return None, [f"header '{','.join(header)}' is not the IR model's current table"]
        for number, line in enumerate(handle, start=2):
            fields = line.strip().split(",")
            try:
                if len(fields) != 7 or not fields[0] or not fields[3]:
                    raise ValueError
                values = [float(fields[k]) for k in (1, 2, 4, 5, 6)]
                if not all(math.isfinite(value) for value in values):
                    raise ValueError
            except ValueError:
                bad.append(f"line {number}: {line.strip()[:80]}")
                continue
            rows.append((fields[0], fields[3], *values))
    return rows, bad


# Matching

# Join shapes of one band that meet end to end, so that a segment across the joint finds one shape
def merge_collinear(rects):
    merged = []
    for horizontal in (True, False):
        group = defaultdict(list)
        for rect in rects:
            if ((rect[2] - rect[0]) >= (rect[3] - rect[1])) == horizontal:
                key = (rect[1], rect[3]) if horizontal else (rect[0], rect[2])
                group[key].append((rect[0], rect[2]) if horizontal else (rect[1], rect[3]))
        for (band_low, band_high), spans in group.items():
            spans.sort()
            low, high = spans[0]
            for start, stop in spans[1:] + [(None, None)]:
                if start is not None and start <= high:
                    high = max(high, stop)
                    continue
                merged.append((low, band_low, high, band_high) if horizontal else (band_low, low, band_high, high))
                if start is not None:
                    low, high = start, stop
    return merged


# Give each segment the width of the shape that holds it, preferring the nearest shape and then the
# widest, because where shapes overlap the metal is at least as wide as the widest
def match_wires(segments, rects, offset_limit, end_slack):
    x0, y0, x1, y1 = segments
    count = len(x0)
    best_offset = np.full(count, np.inf)
    best_width = np.zeros(count)
    order_y = np.argsort((y0 + y1) / 2)
    sorted_y = ((y0 + y1) / 2)[order_y]
    order_x = np.argsort((x0 + x1) / 2)
    sorted_x = ((x0 + x1) / 2)[order_x]
    reach = offset_limit + 1
    for left, bottom, right, top in rects:
        horizontal = (right - left) >= (top - bottom)
        if horizontal:
            first, last = np.searchsorted(sorted_y, [bottom - reach, top + reach], side="left")
            index = order_y[first:last]
            along0, along1, across0, across1 = x0[index], x1[index], y0[index], y1[index]
            start, stop, band_low, band_high, width = left, right, bottom, top, top - bottom
        else:
            first, last = np.searchsorted(sorted_x, [left - reach, right + reach], side="left")
            index = order_x[first:last]
            along0, along1, across0, across1 = y0[index], y1[index], x0[index], x1[index]
            start, stop, band_low, band_high, width = bottom, top, left, right, right - left
        if len(index) == 0:
            continue
        inside = (np.minimum(along0, along1) >= start - end_slack) & (np.maximum(along0, along1) <= stop + end_slack)
        offset = np.maximum(np.maximum(band_low - np.minimum(across0, across1), np.maximum(across0, across1) - band_high), 0)
        good = inside & (offset <= offset_limit)
        better = good & ((offset < best_offset[index] - 1e-9) | ((np.abs(offset - best_offset[index]) <= 1e-9) & (width > best_width[index])))
        best_offset[index[better]] = offset[better]
        best_width[index[better]] = width
    return best_width, best_offset


# Give each segment the via nearest to either of its nodes
def match_vias(segments, placed, offset_limit):
    x0, y0, x1, y1 = segments
    cell = max(offset_limit * 2, 1.0)
    buckets = defaultdict(list)
    for number, (left, bottom, right, top) in enumerate(placed):
        for bx in range(int(math.floor((left - offset_limit) / cell)), int(math.floor((right + offset_limit) / cell)) + 1):
            for by in range(int(math.floor((bottom - offset_limit) / cell)), int(math.floor((top + offset_limit) / cell)) + 1):
                buckets[(bx, by)].append(number)
    chosen = np.full(len(x0), -1)
    distance = np.full(len(x0), np.inf)
    for k in range(len(x0)):
        best, best_distance, best_centre = -1, np.inf, np.inf
        for px, py in ((x0[k], y0[k]), (x1[k], y1[k])):
            for number in buckets.get((int(math.floor(px / cell)), int(math.floor(py / cell))), ()):
                left, bottom, right, top = placed[number]
                dx = max(left - px, 0, px - right)
                dy = max(bottom - py, 0, py - top)
                gap = math.hypot(dx, dy)
                centre = math.hypot(px - (left + right) / 2, py - (bottom + top) / 2)
                if gap < best_distance - 1e-9 or (abs(gap - best_distance) <= 1e-9 and centre < best_centre):
                    best, best_distance, best_centre = number, gap, centre
        if best >= 0 and best_distance <= offset_limit:
            chosen[k], distance[k] = best, best_distance
    return chosen, distance


# Grid shapes per net

def place_macro_pins(net, placed_macros, library, units, wires):
    for instance, master, x, y, orientation in placed_macros:
        macro = library["macros"][master]
        if macro["size"] is None:
            library["problems"].append(f"macro {master}: no SIZE")
            continue
        outline = orient_rect((0, 0, macro["size"][0] * units, macro["size"][1] * units), orientation)
        origin_x, origin_y = (value * units for value in macro["origin"])
        for pin, geometry in macro["pins"].items():
            if pin not in net["pins"] and (instance, pin) not in net["instance_pins"]:
                continue
            library["problems"].extend(geometry["problems"])
            for layer, *rect in geometry["shapes"]:
                box = (rect[0] * units + origin_x, rect[1] * units + origin_y, rect[2] * units + origin_x, rect[3] * units + origin_y)
                turned = orient_rect(box, orientation)
                wires[layer].append((turned[0] - outline[0] + x, turned[1] - outline[1] + y,
                                     turned[2] - outline[0] + x, turned[3] - outline[1] + y))


def read_grid(path, library):
    layers, problems = library["layers"], library["problems"]
    units, sections = read_def(path, set(library["macros"]))
    if not units:
        return None, "UNITS DISTANCE MICRONS"
    if not sections["SPECIALNETS"]:
        return units, "SPECIALNETS section"

    # Resolve via definitions, the DEF's first and then the LEF's
    via_kinds = {}
    for tokens in sections["VIAS"]:
        if len(tokens) < 2 or tokens[0] != "-":
            problems.append(f"DEF VIAS: statement not read: {' '.join(tokens[:6])}")
            continue
        try:
            via = read_def_via(tokens[2:], problems, f"DEF via {tokens[1]}")
        except (ValueError, IndexError):
            problems.append(f"DEF via {tokens[1]}: not read")
            continue
        via_kinds[tokens[1]] = finish_via(tokens[1], via, layers, problems)
    for name, via in library["lef_vias"].items():
        if name in via_kinds:
            continue
        for layer in via["shapes"]:
            via["shapes"][layer] = [tuple(round(value * units) for value in box) for box in via["shapes"][layer]]
        via_kinds[name] = finish_via(name, via, layers, [])

    # Parse special nets and macro placements
    nets = {}
    for tokens in sections["SPECIALNETS"]:
        if tokens[0] != "-" or len(tokens) < 2:
            problems.append(f"DEF SPECIALNETS: statement not read: {' '.join(tokens[:6])}")
            continue
        try:
            net = parse_special_net(tokens, via_kinds, problems)
        except (ValueError, IndexError):
            problems.append(f"DEF special net {tokens[1]}: not read")
            continue
        nets[net["name"]] = net
    placed_macros = parse_components(sections["COMPONENTS"], library)
    say(f"read {len(sections['VIAS'])} via definitions, {len(nets)} special nets, {len(placed_macros)} placed macros")

    # Collect each net's wires, macro pins and placed vias
    grid = {}
    for name, net in nets.items():
        wires = defaultdict(list)
        for layer, *rect in net["wires"]:
            wires[layer].append(tuple(rect))
        place_macro_pins(net, placed_macros, library, units, wires)
        vias = defaultdict(list)
        for via_name, x, y, orientation in net["vias"]:
            kind = via_kinds.get(via_name)
            if kind is None:
                problems.append(f"DEF {name}: via {via_name} " + ("not understood" if via_name in via_kinds else "has no definition"))
                continue
            box = orient_rect(kind["footprint"], orientation)
            vias[kind["metals"]].append((box[0] + x, box[1] + y, box[2] + x, box[3] + y, kind))
        grid[name] = (wires, vias)
        counts = [f"{len(rects)} {layer}" for layer, rects in sorted(wires.items(), key=lambda item: layer_index(layers, item[0]))]
        counts += [f"{len(items)} {items[0][4]['cut_layer']}" for _, items in sorted(vias.items(), key=lambda item: layer_index(layers, item[0][0]))]
        say(f"  {name}: {', '.join(counts)}")
    return units, grid


def layer_index(layers, name):
    return layers[name]["index"] if name in layers else len(layers)


# Check

def main():
    parser = argparse.ArgumentParser(description="Check DC current density of the power grid against the technology LEF.")
    parser.add_argument("--def", dest="def_path", required=True, help="routed DEF with the power grid as special nets")
    parser.add_argument("--lef", required=True, help="technology LEF with DCCURRENTDENSITY limits")
    parser.add_argument("--macro-lef", action="append", default=[], help="macro LEF whose supply pins carry grid current (repeat)")
    parser.add_argument("--out", required=True, help="report file")
    parser.add_argument("--limit-scale", type=float, default=1.0, help="multiply every limit (fail tests only)")
    parser.add_argument("currents", nargs="+", help="IR model current tables, SUPPLY.current.csv")
    args = parser.parse_args()
    started = time.time()
    failures = []

    # Check the layout views exist
    for path in [args.def_path, args.lef, *args.macro_lef]:
        if not os.path.isfile(path):
            failures.append(("input", f"{path}: file not found"))
    if failures:
        finish(args, [], failures, started)

    # Read limits and macro pins
    library = {"layers": {}, "lef_vias": {}, "macros": {}, "problems": []}
    for path in [args.lef, *args.macro_lef]:
        say(f"reading {path}")
        try:
            read_lef(path, library)
        except (ValueError, IndexError):
            failures.append(("unread", f"{path}: LEF not read"))
    layers = library["layers"]
    for name in sorted(layers, key=lambda layer: layers[layer]["index"]):
        layer = layers[name]
        if layer["type"] in ("ROUTING", "CUT"):
            unit = "mA/um" if layer["type"] == "ROUTING" else "mA/cut"
            say(f"  {name:<10} {layer['type'].lower():<8} limit " + (f"{layer['limit']:g} {unit}" if layer["limit"] is not None else "none"))

    # Read the special wiring
    say(f"reading VIAS, COMPONENTS and SPECIALNETS from {args.def_path}")
    units, grid = read_grid(args.def_path, library)
    if isinstance(grid, str):
        failures.append(("input", f"{args.def_path}: no {grid}"))
        finish(args, [], failures, started)
    if library["problems"]:
        failures.append(("unread", f"{len(library['problems'])} LEF or DEF statements not read, first: {library['problems'][0]}"))

    # Judge each supply
    rows = []
    for path in args.currents:
        supply = os.path.basename(path).split(".")[0]
        say(f"reading {path} for {supply}")
        if not os.path.isfile(path):
            failures.append(("input", f"{supply}: {path}: file not found"))
            continue
        table, bad = read_currents(path)
        if table is None:
            failures.append(("input", f"{supply}: {path}: {bad[0]}"))
            continue
        if bad:
            failures.append(("unparsed", f"{supply}: {len(bad)} of {len(bad) + len(table)} lines in {path} not read, first {bad[0]}"))
        if not table:
            failures.append(("input", f"{supply}: {path} holds no segments"))
            continue
        if supply not in grid:
            failures.append(("input", f"{supply}: no special net {supply} in {args.def_path}"))
            continue
        wires, vias = grid[supply]
        rows.extend(check_supply(supply, table, wires, vias, layers, units, args.limit_scale, failures))

    finish(args, rows, failures, started)


def check_supply(supply, table, wires, vias, layers, units, limit_scale, failures):
    groups = defaultdict(list)
    for layer0, layer1, *values in table:
        if layer0 in layers and layer1 in layers and layers[layer1]["index"] < layers[layer0]["index"]:
            layer0, layer1 = layer1, layer0
        groups[(layer0, layer1)].append(values)
    rows = []
    for (layer0, layer1), values in sorted(groups.items(), key=lambda item: [layer_index(layers, name) for name in item[0]]):
        data = np.array(values)
        points = tuple(np.rint(data[:, k] * units) for k in range(4))
        current = np.abs(data[:, 4]) * 1000.0
        if layer0 not in layers or layer1 not in layers:
            failures.append(("unmatched", f"{supply} {layer0}-{layer1}: {len(data)} segments on a layer that the LEF does not define"))
            continue
        if layer0 == layer1:
            layer, kind, unit = layer0, "wire", "mA/um"
            width, offset = match_wires(points, merge_collinear(wires.get(layer, [])), NODE_OFFSET_UM * units, END_SLACK_UM * units)
            matched = width > 0
            density = current / np.where(matched, width / units, np.inf)
            amount = [f"{value / units:g} um" for value in width]
        else:
            kind, unit = "via", "mA/cut"
            layer, cuts, current, offset = judge_vias(supply, (layer0, layer1), points, current, vias, layers, units)
            matched = cuts > 0
            density = current / np.where(matched, cuts, np.inf)
            amount = [f"{value:g} cuts" for value in cuts]
        row = {"supply": supply, "layer": layer, "kind": kind, "unit": unit, "segments": len(data), "matched": int(matched.sum())}
        rows.append(row)

        # Name segments that found no shape
        if not matched.all():
            first = int(np.argmax(~matched))
            failures.append(("unmatched", f"{supply} {layer}: {len(data) - row['matched']} of {len(data)} segments match no {kind} "
                                          f"in the DEF, first {where(points, first, units)}"))

        # Compare the worst segment with the layer's limit
        limit = layers.get(layer, {}).get("limit")
        if limit is None:
            problem = layers.get(layer, {}).get("problem")
            failures.append(("no_limit", f"{supply} {layer}: {len(data)} segments carry current but the LEF gives no limit"
                                         + (f" ({problem})" if problem else "")))
            continue
        if not matched.any():
            continue
        limit *= limit_scale
        worst = int(np.argmax(np.where(matched, density, -1)))
        row.update(density=float(density[worst]), limit=limit, ratio=float(density[worst]) / limit,
                   amount=amount[worst], where=where(points, worst, units), offset=float(np.max(offset[matched])) / units)
        over = matched & (density > limit)
        if over.any():
            failures.append(("over_limit", f"{supply} {layer}: {int(over.sum())} of {len(data)} segments above {limit:g} {unit}, "
                                           f"worst {row['density']:.4g} {unit} at {row['where']}"))
    return rows


def judge_vias(supply, metals, points, current, vias, layers, units):
    placed = vias.get(metals, [])
    chosen, offset = match_vias(points, [item[:4] for item in placed], NODE_OFFSET_UM * units)
    matched = chosen >= 0
    cuts = np.array([placed[k][4]["cuts"] if k >= 0 else 0 for k in chosen], dtype=float)

    # Add up segments that land on one via, because each would see only part of its current
    shared = int(matched.sum()) - len(set(chosen[matched].tolist()))
    if shared:
        totals = defaultdict(float)
        for k, amps in zip(chosen[matched], current[matched]):
            totals[k] += amps
        current = np.array([totals[k] if k >= 0 else amps for k, amps in zip(chosen, current)])
        say(f"  {supply} {metals[0]}-{metals[1]}: {shared} segments share a via with another, currents added")

    # Name the cut layer from the vias found, or from the LEF's layer order
    found = {placed[k][4]["cut_layer"] for k in chosen[matched]}
    between = [name for name, item in layers.items() if item["type"] == "CUT"
               and layers[metals[0]]["index"] < item["index"] < layers[metals[1]]["index"]]
    if len(found) == 1:
        layer = found.pop()
    else:
        layer = "/".join(sorted(found) or between) or f"{metals[0]}-{metals[1]}"
    return layer, cuts, current, offset


def where(points, k, units):
    x0, y0, x1, y1 = (float(points[n][k]) / units for n in range(4))
    if (x0, y0) == (x1, y1):
        return f"({x0:.3f} {y0:.3f})"
    return f"({x0:.3f} {y0:.3f})-({x1:.3f} {y1:.3f})"


def finish(args, rows, failures, started):
    lines = [f"{'supply':<7} {'layer':<10} {'kind':<5} {'segments':>9} {'worst':>10} {'limit':>6} {'unit':<7} {'ratio':>6} {'at':<10} {'offset':>7}  location"]
    for row in rows:
        if "density" in row:
            lines.append(f"{row['supply']:<7} {row['layer']:<10} {row['kind']:<5} {row['segments']:>9} {row['density']:>10.4g} {row['limit']:>6.3g} "
                         f"{row['unit']:<7} {row['ratio']:>6.3f} {row['amount']:<10} {row['offset']:>7.3f}  {row['where']}")
        else:
            lines.append(f"{row['supply']:<7} {row['layer']:<10} {row['kind']:<5} {row['segments']:>9} {'-':>10} {'-':>6} {row['unit']:<7} {'-':>6} "
                         f"{'-':<10} {'-':>7}  not judged")
    for item, message in failures:
        lines.append(f"FAIL {item} {message}")

    # Sum up
    segments = sum(row["segments"] for row in rows)
    judged = [row for row in rows if "density" in row]
    scale = f", limits scaled by {args.limit_scale:g}" if args.limit_scale != 1.0 else ""
    summary = f"{len(rows)} supply layers, {segments} segments"
    if judged:
        worst = max(judged, key=lambda row: row["ratio"])
        summary += f", worst ratio {worst['ratio']:.3f} ({worst['supply']} {worst['layer']}){scale}"
    if not judged and not failures:
        failures.append(("input", "no segment judged"))
    if failures:
        counts = defaultdict(int)
        for item, _ in failures:
            counts[item] += 1
        lines.append(f"FAIL current {summary}; " + ", ".join(f"{item} {count}" for item, count in counts.items()))
    else:
        lines.append(f"PASS current {summary}")

    # Write the report
    elapsed = time.time() - started
    header = [
        "Power grid current density",
        "",
        f"DEF: {args.def_path}",
        f"Limits: {args.lef}",
        *(f"Macro pins: {path}" for path in args.macro_lef),
        f"Currents: {' '.join(args.currents)}",
        f"Nodes may sit up to {NODE_OFFSET_UM} um beside their shape and {END_SLACK_UM} um past its end; the offset column gives the largest used.",
        f"Run time: {elapsed:.1f} s",
        "",
    ]
    os.makedirs(os.path.dirname(os.path.abspath(args.out)), exist_ok=True)
    with open(args.out, "w") as report:
        report.write("\n".join(header + lines) + "\n")
    for line in lines:
        print(line, flush=True)
    say(f"wrote {args.out} in {elapsed:.1f} s")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
