#!/usr/bin/env python3
"""Output transition and delay of the output pads at the board load, from their Liberty tables."""

import argparse
import bisect
import re
import sys
from pathlib import Path

TABLES = ("rise_transition", "fall_transition", "cell_rise", "cell_fall")


class InputError(Exception):
    pass


# LIBERTY

def block_at(text, start):
    """The text between the brace that opens at or after start and its partner."""
    opening = text.index("{", start)
    depth = 0
    for index in range(opening, len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return text[opening + 1:index]
    raise InputError("unbalanced braces")


def numbers(text, where):
    try:
        return [float(value) for value in text.replace("\\", " ").replace('"', " ").replace(",", " ").split()]
    except ValueError:
        raise InputError(f"{where}: unparsed numbers {text.strip()[:60]!r}")


def read_tables(path, cell, pin, related):
    text = Path(path).read_text(errors="replace")
    for unit, expected in (("time_unit", '"1ns"'), ("capacitive_load_unit", "(1,pf)")):
        match = re.search(rf"{unit}\s*:?\s*([^;]+);", text)
        if not match or match.group(1).replace(" ", "") != expected:
            raise InputError(f"{path}: {unit} is not {expected}")
    match = re.search(rf"\bcell\s*\(\s*\"?{re.escape(cell)}\"?\s*\)", text)
    if not match:
        raise InputError(f"{path}: no cell {cell}")
    body = block_at(text, match.end())
    match = re.search(rf"\bpin\s*\(\s*\"?{re.escape(pin)}\"?\s*\)", body)
    if not match:
        raise InputError(f"{path}: cell {cell} has no pin {pin}")
    pin_body = block_at(body, match.end())
    arc = None
    for timing in re.finditer(r"\btiming\s*\(\s*\)", pin_body):
        candidate = block_at(pin_body, timing.end())
        if re.search(rf"related_pin\s*:\s*\"?{re.escape(related)}\"?\s*;", candidate):
            arc = candidate
            break
    if arc is None:
        raise InputError(f"{path}: {cell}/{pin} has no timing arc from {related}")

    tables = {}
    for name in TABLES:
        match = re.search(rf"\b{name}\s*\([^)]*\)", arc)
        if not match:
            raise InputError(f"{path}: {cell}/{pin} has no {name} table")
        table = block_at(arc, match.end())
        where = f"{path}: {cell}/{pin} {name}"
        parts = {}
        for key in ("index_1", "index_2", "values"):
            found = re.search(rf"\b{key}\s*\(([^)]*)\)", table)
            if not found:
                raise InputError(f"{where} has no {key}")
            parts[key] = numbers(found.group(1), where)
        rows, columns = len(parts["index_1"]), len(parts["index_2"])
        if rows < 2 or columns < 2 or len(parts["values"]) != rows * columns:
            raise InputError(f"{where}: {len(parts['values'])} values for a {rows} x {columns} table")
        for key in ("index_1", "index_2"):
            if parts[key] != sorted(parts[key]):
                raise InputError(f"{where}: {key} is not ascending")
        values = [parts["values"][row * columns:(row + 1) * columns] for row in range(rows)]
        tables[name] = (parts["index_1"], parts["index_2"], values)
    return tables


# INTERPOLATION

def bracket(index, value):
    """Neighbouring entries around value, the outer pair where it lies beyond the table."""
    position = min(max(bisect.bisect_right(index, value), 1), len(index) - 1)
    return position - 1, position


def lookup(table, slew, load):
    index_1, index_2, values = table
    i0, i1 = bracket(index_1, slew)
    j0, j1 = bracket(index_2, load)
    u = (slew - index_1[i0]) / (index_1[i1] - index_1[i0])
    v = (load - index_2[j0]) / (index_2[j1] - index_2[j0])
    return ((1 - u) * (1 - v) * values[i0][j0] + (1 - u) * v * values[i0][j1]
            + u * (1 - v) * values[i1][j0] + u * v * values[i1][j1])


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lib", action="append", required=True, metavar="CORNER=FILE")
    parser.add_argument("--cell", action="append", required=True, metavar="CELL=PORTS",
                        help="pad cell and the ports that use it")
    parser.add_argument("--pin", default="pad")
    parser.add_argument("--related", default="c2p")
    parser.add_argument("--load-pf", type=float, default=10.0)
    parser.add_argument("--input-ns", type=float, default=0.17, help="transition at the pad's core-side input")
    options = parser.parse_args()

    rows, failures = [], []
    for entry in options.cell:
        cell, _, ports = entry.partition("=")
        for corner_entry in options.lib:
            corner, _, path = corner_entry.partition("=")
            try:
                if not path:
                    raise InputError(f"--lib {corner_entry} is not CORNER=FILE")
                tables = read_tables(path, cell, options.pin, options.related)
            except (InputError, OSError) as error:
                failures.append(str(error))
                continue
            loads = tables["rise_transition"][1]
            place = "inside" if loads[0] <= options.load_pf <= loads[-1] else "extrapolated"
            figures = {name: lookup(tables[name], options.input_ns, options.load_pf) for name in TABLES}
            rows.append((cell, ports, corner, figures, place, loads[-1]))

    # TABLE
    print(f"Output pads at {options.load_pf:g} pF, input transition {options.input_ns:g} ns at {options.related}")
    print(f"{'cell':<22}{'corner':<10}{'rise tr (ns)':>13}{'fall tr (ns)':>13}{'rise dly (ns)':>14}"
          f"{'fall dly (ns)':>14}  table   ports")
    for cell, ports, corner, figures, place, last in rows:
        print(f"{cell:<22}{corner:<10}{figures['rise_transition']:>13.3f}{figures['fall_transition']:>13.3f}"
              f"{figures['cell_rise']:>14.3f}{figures['cell_fall']:>14.3f}  {place:<7} {ports}")
    for failure in failures:
        print(f"FAIL {failure}")
    if not rows and not failures:
        failures.append("no table read")
        print("FAIL no table read")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
