#!/usr/bin/env python3
import argparse
import csv
import re
import sys
import textwrap

SIDES = ("W", "N", "E", "S")
SIDE_NAMES = {"W": "west", "N": "north", "E": "east", "S": "south"}
# The kit names the core supply pins vdd and vss and the pad ring's own
# supply pins iovdd and iovss.
RING_PINS = {"core": ("vdd", "vss"), "I/O": ("iovdd", "iovss")}
RING_OF_PIN = {pin: ring for ring, pins in RING_PINS.items() for pin in pins}
COLUMNS = ("side", "slot", "x_um", "y_um", "instance", "cell", "signal", "direction", "drive", "domain")


class PadMapError(Exception):
    pass


def read_macros(paths):
    macros = {}
    for path in paths:
        name = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    name = words[1]
                    macros[name] = {"class": "", "size": None}
                elif name and words[0] == "CLASS":
                    macros[name]["class"] = " ".join(words[1:]).rstrip(" ;")
                elif name and words[0] == "SIZE":
                    macros[name]["size"] = (float(words[1]), float(words[3]))
                elif name and words[0] == "END" and len(words) > 1 and words[1] == name:
                    name = None
    return macros


def section(text, name):
    match = re.search(r"^%s\b[^;]*;(.*?)^END %s\b" % (name, name), text, re.M | re.S)
    if not match:
        raise PadMapError("the DEF has no %s section" % name)
    return [statement.strip() for statement in match.group(1).split(";") if statement.strip().startswith("-")]


def connections(statement):
    head = statement.split("+", 1)[0]
    return re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)


