#!/usr/bin/env python3
"""Share of the centre between the SRAM stacks that standard cells fill.

The centre is the rectangle between the inner edges of the four stacks,
found from the placed SRAMs: the nearest tall macro edge on each side of the
core's middle in x, the nearest wide macro edge in y. A cell counts when its
own centre lies in it; fill and decap cells do not count. A report, not a
check: it judges nothing and fails only on input it cannot read.
"""

import argparse
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import check_utilization as cu  # noqa: E402


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--core", nargs=4, type=float, required=True, metavar=("X0", "Y0", "X1", "Y1"))
    options = parser.parse_args()
    try:
        masters, _ = cu.read_lefs(options.lef)
        design = cu.read_def(options.def_path)
    except (cu.InputError, OSError) as error:
        sys.exit(f"FAIL {error}")
    dbu = design["dbu"]
    core = [cu.to_dbu(value, dbu) for value in options.core]
    middle_x, middle_y = (core[0] + core[2]) / 2, (core[1] + core[3]) / 2
    macros, cells = [], []
    for name, master, location in design["components"]:
        entry = masters.get(master)
        if entry is None:
            sys.exit(f"FAIL {name}: master {master} is in no LEF")
        if location is None or entry["class"] is None:
            continue
        box = cu.placed_box(location, entry["size"], dbu)
        if entry["class"].startswith("BLOCK"):
            macros.append(box)
        elif entry["class"].startswith("CORE") and not cu.FILL_PATTERN.fullmatch(master):
            cells.append(box)
    tall = [box for box in macros if box[3] - box[1] > box[2] - box[0]]
    wide = [box for box in macros if box[2] - box[0] > box[3] - box[1]]
    try:
        centre = (max(box[2] for box in tall if box[2] < middle_x), max(box[3] for box in wide if box[3] < middle_y),
                  min(box[0] for box in tall if box[0] > middle_x), min(box[1] for box in wide if box[1] > middle_y))
    except ValueError:
        sys.exit("FAIL no SRAM stack on one side of the core's middle")
    inside = [box for box in cells
              if centre[0] <= (box[0] + box[2]) / 2 <= centre[2] and centre[1] <= (box[1] + box[3]) / 2 <= centre[3]]
    area = sum(cu.area_of(box) for box in inside)
    centre_area = cu.area_of(centre)
    print(f"centre ({centre[0] / dbu:.2f}, {centre[1] / dbu:.2f}) to ({centre[2] / dbu:.2f}, {centre[3] / dbu:.2f}) um, "
          f"{centre_area / dbu ** 2 / 1e6:.3f} mm2")
    print(f"{len(inside)} standard cells, {area / dbu ** 2 / 1e6:.3f} mm2, {100 * area / centre_area:.1f}% of the centre")


if __name__ == "__main__":
    main()
