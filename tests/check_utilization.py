#!/usr/bin/env python3
"""Standard-cell utilization of the rows left after the SRAMs and their halos."""

import argparse
import re
import sys
from pathlib import Path

FILL_PATTERN = re.compile(r"sg13g2_(fill|decap)_\w+")
PAD_CLASSES = ("PAD", "COVER", "ENDCAP")

# Sections whose contents this check does not need
SKIPPED_SECTIONS = {"PROPERTYDEFINITIONS", "VIAS", "NONDEFAULTRULES", "REGIONS", "PINS", "PINPROPERTIES",
                    "BLOCKAGES", "SLOTS", "FILLS", "SPECIALNETS", "NETS", "SCANCHAINS", "GROUPS",
                    "BEOLSTYLES", "STYLES", "COMPONENTMASKSHIFT"}
PLAIN_STATEMENTS = {"VERSION", "DIVIDERCHAR", "BUSBITCHARS", "DESIGN", "TECHNOLOGY", "HISTORY",
                    "TRACKS", "GCELLGRID", "NAMESCASESENSITIVE"}

ROW_PATTERN = re.compile(r"ROW (\S+) (\S+) (-?\d+) (-?\d+) (N|S|E|W|FN|FS|FE|FW)"
                         r"(?: DO (\d+) BY (\d+)(?: STEP (\d+) (\d+))?)?(?: \+ PROPERTY .*)? ;")
COMPONENT_PATTERN = re.compile(r"- (\S+) (\S+)((?: \+ .*)?)")
COMPONENT_OPTIONS = {"PLACED", "FIXED", "COVER", "UNPLACED", "SOURCE", "WEIGHT", "HALO", "ROUTEHALO",
                     "PROPERTY", "REGION", "EEQMASTER", "FOREIGN", "MASKSHIFT", "GENERATE"}
