#!/usr/bin/env python3
import argparse
import re
import sys
from collections import Counter

SPARE_NAME = re.compile(r"^spare_(\d+)_(\d+)_(\w+)$")
TIE_CELLS = {"sg13g2_tiehi": "high", "sg13g2_tielo": "low"}
# Levels that keep a spare flop quiet: reset inactive, clock held low
FLOP_LEVELS = {"RESET_B": "high", "CLK": "low"}


def read_pins(paths):
    pins = {}
    for path in paths:
        macro = pin = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                    pins[macro] = {}
                elif macro and words[0] == "PIN":
                    pin = words[1]
                elif macro and pin and words[0] == "DIRECTION":
                    pins[macro][pin] = words[1]
                elif macro and pin and words[0] == "USE" and words[1] in ("POWER", "GROUND"):
                    pins[macro].pop(pin, None)
                elif words[0] == "END" and len(words) > 1:
                    if words[1] == pin:
                        pin = None
                    elif words[1] == macro:
                        macro = None
    return pins


def statements(text, name):
    match = re.search(r"^%s\b[^;]*;(.*?)^END %s\b" % (name, name), text, re.M | re.S)
    if not match:
        raise SystemExit("FAIL the DEF has no %s section" % name)
    return [s.strip() for s in match.group(1).split(";") if s.strip().startswith("-")]


def read_def(path):
    with open(path) as handle:
        text = handle.read()
    units = re.search(r"^UNITS DISTANCE MICRONS\s+(\d+)\s*;", text, re.M)
    if not units:
        raise SystemExit("FAIL %s has no UNITS" % path)
    scale = float(units.group(1))

    components = {}
    for statement in statements(text, "COMPONENTS"):
        match = re.match(r"-\s+(\S+)\s+(\S+)", statement)
        if not match or not match.group(1).startswith("spare_"):
            continue
        place = re.search(r"\+\s*(FIXED|PLACED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+)", statement)
        if not place:
            raise SystemExit("FAIL %s is not placed" % match.group(1))
        components[match.group(1)] = {
            "master": match.group(2),
            "x": int(place.group(2)) / scale,
            "y": int(place.group(3)) / scale,
            "orient": place.group(4),
            "pins": {},
        }

    # Only the nets that touch a spare are kept
    nets = {}
    for statement in statements(text, "NETS"):
        if "spare_" not in statement.split("+", 1)[0]:
            continue
        name = statement.split()[1]
        nets[name] = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", statement.split("+", 1)[0])
        for inst, pin in nets[name]:
            if inst in components:
                components[inst]["pins"][pin] = name
    return components, nets


def read_chained(path):
    chained = set()
    with open(path) as handle:
        for line in handle:
            if line.strip() and not line.startswith("#"):
                chained.add(line.split()[2])
    return chained


def read_used(path):
    used = {}
    if path:
        with open(path) as handle:
            for line in handle:
                if line.strip() and not line.startswith("#"):
                    name, master, role = line.split(None, 2)
                    used[name] = (master, role.strip())
    return used


