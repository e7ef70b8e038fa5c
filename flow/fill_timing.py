import argparse
import collections
import json
import re
import sys
import time
from pathlib import Path

import klayout.db as db

# Keep the checkout free of a bytecode cache.
sys.dont_write_bytecode = True
import gds_fill  # noqa: E402

METALS = {name: number for name, number in gds_fill.DENSITY_LAYERS.items() if name not in ("Activ", "GatPoly")}
CORNER_ORDER = ("slow", "typ", "fast")
MODES = ("func", "func150", "shift")

started = time.time()


def log(message):
    print(f"[fill-timing {time.time() - started:6.1f} s] {message}", flush=True)


def fail(message):
    print(f"[fill-timing] ERROR: {message}", flush=True)
    sys.exit(1)


def need_file(path):
    if not Path(path).is_file():
        fail(f"missing input {path}")
    return Path(path)


# FILL FROM THE GDS
def read_fill(gds, top_name, window):
    """Fill rectangles by LEF layer, in GDS database units."""
    layout = db.Layout()
    layout.read(str(gds))
    top = layout.cell(top_name)
    if top is None:
        fail(f"{gds} has no cell {top_name}")
    pieces = {}
    for name, number in METALS.items():
        index = layout.find_layer(number, gds_fill.FILLER)
        if index is None:
            pieces[name] = []
            continue
        region = db.Region(top.begin_shapes_rec(index))
        if window is not None:
            region = region.inside(db.Region(window))
        boxes = []
        for polygon in region.each():
            if not polygon.is_box():
                fail(f"fill on {name} holds a shape that is not a rectangle near {polygon.bbox()}")
            box = polygon.bbox()
            boxes.append((box.left, box.bottom, box.right, box.top))
        pieces[name] = boxes
    return layout, top, pieces


def def_header(lines):
    design = units = die = None
    for line in lines:
        if line.startswith("DESIGN "):
            design = line.split()[1]
        elif line.startswith("UNITS DISTANCE MICRONS"):
            units = int(line.split()[3])
        elif line.startswith("DIEAREA"):
            die = [int(value) for value in re.findall(r"-?\d+", line)]
        elif line.startswith("COMPONENTS"):
            break
    if None in (design, units, die) or len(die) != 4:
        fail("the DEF header lacks DESIGN, UNITS or a rectangular DIEAREA")
    return design, units, die


def wire(layer, box):
    """A fill rectangle as a flush-ended special wire along its longer side."""
    x1, y1, x2, y2 = box
    if x2 - x1 >= y2 - y1 and (y2 - y1) % 2 == 0:
        return f"{layer} {y2 - y1} + SHAPE FILLWIRE ( {x1} {(y1 + y2) // 2} ) ( {x2} {(y1 + y2) // 2} )"
    if (x2 - x1) % 2 == 0:
        return f"{layer} {x2 - x1} + SHAPE FILLWIRE ( {(x1 + x2) // 2} {y1} ) ( {(x1 + x2) // 2} {y2} )"
    fail(f"fill piece {box} on {layer} has an odd width and height, which a wire centre can't hold")


