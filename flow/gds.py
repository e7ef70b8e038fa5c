import argparse
import collections
import os
import re
import subprocess
import sys
import time
from pathlib import Path

import klayout.db as db

# Keep the checkout free of a bytecode cache.
sys.dont_write_bytecode = True
import gds_fill  # noqa: E402

VIA_PREFIX = "VIA_"
METALS = {"Metal1": 8, "Metal2": 10, "Metal3": 30, "Metal4": 50, "Metal5": 67, "TopMetal1": 126, "TopMetal2": 134}
CUTS = {"Via1": 19, "Via2": 29, "Via3": 49, "Via4": 66, "TopVia1": 125, "TopVia2": 133}
PIN, TEXT = 2, 25
PR_BOUNDARY, EDGE_SEAL = (189, 0), (39, 0)
DIFFUSION = 1

started = time.time()


def log(message):
    print(f"[gds {time.time() - started:6.1f} s] {message}", flush=True)


def fail(message):
    print(f"[gds] ERROR: {message}", flush=True)
    sys.exit(1)


# ARGUMENTS
parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--lef", action="append", default=[], required=True)
parser.add_argument("--gds", action="append", default=[], required=True)
parser.add_argument("--tech", required=True)
parser.add_argument("--map", required=True)
parser.add_argument("--top", required=True)
parser.add_argument("--out", required=True)
parser.add_argument("--work", required=True)
parser.add_argument("--seal-script", required=True)
parser.add_argument("--threads", type=int, default=4)
args = parser.parse_args()

work = Path(args.work)
work.mkdir(parents=True, exist_ok=True)
for path in [args.def_file, args.tech, args.map, args.seal_script, *args.lef, *args.gds]:
    if not Path(path).is_file():
        fail(f"missing input {path}")

# DEF CONTENTS
# Routing, vias, instances and pins are read from the DEF text as well, so
# that the stream can be held to them after KLayout has read the same file.
text = Path(args.def_file).read_text()
units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)[1])
die = [int(value) for value in re.search(r"^DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \) ;", text, re.M).groups()]


def section(name):
    found = re.search(rf"^{name} \d+ ;\n(.*?)^END {name}$", text, re.M | re.S)
    return found[1] if found else ""


masters = collections.Counter(re.findall(r"^ +- \S+ (\S+)", section("COMPONENTS"), re.M))
# Any other word after a point names a via, so that a via whose LEF is missing
# is still counted.
KEYWORDS = {"ROUTED", "FIXED", "COVER", "SHIELD", "NEW", "SHAPE", "STYLE", "TAPER", "TAPERRULE", "MASK", "VIRTUAL",
            "RING", "PADRING", "BLOCKRING", "STRIPE", "FOLLOWPIN", "IOWIRE", "COREWIRE", "BLOCKWIRE", "BLOCKAGEWIRE",
            "FILLWIRE", "FILLWIREOPC", "DRCFILL", "+", ";", "*"}

pins = collections.defaultdict(list)
for block in re.split(r"^ +- ", section("PINS"), flags=re.M)[1:]:
    name = block.split()[0]
    for port in re.findall(r"\+ LAYER (\S+) \( (\S+) (\S+) \) \( (\S+) (\S+) \)\s+\+ (?:FIXED|PLACED) \( (\S+) (\S+) \) (\S+)", block):
        if port[7] != "N":
            fail(f"pin {name} has orientation {port[7]}, which this script does not turn")
        left, bottom, right, top, x, y = map(int, port[1:7])
        pins[name].append((port[0], db.Box(x + left, y + bottom, x + right, y + top)))

