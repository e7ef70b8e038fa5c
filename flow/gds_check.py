import argparse
import collections
import concurrent.futures
import json
import os
import re
import subprocess
import sys
import xml.etree.ElementTree as ElementTree
from pathlib import Path

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("--gds", required=True)
parser.add_argument("--top", required=True)
parser.add_argument("--run-dir", required=True)
parser.add_argument("--threads", type=int, default=4)
parser.add_argument("--jobs", type=int, default=4, help="deck runs side by side")
parser.add_argument("--window", action="append", default=[], help="x1,y1,x2,y2 in um: the main deck on that clip")
parser.add_argument("--edge", type=float, default=3.0, help="markers this close to a clip's edge are listed apart")
parser.add_argument("--pad-rows", type=float, default=0.0, metavar="UM",
                    help="the main deck on each side's pad row, from the die edge to UM inside its cells")
parser.add_argument("--no-density", action="store_true", help="the windows alone, while working")
parser.add_argument("--no-wide", action="store_true", help="no wide-line spacing check, while working")
args = parser.parse_args()

deck = Path(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.tech", "klayout", "tech", "drc", "run_drc.py")
if not deck.is_file() or not Path(args.gds).is_file():
    sys.exit(f"missing {deck if not deck.is_file() else args.gds}")
run_dir = Path(args.run_dir)


def placements(root, top):
    """{cell: [transformations into top]} from a report's cell list, through every level."""
    parents = {}
    for cell in root.iterfind("cells/cell"):
        name = cell.findtext("name")
        if cell.findtext("variant"):
            name += ":" + cell.findtext("variant")
        parents[name] = [(ref.findtext("parent"), db.DCplxTrans.from_s(ref.findtext("trans")))
                         for ref in cell.iterfind("references/ref")]
    found = {top: [db.DCplxTrans()]}

    def resolve(name, depth=0):
        if name not in found:
            if depth > 20 or name not in parents or not parents[name]:
                sys.exit(f"the report places cell {name} nowhere under {top}")
            found[name] = [outer * trans for parent, trans in parents[name] for outer in resolve(parent, depth + 1)]
        return found[name]

    for name in parents:
        resolve(name)
    return found


def markers(folder, top):
    """{rule: [marker boxes in um, in top's coordinates]} from every report in folder, which must name top."""
    reports = sorted(folder.glob("*.lyrdb"))
    if not reports:
        sys.exit(f"the deck left no report in {folder}")
    found = collections.defaultdict(list)
    for report in reports:
        root = ElementTree.parse(report).getroot()
        if root.findtext("top-cell") != top or root.find("items") is None:
            sys.exit(f"{report} is no report on {top}")
        # A marker inside a cell is given in that cell's coordinates, once for
        # all its placements.
        places = placements(root, top)
        for item in root.iterfind("items/item"):
            rule = item.findtext("category", "").strip("'\"")
            cell = item.findtext("cell", top)
            if cell not in places:
                sys.exit(f"{report} has a marker in cell {cell}, which it places nowhere")
            values = " ".join(value.text or "" for value in item.iterfind("values/value"))
            points = [tuple(map(float, pair.split(","))) for pair in re.findall(r"-?\d[\d.e+-]*,-?\d[\d.e+-]*", values)]
            if not points:
                sys.exit(f"{report} has a marker of {rule} without coordinates")
            xs, ys = zip(*points)
            for trans in places[cell]:
                found[rule].append(db.DBox(min(xs), min(ys), max(xs), max(ys)).transformed(trans))
    return found


def run(gds, top, folder, switches):
    folder.mkdir(parents=True, exist_ok=True)
    for old in folder.glob("*.lyrdb"):
        old.unlink()
    command = [sys.executable, str(deck), f"--path={gds}", f"--topcell={top}", f"--run_dir={folder}", *switches]
    print(" ".join(command), flush=True)
    result = subprocess.run(command, capture_output=True, text=True, timeout=3600)
    (folder / "run.log").write_text(result.stdout + result.stderr)
    if "Total DRC Run time" not in result.stdout + result.stderr:
        sys.exit(f"the deck stopped early (exit {result.returncode}); see {folder / 'run.log'}")
    return markers(folder, top)


def show(title, found):
    count = sum(map(len, found.values()))
    print(f"{title}: {count} markers")
    for rule, boxes in sorted(found.items()):
        places = ", ".join(f"({box.center().x:.1f}, {box.center().y:.1f})" for box in boxes[:3])
        print(f"  {rule:24s} {len(boxes):6d}  at {places}")
    return count


# WIDE-LINE SPACING
# The kit's rules for the space beside a wide line (M1.e, M1.f, Mn.e, Mn.f
# and TM2.bR) check the layer against its own wide part with shielding, so
# a pair of lines that are both wide shields itself and is never reported.
# The same rules run here on the whole die without shielding, with the kit's
# values.
WIDE_RULES = [("M1", ["Metal1"]), ("Mn", ["Metal2", "Metal3", "Metal4", "Metal5"]), ("TM2", ["TopMetal2"])]
LAYERS = {"Metal1": (8, 0), "Metal2": (10, 0), "Metal3": (30, 0), "Metal4": (50, 0), "Metal5": (67, 0),
          "TopMetal2": (134, 0)}


def wide_line_spacing(gds, top_name):
    values = json.loads(Path(deck.parent, "rule_decks", "sg13g2_tech_default.json").read_text())
    rules = {}
    for section in values.values():
        if isinstance(section, dict):
            rules.update(section)
    layout = db.Layout()
    layout.read(gds)
    top = layout.cell(top_name)
    if top is None:
        sys.exit(f"{gds} has no cell {top_name}")
    found = {}
    for prefix, names in WIDE_RULES:
        for suffix in (["bR"] if prefix == "TM2" else ["e", "f"]):
            key = f"{prefix}_{suffix}"
            if not all(name in rules for name in (key, key + "_w", key + "_cr")):
                sys.exit(f"the kit's rule values hold no {key}, {key}_w and {key}_cr")
            space, width, run_length = (float(rules[name]) / layout.dbu for name in (key, key + "_w", key + "_cr"))
            for name in names:
                index = layout.find_layer(*LAYERS[name])
                if index is None:
                    sys.exit(f"{gds} has no {name} layer")
                metal = db.Region(top.begin_shapes_rec(index)).merged()
                wide = metal.sized(-int(width / 2)).sized(int(width / 2))
                pairs = wide.separation_check(metal, int(round(space)), False, db.Metrics.Projection, None,
                                              int(round(run_length)) + 1, None, False,
                                              db.Region.NoOppositeFilter, db.Region.NoRectFilter, False,
                                              db.Region.IgnoreProperties,
                                              db.ZeroDistanceMode.NeverIncludeZeroDistance)
                boxes = {pair.bbox() for pair in pairs.each()}
                found[f"{prefix}.{suffix} ({name})"] = [box.to_dtype(layout.dbu) for box in sorted(boxes, key=str)]
    return found


# CLIPS
# A clip cuts shapes at its edge, so markers within --edge of a cut are
# counted apart; the die's own edge cuts nothing. The kit's I/O cells
# overlap their neighbours by their guard rings, and sign-off does not read
# inside them, so each side's pad row is cut out whole, with its corner
# cells, bond pads and seal ring, from the die edge to just inside the core
# ring's band.
RING_CELL = re.compile(r"sg13g2_(IOPad|Filler|Corner)")
layout = db.Layout()
layout.read(args.gds)
top = layout.cell(args.top)
if top is None:
    sys.exit(f"{args.gds} has no cell {args.top}")
die = top.dbbox()
clips = []
for at, window in enumerate(args.window):
    box = db.DBox(*map(float, window.split(",")))
    clips.append((f"window {window}", f"window{at}", box))

if args.pad_rows > 0:
    ring = [inst.dbbox() for inst in top.each_inst() if RING_CELL.match(inst.cell.name)]
    if len(ring) < 84:
        sys.exit(f"{len(ring)} cells of the pad ring in {args.gds}, expected at least 84")
    sides = collections.defaultdict(list)
    for box in ring:
        centre = box.center()
        nearest = min((centre.x - die.left, "west"), (die.right - centre.x, "east"),
                      (centre.y - die.bottom, "south"), (die.top - centre.y, "north"))[1]
        sides[nearest].append(box)
    depth = {"west": max(box.right for box in sides["west"]) - die.left,
             "east": die.right - min(box.left for box in sides["east"]),
             "south": max(box.top for box in sides["south"]) - die.bottom,
             "north": die.top - min(box.bottom for box in sides["north"])}
    if not all(100.0 < value < die.width() / 4 for value in depth.values()):
        sys.exit(f"pad rows of unexpected depth in {args.gds}: {depth}")
    rows = {"west": db.DBox(die.left, die.bottom, die.left + depth["west"] + args.pad_rows, die.top),
            "east": db.DBox(die.right - depth["east"] - args.pad_rows, die.bottom, die.right, die.top),
            "south": db.DBox(die.left, die.bottom, die.right, die.bottom + depth["south"] + args.pad_rows),
            "north": db.DBox(die.left, die.top - depth["north"] - args.pad_rows, die.right, die.top)}
    for name, box in rows.items():
        cells = sum(1 for cell in ring if cell.inside(box))
        if cells < 22:
            sys.exit(f"the {name} pad row {box} holds {cells} whole ring cells, expected 20 pads and 2 corners or more")
        print(f"pad row, {name}: {box}, {cells} whole ring cells")
        clips.append((f"pad row, {name}", f"row_{name}", box))


def counted_area(box):
    """The clip less --edge along each side that cuts the layout."""
    return db.DBox(box.left if box.left <= die.left else box.left + args.edge,
                   box.bottom if box.bottom <= die.bottom else box.bottom + args.edge,
                   box.right if box.right >= die.right else box.right - args.edge,
                   box.top if box.top >= die.top else box.top - args.edge)


jobs = []
for title, name, box in clips:
    folder = run_dir / name
    folder.mkdir(parents=True, exist_ok=True)
    cell = layout.create_cell(f"{args.top}_{name}")
    clip = layout.clip(top.cell_index(), box.to_itype(layout.dbu))
    cell.insert(db.CellInstArray(clip, db.Trans()))
    clip_file = folder / f"{name}.gds"
    options = db.SaveLayoutOptions()
    options.gds2_write_timestamps = False
    options.add_cell(cell.cell_index())
    layout.write(str(clip_file), options)
    jobs.append((title, counted_area(box), (clip_file, cell.name, folder, [f"--mp={args.threads}", "--no_density"])))
if not args.no_density:
    jobs.insert(0, ("density", None, (args.gds, args.top, run_dir / "density",
                                      ["--density_only", f"--density_thr={args.threads}"])))

# MARKERS LISTED APART
# Two kinds of marker in a clip say nothing of the design. The kit's bond
# pad against its own I/O cell breaks the recommended exit length (Pad.fR),
# and holds TopVia2 under its opening against the recommendation Pad.kR;
# such markers within 10 um of a bond pad are listed apart. The seal ring's
# unbroken passivation ring (Seal.n) is judged on the whole die only, where
# sign-off's deck reads it, because a clip always breaks it.
KIT_BOND_PAD_RULES = re.compile(r"Pad\.(fR_\w+|kR)$")
WHOLE_DIE_RULES = {"Seal.n"}
bond_pads = [inst.dbbox().enlarged(10.0, 10.0) for inst in top.each_inst() if inst.cell.name == "bondpad_70x70"]
if len(bond_pads) != 80:
    sys.exit(f"{len(bond_pads)} bond pads in {args.gds}, expected 80")


def apart(rule, box):
    if rule in WHOLE_DIE_RULES:
        return "judged on the whole die only"
    if KIT_BOND_PAD_RULES.match(rule) and any(box.inside(pad) for pad in bond_pads):
        return "in or beside the kit's bond pad"
    return None


# RUNS
# The deck's extra rules run on one core, so the clips run side by side
# while the wide-line check runs here.
failed = 0
with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
    results = [pool.submit(run, *arguments) for _, _, arguments in jobs]
    if not args.no_wide:
        wide = wide_line_spacing(args.gds, args.top)
        print(f"wide-line spacing: {len(wide)} rule and layer pairs checked")
        failed += show("wide-line spacing, whole die", {rule: boxes for rule, boxes in wide.items() if boxes})
    for (title, inner, _), result in zip(jobs, results):
        found = result.result()
        if inner is None:
            failed += show(title, found)
            continue
        inside = {rule: [one for one in boxes if one.inside(inner)] for rule, boxes in found.items()}
        edge = {rule: [one for one in boxes if not one.inside(inner)] for rule, boxes in found.items()}
        kept = collections.defaultdict(list)
        listed = collections.defaultdict(list)
        for rule, boxes in inside.items():
            for one in boxes:
                reason = apart(rule, one)
                if reason:
                    listed[f"{rule} ({reason})"].append(one)
                else:
                    kept[rule].append(one)
        failed += show(title, kept)
        if listed:
            show(f"{title}, listed apart (not counted)", listed)
        show(f"{title}, at the clip's edge (not counted)", {rule: boxes for rule, boxes in edge.items() if boxes})

sys.exit(1 if failed else 0)
