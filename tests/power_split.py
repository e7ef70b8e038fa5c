#!/usr/bin/env python3
"""Split sign-off's per-instance power into pads, SRAMs, flops, clock network and logic."""

import argparse
import fnmatch
import sys

# CLASSES
# The first class whose cell or instance pattern matches takes the instance.
CLASSES = [
    ("pads", ["sg13g2_IOPad*", "bondpad*"], []),
    ("SRAMs", ["RM_IHPSG13_*"], []),
    ("flops", ["sg13g2_sdf*", "sg13g2_df*", "sg13g2_dlh*", "sg13g2_dll*"], []),
    ("clock network", ["sg13g2_slgcp_*", "sg13g2_lgcp_*"],
     ["clkbuf_*", "clkload*", "core_clk_*", "*clock_mux.u_cell"]),
]
HEADER = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]


def classify(instance, cell):
    for name, cells, instances in CLASSES:
        if any(fnmatch.fnmatchcase(cell, pattern) for pattern in cells):
            return name
        if any(fnmatch.fnmatchcase(instance, pattern) for pattern in instances):
            return name
    return "logic"


def unit_of(instance):
    parts = instance.split(".")
    if len(parts) > 2 and parts[0] == "u_core" and parts[1].startswith("u_"):
        return parts[1]
    return "other"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("instances", help="power/instances.tsv of a sign-off run")
    parser.add_argument("--units", action="store_true", help="also list flop power by unit")
    parser.add_argument("--dynamic-scale", type=float, default=150 / 133.33,
                        help="factor on internal and switching power for the fast bin")
    args = parser.parse_args()

    totals = {name: [0, 0.0] for name, _, _ in CLASSES}
    totals["logic"] = [0, 0.0]
    dynamic = 0.0
    leakage = 0.0
    flop_units = {}
    try:
        with open(args.instances) as table:
            lines = table.read().splitlines()
    except OSError as error:
        print(f"FAIL cannot read {args.instances}: {error}")
        return 1
    if not lines or lines[0].split("\t") != HEADER:
        print(f"FAIL {args.instances}:1: header is not {' '.join(HEADER)}")
        return 1
    if len(lines) < 2:
        print(f"FAIL {args.instances}: no instances")
        return 1

    for number, line in enumerate(lines[1:], start=2):
        fields = line.split("\t")
        try:
            if len(fields) != len(HEADER):
                raise ValueError
            internal, switching, leaking, total = (float(field) for field in fields[2:6])
        except ValueError:
            print(f"FAIL {args.instances}:{number}: unparsed line")
            return 1
        dynamic += internal + switching
        leakage += leaking
        name = classify(fields[0], fields[1])
        totals[name][0] += 1
        totals[name][1] += total
        if name == "flops":
            unit = flop_units.setdefault(unit_of(fields[0]), [0, 0.0])
            unit[0] += 1
            unit[1] += total

    grand = sum(power for _, power in totals.values())
    print(f"{'class':16s} {'instances':>10s} {'power_mw':>9s} {'share':>6s}")
    for name, (count, power) in totals.items():
        print(f"{name:16s} {count:10d} {power * 1e3:9.2f} {100 * power / grand:5.1f}%")
    print(f"{'total':16s} {sum(count for count, _ in totals.values()):10d} {grand * 1e3:9.2f}")

    # FAST BIN
    # The workload runs at the 133.33 MBd bin's clocks. At the same activity
    # per cycle the dynamic part grows with the clock and leakage stays.
    fast = dynamic * args.dynamic_scale + leakage
    print(f"dynamic {dynamic * 1e3:.2f} mW, leakage {leakage * 1e3:.2f} mW; fast bin "
          f"{fast * 1e3:.2f} mW (dynamic x {args.dynamic_scale:.4f})")
    if args.units:
        print()
        print(f"{'flops of unit':16s} {'flops':>10s} {'power_mw':>9s}")
        for unit, (count, power) in sorted(flop_units.items(), key=lambda item: -item[1][1]):
            print(f"{unit:16s} {count:10d} {power * 1e3:9.2f}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
