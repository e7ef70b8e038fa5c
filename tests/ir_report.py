#!/usr/bin/env python3
"""Static drop per supply rail from the sign-off drop analysis, at the workload's power and scaled."""

import argparse
import csv
import json
import math
import re
import sys
import tomllib
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from signoff_config import power_sources  # noqa: E402

VOLTAGE_COLUMNS = ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]
LOG_FIELDS = {"power_w": r"Total power\s*:\s*(\S+)\s*W", "supply_v": r"Supply voltage\s*:\s*(\S+)\s*V",
              "worst_v": r"Worstcase IR drop\s*:\s*(\S+)\s*V", "average_v": r"Average IR drop\s*:\s*(\S+)\s*V"}
# The solver log and the sign-off summary round the drop to three digits.
ROUNDING_MV = 0.006
PALETTE = [(0x20, 0x10, 0x60), (0x20, 0x50, 0xc0), (0x10, 0xa0, 0xc0), (0x40, 0xc0, 0x60),
           (0xe0, 0xd0, 0x20), (0xf0, 0x80, 0x10), (0xc0, 0x10, 0x10)]
LEVELS = 14


class InputError(Exception):
    pass


# INPUTS

def number(text, where):
    try:
        value = float(text)
    except ValueError:
        raise InputError(f"{where}: unparsed number {text!r}")
    if not math.isfinite(value):
        raise InputError(f"{where}: unparsed number {text!r}")
    return value


def read_log(path):
    if not path.is_file():
        raise InputError(f"{path} is missing")
    text = path.read_text(errors="replace")
    if "SCRIPT FINISHED" not in text:
        raise InputError(f"{path} does not end with the solver's finish line")
    fields = {}
    for key, pattern in LOG_FIELDS.items():
        match = re.search(pattern, text)
        if not match:
            raise InputError(f"{path} has no line {pattern.split(chr(92))[0]!r}")
        fields[key] = number(match.group(1), str(path))
    return fields


def read_voltages(path, rail_v):
    if not path.is_file():
        raise InputError(f"{path} is missing")
    points = []
    with open(path, newline="") as stream:
        reader = csv.reader(stream)
        header = [name.strip() for name in next(reader, [])]
        if header != VOLTAGE_COLUMNS:
            raise InputError(f"{path}: columns {header} are not {VOLTAGE_COLUMNS}")
        for line, row in enumerate(reader, 2):
            where = f"{path.name}:{line}"
            if len(row) != len(VOLTAGE_COLUMNS) or not row[2].strip():
                raise InputError(f"{where}: unparsed line: {','.join(row)[:80]}")
            x, y, volts = (number(row[index], where) for index in (3, 4, 5))
            points.append((abs(volts - rail_v), x, y, row[2].strip(), row[0].replace("\\", ""), row[1]))
    if not points:
        raise InputError(f"{path} holds no rows")
    return points


def read_report(path, nets):
    try:
        report = json.loads(Path(path).read_text())
        figures = report["figures"]
        facts = {key: float(figures[key]) for key in ("power_mw", "die_width_um", "die_height_um")}
        window = [note for note in report["checks"]["power"]["notes"] if note.startswith("activity is counted")]
        items = {item["name"]: item["text"] for item in report["checks"]["ir"]["items"]}
    except (OSError, ValueError, KeyError, TypeError) as error:
        raise InputError(f"{path}: unparsed sign-off report ({error})")
    match = re.search(r"from (\d+) to (\d+) ns", window[0]) if window else None
    if not match:
        raise InputError(f"{path}: the power check gives no activity window")
    facts["window_ns"] = (int(match.group(1)), int(match.group(2)))
    facts["drop_mv"] = {}
    for net in nets:
        found = re.search(r"([\d.]+) mV at", items.get(f"drop/{net}", ""))
        if not found:
            raise InputError(f"{path}: the ir check has no drop/{net} item")
        facts["drop_mv"][net] = float(found.group(1))
    return facts


def die_of_def(path):
    with open(path, errors="replace") as stream:
        units = None
        for line in stream:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith("DIEAREA"):
                values = [int(value) for value in re.findall(r"-?\d+", line)]
                if units is None or len(values) != 4:
                    raise InputError(f"{path}: unparsed DIEAREA")
                return (values[2] - values[0]) / units, (values[3] - values[1]) / units
            elif line.startswith("COMPONENTS"):
                break
    raise InputError(f"{path} has no DIEAREA")


# PICTURE

def colour(fraction):
    position = min(max(fraction, 0.0), 1.0) * (len(PALETTE) - 1)
    low = min(int(position), len(PALETTE) - 2)
    mix = position - low
    red, green, blue = (round(a + (b - a) * mix) for a, b in zip(PALETTE[low], PALETTE[low + 1]))
    return red << 16 | green << 8 | blue


