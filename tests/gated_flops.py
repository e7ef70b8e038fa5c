#!/usr/bin/env python3
"""Flops behind clock gates in a flat netlist, per unit of the core."""

import argparse
import re
import sys
from collections import Counter, defaultdict

FLOP = re.compile(r"^sg13g2_s?df")
GATE = re.compile(r"^sg13g2_s?lgcp")
PASS_THROUGH = re.compile(r"^sg13g2_(buf|clkbuf|inv|clkinv|dlygate)")
# An instance may hold its first pins, or all of them, on its first line.
INSTANCE_START = re.compile(r"^\s*(sg13g2_\w+|RM_IHPSG13_\w+)\s+(\\\S+|\w+)\s*\((.*)$")
PIN = re.compile(r"\.(\w+)\(\s*(\{[^{}]*\}|\\\S+\s|[^(){}\s]+)?\s*\)")
OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "GCLK", "p2c", "L_HI", "L_LO"}
INPUT_PORT = re.compile(r"^\s*input\s+(?:wire\s+)?(?:\[[^]]*\]\s*)?(\\\S+|\w+)")
ANY_INSTANCE = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|\w+)\s*\(")
UNIT = re.compile(r"^\\?u_core[./](u_[A-Za-z0-9_]+)[./]")


def read_cells(path):
    cells = []
    ports = set()
    with open(path) as netlist:
        lines = iter(netlist)
        for line in lines:
            port = INPUT_PORT.match(line)
            if port:
                ports.add(port.group(1).strip())
            start = INSTANCE_START.match(line)
            if not start:
                other = ANY_INSTANCE.match(line)
                if other and other.group(1) != "module":
                    sys.exit(f"cannot read the instance line: {line.strip()[:80]}")
                continue
            master, name, rest = start.groups()
            body = [rest.strip()]
            while not body[-1].endswith(");"):
                body_line = next(lines, None)
                if body_line is None:
                    sys.exit(f"unterminated instance {name}")
                body.append(body_line.strip())
            text = " ".join(body)[:-2] + " "
            pins = {}
            for found in PIN.finditer(text):
                pins[found.group(1)] = (found.group(2) or "").strip()
            leftover = PIN.sub("", text).replace(",", "").strip()
            if leftover:
                sys.exit(f"cannot read the pins of {name}: {leftover[:80]}")
            cells.append((master, name.strip(), pins))
    return cells, ports


def unit_of(name):
    found = UNIT.match(name)
    return found.group(1) if found else "other"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--gates", action="store_true", help="also list the flops behind each gate")
    options = parser.parse_args()

    cells, ports = read_cells(options.netlist)
    driven = set(ports)
    for master, name, pins in cells:
        driven.update(net for pin, net in pins.items() if pin in OUTPUT_PINS)

    # DRIVERS AND LOADS
    clock_loads = defaultdict(list)
    for master, name, pins in cells:
        if FLOP.match(master) and pins.get("CLK"):
            clock_loads[pins["CLK"]].append(("flop", name))
        elif PASS_THROUGH.match(master) and pins.get("A"):
            output = pins.get("X") or pins.get("Y")
            if output:
                clock_loads[pins["A"]].append(("through", output))

    # TRACE EACH GATE
    gates = [(name, pins.get("GCLK", "")) for master, name, pins in cells if GATE.match(master)]
    behind = {}
    for gate, net in gates:
        if not net:
            sys.exit(f"gate {gate} has no GCLK net")
        flops = []
        pending = [net]
        seen = set()
        while pending:
            current = pending.pop()
            if current in seen:
                continue
            seen.add(current)
            for kind, load in clock_loads.get(current, []):
                if kind == "flop":
                    flops.append(load)
                else:
                    pending.append(load)
        behind[gate] = flops

    # Spare flops come with the layout and are counted apart.
    flops = [name for master, name, pins in cells if FLOP.match(master) and not name.startswith("spare_")]
    spares = sum(1 for master, name, pins in cells if FLOP.match(master) and name.startswith("spare_"))
    gated = {flop for members in behind.values() for flop in members}
    problems = []
    if not flops:
        problems.append("no flop found")
    if not gates:
        problems.append("no clock gate found")
    for gate, members in behind.items():
        if not members:
            problems.append(f"gate {gate} drives no flop")
    for master, name, pins in cells:
        if FLOP.match(master) and pins.get("CLK") not in driven:
            problems.append(f"flop {name} has an undriven clock {pins.get('CLK')}")

    # REPORT
    total = Counter(unit_of(name) for name in flops)
    gated_count = Counter(unit_of(name) for name in gated)
    gate_count = Counter(unit_of(name) for name, net in gates)
    print(f"{'unit':<16} {'flops':>6} {'gated':>6} {'gates':>6}")
    for unit in sorted(total):
        print(f"{unit:<16} {total[unit]:>6} {gated_count[unit]:>6} {gate_count[unit]:>6}")
    print(f"{'total':<16} {len(flops):>6} {len(gated):>6} {len(gates):>6}")
    if flops:
        print(f"gated: {len(gated)} of {len(flops)} flops ({100.0 * len(gated) / len(flops):.1f}%)")
    if spares:
        print(f"spare flops, not counted: {spares}")
    if options.gates:
        for gate in sorted(behind):
            print(f"{len(behind[gate]):>5}  {gate}")

    # A gate that reaches no flop, or a flop whose clock has no driver, means
    # that the trace or the netlist is broken, so the count is not given.
    for problem in problems:
        print(f"FAIL: {problem}")
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