wires = collections.defaultdict(list)
patches = collections.defaultdict(list)
via_uses = collections.Counter()
routing = section("SPECIALNETS") + section("NETS")
token = re.compile(r"RECT \( (\S+) (\S+) (\S+) (\S+) \)|\( (\S+) (\S+)(?: \S+)? \)|DO (\d+) BY (\d+)|(\S+)")
for layer, rest in re.findall(r"^\s*(?:\+ (?:ROUTED|FIXED|COVER|SHIELD \S+)|NEW) (\w+) (.*)", routing, re.M):
    point, last_via, jump, after = None, None, False, None
    for rect in token.finditer(rest):
        if rect[1] is not None:
            box = db.Box(*(int(value) for value in rect.group(1, 2, 3, 4))).moved(point.x, point.y)
            patches[layer].append(box)
        elif rect[5] is not None:
            x = point.x if rect[5] == "*" else int(rect[5])
            y = point.y if rect[6] == "*" else int(rect[6])
            start, point = point, db.Point(x, y)
            if start is not None and start != point and not jump:
                wires[layer].append(db.Edge(start, point))
            jump = False
        elif rect[7] is not None:
            via_uses[last_via] += int(rect[7]) * int(rect[8]) - 1
        elif rect[9] == "VIRTUAL":
            jump = True
        elif point is not None and rect[9] not in KEYWORDS and not re.fullmatch(r"-?\d+", rect[9]) and after != "TAPERRULE":
            via_uses[rect[9]] += 1
            last_via = rect[9]
        after = rect[0]
log(f"DEF: {sum(masters.values())} instances of {len(masters)} masters, {sum(via_uses.values())} vias, "
    f"{sum(map(len, wires.values()))} wire segments, {len(pins)} pins")

# READ DEF
# LEF files go in by absolute path: the technology's own LEF list would be
# looked up next to the DEF, and a via whose LEF is not found is dropped with
# a warning only.
technology = db.Technology()
technology.load(args.tech)
options = technology.load_layout_options
options.lefdef_config.map_file = str(Path(args.map).resolve())
options.lefdef_config.read_lef_with_def = False
options.lefdef_config.lef_files = [str(Path(lef).resolve()) for lef in args.lef]
layout = db.Layout()
layout.read(args.def_file, options)
if not layout.has_cell(args.top):
    fail(f"the DEF holds no design {args.top}")
log(f"read {args.def_file}")

# CELL LAYOUTS
libraries = []
for path in args.gds:
    library = db.Layout()
    library.read(path)
    if abs(library.dbu - layout.dbu) > 1e-9:
        fail(f"{path} has a database unit of {library.dbu}, and the DEF {layout.dbu}")
    libraries.append((path, library))

for master in sorted(masters):
    if not layout.has_cell(master):
        fail(f"KLayout made no cell for the master {master}")
    sources = [(path, library) for path, library in libraries if library.has_cell(master)]
    if not sources:
        fail(f"no GDS file holds a layout of {master}")
    if len(sources) > 1:
        fail(f"{master} is in {sources[0][0]} and {sources[1][0]}")
    cell = layout.cell(master)
    cell.clear()
    cell.copy_tree(sources[0][1].cell(master))
    if cell.is_empty() or cell.bbox().empty():
        fail(f"the layout of {master} in {sources[0][0]} is empty")

# TOP CELL
merged = db.Layout()
merged.dbu = layout.dbu
top = merged.create_cell(args.top)
top.copy_tree(layout.cell(args.top))
del layout
names = collections.Counter(cell.name for cell in merged.each_cell())
if twice := [name for name, count in names.items() if count > 1]:
    fail(f"cell names occur twice: {twice[:5]}")
log(f"merged {len(args.gds)} GDS files, {merged.cells()} cells")


def layer(number, datatype=0):
    return merged.layer(number, datatype)


# CHECK CELLS
placed = collections.Counter()
for instance in top.each_inst():
    placed[instance.cell.name] += instance.size()
errors = []
for master, count in sorted(masters.items()):
    if placed[master] != count:
        errors.append(f"{master}: {count} in the DEF, {placed[master]} in the GDS")
    cell = merged.cell(master)
    drawn = [number for number in [DIFFUSION, *METALS.values()] if not cell.bbox(layer(number)).empty()]
    if not drawn:
        errors.append(f"{master} has neither diffusion nor metal, so it is still its LEF abstract")
strays = [name for name in placed if name not in masters and not name.startswith(VIA_PREFIX)]
errors += [f"the GDS places {name}, which is no DEF component" for name in strays]

log("checked cells")

# CHECK VIAS
for via, count in sorted(via_uses.items()):
    name = VIA_PREFIX + via
    if placed[name] != count:
        errors.append(f"via {via}: {count} in the DEF, {placed[name]} in the GDS")
    elif not any(not merged.cell(name).bbox(layer(number)).empty() for number in CUTS.values()):
        errors.append(f"via {via} has no cut")
