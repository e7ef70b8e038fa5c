import argparse
from pathlib import Path

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("--lef", required=True)
parser.add_argument("--gds", required=True)
parser.add_argument("--width", type=float, default=70.0, help="along the pad row, in um")
parser.add_argument("--length", type=float, default=5.0, help="from the pad cell to the bond pad, in um")
args = parser.parse_args()

# The bridge joins a pad cell's pad pin to its bond pad across the gap that
# keeps the pad opening clear of the cell's guard rings. It carries the
# pin's own stack, Metal2 to TopMetal2, at the pin's full width.
NAME = "fusilier_pad_bridge"
LAYERS = [("Metal2", 10), ("Metal3", 30), ("Metal4", 50), ("Metal5", 67), ("TopMetal1", 126), ("TopMetal2", 134)]

rect = f"RECT 0 0 {args.width:.3f} {args.length:.3f} ;"
lines = [
    "VERSION 5.8 ;",
    'BUSBITCHARS "[]" ;',
    'DIVIDERCHAR "/" ;',
    f"MACRO {NAME}",
    "  CLASS COVER ;",
    "  ORIGIN 0 0 ;",
    f"  FOREIGN {NAME} 0 0 ;",
    f"  SIZE {args.width:.3f} BY {args.length:.3f} ;",
    "  SYMMETRY X Y R90 ;",
    "  PIN pad",
    "    DIRECTION INOUT ;",
    "    USE SIGNAL ;",
    "    PORT",
]
for name, _ in LAYERS:
    lines += [f"      LAYER {name} ;", f"        {rect}"]
lines += ["    END", "  END pad", f"END {NAME}", "", "END LIBRARY", ""]
Path(args.lef).write_text("\n".join(lines))

layout = db.Layout()
layout.dbu = 0.001
cell = layout.create_cell(NAME)
box = db.DBox(0, 0, args.width, args.length)
for _, number in LAYERS:
    cell.shapes(layout.layer(number, 0)).insert(box)
options = db.SaveLayoutOptions()
options.gds2_write_timestamps = False
layout.write(args.gds, options)
print(f"{NAME}: {args.width:g} x {args.length:g} um on {', '.join(name for name, _ in LAYERS)}")