def check(components, nets, pins, chained, used):
    failures = []
    for name, (master, _) in sorted(used.items()):
        if name not in components:
            failures.append("%s is listed as used but is no spare cell of the DEF" % name)
        elif components[name]["master"] != master:
            failures.append("%s is listed as used as %s but is %s" % (name, master, components[name]["master"]))
    clusters = {}
    for name, cell in components.items():
        match = SPARE_NAME.match(name)
        if not match:
            failures.append("%s is not named spare_COLUMN_ROW_KIND" % name)
            continue
        cell["cluster"] = (int(match.group(1)), int(match.group(2)))
        clusters.setdefault(cell["cluster"], set()).add((match.group(3), cell["master"]))
        if cell["master"] not in pins:
            failures.append("%s has master %s, which no LEF gives" % (name, cell["master"]))
    if not components:
        failures.append("no spare cells in the DEF")

    # Every cluster holds the same cells
    contents = Counter(frozenset(members) for members in clusters.values())
    if len(contents) > 1:
        usual = contents.most_common(1)[0][0]
        for cluster, members in sorted(clusters.items()):
            if frozenset(members) != usual:
                failures.append("cluster %d_%d holds other cells than the rest" % cluster)

    # A spare that an ECO uses is wired into the logic: the rules below hold
    # the unused ones only.
    for name, cell in sorted(components.items()):
        if name in used:
            cell["ties"] = ["used by an ECO: " + used[name][1]]
            continue
        directions = pins.get(cell["master"], {})
        tie = cell["master"] in TIE_CELLS
        cell["ties"] = []
        for pin, direction in sorted(directions.items()):
            net = cell["pins"].get(pin)
            loads = [c for c in nets.get(net, []) if c != (name, pin)]
            if direction == "OUTPUT" and not tie and loads:
                failures.append("%s %s drives %s, not left open" % (name, pin, net))
            elif direction == "OUTPUT" and tie and any(c[0] not in components for c in loads):
                failures.append("%s %s reaches cells outside the spares" % (name, pin))
            elif direction == "INPUT":
                drivers = [c[0] for c in loads if components.get(c[0], {}).get("master") in TIE_CELLS]
                if net is None or len(drivers) != 1:
                    failures.append("%s %s is not tied" % (name, pin))
                    continue
                driver = components[drivers[0]]
                level = TIE_CELLS[driver["master"]]
                if driver.get("cluster") != cell.get("cluster"):
                    failures.append("%s %s is tied in another cluster" % (name, pin))
                if cell["master"].startswith("sg13g2_sdf") and FLOP_LEVELS.get(pin, level) != level:
                    failures.append("%s %s is tied %s" % (name, pin, level))
                cell["ties"].append("%s=%s" % (pin, drivers[0]))
        if name in chained:
            failures.append("%s is in a scan chain" % name)
    return clusters, failures


def write_list(path, source, components, clusters):
    kinds = Counter(cell["master"] for cell in components.values())
    ties = sum(count for master, count in kinds.items() if master in TIE_CELLS)
    with open(path, "w") as out:
        out.write("# generated by flow/spare_list.py from %s: cluster, instance, cell, lower left x and y (um), "
                  "orientation, inputs and their tie cells\n" % source)
        out.write("# %d clusters, %d spare gates and flops, %d tie cells\n"
                  % (len(clusters), len(components) - ties, ties))
        for master, count in sorted(kinds.items()):
            out.write("# %-16s %4d\n" % (master, count))
        for name, cell in sorted(components.items(), key=lambda item: (item[1]["cluster"], item[0])):
            out.write("%d_%d %-20s %-16s %9.2f %9.2f %-3s %s\n" % (
                *cell["cluster"], name, cell["master"], cell["x"], cell["y"], cell["orient"],
                " ".join(cell["ties"]) or "-"))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--def-name", help="DEF named in the list, if not --def")
    parser.add_argument("--used", help="list of the spares that an ECO uses")
    parser.add_argument("--out")
    args = parser.parse_args()

    pins = read_pins(args.lef)
    components, nets = read_def(args.def_path)
    used = read_used(args.used)
    clusters, failures = check(components, nets, pins, read_chained(args.chains), used)
    for failure in failures:
        print("FAIL %s" % failure)
    if failures:
        return 1
    if args.out:
        write_list(args.out, args.def_name or args.def_path, components, clusters)
    ties = sum(1 for cell in components.values() if cell["master"] in TIE_CELLS)
    print("spare cells: %d clusters, %d spare gates and flops, %d tie cells, %d used by an ECO; "
          "every other input tied and every other output open" % (len(clusters), len(components) - ties, ties, len(used)))
    return 0


if __name__ == "__main__":
    sys.exit(main())
