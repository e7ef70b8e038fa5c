import argparse
import re
import sys
import xml.etree.ElementTree as ElementTree
from pathlib import Path

METALS = ("Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2")
VIAS = ("Via1", "Via2", "Via3", "Via4", "TopVia1", "TopVia2")
CATEGORIES = {"Ant.a", "Ant.c", "Ant.g", "Ant.h", "Ant.i"} \
    | {f"Ant.{rule}_{metal}" for rule in "be" for metal in METALS} \
    | {f"Ant.{rule}_{via}" for rule in "df" for via in VIAS}

# Cumulative ratio that each Ant.b category compares with its limit
RATIO_NAMES = {"Metal1": "m1_ratio", "Metal2": "sum_m1_m2", "Metal3": "sum_m1_m3", "Metal4": "sum_m1_m4",
               "Metal5": "sum_m1_m5", "TopMetal1": "sum_m1_tm1", "TopMetal2": "sum_m1_tm2"}


def fail(message):
    print(f"[antenna] ERROR: {message}", flush=True)
    sys.exit(1)


parser = argparse.ArgumentParser()
parser.add_argument("--report", required=True)
parser.add_argument("--top", required=True)
parser.add_argument("--allowed", type=float, required=True, help="largest Ant.b ratio that may stand")
parser.add_argument("--out", required=True)
args = parser.parse_args()

# READ THE DATABASE
if not Path(args.report).is_file():
    fail(f"missing report database {args.report}")
try:
    root = ElementTree.parse(args.report).getroot()
except ElementTree.ParseError as error:
    fail(f"{args.report} does not parse: {error}")
if root.tag != "report-database" or root.find("categories") is None or root.find("items") is None:
    fail(f"{args.report} is not a report database with categories and items")
if root.findtext("top-cell") != args.top:
    fail(f"{args.report} checks cell {root.findtext('top-cell')}, not {args.top}")

# A deck that stops early writes fewer categories, so every rule must be there.
found = {category.findtext("name") for category in root.find("categories")}
missing = sorted(CATEGORIES - found)
if missing:
    fail(f"{args.report} lacks the categories {', '.join(missing)}")

# JUDGE EACH MARKER
allowed = []
violations = []
for item in root.find("items"):
    category = (item.findtext("category") or "").strip("'")
    if category not in CATEGORIES:
        fail(f"marker of unknown category {category!r}")
    values = [value.text or "" for value in item.iter("value")]
    shape = next((value for value in values if value.startswith("polygon: ")), None)
    if shape is None:
        fail(f"{category} marker without a polygon: {values}")
    ratios = {}
    for value in values:
        if value == shape:
            continue
        parsed = re.fullmatch(r"\[#(\w+)\] (?:float|int): (\S+)", value)
        if not parsed:
            fail(f"{category} marker with an unparsed value {value!r}")
        ratios[parsed[1]] = float(parsed[2])
    ratio = None
    if category.startswith("Ant.b_"):
        name = RATIO_NAMES[category.split("_", 1)[1]]
        if name not in ratios:
            fail(f"{category} marker at {shape} gives no {name}")
        ratio = ratios[name]
    row = (category, ratio, shape[len("polygon: "):])
    if ratio is not None and ratio <= args.allowed:
        allowed.append(row)
    else:
        violations.append(row)

# REPORT
# A gate over the limit is marked once for each metal from the first one
# over it upwards, so the markers are listed by gate.
gates = {shape for _, _, shape in violations + allowed}
lines = [f"strict antenna deck on {args.top}: {len(violations)} violations, {len(allowed)} markers with an Ant.b ratio"
         f" up to {args.allowed:g}, {len(gates)} gates"]
for title, rows in (("violations", violations), (f"Ant.b ratio up to {args.allowed:g}", allowed)):
    marked_by_gate = {}
    for category, ratio, shape in rows:
        marked_by_gate.setdefault(shape, []).append((category, ratio))
    if marked_by_gate:
        lines += ["", f"{title}, by gate:"]
    for shape, marked in marked_by_gate.items():
        ratios = [ratio for _, ratio in marked if ratio is not None]
        worst = f"{max(ratios):8.1f}" if ratios else " " * 8
        lines.append(f"  {worst}  {', '.join(category for category, _ in marked)}  gate {shape}")
Path(args.out).write_text("\n".join(lines) + "\n")
print("\n".join(lines))
if violations:
    fail(f"{len(violations)} antenna violations")
