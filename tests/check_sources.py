#!/usr/bin/env python3
"""Hold the drop analysis' supply sources to the feed points that the grid stage wrote."""

import argparse
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from signoff_config import power_sources  # noqa: E402

parser = argparse.ArgumentParser()
parser.add_argument("--config", required=True)
parser.add_argument("--feeds", required=True, help="reports/supply_pads.txt of the grid stage")
options = parser.parse_args()

sources = power_sources(options.config)
if not sources:
    sys.exit(f"FAIL no [power] sources in {options.config}")

feeds = {}
with open(options.feeds) as file:
    for number, line in enumerate(file, 1):
        if line.startswith("#") or not line.strip():
            continue
        words = line.split()
        if len(words) != 5:
            sys.exit(f"FAIL {options.feeds}:{number}: unparsed line")
        pad, net, layer, x, y = words
        feeds.setdefault(net, []).append((layer, float(x), float(y), pad))

failures = 0
for net in sorted(set(sources) | set(feeds)):
    wanted = sorted((layer, x, y) for layer, x, y, _ in feeds.get(net, []))
    given = sorted((layer, float(x), float(y)) for layer, x, y in sources.get(net, []))
    for point in wanted:
        if not any(point[0] == other[0] and abs(point[1] - other[1]) < 0.01 and abs(point[2] - other[2]) < 0.01
                   for other in given):
            print(f"FAIL {net} feed point {point[0]} ({point[1]:g}, {point[2]:g}) is not among the sources")
            failures += 1
    if len(given) != len(wanted):
        print(f"FAIL {net}: {len(given)} sources for {len(wanted)} feed points")
        failures += 1
    print(f"{net}: {len(given)} sources, {len(wanted)} feed points")

print("PASS" if failures == 0 else f"{failures} failures")
sys.exit(1 if failures else 0)
