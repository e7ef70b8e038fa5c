import argparse
import collections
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
parser.add_argument("--window", action="append", default=[], help="x1,y1,x2,y2 in um: the main deck on that clip")
parser.add_argument("--edge", type=float, default=3.0, help="markers this close to a clip's edge are listed apart")
parser.add_argument("--no-density", action="store_true", help="the windows alone, while working")
args = parser.parse_args()

deck = Path(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.tech", "klayout", "tech", "drc", "run_drc.py")
if not deck.is_file() or not Path(args.gds).is_file():
    sys.exit(f"missing {deck if not deck.is_file() else args.gds}")
run_dir = Path(args.run_dir)


def markers(folder, top):
    """{rule: [marker boxes in um]} from every report in folder, which must name top."""
    reports = sorted(folder.glob("*.lyrdb"))
    if not reports:
        sys.exit(f"the deck left no report in {folder}")
    found = collections.defaultdict(list)
    for report in reports:
        root = ElementTree.parse(report).getroot()
        if root.findtext("top-cell") != top or root.find("items") is None:
            sys.exit(f"{report} is no report on {top}")
        for item in root.iterfind("items/item"):
            rule = item.findtext("category", "").strip("'\"")
            values = " ".join(value.text or "" for value in item.iterfind("values/value"))
            points = [tuple(map(float, pair.split(","))) for pair in re.findall(r"-?\d[\d.e+-]*,-?\d[\d.e+-]*", values)]
            xs, ys = zip(*points) if points else ((0.0,), (0.0,))
            found[rule].append(db.DBox(min(xs), min(ys), max(xs), max(ys)))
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


# DENSITY
failed = 0
if not args.no_density:
    failed += show("density", run(args.gds, args.top, run_dir / "density", ["--density_only", f"--density_thr={args.threads}"]))

# WINDOWS
# A clip cuts shapes at its edge, so markers there are counted apart.
if args.window:
    layout = db.Layout()
    layout.read(args.gds)
    for at, window in enumerate(args.window):
        box = db.DBox(*map(float, window.split(",")))
        clip = layout.cell(layout.clip(layout.cell(args.top).cell_index(), box))
        clip.name = f"{args.top}_window{at}"
        folder = run_dir / f"window{at}"
        folder.mkdir(parents=True, exist_ok=True)
        clip_file = folder / f"window{at}.gds"
        options = db.SaveLayoutOptions()
        options.gds2_write_timestamps = False
        options.add_cell(clip.cell_index())
        layout.write(str(clip_file), options)
        found = run(clip_file, clip.name, folder, [f"--mp={args.threads}", "--no_density"])
        inner = box.enlarged(-args.edge, -args.edge)
        inside = {rule: [one for one in boxes if one.inside(inner)] for rule, boxes in found.items()}
        edge = {rule: [one for one in boxes if not one.inside(inner)] for rule, boxes in found.items()}
        failed += show(f"window {window}", {rule: boxes for rule, boxes in inside.items() if boxes})
        show(f"window {window}, at the clip's edge (not counted)", {rule: boxes for rule, boxes in edge.items() if boxes})

sys.exit(1 if failed else 0)
