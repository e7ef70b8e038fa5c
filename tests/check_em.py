#!/usr/bin/env python3
"""Current density of the supply grid against the technology LEF, and the static drop."""

import argparse
import bisect
import csv
import math
import re
import sys
import tomllib
from collections import defaultdict
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from signoff_config import power_sources  # noqa: E402

CURRENT_COLUMNS = ["Node0 Layer", "Node0 X location", "Node0 Y location",
                   "Node1 Layer", "Node1 X location", "Node1 Y location", "Current"]
VOLTAGE_COLUMNS = ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]
BUCKET_UM = 20.0
TOLERANCE_DBU = 5
VIA_REACH_UM = 10.0
ORIENTATIONS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}
PIN_TURNS = {"N": lambda x, y: (x, y), "W": lambda x, y: (-y, x), "S": lambda x, y: (-x, -y), "E": lambda x, y: (y, -x),
             "FN": lambda x, y: (-x, y), "FS": lambda x, y: (x, -y), "FW": lambda x, y: (y, x), "FE": lambda x, y: (-y, -x)}


class InputError(Exception):
    pass


# LEF

def read_lefs(paths):
    """Layers with their DC limits, fixed vias and the supply pins of every master."""
    layers, vias, masters = {}, {}, {}
    for path in paths:
        block = layer = pin = via = master = None
        port_layer = None
        for number, line in enumerate(Path(path).read_text(errors="replace").splitlines(), 1):
            words = line.split("#")[0].replace(";", " ; ").split()
            if not words:
                continue
            where = f"{path}:{number}"
            key = words[0].upper()    # the kit's technology LEF writes "Via"
            if block is None:
                if key == "LAYER" and len(words) >= 2:
                    block, layer = "layer", words[1]
                    layers[layer] = {"type": None, "limit": None, "order": len(layers)}
                elif key == "VIA" and len(words) >= 2:
                    block, via = "via", words[1]
                    vias[via] = {"rects": defaultdict(list)}
                    port_layer = None
                elif key == "MACRO" and len(words) >= 2:
                    block, master = "macro", words[1]
                    masters[master] = {"class": None, "size": None, "pins": {}}
                elif key in ("VIARULE", "SITE", "PROPERTYDEFINITIONS", "SPACING", "NONDEFAULTRULE"):
                    block = ("skip", words[1] if len(words) >= 2 and key != "PROPERTYDEFINITIONS" else key)
                continue
            if key == "END" and len(words) >= 2:
                name = words[1]
                if (block == "layer" and name == layer) or (block == "via" and name == via) \
                        or (block == "macro" and name == master) or (isinstance(block, tuple) and name == block[1]):
                    block = layer = via = master = pin = None
                    continue
                if block == "macro" and name == pin:
                    pin = None
                continue
            if block == "layer":
                if key == "TYPE":
                    layers[layer]["type"] = words[1]
                elif key == "DCCURRENTDENSITY":
                    if len(words) != 4 or words[1] != "AVERAGE" or words[3] != ";":
                        raise InputError(f"{where}: DCCURRENTDENSITY is read only as AVERAGE value: {line.strip()}")
                    layers[layer]["limit"] = float(words[2])
            elif block == "via":
                if key == "LAYER":
                    port_layer = words[1]
                elif key == "RECT" and port_layer:
                    vias[via]["rects"][port_layer].append(tuple(float(value) for value in words[1:5]))
            elif block == "macro":
                if key == "CLASS" and masters[master]["class"] is None:
                    masters[master]["class"] = words[1]
                elif key == "SIZE":
                    masters[master]["size"] = (float(words[1]), float(words[3]))
                elif key == "PIN":
                    pin = words[1]
                    masters[master]["pins"][pin] = []
                elif key == "OBS":
                    pin = "OBS"
                    masters[master]["pins"].pop("OBS", None)
                elif pin and pin != "OBS":
                    if key == "LAYER":
                        port_layer = words[1]
                    elif key == "RECT":
                        values = [value for value in words[1:] if value not in (";", "MASK")]
                        if values and not re.fullmatch(r"-?[\d.]+", values[0]):
                            raise InputError(f"{where}: unparsed RECT: {line.strip()}")
                        masters[master]["pins"][pin].append((port_layer, tuple(float(v) for v in values[-4:])))
                    elif key == "POLYGON":
                        raise InputError(f"{where}: pin polygons are not read")
    routing = [name for name, layer in layers.items() if layer["type"] == "ROUTING"]
    cuts = {}
    for lower, upper in zip(routing, routing[1:]):
        between = [name for name, layer in layers.items()
                   if layer["type"] == "CUT" and layers[lower]["order"] < layer["order"] < layers[upper]["order"]]
        if len(between) == 1:
            cuts[(lower, upper)] = between[0]
    return layers, cuts, vias, masters