def carry(args):
    lines = need_file(args.def_file).read_text().splitlines()
    need_file(args.gds)
    design, units, die = def_header(lines)
    if not any(line.startswith("END DESIGN") for line in lines[-5:]):
        fail(f"{args.def_file} does not end with END DESIGN")
    window = None
    if args.window:
        window = db.Box(*[round(float(value) * units) for value in args.window.split(",")])
    log(f"reading {args.gds}")
    layout, top, pieces = read_fill(args.gds, design, window)
    if abs(layout.dbu * units - 1.0) > 1e-9:
        fail(f"the GDS unit of {layout.dbu} um and the DEF's {units} per um differ")

    # LAYOUT MATCH
    # A GDS made from another DEF would put its fill across this layout's
    # wires, so the die and the placed instances are compared first.
    bounds = top.bbox()
    if (bounds.left, bounds.bottom, bounds.right, bounds.top) != tuple(die):
        fail(f"the GDS spans {bounds} and the DEF's die is {die}")
    start = next((at for at, line in enumerate(lines) if line.startswith("COMPONENTS ")), None)
    if start is None:
        fail(f"{args.def_file} has no COMPONENTS section")
    listed = collections.Counter()
    for line in lines[start + 1:]:
        if line.startswith("END COMPONENTS"):
            break
        if line.lstrip().startswith("- "):
            listed[line.split()[2]] += 1
    drawn = collections.Counter(layout.cell(instance.cell_index).name for instance in top.each_inst())
    differing = [master for master in listed if drawn[master] != listed[master]]
    log(f"DEF components {sum(listed.values())} of {len(listed)} masters, {len(differing)} masters placed otherwise in the GDS")
    if differing:
        master = differing[0]
        fail(f"the GDS places {drawn[master]} of {master} and the DEF {listed[master]}, so it was made from another DEF")

    counts = {name: len(boxes) for name, boxes in pieces.items()}
    total = sum(counts.values())
    for name in METALS:
        log(f"{name:10s} {counts[name]:8d} fill pieces")
    if total == 0:
        fail(f"no fill found on {', '.join(METALS)} (datatype {gds_fill.FILLER}) in {args.gds}")
    for name, boxes in pieces.items():
        for x1, y1, x2, y2 in boxes:
            if x1 < die[0] or y1 < die[1] or x2 > die[2] or y2 > die[3]:
                fail(f"fill piece ({x1} {y1} {x2} {y2}) on {name} lies outside the die")

    # DEF WITH FILL
    out = []
    if args.form == "fills":
        if any(line.startswith("FILLS ") for line in lines):
            fail(f"{args.def_file} already holds a FILLS section")
        end = next((at for at, line in enumerate(lines) if line.startswith("SPECIALNETS ")), None)
        if end is None:
            fail(f"{args.def_file} has no SPECIALNETS section")
        out = lines[:end] + [f"FILLS {sum(1 for boxes in pieces.values() if boxes)} ;"]
        for name, boxes in pieces.items():
            if boxes:
                out.append(f"    - LAYER {name}")
                out += [f"      RECT ( {x1} {y1} ) ( {x2} {y2} )" for x1, y1, x2, y2 in boxes]
                out[-1] += " ;"
        out += ["END FILLS"] + lines[end:]
    else:
        start = next((at for at, line in enumerate(lines) if line.startswith("SPECIALNETS ")), None)
        if start is None:
            fail(f"{args.def_file} has no SPECIALNETS section")
        head = next((at for at in range(start + 1, len(lines)) if lines[at].split()[:2] == ["-", args.net]), None)
        if head is None:
            fail(f"{args.def_file} has no special net {args.net}")
        tail = next(at for at in range(head, len(lines)) if lines[at].rstrip().endswith(";"))
        if "+ USE GROUND" not in " ".join(lines[head:tail + 1]):
            fail(f"special net {args.net} is not a ground net")
        shapes = [wire(name, box) for name, boxes in pieces.items() for box in boxes]
        closing = lines[tail].rstrip()[:-1].rstrip()
        added = [f"      + ROUTED {shapes[0]}"] + [f"      NEW {shape}" for shape in shapes[1:]]
        out = lines[:tail] + [closing] + added[:-1] + [added[-1] + " ;"] + lines[tail + 1:]
    Path(args.out).parent.mkdir(parents=True, exist_ok=True)
    Path(args.out).write_text("\n".join(out) + "\n")
    log(f"wrote {args.out} with {total} fill pieces as {args.form}")

    area = {name: sum((x2 - x1) * (y2 - y1) for x1, y1, x2, y2 in boxes) / units ** 2 for name, boxes in pieces.items()}
    summary = {"def": args.def_file, "gds": args.gds, "form": args.form, "net": args.net if args.form == "ground" else None,
               "window_um": args.window, "pieces": counts, "area_um2": area, "total": total}
    Path(args.report).write_text(json.dumps(summary, indent=1) + "\n")


# SIGN-OFF RESULTS
def slack_figures(run):
    report = need_file(Path(run) / "report.json")
    try:
        data = json.loads(report.read_text())
    except json.JSONDecodeError as error:
        fail(f"{report} does not parse: {error}")
    if data.get("verdict") not in ("PARTIAL", "PASS", "FAIL", "OPEN"):
        fail(f"{report} has the verdict {data.get('verdict')}")
    checks = data.get("checks", {})
    if "slack" not in checks or checks["slack"].get("status") not in ("pass", "fail"):
        fail(f"{report} holds no judged slack check")
    figures = {}
    for key, value in data.get("figures", {}).items():
        if not key.startswith(("setup_slack_", "hold_slack_")) or key in ("setup_slack_ns", "hold_slack_ns"):
            continue
        found = re.fullmatch(r"(setup|hold)_slack_([a-z]+[0-9]*)_(\w+)_ns", key)
        if not found or not isinstance(value, (int, float)):
            fail(f"{report}: unparsed slack figure {key} = {value!r}")
        figures[found[2], found[3], found[1]] = float(value)
    if not figures:
        fail(f"{report} gives no slack per mode and corner")
    items = {item["name"]: item.get("text", "") for item in checks["slack"].get("items", [])}
    return figures, checks["slack"]["status"], items