for name in placed:
    if name.startswith(VIA_PREFIX) and name[len(VIA_PREFIX):] not in via_uses:
        errors.append(f"the GDS places {name}, which the DEF does not use")


log("checked vias")

# CHECK WIRES
def loose(number, datatype=0):
    """The top cell's own shapes and those of its vias, without the cells' layouts."""
    shapes = top.begin_shapes_rec(layer(number, datatype))
    shapes.unselect_cells([merged.cell(master).cell_index() for master in masters])
    return db.Region(shapes)


for name, number in METALS.items():
    metal = loose(number)
    missing = [edge for edge in (db.Edges(wires[name]) - metal).each() if edge.length() > 5]
    wanted = db.Region(patches[name])
    missing += list((wanted - metal).each())
    errors += [f"{name} wire at {shape} is missing" for shape in missing[:10]]
    if len(missing) > 10:
        errors.append(f"and {len(missing) - 10} more {name} wires are missing")

log("checked wires")

# CHECK PIN LABELS
# The map file writes pin shapes on purpose 2 and their names on purpose 25,
# which is what the kit's LVS deck reads.
for name, ports in sorted(pins.items()):
    for metal, box in ports:
        texts = db.Texts(top.shapes(layer(METALS[metal], TEXT)))
        if not any(text.string == name and box.contains(text.position()) for text in texts.interacting(db.Region(box)).each()):
            errors.append(f"pin {name} has no {metal} label in {box}")
        if not (db.Region(box) - db.Region(top.shapes(layer(METALS[metal], PIN)))).is_empty():
            errors.append(f"pin {name} has no {metal} pin shape in {box}")

if errors:
    for line in errors[:40]:
        print(f"[gds] ERROR: {line}")
    fail(f"{len(errors)} differences between the DEF and the GDS")
log(f"checked {len(placed)} placed cells, vias, wires on {len(METALS)} metals and {len(pins)} pins")

# SEAL RING
# The kit's generator runs in KLayout with the kit's technology loaded.
die_box = db.Box(*die)
seal_file = work / "sealring.gds"
seal_file.unlink(missing_ok=True)
environment = dict(os.environ, PDK="ihp-sg13g2",
                   KLAYOUT_PATH=str(Path(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.tech", "klayout")))
command = ["klayout", "-n", "sg13g2", "-zz", "-r", args.seal_script, "-rd", f"width={die_box.width() / units}",
           "-rd", f"height={die_box.height() / units}", "-rd", f"output={seal_file}"]
result = subprocess.run(command, env=environment, capture_output=True, text=True, timeout=600)
(work / "sealring.log").write_text(result.stdout + result.stderr)
if result.returncode != 0 or not seal_file.is_file():
    fail(f"the seal ring generator failed (exit {result.returncode}), see {work / 'sealring.log'}")
seal_layout = db.Layout()
seal_layout.read(str(seal_file))
seal_cells = [cell for cell in seal_layout.each_cell() if cell.name == "sealring"]
if len(seal_cells) != 1:
    fail(f"{seal_file} holds no single cell sealring")
seal = merged.create_cell("sealring")
seal.copy_tree(seal_cells[0])
if seal.bbox() != die_box.moved(-die_box.left, -die_box.bottom) or seal.bbox(layer(*EDGE_SEAL)).empty():
    fail(f"the seal ring spans {seal.bbox()}, not the die {die_box}")
top.insert(db.CellInstArray(seal.cell_index(), db.Trans(die_box.p1)))
top.shapes(layer(*PR_BOUNDARY)).insert(die_box)
log(f"seal ring of {die_box.width() / units:g} x {die_box.height() / units:g} um")

# FILL
report = gds_fill.fill(merged, top, die_box, [merged.cell(master) for master in masters], args.threads, log)
(work / "fill.rpt").write_text(report)

# WRITE
if [cell.name for cell in merged.top_cells()] != [args.top]:
    fail(f"the GDS has the top cells {[cell.name for cell in merged.top_cells()]}")
save = db.SaveLayoutOptions()
save.format = "GDS2"
save.gds2_write_timestamps = False
save.write_context_info = False
Path(args.out).parent.mkdir(parents=True, exist_ok=True)
merged.write(args.out, save)
log(f"wrote {args.out}")