# DEF

def split_statements(lines, start, section):
    statements, pending = [], []
    for index in range(start, len(lines)):
        text = lines[index].strip()
        if text.startswith("END ") and text.split()[1:2] == [section]:
            return statements, index
        if not text or text.startswith("#"):
            continue
        pending.append(text)
        if text.endswith(";"):
            statements.append(" ".join(pending))
            pending = []
    raise InputError(f"section {section} has no END line")


def via_from_rules(name, text):
    """Cut count, outline and metal boxes of a via generated by a rule."""
    fields = dict(re.findall(r"\+ (\w+) ([^+;]+)", text))
    unknown = set(fields) - {"VIARULE", "CUTSIZE", "LAYERS", "CUTSPACING", "ENCLOSURE", "ROWCOL", "ORIGIN", "OFFSET"}
    if unknown:
        raise InputError(f"via {name}: unparsed fields {sorted(unknown)}")
    try:
        cut_x, cut_y = (int(v) for v in fields["CUTSIZE"].split())
        bottom, cut, top = fields["LAYERS"].split()
        space_x, space_y = (int(v) for v in fields["CUTSPACING"].split())
        enclosure = [int(v) for v in fields["ENCLOSURE"].split()]
        rows, columns = (int(v) for v in fields.get("ROWCOL", "1 1").split())
        origin = [int(v) for v in fields.get("ORIGIN", "0 0").split()]
    except (KeyError, ValueError):
        raise InputError(f"via {name}: unparsed rule fields")
    width = columns * cut_x + (columns - 1) * space_x
    height = rows * cut_y + (rows - 1) * space_y
    array = (origin[0] - width // 2, origin[1] - height // 2, origin[0] + width - width // 2, origin[1] + height - height // 2)
    metals = {bottom: (array[0] - enclosure[0], array[1] - enclosure[1], array[2] + enclosure[0], array[3] + enclosure[1]),
              top: (array[0] - enclosure[2], array[1] - enclosure[3], array[2] + enclosure[2], array[3] + enclosure[3])}
    box = (min(m[0] for m in metals.values()), min(m[1] for m in metals.values()),
           max(m[2] for m in metals.values()), max(m[3] for m in metals.values()))
    return {"bottom": bottom, "top": top, "cut": cut, "cuts": rows * columns, "box": box, "metals": metals}


def via_from_rects(name, rects, layers):
    """Cut count, outline and metal boxes of a via drawn as rectangles in DBU."""
    cut_layers = [layer for layer in rects if layers.get(layer, {}).get("type") == "CUT"]
    metal = sorted((layer for layer in rects if layers.get(layer, {}).get("type") == "ROUTING"),
                   key=lambda layer: layers[layer]["order"])
    if len(cut_layers) != 1 or len(metal) != 2:
        raise InputError(f"via {name} does not join two routing layers through one cut layer")

    def outline(boxes):
        return (min(b[0] for b in boxes), min(b[1] for b in boxes), max(b[2] for b in boxes), max(b[3] for b in boxes))

    return {"bottom": metal[0], "top": metal[1], "cut": cut_layers[0], "cuts": len(rects[cut_layers[0]]),
            "box": outline([box for layer in rects for box in rects[layer]]),
            "metals": {layer: outline(rects[layer]) for layer in metal}}


def read_def(path, nets, layers, lef_vias, masters):
    lines = Path(path).read_text(errors="replace").splitlines()
    dbu, vias, components = None, {}, {}
    special = {net: {"wires": [], "vias": [], "via_metals": [], "pins": set()} for net in nets}
    pins = {net: [] for net in nets}
    index = 0
    while index < len(lines):
        text = lines[index].strip()
        index += 1
        if text.startswith("UNITS DISTANCE MICRONS"):
            dbu = int(text.split()[3])
        elif text.startswith("VIAS "):
            body, index = split_statements(lines, index, "VIAS")
            for statement in body:
                name = statement.split()[1]
                if "+ VIARULE" in statement:
                    vias[name] = via_from_rules(name, statement)
                else:
                    rects = defaultdict(list)
                    for layer, *box in re.findall(r"\+ RECT (\S+)(?: \+ MASK \d+)? \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)",
                                                  statement):
                        rects[layer].append(tuple(int(v) for v in box))
                    if not rects:
                        raise InputError(f"via {name}: unparsed definition")
                    vias[name] = via_from_rects(name, rects, layers)
        elif text.startswith("COMPONENTS "):
            body, index = split_statements(lines, index, "COMPONENTS")
            for statement in body:
                match = re.match(r"- (\S+) (\S+) .*?\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", statement)
                if match:
                    name, master, x, y, orient = match.groups()
                    components[name] = (master, int(x), int(y), orient)
        elif text.startswith("PINS "):
            body, index = split_statements(lines, index, "PINS")
            for statement in body:
                net = re.search(r"\+ NET (\S+)", statement)
                if not net or net.group(1) not in nets:
                    continue
                for port in statement.split("+ PORT")[1:] if "+ PORT" in statement else [statement]:
                    shape = re.search(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", port)
                    place = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", port)
                    if shape and place:
                        layer, *box = shape.groups()
                        x, y = int(place.group(1)), int(place.group(2))
                        box = [int(v) for v in box]
                        turn = PIN_TURNS.get(place.group(3))
                        if turn is None:
                            raise InputError(f"pin of {net.group(1)} has orientation {place.group(3)}")
                        corners = [turn(box[0], box[1]), turn(box[2], box[3])]
                        pins[net.group(1)].append((layer, (x + min(c[0] for c in corners), y + min(c[1] for c in corners),
                                                           x + max(c[0] for c in corners), y + max(c[1] for c in corners))))
        elif text.startswith("SPECIALNETS "):
            body, index = split_statements(lines, index, "SPECIALNETS")
            for statement in body:
                name = statement.split()[1]
                if name in special:
                    read_special_net(name, statement, special[name], vias, lef_vias, layers, dbu)
        elif text.startswith("NETS "):
            _, index = split_statements(lines, index, "NETS")
    if dbu is None:
        raise InputError(f"{path} has no UNITS line")
    return dbu, vias, components, special, pins


def read_special_net(name, statement, net, vias, lef_vias, layers, dbu):
    head = statement.split("+", 1)[0]
    net["pins"] = set(re.findall(r"\( (\S+) (\S+) \)", head))
    tokens = statement.replace(";", " ; ").split()
    index = tokens.index("+") if "+" in tokens else len(tokens)
    layer = width = last = None
    while index < len(tokens):
        token = tokens[index]
        if token == "+" and index + 1 < len(tokens):
            keyword = tokens[index + 1]
            if keyword in ("ROUTED", "FIXED", "COVER", "SHIELD"):
                index += 2 + (keyword == "SHIELD")
                layer, width, last = tokens[index], int(tokens[index + 1]), None
                index += 2
            elif keyword in ("SHAPE", "STYLE", "MASK"):
                index += 3
            elif keyword == "RECT":
                box = [int(v) for v in tokens[index + 4:index + 6] + tokens[index + 8:index + 10]]
                net["wires"].append((tokens[index + 2], (min(box[0], box[2]), min(box[1], box[3]),
                                                         max(box[0], box[2]), max(box[1], box[3]))))
                index += 11
            elif keyword in ("USE", "SOURCE", "WEIGHT", "VOLTAGE", "ORIGINAL", "PATTERN", "ESTCAP", "FIXEDBUMP"):
                index += 3
            elif keyword == "PROPERTY":
                index += 4
            else:
                raise InputError(f"special net {name}: unparsed option + {keyword}")
        elif token == "NEW":
            layer, width, last = tokens[index + 1], int(tokens[index + 2]), None
            index += 3
        elif token == "(":
            closing = tokens.index(")", index)
            values = tokens[index + 1:closing]
            x = last[0] if values[0] == "*" else int(values[0])
            y = last[1] if values[1] == "*" else int(values[1])
            if last is not None:
                if last[0] != x and last[1] != y:
                    raise InputError(f"a diagonal special wire on {layer} at ({x}, {y})")
                half = width // 2
                net["wires"].append((layer, (min(last[0], x) - half, min(last[1], y) - half,
                                             max(last[0], x) + half, max(last[1], y) + half)))
            last = (x, y)
            index = closing + 1
        elif token == ";":
            break
        else:
            definition = vias.get(token)
            if definition is None and token in lef_vias:
                rects = {layer: [tuple(round(v * dbu) for v in box) for box in boxes]
                         for layer, boxes in lef_vias[token]["rects"].items()}
                definition = vias[token] = via_from_rects(token, rects, layers)
            if definition is None or last is None:
                raise InputError(f"special net {name}: unparsed wiring token {token}")
            if index + 1 < len(tokens) and tokens[index + 1] == "DO":
                raise InputError(f"via arrays (DO ... BY) are not read: {token}")
            box = definition["box"]
            net["vias"].append((definition, (last[0] + box[0], last[1] + box[1], last[0] + box[2], last[1] + box[3])))
            for metal, box in definition["metals"].items():
                net["via_metals"].append((metal, (last[0] + box[0], last[1] + box[1], last[0] + box[2], last[1] + box[3])))
            index += 1


def transform(rect, size, place):
    """A LEF rectangle of a master of the given size, placed at (x, y) with a DEF orientation."""
    (width, height), (x, y, orient) = size, place
    corners = [(rect[0], rect[1]), (rect[2], rect[3])]
    moved = []
    for px, py in corners:
        px, py = {"N": (px, py), "S": (width - px, height - py), "FN": (width - px, py), "FS": (px, height - py),
                  "W": (height - py, px), "E": (py, width - px), "FW": (py, px), "FE": (height - py, width - px)}[orient]
        moved.append((px, py))
    return (x + min(p[0] for p in moved), y + min(p[1] for p in moved),
            x + max(p[0] for p in moved), y + max(p[1] for p in moved))


def instance_pin_shapes(net, components, masters, dbu):
    """Supply pin shapes of blocks and pads on the net; standard cells sit under the rails."""
    shapes = []
    wildcard = {pin for owner, pin in net["pins"] if owner == "*"}
    named = {(owner, pin) for owner, pin in net["pins"] if owner not in ("*", "PIN")}
    for name, (master, x, y, orient) in components.items():
        info = masters.get(master)
        if info is None or info["class"] == "CORE" or info["size"] is None:
            continue
        if orient not in ORIENTATIONS:
            raise InputError(f"component {name} has orientation {orient}")
        size = tuple(round(v * dbu) for v in info["size"])
        for pin, geometry in info["pins"].items():
            if pin in wildcard or (name, pin) in named:
                for layer, rect in geometry:
                    scaled = tuple(round(v * dbu) for v in rect)
                    shapes.append((layer, transform(scaled, size, (x, y, orient))))
    return shapes


# SPATIAL INDEX

class Grid:
    def __init__(self, dbu):
        self.step = int(BUCKET_UM * dbu)
        self.cells = defaultdict(list)

    def add(self, box, item):
        for ix in range(box[0] // self.step, box[2] // self.step + 1):
            for iy in range(box[1] // self.step, box[3] // self.step + 1):
                self.cells[(ix, iy)].append((box, item))

    def at(self, x, y):
        return [item for box, item in self.cells.get((x // self.step, y // self.step), [])
                if box[0] - TOLERANCE_DBU <= x <= box[2] + TOLERANCE_DBU and box[1] - TOLERANCE_DBU <= y <= box[3] + TOLERANCE_DBU]


# CSV

def read_rows(path, columns):
    if not path.is_file():
        raise InputError(f"{path} is missing")
    with open(path, newline="") as stream:
        reader = csv.reader(stream)
        header = next(reader, None)
        if header is None:
            raise InputError(f"{path} is empty")
        header = [name.strip() for name in header]
        if sorted(header) != sorted(columns):
            raise InputError(f"{path}: columns {header} are not the expected {columns}")
        order = [header.index(name) for name in columns]
        rows = []
        for line_number, row in enumerate(reader, 2):
            if len(row) != len(columns):
                raise InputError(f"{path}:{line_number}: unparsed line: {','.join(row)[:80]}")
            rows.append((line_number, [row[i].strip() for i in order]))
    if not rows:
        raise InputError(f"{path} holds no rows")
    return rows


def number(text, where):
    try:
        value = float(text)
    except ValueError:
        raise InputError(f"{where}: unparsed number {text!r}")
    if not math.isfinite(value):
        raise InputError(f"{where}: unparsed number {text!r}")
    return value


# CHECKS

def narrow(box):
    return min(box[2] - box[0], box[3] - box[1])


def limit_of(layers, layer):
    if layers[layer]["limit"] is None:
        raise InputError(f"the technology LEF gives {layer} no DCCURRENTDENSITY")
    return layers[layer]["limit"]


def centre_of(box):
    return ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)


def span(box, axis):
    return box[2 + axis] - box[axis]


def check_net(net, folder, layers, cuts, masters, design, sources, options):
    dbu, vias, components, special, pins = design
    drawn = special[net]["wires"] + pins[net]
    shapes = drawn + instance_pin_shapes(special[net], components, masters, dbu) + special[net]["via_metals"]
    first_via_metal = len(shapes) - len(special[net]["via_metals"])
    wire_grid, via_grid, cell_grid = defaultdict(lambda: Grid(dbu)), defaultdict(lambda: Grid(dbu)), Grid(dbu)
    for serial, (layer, box) in enumerate(shapes):
        wire_grid[layer].add(box, serial)
    for serial, (definition, box) in enumerate(special[net]["vias"]):
        via_grid[(definition["bottom"], definition["top"])].add(box, serial)
    for name, (master, x, y, orient) in components.items():
        info = masters.get(master)
        if info and info["class"] == "CORE" and info["size"]:
            size = tuple(round(v * dbu) for v in info["size"])
            cell_grid.add(transform((0, 0) + size, size, (x, y, orient)), name)

    def nearest_via(grid, points):
        # The buckets around each point count too: a via within reach may
        # lie in the next bucket.
        near = [(max(box[0] - x, x - box[2], box[1] - y, y - box[3]), serial)
                for x, y in points for dx in (-1, 0, 1) for dy in (-1, 0, 1)
                for box, serial in grid.cells.get((x // grid.step + dx, y // grid.step + dy), [])]
        near = [entry for entry in near if entry[0] <= VIA_REACH_UM * dbu]
        return min(near)[1] if near else None

    rows = read_rows(folder / f"{net}.current.csv", CURRENT_COLUMNS)
    wires, via_rows, unresolved, cell_pins, edges = [], defaultdict(list), [], [], []
    for line, (layer0, x0, y0, layer1, x1, y1, current) in rows:
        where = f"{net}.current.csv:{line}"
        for layer in (layer0, layer1):
            if layer not in layers or layers[layer]["type"] not in ("ROUTING", "CUT"):
                raise InputError(f"{where}: layer {layer} is not in the technology LEF")
        p0 = (round(number(x0, where) * dbu), round(number(y0, where) * dbu))
        p1 = (round(number(x1, where) * dbu), round(number(y1, where) * dbu))
        amps = abs(number(current, where)) * options.scale
        edges.append((layer0, p0, layer1, p1, amps))
        if layer0 == layer1:
            first, second = set(wire_grid[layer0].at(*p0)), set(wire_grid[layer0].at(*p1))
            both = first & second
            axis = 0 if abs(p1[0] - p0[0]) >= abs(p1[1] - p0[1]) else 1
            drawn_both = [s for s in both if s < first_via_metal]
            if drawn_both or both:
                serial = max(drawn_both or both, key=lambda s: (narrow(shapes[s][1]), -s))
                wires.append((layer0, serial, narrow(shapes[serial][1]), p0, p1, amps))
            elif first and second:
                # A segment from one shape into the next, such as a pad ring
                # bus across an I/O filler, is held to the narrower cross-section.
                width = min(max(span(shapes[s][1], 1 - axis) for s in side) for side in (first, second))
                wires.append((layer0, None, width, p0, p1, amps))
            elif cell_grid.at(*p0) or cell_grid.at(*p1):
                cell_pins.append(amps)
            else:
                unresolved.append((layer0, p0, p1, amps))
        else:
            if layers[layer0]["order"] > layers[layer1]["order"]:
                layer0, p0, layer1, p1 = layer1, p1, layer0, p0
            if (layer0, layer1) not in cuts:
                raise InputError(f"{where}: {layer0} and {layer1} are not neighbouring routing layers")
            grid = via_grid[(layer0, layer1)]
            # Vias of a strap and of a pad stub can overlap, so the nearest
            # centre takes the connection.
            found = grid.at(*p0) or grid.at(*p1)
            boxes = special[net]["vias"]
            serial = min(found, key=lambda s: math.dist(p0, centre_of(boxes[s][1]))) if found else nearest_via(grid, (p0, p1))
            if serial is None:
                unresolved.append((cuts[(layer0, layer1)], p0, p1, amps))
            else:
                via_rows[serial].append((p0, amps))

    items = []

    # WIRES
    # A wide wire is meshed into parallel lanes, so each segment is judged by
    # the sum of all segments of its shape that cross its midpoint.
    by_shape = defaultdict(list)
    for layer, serial, width, p0, p1, amps in wires:
        if serial is None:
            limit_ma = options.derate * limit_of(layers, layer) * width / dbu
            items.append((layer, "wire", 1e3 * amps / limit_ma, 1e3 * amps, limit_ma, f"{width / dbu:g} um",
                          ((p0[0] + p1[0]) / 2 / dbu, (p0[1] + p1[1]) / 2 / dbu)))
        else:
            by_shape[serial].append((layer, p0, p1, amps))
    for serial, segments in by_shape.items():
        layer, box = shapes[serial]
        axis = 0 if box[2] - box[0] >= box[3] - box[1] else 1
        along = [(min(p0[axis], p1[axis]), max(p0[axis], p1[axis]), amps) for _, p0, p1, amps in segments
                 if abs(p1[axis] - p0[axis]) >= abs(p1[1 - axis] - p0[1 - axis]) and p0[axis] != p1[axis]]
        starts = sorted((low, amps) for low, _, amps in along)
        ends = sorted((high, amps) for _, high, amps in along)
        start_keys, end_keys = [s[0] for s in starts], [e[0] for e in ends]
        start_sums, end_sums = [0.0], [0.0]
        for _, amps in starts:
            start_sums.append(start_sums[-1] + amps)
        for _, amps in ends:
            end_sums.append(end_sums[-1] + amps)
        width_um = narrow(box) / dbu
        limit_ma = options.derate * limit_of(layers, layer) * width_um
        for _, p0, p1, amps in segments:
            through = amps
            if abs(p1[axis] - p0[axis]) >= abs(p1[1 - axis] - p0[1 - axis]) and p0[axis] != p1[axis]:
                middle = (p0[axis] + p1[axis]) / 2
                through = start_sums[bisect.bisect_left(start_keys, middle)] - end_sums[bisect.bisect_right(end_keys, middle)]
                through = max(through, amps)
            items.append((layer, "wire", 1e3 * through / limit_ma, 1e3 * through, limit_ma,
                          f"{width_um:g} um", ((p0[0] + p1[0]) / 2 / dbu, (p0[1] + p1[1]) / 2 / dbu)))

    # VIAS
    # The solver splits a via array into a few connections. Each takes an
    # equal share of the cuts, and its current is spread over that share.
    for serial, connections in via_rows.items():
        definition, box = special[net]["vias"][serial]
        share = definition["cuts"] / len(connections)
        worst = max(amps for _, amps in connections)
        per_cut = worst / share
        limit_ma = options.derate * limit_of(layers, definition["cut"])
        centre = ((box[0] + box[2]) / 2 / dbu, (box[1] + box[3]) / 2 / dbu)
        items.append((definition["cut"], "via", 1e3 * per_cut / limit_ma, 1e3 * per_cut, limit_ma,
                      f"{definition['cuts']} cuts", centre))

    # PAD CONNECTIONS
    # The solver feeds the net at the nodes under each source, so the pad's
    # whole current leaves through the edges that touch them.
    for layer, x_um, y_um in sources:
        point = (round(x_um * dbu), round(y_um * dbu))
        under = [shapes[s][1] for s in wire_grid[layer].at(*point) if s < len(drawn)] if layer in layers else []
        if not under:
            raise InputError(f"source ({layer}, {x_um:g}, {y_um:g}) of {net} lies on no wire of the DEF")
        box = min(under, key=narrow)
        half = narrow(box) // 2
        square = (max(point[0] - half, box[0]), max(point[1] - half, box[1]),
                  min(point[0] + half, box[2]), min(point[1] + half, box[3]))

        def fed(node_layer, node):
            return node_layer == layer and square[0] <= node[0] <= square[2] and square[1] <= node[1] <= square[3]

        total = sum(amps for layer0, p0, layer1, p1, amps in edges if fed(layer0, p0) != fed(layer1, p1))
        if total == 0.0:
            candidates = [(math.dist(p, point), p) for layer0, p0, layer1, p1, _ in edges
                          for node_layer, p in ((layer0, p0), (layer1, p1)) if node_layer == layer
                          and box[0] <= p[0] <= box[2] and box[1] <= p[1] <= box[3]]
            if not candidates:
                raise InputError(f"no node of {net} lies on the wire under source ({layer}, {x_um:g}, {y_um:g})")
            nearest = min(candidates)[1]
            total = sum(amps for layer0, p0, layer1, p1, amps in edges
                        if ((layer0, p0) == (layer, nearest)) != ((layer1, p1) == (layer, nearest)))
        width_um = narrow(box) / dbu
        limit_ma = options.derate * limit_of(layers, layer) * width_um
        items.append((layer, "pad", 1e3 * total / limit_ma, 1e3 * total, limit_ma, f"{width_um:g} um", (x_um, y_um)))
    return items, unresolved, cell_pins, len(rows)


def drop_of(net, folder, supply, layers):
    rows = read_rows(folder / f"{net}.voltage.csv", VOLTAGE_COLUMNS)
    worst = None
    for line, (instance, terminal, layer, x, y, voltage) in rows:
        where = f"{net}.voltage.csv:{line}"
        if layer not in layers:
            raise InputError(f"{where}: layer {layer} is not in the technology LEF")
        volts = number(voltage, where)
        drop = volts if net.upper().startswith(("VSS", "GND")) else supply - volts
        if worst is None or drop > worst[0]:
            worst = (drop, instance.replace("\\", ""), terminal, number(x, where), number(y, where))
    return worst, len(rows)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--ir", required=True, help="folder of NET.current.csv and NET.voltage.csv")
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--config", required=True, help="sign-off configuration holding power.sources")
    parser.add_argument("--nets", nargs="+", default=["VDD", "VSS"])
    parser.add_argument("--supply", type=float, required=True, help="supply in volts")
    parser.add_argument("--scale", type=float, default=1.25, help="factor on every current")
    parser.add_argument("--derate", type=float, default=0.7, help="share of the LEF limit allowed")
    parser.add_argument("--worst", type=int, default=3, help="items shown per layer")
    parser.add_argument("--items", help="file for every judged item, worst first")
    options = parser.parse_args()
    folder = Path(options.ir)

    try:
        layers, cuts, lef_vias, masters = read_lefs(options.lef)
        sources = power_sources(options.config)
        design = read_def(options.def_path, options.nets, layers, lef_vias, masters)
    except (InputError, OSError, tomllib.TOMLDecodeError, ValueError, IndexError) as error:
        print(f"FAIL {error}")
        return 1

    failures, summary, drops, judged = [], [], [], []
    for net in options.nets:
        try:
            if not sources.get(net):
                raise InputError(f"the configuration gives no power.sources.{net}")
            items, unresolved, cell_pins, count = check_net(net, folder, layers, cuts, masters, design,
                                                            sources[net], options)
            worst_drop, pins = drop_of(net, folder, options.supply, layers)
        except (InputError, OSError, ValueError, IndexError) as error:
            failures.append(f"{net}: {error}")
            continue

        judged.extend((net, *item) for item in items)

        # WORST ITEMS
        print(f"{net}: {count} resistors, {len(items)} items, currents x {options.scale:g} "
              f"against {options.derate:g} x DCCURRENTDENSITY")
        print(f"  {'layer':<10}{'kind':<6}{'at (um)':<24}{'size':<12}"
              f"{f'x{options.scale:g} (mA)':>14}{'limit (mA)':>12}{'ratio':>8}")
        by_layer = defaultdict(list)
        for item in items:
            by_layer[(item[0], item[1])].append(item)
        for key in sorted(by_layer, key=lambda key: (key[1] != "pad", layers[key[0]]["order"], key[1])):
            ranked = sorted(by_layer[key], key=lambda item: -item[2])
            for layer, kind, ratio, current, limit, size, (x, y) in ranked if key[1] == "pad" else ranked[:options.worst]:
                print(f"  {layer:<10}{kind:<6}{f'({x:.2f}, {y:.2f})':<24}{size:<12}{current:>14.4f}{limit:>12.3f}{ratio:>8.3f}")
            over = [item for item in ranked if item[2] > 1.0]
            summary.append((net, key[0], key[1], len(ranked), ranked[0][2], len(over)))
            for layer, kind, ratio, current, limit, size, (x, y) in over[:10]:
                failures.append(f"{net} {layer} {kind} at ({x:.2f}, {y:.2f}) um carries {current:.3f} mA, "
                                f"{ratio:.2f} x the allowed {limit:.3f} mA")
            if len(over) > 10:
                failures.append(f"{net} {key[0]} {key[1]}: {len(over) - 10} more items over the limit")
        if cell_pins:
            print(f"  {len(cell_pins)} resistors from the rails into standard-cell pins are not judged "
                  f"(largest {1e3 * max(cell_pins):.4f} mA)")
        if unresolved:
            kinds = defaultdict(int)
            for layer, *_ in unresolved:
                kinds[layer] += 1
            layer, p0, _, amps = max(unresolved, key=lambda entry: entry[3])
            failures.append(f"{net}: {len(unresolved)} resistors lie on no wire, via or pin of the DEF "
                            f"({', '.join(f'{name} {n}' for name, n in kinds.items())}), the largest "
                            f"{1e3 * amps:.4f} mA at ({p0[0] / design[0]:.2f}, {p0[1] / design[0]:.2f}) on {layer}")
        drops.append((net, pins, *worst_drop))
        print()

    # SUMMARY
    print(f"{'net':<6}{'layer':<10}{'kind':<6}{'items':>8}{'worst ratio':>13}{'over':>6}")
    for net, layer, kind, count, worst, over in summary:
        print(f"{net:<6}{layer:<10}{kind:<6}{count:>8}{worst:>13.3f}{over:>6}")
    print()
    print(f"{'net':<6}{'pins':>8}{'drop (mV)':>11}{'of supply':>11}{f'x{options.scale:g} (mV)':>12}  worst pin")
    for net, pins, drop, instance, terminal, x, y in drops:
        print(f"{net:<6}{pins:>8}{1e3 * drop:>11.2f}{f'{100.0 * drop / options.supply:.2f}%':>11}"
              f"{1e3 * drop * options.scale:>12.2f}  {instance}/{terminal} ({x:.2f}, {y:.2f})")
    if options.items:
        with open(options.items, "w") as stream:
            stream.write(f"net\tlayer\tkind\tx_um\ty_um\tsize\tx{options.scale:g}_ma\tlimit_ma\tratio\n")
            for net, layer, kind, ratio, current, limit, size, (x, y) in sorted(judged, key=lambda item: -item[3]):
                stream.write(f"{net}\t{layer}\t{kind}\t{x:.2f}\t{y:.2f}\t{size}\t{current:.5f}\t{limit:.3f}\t{ratio:.4f}\n")
    for failure in failures:
        print(f"FAIL {failure}")
    print("PASS" if not failures else f"{len(failures)} failures")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