def endpoints(run, mode, corner, kinds):
    """Endpoint slacks of one mode and corner from the timer's table."""
    table = need_file(Path(run) / "timing" / mode / corner / "sta.tsv")
    found = {}
    ended = False
    for line in table.read_text().splitlines():
        fields = line.split("\t")
        if fields[0] == "end":
            ended = True
        if fields[0] != "slack" or fields[2] not in kinds:
            continue
        if len(fields) < 7:
            fail(f"{table}: unparsed slack line {line!r}")
        found[fields[5]] = (float(fields[4]), fields[6])
    if not ended or not found:
        fail(f"{table} is cut short or holds no {'/'.join(kinds)} slack")
    return found


def extraction_log(run):
    """Wires, nets, segments, grounded and coupling capacitors of each extraction."""
    found = {}
    for log_file in sorted((Path(run) / "parasitics").glob("*.log")):
        text = log_file.read_text()
        wires = re.search(r"100% of (\d+) wires extracted", text)
        counts = re.search(r"Extract (\d+) nets, (\d+) rsegs, (\d+) caps, (\d+) ccs", text)
        if not wires or not counts:
            fail(f"{log_file} lacks the extractor's count lines")
        found[log_file.stem] = (int(wires[1]), *(int(value) for value in counts.groups()))
    if not found:
        fail(f"{run}/parasitics holds no extraction log")
    return found


def net_caps(spef):
    """Total capacitance of each net in a SPEF, in pF."""
    caps = {}
    names = {}
    unit = None
    with open(need_file(spef)) as stream:
        for line in stream:
            if line.startswith("*D_NET"):
                fields = line.split()
                caps[names.get(fields[1], fields[1])] = float(fields[2])
            elif line.startswith("*C_UNIT"):
                value, name = line.split()[1:3]
                unit = float(value) * {"FF": 1e-3, "PF": 1.0}.get(name.upper(), float("nan"))
                if unit != unit:
                    fail(f"{spef}: unknown capacitance unit {name}")
            elif line.startswith("*NAME_MAP"):
                for entry in stream:
                    if not entry.strip():
                        continue
                    if not entry.startswith("*") or not entry[1:2].isdigit():
                        break
                    key, name = entry.split(maxsplit=1)
                    names[key] = name.strip()
    if not caps or unit is None:
        fail(f"{spef} holds no *D_NET or *C_UNIT line")
    return {net: cap * unit for net, cap in caps.items()}


def path_stages(report, pin):
    """Cap and delay of each pin of the first reported path that ends at pin, up to its arrival."""
    text = need_file(report).read_text()
    for block in text.split("Startpoint: ")[1:]:
        stages = []
        for line in block.split("data arrival time")[0].splitlines():
            fields = re.fullmatch(r"\s*(?:\d+\s+)?(\d+\.\d+)?\s+\d+\.\d+\s+(-?\d+\.\d+)\s+(-?\d+\.\d+) [\^v] (.+)", line)
            if fields:
                stages.append((fields[4], float(fields[1]) if fields[1] else None, float(fields[2]), float(fields[3])))
        if not stages:
            fail(f"{report}: unparsed path in {block.splitlines()[0]}")
        if stages[-1][0].split(" (")[0] == pin:
            return stages
    return None


def corner_key(corner):
    return next((at for at, prefix in enumerate(CORNER_ORDER) if corner.startswith(prefix)), len(CORNER_ORDER)), corner