PLACEMENT_PATTERN = re.compile(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (N|S|E|W|FN|FS|FE|FW)")


class InputError(Exception):
    pass


def read_lefs(paths):
    masters, sites = {}, {}
    for path in paths:
        master = site = None
        definitions = False
        for number, line in enumerate(Path(path).read_text(errors="replace").splitlines(), 1):
            words = line.split()
            if not words or definitions:
                definitions = definitions and words != ["END", "PROPERTYDEFINITIONS"]
                continue
            if words[0] == "PROPERTYDEFINITIONS":
                definitions = True
            elif words[0] == "MACRO" and len(words) >= 2:
                master, site = words[1], None
                masters[master] = {"class": None, "size": None}
            elif words[0] == "SITE" and len(words) >= 2 and master is None:
                site = words[1]
                sites[site] = None
            elif words[0] == "END" and len(words) >= 2 and words[1] in (master, site):
                master = site = None
            elif words[0] == "CLASS" and master and masters[master]["class"] is None:
                masters[master]["class"] = " ".join(words[1:]).rstrip(";").strip()
            elif words[0] == "SIZE":
                try:
                    size = (float(words[1]), float(words[3]))
                except (IndexError, ValueError):
                    raise InputError(f"{path}:{number}: unparsed SIZE line: {line.strip()}")
                if master:
                    masters[master]["size"] = size
                elif site:
                    sites[site] = size
    return masters, sites


def statements(lines, start, end_word):
    """Join the lines of a section into statements up to its END line."""
    found, pending = [], ""
    for index in range(start, len(lines)):
        text = lines[index].strip()
        if text.startswith("END ") and text.split()[1] == end_word:
            if pending.strip():
                raise InputError(f"line {index + 1}: unfinished statement in {end_word}: {pending.strip()[:60]}")
            return found, index
        if not text or text.startswith("#"):
            continue
        pending += " " + text
        if pending.rstrip().endswith(";"):
            found.append((index + 1, " ".join(pending.split())))
            pending = ""
    raise InputError(f"section {end_word} has no END line")


def read_def(path):
    lines = Path(path).read_text(errors="replace").splitlines()
    design = {"dbu": None, "die": None, "rows": [], "components": []}
    declared = None
    index = 0
    while index < len(lines):
        text = lines[index].strip()
        words = text.split()
        index += 1
        if not words or words[0].startswith("#"):
            continue
        keyword = words[0]
        if keyword == "END" and words[1:] == ["DESIGN"]:
            break
        if keyword == "UNITS":
            match = re.fullmatch(r"UNITS DISTANCE MICRONS (\d+) ;", text)
            if not match:
                raise InputError(f"line {index}: unparsed UNITS line: {text}")
            design["dbu"] = int(match.group(1))
        elif keyword == "DIEAREA":
            points = re.findall(r"\( (-?\d+) (-?\d+) \)", text)
            if len(points) < 2 or not text.endswith(";"):
                raise InputError(f"line {index}: unparsed DIEAREA line: {text}")
            xs, ys = [int(x) for x, _ in points], [int(y) for _, y in points]
            design["die"] = (min(xs), min(ys), max(xs), max(ys))
        elif keyword == "ROW":
            match = ROW_PATTERN.fullmatch(" ".join(words))
            if not match:
                raise InputError(f"line {index}: unparsed ROW line: {text}")
            design["rows"].append(match.groups())
        elif keyword == "COMPONENTS":
            match = re.fullmatch(r"COMPONENTS (\d+) ;", text)
            if not match:
                raise InputError(f"line {index}: unparsed COMPONENTS line: {text}")
            declared = int(match.group(1))
            body, index = statements(lines, index, "COMPONENTS")
            index += 1
            for number, statement in body:
                match = COMPONENT_PATTERN.fullmatch(statement.rstrip(";").strip())
                if not match:
                    raise InputError(f"line {number}: unparsed component: {statement[:80]}")
                name, master, options = match.groups()
                keywords = [option.split()[0] for option in options.split(" + ")[1:] if option.strip()]
                if options.strip() and not options.startswith(" + ") or set(keywords) - COMPONENT_OPTIONS:
                    raise InputError(f"line {number}: unparsed options of {name}: {options.strip()[:80]}")
                place = PLACEMENT_PATTERN.search(options)
                if set(keywords) & {"PLACED", "FIXED", "COVER"} and not place:
                    raise InputError(f"line {number}: unparsed placement of {name}: {options.strip()[:80]}")
                location = (int(place.group(2)), int(place.group(3)), place.group(4)) if place else None
                design["components"].append((name, master, location))
        elif keyword in SKIPPED_SECTIONS:
            _, index = statements(lines, index, keyword)
            index += 1
        elif keyword not in PLAIN_STATEMENTS:
            raise InputError(f"line {index}: unparsed DEF statement: {text[:80]}")
    else:
        raise InputError("no END DESIGN line")
    if design["dbu"] is None or design["die"] is None:
        raise InputError("the DEF has no UNITS or no DIEAREA")
    if declared is None or declared != len(design["components"]):
        raise InputError(f"COMPONENTS declares {declared} and lists {len(design['components'])}")
    if not design["rows"]:
        raise InputError("the DEF has no ROW")
    return design


def to_dbu(value, dbu):
    return int(round(value * dbu))


def area_of(box):
    return max(0, box[2] - box[0]) * max(0, box[3] - box[1])


def clip(box, outer):
    return (max(box[0], outer[0]), max(box[1], outer[1]), min(box[2], outer[2]), min(box[3], outer[3]))


def union_area(boxes):
    """Area of a union of boxes, on the grid of their own edges."""
    xs = sorted({box[0] for box in boxes} | {box[2] for box in boxes})
    ys = sorted({box[1] for box in boxes} | {box[3] for box in boxes})
    total = 0
    for left, right in zip(xs, xs[1:]):
        for low, high in zip(ys, ys[1:]):
            if any(b[0] <= left and b[2] >= right and b[1] <= low and b[3] >= high for b in boxes):
                total += (right - left) * (high - low)
    return total


def row_boxes(design, sites):
    dbu, boxes = design["dbu"], []
    for name, site, x, y, orient, count_x, count_y, step_x, step_y in design["rows"]:
        if sites.get(site) is None:
            raise InputError(f"row {name} uses site {site}, which no LEF defines with a SIZE")
        width, height = (to_dbu(value, dbu) for value in sites[site])
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        count_x, count_y = int(count_x or 1), int(count_y or 1)
        step_x, step_y = int(step_x or 0), int(step_y or 0)
        span_x = (count_x - 1) * step_x + width if count_x > 1 else width
        span_y = (count_y - 1) * step_y + height if count_y > 1 else height
        boxes.append((name, (int(x), int(y), int(x) + span_x, int(y) + span_y)))
    return boxes


def placed_box(location, size, dbu):
    x, y, orient = location
    width, height = to_dbu(size[0], dbu), to_dbu(size[1], dbu)
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (x, y, x + width, y + height)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--core", type=float, nargs=4, metavar=("X0", "Y0", "X1", "Y1"),
                        help="expected core box in um, held against the rows")
    parser.add_argument("--halo", type=float, default=10.0, help="drawn SRAM halo in um, for comparison")
    parser.add_argument("--max-pct", type=float, help="highest utilization allowed, in percent")
    options = parser.parse_args()

    try:
        masters, sites = read_lefs(options.lef)
        design = read_def(options.def_path)
        rows = row_boxes(design, sites)
    except (InputError, OSError) as error:
        print(f"FAIL {error}")
        return 1
    dbu = design["dbu"]
    failures = []

    # CELLS BY KIND
    totals = {kind: [0, 0] for kind in ("standard cells", "fill and decap", "macros", "pad ring")}
    macro_boxes = []
    unknown = sorted({master for _, master, _ in design["components"] if master not in masters})
    if unknown:
        print(f"FAIL {len(unknown)} masters are in no LEF, such as {', '.join(unknown[:3])}")
        return 1
    for name, master, location in design["components"]:
        info = masters[master]
        if info["size"] is None or info["class"] is None:
            failures.append(f"master {master} has no SIZE or CLASS")
            continue
        kind_class = info["class"].split()[0]
        if FILL_PATTERN.fullmatch(master):
            kind = "fill and decap"
        elif kind_class == "CORE":
            kind = "standard cells"
        elif kind_class == "BLOCK":
            kind = "macros"
            if location is None:
                failures.append(f"macro {name} is not placed")
            else:
                macro_boxes.append((name, placed_box(location, info["size"], dbu)))
        elif kind_class in PAD_CLASSES:
            kind = "pad ring"
        else:
            failures.append(f"{name} has master {master} of class {info['class']}, which this check does not count")
            continue
        totals[kind][0] += 1
        totals[kind][1] += to_dbu(info["size"][0], dbu) * to_dbu(info["size"][1], dbu)

    # CORE AND ROWS
    core = (min(b[0] for _, b in rows), min(b[1] for _, b in rows),
            max(b[2] for _, b in rows), max(b[3] for _, b in rows))
    if options.core:
        expected = tuple(to_dbu(value, dbu) for value in options.core)
        if core != expected:
            failures.append("rows span ({:g}, {:g}) to ({:g}, {:g}) um, not the core box ({:g}, {:g}) to ({:g}, {:g})"
                            .format(*(v / dbu for v in core), *options.core))
        core = expected
    if not all(design["die"][i] <= core[i] for i in (0, 1)) or not all(core[i] <= design["die"][i] for i in (2, 3)):
        failures.append("the core does not lie inside the die area")
    row_area = sum(area_of(clip(box, core)) for _, box in rows)
    if row_area != sum(area_of(box) for _, box in rows):
        failures.append("some rows lie outside the core")
    ordered = sorted(rows, key=lambda item: (item[1][1], item[1][0]))
    for (first, a), (second, b) in zip(ordered, ordered[1:]):
        if a[1] == b[1] and b[0] < a[2]:
            failures.append(f"rows {first} and {second} overlap")
    for macro, box in macro_boxes:
        covered = [name for name, row in rows if area_of(clip(row, box)) > 0]
        if covered:
            failures.append(f"macro {macro} lies on {len(covered)} rows, such as {covered[0]}")

    # KEEP-OUTS
    core_area = area_of(core)
    macro_in_core = union_area([clip(box, core) for _, box in macro_boxes]) if macro_boxes else 0
    keep_out = core_area - row_area - macro_in_core
    halo = to_dbu(options.halo, dbu)
    grown = [clip((b[0] - halo, b[1] - halo, b[2] + halo, b[3] + halo), core) for _, b in macro_boxes]
    drawn_halo = (union_area(grown) - macro_in_core) if grown else 0
    available = core_area - macro_in_core - keep_out
    if available <= 0:
        print("FAIL no row area is left for standard cells")
        return 1
    cell_area = totals["standard cells"][1]
    utilization = 100.0 * cell_area / available

    # TABLE
    square = dbu * dbu
    print(f"utilization of {options.def_path}")
    print(f"{'item':<42}{'count':>8}{'area (um2)':>16}{'of core':>10}")
    table = [("core", "", core_area), ("macros in the core", len(macro_boxes), macro_in_core),
             ("keep-out (core without rows or macros)", "", keep_out),
             (f"  drawn {options.halo:g} um halo, for comparison", "", drawn_halo),
             ("rows for standard cells", len(rows), available),
             ("standard cells", totals["standard cells"][0], cell_area),
             ("fill and decap, not counted", totals["fill and decap"][0], totals["fill and decap"][1]),
             ("pad ring, not counted", totals["pad ring"][0], totals["pad ring"][1])]
    for label, count, area in table:
        share = f"{100.0 * area / core_area:.1f}%" if label != "pad ring, not counted" else ""
        print(f"{label:<42}{count!s:>8}{area / square:>16.1f}{share:>10}")
    print(f"cells and macros over the core: {100.0 * (cell_area + totals['macros'][1]) / core_area:.1f}%")
    print(f"utilization: {utilization:.2f}% (standard cells / (core - macros - keep-out))")

    if options.max_pct is not None and utilization > options.max_pct:
        failures.append(f"utilization {utilization:.2f}% above {options.max_pct:g}%")
    for failure in failures:
        print(f"FAIL {failure}")
    print("PASS" if not failures else f"{len(failures)} failures")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