def read_def(path):
    with open(path) as handle:
        text = handle.read()
    design = re.search(r"^DESIGN\s+(\S+)\s*;", text, re.M)
    units = re.search(r"^UNITS DISTANCE MICRONS\s+(\d+)\s*;", text, re.M)
    die = re.search(r"^DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text, re.M)
    if not (design and units and die):
        raise PadMapError("%s has no DESIGN, UNITS or rectangular DIEAREA" % path)
    scale = float(units.group(1))
    layout = {
        "design": design.group(1),
        "die": tuple(int(value) / scale for value in die.groups()),
        "components": {},
        "pins": {},
        "nets": {},
        "wildcards": {},
    }

    for statement in section(text, "COMPONENTS"):
        match = re.match(r"-\s+(\S+)\s+(\S+)", statement)
        place = re.search(r"\+\s*(?:FIXED|PLACED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+)", statement)
        if match and place:
            layout["components"][match.group(1)] = {
                "master": match.group(2),
                "origin": (int(place.group(1)) / scale, int(place.group(2)) / scale),
                "orient": place.group(3),
            }

    for statement in section(text, "PINS"):
        name = re.match(r"-\s+(\S+)", statement).group(1)
        net = re.search(r"\+\s*NET\s+(\S+)", statement)
        direction = re.search(r"\+\s*DIRECTION\s+(\S+)", statement)
        use = re.search(r"\+\s*USE\s+(\S+)", statement)
        places = re.findall(r"\+\s*(?:FIXED|PLACED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", statement)
        layout["pins"][name] = {
            "net": net.group(1) if net else name,
            "direction": direction.group(1) if direction else "",
            "use": use.group(1) if use else "SIGNAL",
            "places": [(int(x) / scale, int(y) / scale) for x, y in places],
        }

    # Pad pins are joined to nets by name, and the supply pins of every
    # pad by the special nets' wildcards.
    for kind in ("SPECIALNETS", "NETS"):
        for statement in section(text, kind):
            net = re.match(r"-\s+(\S+)", statement).group(1)
            for instance, pin in connections(statement):
                if instance == "*":
                    layout["wildcards"][pin] = net
                elif instance in layout["components"]:
                    layout["nets"][(instance, pin)] = net
    return layout


def footprint(component, macros):
    if not macros[component["master"]]["size"]:
        raise PadMapError("no LEF size for %s" % component["master"])
    width, height = macros[component["master"]]["size"]
    if component["orient"] in ("W", "E", "FW", "FE"):
        width, height = height, width
    x, y = component["origin"]
    return (x, y, x + width, y + height)


def nearest_side(box, die):
    distances = {
        "W": box[0] - die[0],
        "S": box[1] - die[1],
        "E": die[2] - box[2],
        "N": die[3] - box[3],
    }
    return min(distances, key=distances.get)


def classify(name, cell, macros):
    lef_class = macros[cell]["class"]
    drive = re.search(r"(\d+)mA", cell)
    if lef_class == "PAD INPUT":
        return "input", "input"
    if lef_class in ("PAD OUTPUT", "PAD INOUT") and drive:
        return lef_class.split()[1].lower(), "%s mA" % drive.group(1)
    if lef_class == "PAD POWER":
        return "supply", "supply"
    raise PadMapError("pad %s: cannot classify cell %s (LEF class '%s')" % (name, cell, lef_class))


def build_map(layout, macros, expected):
    die = layout["die"]
    ring = {name: component for name, component in layout["components"].items()
            if component["master"] in macros and macros[component["master"]]["class"].startswith(("PAD", "COVER"))}

    pads, corners, fillers, bonds = [], [], {}, []
    for name, component in sorted(ring.items()):
        lef_class = macros[component["master"]]["class"]
        box = footprint(component, macros)
        if lef_class.startswith("COVER"):
            bonds.append((name, box))
        elif lef_class == "PAD SPACER":
            width, height = box[2] - box[0], box[3] - box[1]
            if abs(width - height) < 1e-6:
                corners.append((name, component["master"], box))
            else:
                fillers[component["master"]] = fillers.get(component["master"], 0) + 1
        elif lef_class.startswith("PAD"):
            pads.append((name, component, box))
        else:
            raise PadMapError("pad %s: unknown LEF class '%s'" % (name, lef_class))

    if len(pads) != expected:
        raise PadMapError("%d signal and supply pads in the DEF, %d expected" % (len(pads), expected))

    rows = []
    for name, component, box in pads:
        cell = component["master"]
        side = nearest_side(box, die)
        direction, drive = classify(name, cell, macros)

        # The bond pad lies on the outer side of its pad, within the pad's
        # span along the side.
        axis = 0 if side in ("N", "S") else 1
        matched = []
        for bond, bond_box in bonds:
            centre = ((bond_box[0] + bond_box[2]) / 2, (bond_box[1] + bond_box[3]) / 2)
            inside = box[axis] <= centre[axis] <= box[axis + 2]
            outward = {"W": centre[0] < box[0], "E": centre[0] > box[2],
                       "S": centre[1] < box[1], "N": centre[1] > box[3]}[side]
            if inside and outward:
                matched.append((bond, centre))
        if len(matched) != 1:
            raise PadMapError("pad %s: %d bond pads in front of it, one expected" % (name, len(matched)))
        bond, centre = matched[0]

        signal = layout["nets"].get((bond, "pad"))
        if not signal:
            raise PadMapError("pad %s: bond pad %s is on no net" % (name, bond))
        ports = [port for port, pin in layout["pins"].items() if pin["net"] == signal]
        if not ports:
            raise PadMapError("pad %s: net %s reaches no port" % (name, signal))
        pin = layout["pins"][ports[0]]
        if not any(abs(x - centre[0]) < 0.5 and abs(y - centre[1]) < 0.5 for x, y in pin["places"]):
            raise PadMapError("pad %s: no terminal of port %s on the bond pad at (%.1f, %.1f)"
                              % (name, ports[0], centre[0], centre[1]))

        if drive == "supply":
            if pin["use"] not in ("POWER", "GROUND"):
                raise PadMapError("supply pad %s: port %s is of use %s" % (name, ports[0], pin["use"]))
            supply_pins = [pad_pin for pad_pin, net in layout["wildcards"].items() if net == signal]
            rings = {RING_OF_PIN[pad_pin] for pad_pin in supply_pins if pad_pin in RING_OF_PIN}
            if len(rings) != 1:
                raise PadMapError("supply pad %s: net %s is on pad pins %s" % (name, signal, supply_pins))
            ring_name = rings.pop()
            direction = pin["use"].lower()
        else:
            if pin["direction"].lower() != direction or layout["nets"].get((name, "pad")) != signal:
                raise PadMapError("pad %s: port %s is %s on net %s, the pad is %s"
                                  % (name, ports[0], pin["direction"], signal, direction))
            ring_name = "I/O"
        ring_nets = [layout["wildcards"].get(pad_pin) for pad_pin in RING_PINS[ring_name]]
        if None in ring_nets:
            raise PadMapError("pad %s: no supply net on pins %s" % (name, " and ".join(RING_PINS[ring_name])))
        domain = "%s %s" % (ring_name, "/".join(ring_nets))

        rows.append({"side": side, "along": box[axis], "x_um": centre[0], "y_um": centre[1], "instance": name,
                     "cell": cell, "signal": ports[0], "direction": direction, "drive": drive, "domain": domain})

    # Slots count from west to east on N and S and from south to north on W
    # and E, so an empty slot in a side would shift the numbers after it. A
    # narrow I/O filler between two pads leaves the count as it is.
    for side in SIDES:
        on_side = sorted((row for row in rows if row["side"] == side), key=lambda row: row["along"])
        steps = sorted({round(b["along"] - a["along"], 3) for a, b in zip(on_side, on_side[1:])})
        if steps and steps[-1] >= 1.5 * steps[0]:
            raise PadMapError("pads on the %s side stand at pitches %s, so their slots are ambiguous"
                              % (SIDE_NAMES[side], steps))
        for slot, row in enumerate(on_side, 1):
            row["slot"] = slot
    rows.sort(key=lambda row: (SIDES.index(row["side"]), row["slot"]))
    return rows, corners, fillers


def um(value):
    return ("%.3f" % value).rstrip("0").rstrip(".")


def thousands(value):
    whole, _, fraction = um(value).partition(".")
    return "{:,}".format(int(whole)) + ("." + fraction if fraction else "")


def write_csv(path, rows):
    with open(path, "w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(COLUMNS)
        for row in rows:
            writer.writerow([row["side"], row["slot"], um(row["x_um"]), um(row["y_um"])]
                            + [row[column] for column in COLUMNS[4:]])


def list_table(caption, header, body):
    lines = [".. list-table:: %s" % caption, "   :header-rows: 1", ""]
    for cells in [header] + body:
        lines.append("   * - %s" % cells[0])
        lines.extend("     - %s" % cell for cell in cells[1:])
    return lines


def write_rst(path, rows, corners, fillers, layout, def_path):
    die = layout["die"]
    counts = {side: sum(1 for row in rows if row["side"] == side) for side in SIDES}
    kinds = {}
    for row in rows:
        kinds[row["direction"]] = kinds.get(row["direction"], 0) + 1
    if len(set(counts.values())) == 1:
        spread = "%d on each side" % counts["W"]
    else:
        spread = ", ".join("%d on the %s side" % (counts[side], SIDE_NAMES[side]) for side in SIDES)
    title = "Fusilier-DFE pad map"
    intro = [
        "This file is generated by flow/pad_map.py from the final layout, %s, "
        "and is not edited by hand. Both levels share the die and the pad ring, and "
        "``make pad-map`` compares each level's final layout with this file." % def_path,
        "The die is %s x %s um. Its ring holds %d pads, %s: %d inputs, %d outputs "
        "and %d supply pads. Slots count from west to east on the N and S sides and from south "
        "to north on the W and E sides. The position of a pad is the centre of its bond pad, "
        "in um from the lower left corner of the die. The domain is the supply pair that the "
        "pad belongs to, the core supply or the I/O supply of the pad ring." % (
            thousands(die[2] - die[0]), thousands(die[3] - die[1]), len(rows), spread,
            kinds.get("input", 0), kinds.get("output", 0) + kinds.get("inout", 0),
            kinds.get("power", 0) + kinds.get("ground", 0)),
    ]
    lines = [title, "=" * len(title), ""]
    for paragraph in intro:
        lines += textwrap.wrap(paragraph, 76) + [""]
    lines += ["Pads", "----", ""]
    lines += list_table("Pads of the ring", ["side", "slot", "x (um)", "y (um)", "pad", "cell", "signal",
                                             "direction", "drive", "domain"],
                        [[row["side"], str(row["slot"]), um(row["x_um"]), um(row["y_um"]), "``%s``" % row["instance"],
                          "``%s``" % row["cell"], "``%s``" % row["signal"], row["direction"], row["drive"],
                          row["domain"]] for row in rows])
    lines += ["", "Corner and filler cells", "-----------------------", ""]
    gaps = ("the gaps between pads hold I/O fillers" if fillers
            else "the pads abut, so the ring holds no I/O filler")
    lines += textwrap.wrap("Each corner of the ring holds a corner cell, and %s. Corner cells have no "
                           "bond pad or signal, and are given by their lower left corner." % gaps, 76) + [""]
    corner_rows = []
    for name, master, box in corners:
        vertical = "S" if box[1] - die[1] < die[3] - box[3] else "N"
        horizontal = "W" if box[0] - die[0] < die[2] - box[2] else "E"
        corner_rows.append([vertical + horizontal, "``%s``" % name, "``%s``" % master, um(box[0]), um(box[1])])
    lines += list_table("Corner cells", ["corner", "instance", "cell", "x (um)", "y (um)"], sorted(corner_rows))
    if fillers:
        lines += [""]
        lines += list_table("I/O fillers", ["cell", "count"],
                            [["``%s``" % master, str(count)] for master, count in sorted(fillers.items())])
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description="Pad map of the final layout")
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--pads", type=int, required=True, help="number of signal and supply pads")
    parser.add_argument("--csv")
    parser.add_argument("--rst")
    parser.add_argument("--def-name", help="name of the DEF as the document gives it")
    args = parser.parse_args()

    try:
        macros = read_macros(args.lef)
        layout = read_def(args.def_path)
        rows, corners, fillers = build_map(layout, macros, args.pads)
    except PadMapError as error:
        sys.exit("pad map: FAIL %s" % error)
    if args.csv:
        write_csv(args.csv, rows)
    if args.rst:
        write_rst(args.rst, rows, corners, fillers, layout, args.def_name or args.def_path)
    print("pad map: %d pads, %d corner cells, %d I/O fillers from %s"
          % (len(rows), len(corners), sum(fillers.values()), args.def_path))


if __name__ == "__main__":
    main()