def compare(args):
    carried = json.loads(need_file(args.carry).read_text())
    if carried.get("total", 0) <= 0:
        fail(f"{args.carry} counts no fill")
    bare, bare_status, bare_items = slack_figures(args.bare)
    filled, filled_status, filled_items = slack_figures(args.filled)

    # WHAT IS JUDGED
    # Setup and hold in both modes at every corner that either run times,
    # with slow and fast among them, without fill and with it.
    modes = sorted(set(MODES) | {mode for mode, _, _ in (*bare, *filled)})
    corners = sorted({corner for _, corner, _ in (*bare, *filled)}, key=corner_key)
    for prefix in ("slow", "fast"):
        if not any(corner.startswith(prefix) for corner in corners):
            fail(f"neither run gives slack at a {prefix} corner")
    judged = []
    for label, figures in (("without fill", bare), ("with fill", filled)):
        for mode in modes:
            for corner in corners:
                for kind in ("setup", "hold"):
                    if (mode, corner, kind) not in figures:
                        fail(f"no {kind} slack of mode {mode} at corner {corner} {label}")
                    judged.append((label, mode, corner, kind, figures[mode, corner, kind]))
    negative = [row for row in judged if row[4] < 0]

    lines = [f"Timing with fill: {carried['total']} fill pieces from {carried['gds']}, carried as {carried['form']}"
             + (f" on {carried['net']}" if carried["net"] else ""), ""]
    lines.append(f"{'layer':10s} {'pieces':>8s} {'area mm2':>9s}")
    lines += [f"{name:10s} {count:8d} {carried['area_um2'][name] / 1e6:9.3f}" for name, count in carried["pieces"].items()]

    # WHAT THE EXTRACTOR SAW
    bare_log, filled_log = extraction_log(args.bare), extraction_log(args.filled)
    lines += ["", f"{'extraction':18s} {'':8s} {'wires':>8s} {'nets':>6s} {'rsegs':>7s} {'caps':>7s} {'ccs':>7s}"]
    for corner in sorted(bare_log, key=corner_key):
        if corner not in filled_log:
            fail(f"no extraction log of {corner} with fill")
        for label, counts in (("without", bare_log[corner]), ("with", filled_log[corner])):
            lines.append(f"{corner:18s} {label:8s} " + " ".join(f"{value:{width}d}" for value, width in zip(counts, (8, 6, 7, 7, 7))))
        # Each fill piece is one wire of the ground net, so the extractor must
        # count exactly that many more wires.
        if filled_log[corner][0] - bare_log[corner][0] != carried["total"]:
            fail(f"the extractor counted {filled_log[corner][0] - bare_log[corner][0]} more wires with fill,"
                 f" and {carried['total']} pieces were carried")
    seen = True
    lines += ["", f"{'SPEF, pF':18s} {'nets':>6s} {'total without':>14s} {'total with':>11s} {'change':>7s}"
              f" {'nets up':>8s} {'up >5%':>7s} {'down':>5s}"]
    increases = {}
    for spef in sorted(Path(args.bare, "parasitics").glob("*.spef"), key=lambda path: corner_key(path.stem)):
        before = net_caps(spef)
        after = net_caps(Path(args.filled, "parasitics", spef.name))
        if set(before) != set(after):
            fail(f"{spef.name}: the two extractions hold different nets")
        up = sum(1 for net in before if after[net] > before[net] * 1.0005)
        big = sum(1 for net in before if after[net] > before[net] * 1.05)
        down = sum(1 for net in before if after[net] < before[net] * 0.9995)
        total_before, total_after = sum(before.values()), sum(after.values())
        lines.append(f"{spef.stem:18s} {len(before):6d} {total_before:14.1f} {total_after:11.1f}"
                     f" {100 * (total_after / total_before - 1):+6.1f}% {up:8d} {big:7d} {down:5d}")
        seen &= total_after > total_before and up > 0
        increases[spef.stem] = (before, after)

    # SLACK PER MODE AND CORNER
    lines += ["", f"{'mode':8s} {'corner':18s} {'setup without':>13s} {'with':>8s} {'change':>7s}"
              f" {'hold without':>13s} {'with':>8s} {'change':>7s}"]
    for mode in modes:
        for corner in corners:
            row = f"{mode:8s} {corner:18s}"
            for kind in ("setup", "hold"):
                key = (mode, corner, kind)
                row += f" {bare[key]:13.3f} {filled[key]:8.3f} {filled[key] - bare[key]:+7.3f}"
            lines.append(row)

    # WORST PATHS
    lines += ["", "worst paths as the slack check states them, without and with fill:"]
    for kind in ("setup", "hold"):
        for mode in modes:
            for corner in corners:
                name = f"{kind}/{mode}/{corner}"
                if name not in bare_items or name not in filled_items:
                    fail(f"the slack check lacks the item {name}")
                lines += [f"  {name}", f"    without: {bare_items[name]}", f"    with:    {filled_items[name]}"]

    # WORST ENDPOINTS
    for mode in modes:
        for corner in corners:
            for kind, kinds in (("setup", ("setup", "output setup")), ("hold", ("hold", "output hold"))):
                if not (corner.startswith("slow") and kind == "setup" or corner.startswith("fast") and kind == "hold"):
                    continue
                before = endpoints(args.bare, mode, corner, kinds)
                after = endpoints(args.filled, mode, corner, kinds)
                worst = sorted(after, key=lambda pin: after[pin][0])[:args.worst]
                lines += ["", f"worst {kind} endpoints with fill, {mode} {corner} (ns):"]
                for pin in worst:
                    without = before[pin][0] if pin in before else float("nan")
                    lines.append(f"  {after[pin][0]:7.3f} (without {without:7.3f}, {after[pin][0] - without:+.3f})"
                                 f"  {after[pin][1]} -> {pin}")

    # WORST PATH STAGES
    # The fast bin binds in setup, and hold is the same in both bins.
    for kind, prefix in (("setup", "slow"), ("hold", "fast")):
        corner = next(one for one in corners if one.startswith(prefix))
        text = filled_items[f"{kind}/func150/{corner}"]
        # A failed item adds the count of missed endpoints after a semicolon.
        pin = text.rsplit(" to ", 1)[-1].split(";")[0].strip()
        after = path_stages(Path(args.filled, "timing", "func150", corner, f"{kind}.rpt"), pin)
        before = path_stages(Path(args.bare, "timing", "func150", corner, f"{kind}.rpt"), pin)
        if after is None:
            fail(f"the {kind} report of func150 {corner} with fill lacks its worst path to {pin}")
        lines += ["", f"worst {kind} path with fill, func150 {corner}, to {pin}, launch clock and data"
                  " (cap fF, delay ns and arrival ns, each without and with fill):"]
        if before is None:
            lines.append("  (the report without fill holds no path to this pin)")
        earlier = {stage[0]: stage[1:] for stage in before or []}
        for name, cap, delay, arrival in after:
            old_cap, old_delay, old_arrival = earlier.get(name, (None, None, None))
            row = (f"{old_cap:8.2f}" if old_cap is not None else " " * 8) + (f" {cap:8.2f}" if cap is not None else " " * 9)
            row += f" {old_delay:7.4f} {delay:7.4f} {old_arrival:7.4f} {arrival:7.4f}" if old_delay is not None \
                else f" {'':7s} {delay:7.4f} {'':7s} {arrival:7.4f}"
            lines.append(f"  {row}  {name}")

    # LARGEST NET INCREASES
    slow = next((name for name in increases if name.startswith("slow")), None)
    if slow:
        before, after = increases[slow]
        grown = sorted(before, key=lambda net: after[net] - before[net], reverse=True)[:args.worst]
        lines += ["", f"nets whose capacitance grew most, {slow}:"]
        lines += [f"  {1000 * before[net]:8.1f} fF -> {1000 * after[net]:8.1f} fF  {net}" for net in grown]

    # VERDICT
    lines += ["", f"slack check without fill: {bare_status}, with fill: {filled_status}"
              " (its recovery, removal and pulse-width items are not judged here)"]
    lines += [f"below 0: {kind} {mode} {corner} {label}, {value:.3f} ns" for label, mode, corner, kind, value in negative]
    lines.append(f"{len(judged) - len(negative)} of {len(judged)} setup and hold figures at least 0,"
                 f" {len(modes)} modes at {len(corners)} corners without and with fill")
    Path(args.out).write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    if not seen:
        fail("the extraction with fill gave no net more capacitance, so the extractor did not count the fill")
    if negative:
        fail(f"{len(negative)} of {len(judged)} setup and hold figures are below 0")


# ARGUMENTS
parser = argparse.ArgumentParser()
commands = parser.add_subparsers(dest="command", required=True)
carrying = commands.add_parser("carry")
carrying.add_argument("--def", dest="def_file", required=True)
carrying.add_argument("--gds", required=True)
carrying.add_argument("--out", required=True)
carrying.add_argument("--report", required=True)
carrying.add_argument("--form", choices=("ground", "fills"), default="ground")
carrying.add_argument("--net", default="VSS")
carrying.add_argument("--window", help="x1,y1,x2,y2 in um")
comparing = commands.add_parser("compare")
comparing.add_argument("--bare", required=True)
comparing.add_argument("--filled", required=True)
comparing.add_argument("--carry", required=True)
comparing.add_argument("--out", required=True)
comparing.add_argument("--worst", type=int, default=5)
args = parser.parse_args()

if args.command == "carry":
    carry(args)
else:
    compare(args)