def draw_map(net, points, sources, die, top_mv, scale, run, path, bin_um):
    import klayout.db as db
    import klayout.lay as lay

    layout = db.Layout()
    layout.dbu = 0.001
    cell = layout.create_cell(f"{net}_drop")
    step = round(bin_um / layout.dbu)

    # BINS
    worst = {}
    for drop, x, y, *_ in points:
        key = (int(x // bin_um), int(y // bin_um))
        worst[key] = max(worst.get(key, 0.0), drop)
    regions = [db.Region() for _ in range(LEVELS)]
    for (ix, iy), drop in worst.items():
        level = min(int(1e3 * drop / top_mv * LEVELS), LEVELS - 1)
        regions[level].insert(db.Box(ix * step, iy * step, (ix + 1) * step, (iy + 1) * step))
    layers = []
    for level, region in enumerate(regions):
        index = layout.layer(level + 1, 0)
        cell.shapes(index).insert(region.merged())
        layers.append((index, colour((level + 0.5) / LEVELS), 0))

    # DIE, SOURCES AND LABELS
    width, height = (round(value / layout.dbu) for value in die)
    frame = layout.layer(100, 0)
    cell.shapes(frame).insert(db.Region(db.Box(0, 0, width, height)) - db.Region(db.Box(4000, 4000, width - 4000, height - 4000)))
    marks = layout.layer(101, 0)
    for _, x, y in sources:
        cell.shapes(marks).insert(db.Box(round((x - 15) / layout.dbu), round((y - 15) / layout.dbu),
                                         round((x + 15) / layout.dbu), round((y + 15) / layout.dbu)))
    drop, x, y, *_ = max(points)
    ring = db.Region(db.Box(round((x - 30) / layout.dbu), round((y - 30) / layout.dbu),
                            round((x + 30) / layout.dbu), round((y + 30) / layout.dbu)))
    cell.shapes(marks).insert(ring - ring.sized(-6000))
    text = layout.layer(102, 0)
    writer = db.TextGenerator.default_generator()

    def label(words, x_um, y_um, size_um=40.0):
        cell.shapes(text).insert(writer.text(words, layout.dbu, size_um).moved(round(x_um / layout.dbu), round(y_um / layout.dbu)))

    label(f"{net} STATIC DROP, RUN {run}", 0, die[1] + 140, 60)
    label(f"WORST {1e3 * drop:.2f} MILLIVOLT AT ({x:.0f}, {y:.0f}) UM, {1e3 * drop * scale:.2f} AT X{scale:g}", 0, die[1] + 60)
    bar_y = -160.0
    for level in range(LEVELS):
        left = die[0] * level / LEVELS
        index = layers[level][0]
        cell.shapes(index).insert(db.Box(round(left / layout.dbu), round(bar_y / layout.dbu),
                                         round((left + die[0] / LEVELS) / layout.dbu), round((bar_y + 60) / layout.dbu)))
    for fraction in (0.0, 0.5, 1.0):
        value = f"{top_mv * fraction:.2f}"
        label(value, min(die[0] * fraction, die[0] - 40 * len(value)), bar_y - 70)
    label("MILLIVOLT AT THE WORKLOAD. FILLED SQUARES: SUPPLY PADS, OPEN SQUARE: WORST POINT", 0, bar_y - 150, 34)
    layers += [(frame, 0x000000, 0), (marks, 0x000000, 0), (text, 0x000000, 0)]

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.show_layout(layout, False)
    view.max_hier()
    for index, fill, pattern in layers:
        info = layout.get_info(index)
        props = lay.LayerPropertiesNode()
        props.source = f"{info.layer}/{info.datatype}@1"
        props.fill_color = fill
        props.frame_color = fill
        props.dither_pattern = pattern
        view.insert_layer(view.end_layers(), props)
    view.zoom_box(db.DBox(-80, bar_y - 220, die[0] + 80, die[1] + 240))
    view.save_image(str(path), 1000, 1120)
    if not path.is_file():
        raise InputError(f"no picture written to {path}")


# REPORT

def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--ir", required=True, help="folder of NET.voltage.csv and NET.log")
    parser.add_argument("--report", required=True, help="report.json of the same sign-off run")
    parser.add_argument("--config", required=True, help="sign-off configuration holding power.sources")
    parser.add_argument("--def", dest="def_path", help="DEF whose die must be the report's")
    parser.add_argument("--nets", nargs="+", default=["VDD", "VSS"])
    parser.add_argument("--supply", type=float, default=1.2)
    parser.add_argument("--scale", type=float, default=1.25)
    parser.add_argument("--limit-pct", type=float, default=1.6, help="drop limit at the workload's power")
    parser.add_argument("--worst", type=int, default=10)
    parser.add_argument("--run", default="current")
    parser.add_argument("--pictures", help="folder for ir_NET.png")
    parser.add_argument("--bin-um", type=float, default=10.0)
    options = parser.parse_args()
    folder = Path(options.ir)

    failures, rails = [], {}
    try:
        facts = read_report(options.report, options.nets)
        sources = power_sources(options.config)
        if options.def_path:
            die = die_of_def(options.def_path)
            if max(abs(a - b) for a, b in zip(die, (facts["die_width_um"], facts["die_height_um"]))) > 0.01:
                raise InputError(f"the DEF's die of {die[0]:g} x {die[1]:g} um is not the sign-off run's "
                                 f"{facts['die_width_um']:g} x {facts['die_height_um']:g} um")
        for net in options.nets:
            log = read_log(folder / f"{net}.log")
            points = read_voltages(folder / f"{net}.voltage.csv", log["supply_v"])
            if not sources.get(net):
                raise InputError(f"the configuration gives no power.sources.{net}")
            worst_mv = 1e3 * max(points)[0]
            for name, value in (("solver log", 1e3 * log["worst_v"]), ("sign-off report", facts["drop_mv"][net])):
                if abs(worst_mv - value) > ROUNDING_MV:
                    raise InputError(f"{net}: worst drop {worst_mv:.3f} mV of the voltage file differs from "
                                     f"the {name}'s {value:.3f} mV")
            rails[net] = (log, points, sources[net])
    except (InputError, OSError, tomllib.TOMLDecodeError) as error:
        print(f"FAIL {error}")
        return 1

    start, end = facts["window_ns"]
    core_w = max(log["power_w"] for log, _, _ in rails.values())
    print(f"Static drop, sign-off run {options.run}: {facts['power_mw']:.1f} mW on the workload from {start} to "
          f"{end} ns, {1e3 * core_w:.1f} mW of it in the core rails (pads' own current left out)")
    print(f"Scaled x{options.scale:g}: {options.scale * facts['power_mw']:.1f} mW and "
          f"{options.scale * 1e3 * core_w:.1f} mW; static drop scales with current")
    print(f"Limit {options.limit_pct:g}% of {options.supply:g} V at the workload "
          f"({10 * options.limit_pct * options.supply:.1f} mV)")
    print()

    # SUMMARY
    print(f"{'rail':<6}{'pins':>8}{'mean (mV)':>11}{'99% (mV)':>10}{'worst (mV)':>12}{'of supply':>11}"
          f"{f'x{options.scale:g} (mV)':>12}{f'x{options.scale:g}':>8}")
    for net, (log, points, _) in rails.items():
        drops = sorted(point[0] for point in points)
        worst = drops[-1]
        print(f"{net:<6}{len(drops):>8}{1e3 * sum(drops) / len(drops):>11.2f}{1e3 * drops[int(0.99 * (len(drops) - 1))]:>10.2f}"
              f"{1e3 * worst:>12.2f}{f'{100 * worst / options.supply:.3f}%':>11}{1e3 * worst * options.scale:>12.2f}"
              f"{f'{100 * worst * options.scale / options.supply:.3f}%':>8}")
        if 100 * worst / options.supply > options.limit_pct:
            failures.append(f"{net} drops {1e3 * worst:.2f} mV, over {options.limit_pct:g}% of {options.supply:g} V")
    print()

    # WORST POINTS
    for net, (log, points, _) in rails.items():
        print(f"{net}: worst pins")
        print(f"  {'x (um)':>9}{'y (um)':>9}  {'layer':<8}{'drop (mV)':>10}{'of 1.2 V':>10}{f'x{options.scale:g} (mV)':>12}"
              f"{f'x{options.scale:g}':>8}  pin")
        for drop, x, y, layer, instance, terminal in sorted(points, reverse=True)[:options.worst]:
            print(f"  {x:>9.2f}{y:>9.2f}  {layer:<8}{1e3 * drop:>10.3f}{f'{100 * drop / options.supply:.3f}%':>10}"
                  f"{1e3 * drop * options.scale:>12.3f}{f'{100 * drop * options.scale / options.supply:.3f}%':>8}"
                  f"  {instance}/{terminal}")
        print()

    # PICTURES
    if options.pictures:
        top_mv = 1e3 * max(max(points)[0] for _, points, _ in rails.values())
        Path(options.pictures).mkdir(parents=True, exist_ok=True)
        for net, (_, points, net_sources) in rails.items():
            path = Path(options.pictures) / f"ir_{net.lower()}.png"
            try:
                draw_map(net, points, net_sources, (facts["die_width_um"], facts["die_height_um"]), top_mv,
                         options.scale, options.run, path, options.bin_um)
            except (InputError, ImportError, RuntimeError) as error:
                failures.append(f"{net} picture: {error}")
                continue
            print(f"{net}: drop map in {path}")

    for failure in failures:
        print(f"FAIL {failure}")
    print("PASS" if not failures else f"{len(failures)} failures")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
