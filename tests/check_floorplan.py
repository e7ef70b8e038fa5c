#!/usr/bin/env python3
"""Hold a placed DEF and the flow's settings to the floorplan and scan targets."""

import argparse
import re
import sys
from pathlib import Path

# FLOORPLAN TARGETS
PAD_CHANNEL = 80.0
PAD_RING_START = 319.0
PAD_PITCH = 80.0
PAD_SPACER = ("sg13g2_IOPadIOVdd", "sg13g2_Filler200", 1.0)
BOND_GAP = ("fusilier_pad_bridge", 5.0)
PIN_CHANNEL = 60.0
HALO = 10.0
MAX_UTILIZATION = 0.70
TOP_SIGNAL_LAYER = "Metal5"
SIGNAL_LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]
MAX_SCAN_ENABLE_FANOUT = 32

# stack: (wrapper, DEF orientation, side, end of the side)
STACKS = {
    "north": [("u_ffe_bank1", "N"), ("u_snapshot_ram1", "N"), "west"],
    "west": [("u_ffe_bank0", "W"), ("u_snapshot_ram0", "W"), "south"],
    "east": [("u_ffe_bank2", "E"), ("u_snapshot_ram2", "E"), "north"],
    "south": [("u_dfe_bank", "FS"), ("u_training_ram", "FS"), "east"],
}

SIDE_SIGNALS = {
    "west": [f"pad_adc_data_{bit}" for bit in range(0, 16)],
    "north": [f"pad_adc_data_{bit}" for bit in range(16, 32)] + ["pad_adc_clk"],
    "east": [f"pad_adc_data_{bit}" for bit in range(32, 48)],
    "south": ["pad_core_clk", "pad_rst_n", "pad_spi_sclk", "pad_spi_cs_n", "pad_spi_mosi",
              "pad_spi_miso", "pad_test_mode", "pad_scan_en", "pad_dec_data_0",
              "pad_dec_data_1", "pad_dec_valid", "pad_dec_clk", "pad_irq"],
}
SIDE_SUPPLIES = {
    "west": {"vdd": 1, "vss": 1, "iovdd": 1, "iovss": 1},
    "north": {"vdd": 1, "vss": 1, "iovdd": 1, "iovss": 0},
    "east": {"vdd": 1, "vss": 1, "iovdd": 1, "iovss": 1},
    "south": {"vdd": 2, "vss": 2, "iovdd": 1, "iovss": 2},
}
FIXED_SLOTS = {"pad_core_clk": ("south", 1), "pad_adc_clk": ("north", 11)}
DECISION_PADS = ["pad_dec_data_0", "pad_dec_data_1", "pad_dec_valid", "pad_dec_clk"]


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        master = None
        for line in Path(path).read_text(errors="replace").splitlines():
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                master = words[1]
                sizes[master] = {"class": None, "size": None}
            elif master and words[:1] == ["CLASS"] and sizes[master]["class"] is None:
                sizes[master]["class"] = words[1].rstrip(";")
            elif master and words[:1] == ["SIZE"]:
                sizes[master]["size"] = (float(words[1]), float(words[3]))
    return sizes


def sections(text):
    found = {}
    for name in ["COMPONENTS", "PINS", "BLOCKAGES", "SPECIALNETS", "NETS", "REGIONS", "GROUPS"]:
        match = re.search(rf"^{name} \d+ ;\n(.*?)^END {name}", text, re.S | re.M)
        found[name] = match.group(1) if match else ""
    return found


def statements(body):
    return [s.strip() for s in body.split(";") if s.strip().startswith("-")]


def read_def(path):
    text = Path(path).read_text()
    dbu = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    rows = [(float(x) / dbu, float(y) / dbu, int(n)) for x, y, n in
            re.findall(r"^ROW \S+ \S+ (\d+) (\d+) \S+ DO (\d+) BY 1", text, re.M)]
    part = sections(text)
    design = {"dbu": dbu, "rows": rows, "components": {}, "nets": {}, "blockages": [],
              "special_layers": {}, "regions": {}, "groups": {}}
    for item in statements(part["COMPONENTS"]):
        words = item.split()
        place = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", item)
        design["components"][words[1]] = {
            "master": words[2],
            "status": place.group(1) if place else "UNPLACED",
            "x": float(place.group(2)) / dbu if place else None,
            "y": float(place.group(3)) / dbu if place else None,
            "orient": place.group(4) if place else None,
        }
    for item in statements(part["NETS"]):
        name = item.split()[1]
        design["nets"][name] = re.findall(r"\( (\S+) (\S+) \)", item.split("+")[0])
    for density, *box in re.findall(r"PLACEMENT\s+(?:\+ PARTIAL (\S+) )?RECT \( (\d+) (\d+) \) \( (\d+) (\d+) \)",
                                    part["BLOCKAGES"]):
        design["blockages"].append([float(v) / dbu for v in box] + [float(density) if density else 0.0])
    for item in statements(part["SPECIALNETS"]):
        name = item.split()[1]
        design["special_layers"][name] = set(re.findall(r"(?:ROUTED|NEW) (\S+)", item))
    for item in statements(part["REGIONS"]):
        words = item.split()
        values = [float(v) / dbu for v in re.findall(r"-?\d+", " ".join(words[2:]))]
        design["regions"][words[1]] = [values[i:i + 4] for i in range(0, len(values) - 3, 4)]
    for item in statements(part["GROUPS"]):
        region = re.search(r"\+ REGION (\S+)", item)
        members = item.split("+")[0].split()[2:]
        design["groups"][item.split()[1]] = (region.group(1) if region else None, members)
    return design


class Checker:
    def __init__(self):
        self.failures = 0
        self.passes = 0

    def expect(self, condition, message):
        if condition:
            self.passes += 1
        else:
            self.failures += 1
            print(f"FAIL {message}")


def box_of(component, sizes):
    width, height = sizes[component["master"]]["size"]
    if component["orient"] in ("W", "E", "FW", "FE"):
        width, height = height, width
    return [component["x"], component["y"], component["x"] + width, component["y"] + height]


def overlaps(a, b, tolerance=0.01):
    return (a[0] < b[2] - tolerance and b[0] < a[2] - tolerance
            and a[1] < b[3] - tolerance and b[1] < a[3] - tolerance)


def inside(box, outer, tolerance=0.01):
    return (box[0] >= outer[0] - tolerance and box[1] >= outer[1] - tolerance
            and box[2] <= outer[2] + tolerance and box[3] <= outer[3] + tolerance)


def side_of(box, die):
    # A pad's outer edge lies 139 um inside the die edge of its own side.
    if box[1] <= 200:
        return "south"
    if box[3] >= die - 200:
        return "north"
    if box[0] <= 200:
        return "west"
    if box[2] >= die - 200:
        return "east"
    return None


def check_pads(check, design, sizes, die):
    pads = {name: c for name, c in design["components"].items() if name.startswith("pad_")}
    check.expect(len(pads) == 80, f"{len(pads)} pads, expected 80")
    slots = {}
    for name, component in pads.items():
        check.expect(component["status"] == "FIXED", f"{name} is not fixed")
        box = box_of(component, sizes)
        side = side_of(box, die)
        along = box[0] if side in ("north", "south") else box[1]
        slots[name] = (side, round((along - PAD_RING_START) / PAD_PITCH) + 1)
    for side, names in SIDE_SIGNALS.items():
        for name in names:
            check.expect(slots.get(name, (None,))[0] == side, f"{name} is not on the {side} side")
    for side, counts in SIDE_SUPPLIES.items():
        for net, count in counts.items():
            found = sum(1 for name, slot in slots.items()
                        if re.fullmatch(rf"pad_{net}_[wnes]\d", name) and slot[0] == side)
            check.expect(found == count, f"{found} {net} pads on the {side} side, expected {count}")
    for name, slot in FIXED_SLOTS.items():
        check.expect(slots.get(name) == slot, f"{name} in slot {slots.get(name)}, expected {slot}")
    decision = sorted(slots[name][1] for name in DECISION_PADS)
    check.expect(decision == list(range(decision[0], decision[0] + 4)),
                 f"decision pads are not together: slots {decision}")
    # The ring is pad-limited: the 20 pads of a side abut, from the corner
    # cell at 319 um on, but for a 1 um I/O filler after each IOVdd pad. The
    # side's last 1 um, before the far corner, holds the other filler.
    spaced, spacer, gap = PAD_SPACER
    fillers = {name: c for name, c in design["components"].items() if c["master"].startswith("sg13g2_Filler")}
    for side in SIDE_SIGNALS:
        along = 0 if side in ("north", "south") else 1
        ordered = sorted((box_of(pads[name], sizes)[along], name) for name in pads if slots[name][0] == side)
        expected, start = [], PAD_RING_START
        for _, name in ordered:
            expected.append(start)
            start += PAD_PITCH + (gap if pads[name]["master"] == spaced else 0.0)
        starts = [round(start, 3) for start, _ in ordered]
        check.expect(starts == expected,
                     f"{side} pads do not abut from {PAD_RING_START:g} um at a {PAD_PITCH:g} um pitch "
                     f"with {gap:g} um after each {spaced}")
        spacers = sorted(round(box_of(c, sizes)[along], 3) for c in fillers.values()
                         if side_of(box_of(c, sizes), die) == side)
        wanted = sorted([round(box_of(pads[name], sizes)[along + 2], 3) for _, name in ordered
                         if pads[name]["master"] == spaced] + [round(start, 3)])
        check.expect(spacers == wanted, f"{side} I/O fillers start at {spacers} um, expected {wanted}")
    others = sorted({c["master"] for c in fillers.values()} - {spacer})
    check.expect(not others, f"I/O fillers other than {spacer}: {others}")
    corners = [c for c in design["components"].values() if c["master"] == "sg13g2_Corner"]
    check.expect(len(corners) == 4, f"{len(corners)} corner cells, expected 4")
    bonds = {name: c for name, c in design["components"].items() if c["master"] == "bondpad_70x70"}
    check.expect(len(bonds) == 80, f"{len(bonds)} bond pads, expected 80")
    # Each bond pad stands BOND_GAP off the outer edge of its pad cell, and
    # a bridge fills the gap over the bond pad's width.
    bridge_master, gap = BOND_GAP
    bridges = {name: c for name, c in design["components"].items() if c["master"] == bridge_master}
    check.expect(len(bridges) == 80, f"{len(bridges)} pad bridges, expected 80")
    for name, bond in bonds.items():
        pad_name = name.removeprefix("IO_BOND_")
        if pad_name not in pads:
            check.expect(False, f"bond pad {name} has no pad cell {pad_name}")
            continue
        pad, outer = box_of(pads[pad_name], sizes), box_of(bond, sizes)
        side = side_of(pad, die)
        apart = {"west": pad[0] - outer[2], "east": outer[0] - pad[2],
                 "south": pad[1] - outer[3], "north": outer[1] - pad[3]}[side]
        check.expect(abs(apart - gap) < 0.01, f"{name} stands {apart:.3f} um off {pad_name}, expected {gap:g}")
        wanted = {"west": (outer[2], outer[1], pad[0], outer[3]), "east": (pad[2], outer[1], outer[0], outer[3]),
                  "south": (outer[0], outer[3], outer[2], pad[1]), "north": (outer[0], pad[3], outer[2], outer[1])}[side]
        bridge = bridges.get(f"IO_BRIDGE_{pad_name}")
        found = box_of(bridge, sizes) if bridge else None
        check.expect(found is not None and all(abs(a - b) < 0.01 for a, b in zip(found, wanted)),
                     f"no bridge of {pad_name} fills {wanted}, found {found}")


def check_macros(check, design, sizes, core):
    srams = {name: c for name, c in design["components"].items() if c["master"].startswith("RM_IHPSG13_")}
    check.expect(len(srams) == 8, f"{len(srams)} SRAMs, expected 8")
    boxes = {}
    for side, (outer, inner, end) in STACKS.items():
        rows = []
        for wrapper, orient in (outer, inner):
            match = [n for n in srams if re.match(rf"u_core[./](g_\w+[./])?{wrapper}[./]", n)]
            check.expect(len(match) == 1, f"no single SRAM inside {wrapper}")
            if len(match) != 1:
                return boxes
            component = srams[match[0]]
            check.expect(component["orient"] == orient,
                         f"{wrapper} is {component['orient']}, expected {orient} so that its pins face the core centre")
            check.expect(component["status"] in ("FIXED", "FIRM"), f"{wrapper} is not fixed")
            boxes[match[0]] = box_of(component, sizes)
            rows.append(boxes[match[0]])
        outer_box, inner_box = rows
        edge = {"north": core[3] - outer_box[3], "south": outer_box[1] - core[1],
                "west": outer_box[0] - core[0], "east": core[2] - outer_box[2]}[side]
        check.expect(abs(edge - PAD_CHANNEL) < 2.0, f"{side} stack stands {edge:.2f} um from the core edge")
        if side in ("north", "south"):
            channel = min(abs(outer_box[1] - inner_box[3]), abs(inner_box[1] - outer_box[3]))
        else:
            channel = min(abs(outer_box[0] - inner_box[2]), abs(inner_box[0] - outer_box[2]))
        check.expect(abs(channel - PIN_CHANNEL) < 1.0, f"{side} stack pin channel is {channel:.2f} um")
        corner = {"west": outer_box[0] - core[0] <= PAD_CHANNEL + 2, "east": core[2] - outer_box[2] <= PAD_CHANNEL + 2,
                  "south": outer_box[1] - core[1] <= PAD_CHANNEL + 2, "north": core[3] - outer_box[3] <= PAD_CHANNEL + 2}
        check.expect(corner[end], f"{side} stack is not at the {end} end of its side")
        # The outer row's read registers are held in the pin channel
        stack_box = [min(outer_box[0], inner_box[0]), min(outer_box[1], inner_box[1]),
                     max(outer_box[2], inner_box[2]), max(outer_box[3], inner_box[3])]
        region = design["regions"].get(f"read_{outer[0]}", [])
        check.expect(len(region) == 1 and overlaps(region[0], stack_box)
                     and not overlaps(region[0], outer_box) and not overlaps(region[0], inner_box),
                     f"{side} pin channel has no read-register region")
        members = design["groups"].get(f"read_{outer[0]}", (None, []))[1]
        registers = [m for m in members if re.match(rf"u_core\.(g_\w+\.)?{outer[0]}\.rdata", m)]
        check.expect(len(registers) >= 32, f"{side} pin channel holds {len(registers)} read registers")
        if len(region) == 1:
            strays = [m for m in registers if m not in design["components"]
                      or not (region[0][0] - 0.01 <= design["components"][m]["x"] < region[0][2]
                              and region[0][1] - 0.01 <= design["components"][m]["y"] < region[0][3])]
            check.expect(not strays, f"{len(strays)} read registers outside the {side} pin channel, such as {strays[:2]}")
    names = list(boxes)
    for i, first in enumerate(names):
        for second in names[i + 1:]:
            check.expect(not overlaps(boxes[first], boxes[second]), f"{first} overlaps {second}")
    return boxes


def check_cells(check, design, sizes, core, sram_boxes):
    cell_area = 0.0
    macro_area = 0.0
    intruders = []
    blocked_area = [0.0] * len(design["blockages"])
    for name, component in design["components"].items():
        info = sizes.get(component["master"])
        check.expect(info is not None and info["size"] is not None, f"no LEF size for {component['master']}")
        if info is None or info["size"] is None:
            continue
        if info["class"] == "CORE":
            check.expect(component["status"] != "UNPLACED", f"{name} is not placed")
            if component["status"] == "UNPLACED":
                continue
            if component["master"].startswith(("sg13g2_fill", "sg13g2_decap")):
                continue
            box = box_of(component, sizes)
            cell_area += (box[2] - box[0]) * (box[3] - box[1])
            for sram in sram_boxes.values():
                halo = [sram[0] - HALO + 0.01, sram[1] - HALO + 0.01, sram[2] + HALO - 0.01, sram[3] + HALO - 0.01]
                if overlaps(box, halo):
                    intruders.append(name)
            for index, blockage in enumerate(design["blockages"]):
                if not overlaps(box, blockage[:4]):
                    continue
                if blockage[4] == 0.0:
                    intruders.append(name)
                else:
                    width = min(box[2], blockage[2]) - max(box[0], blockage[0])
                    height = min(box[3], blockage[3]) - max(box[1], blockage[1])
                    blocked_area[index] += width * height
        elif info["class"] == "BLOCK":
            width, height = info["size"]
            macro_area += width * height
    check.expect(not intruders, f"{len(intruders)} cells inside SRAM halos or blockages, such as {intruders[:3]}")
    for blockage, area in zip(design["blockages"], blocked_area):
        if blockage[4] > 0.0:
            rows = sum(min(r[0] + 0.48 * r[2], blockage[2]) - max(r[0], blockage[0])
                       for r in design["rows"] if r[1] >= blockage[1] - 0.01 and r[1] + 3.78 <= blockage[3] + 0.01
                       and r[0] < blockage[2] and r[0] + 0.48 * r[2] > blockage[0]) * 3.78
            density = 100.0 * area / rows if rows > 0 else 0.0
            check.expect(density <= blockage[4] + 5.0,
                         f"{density:.0f}% cells in the partial blockage at {blockage[:2]}, limit {blockage[4]:.0f}%")
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    utilization = (cell_area + macro_area) / core_area
    print(f"utilization {utilization:.3f} (cells {cell_area:.0f} um2, SRAMs {macro_area:.0f} um2, core {core_area:.0f} um2)")
    check.expect(utilization <= MAX_UTILIZATION, f"utilization {utilization:.3f} above {MAX_UTILIZATION}")


def check_capture_regions(check, design, sizes, core):
    limits = {"capture_west": lambda b: b[2] <= core[0] + PAD_CHANNEL + 0.01,
              "capture_north": lambda b: b[1] >= core[3] - PAD_CHANNEL - 0.01,
              "capture_east": lambda b: b[0] >= core[2] - PAD_CHANNEL - 0.01}
    for group, inside in limits.items():
        region, members = design["groups"].get(group, (None, []))
        flops = [m for m in members if design["components"].get(m, {}).get("master", "").startswith(("sg13g2_sdf", "sg13g2_df"))]
        check.expect(len(flops) == 16, f"group {group} holds {len(flops)} capture registers, expected 16")
        for member in members:
            component = design["components"].get(member)
            check.expect(component is not None and component["status"] != "UNPLACED"
                         and inside(box_of(component, sizes)), f"capture register {member} is outside its pad channel")


def check_regions(check, design, sizes):
    members_of = {}
    for group, (region, members) in design["groups"].items():
        boxes = design["regions"].get(region)
        check.expect(boxes is not None, f"group {group} has no region")
        if boxes is None:
            continue
        for member in members:
            members_of[member] = region
        outside = [m for m in members if m in design["components"]
                   and not any(inside(box_of(design["components"][m], sizes), box) for box in boxes)]
        check.expect(not outside, f"{len(outside)} members of {group} lie outside its region, such as {outside[:2]}")
    check.expect("decision_launch" in design["groups"], "no region for the decision launch registers")

    # The placement check fails a cell that lies in a region other than its own
    strangers = []
    for name, component in design["components"].items():
        info = sizes.get(component["master"])
        if component["x"] is None or info is None or info["class"] != "CORE":
            continue
        box = box_of(component, sizes)
        for region, boxes in design["regions"].items():
            if region != members_of.get(name) and any(overlaps(box, other) for other in boxes):
                strangers.append(f"{name} in {region}")
    check.expect(not strangers, f"{len(strangers)} cells lie in a region not their own, such as {strangers[:2]}")


def check_chains(check, design, chain_path):
    chains = {}
    for line in Path(chain_path).read_text().splitlines():
        if line.startswith("#") or not line.strip():
            continue
        index, position, flop, edge = line.split()
        chains.setdefault(int(index), []).append((int(position), flop, edge))
    check.expect(sorted(chains) == [0, 1, 2, 3], f"chains {sorted(chains)}, expected 0 to 3")
    lengths = [len(chains[i]) for i in sorted(chains)]
    print(f"scan chains {lengths}")
    check.expect(lengths and max(lengths) - min(lengths) <= 1, f"chain lengths {lengths} are not near-equal")
    unescape = lambda name: name.replace("\\", "")
    components = {unescape(name): c for name, c in design["components"].items()}
    # Spare flops are scan flops that stay out of the chains
    scan_flops = {name for name, c in components.items()
                  if c["master"].startswith("sg13g2_sdf") and not name.startswith("spare_")}
    listed = [flop for members in chains.values() for _, flop, _ in members]
    check.expect(len(listed) == len(set(listed)), "a flop is listed in two places")
    check.expect(set(listed) == scan_flops,
                 f"{len(scan_flops - set(listed))} scan flops in no chain, {len(set(listed) - scan_flops)} listed flops missing")
    for index, members in chains.items():
        check.expect(not re.search(r"stage1", members[-1][1]), f"chain {index} ends on {members[-1][1]}")
    pins = {}
    for net, connections in design["nets"].items():
        for inst, pin in connections:
            pins[(unescape(inst), pin)] = net

    # Repair may put buffers or inverter pairs between one flop and the next
    def reached(net):
        found = {(net, 0)}
        frontier = [(net, 0)]
        while frontier:
            current, parity = frontier.pop()
            for inst, pin in design["nets"].get(current, []):
                master = components.get(unescape(inst), {}).get("master", "")
                step = re.match(r"sg13g2_(buf|dlygate|inv)", master)
                if pin != "A" or not step:
                    continue
                output = pins.get((unescape(inst), "Y" if step.group(1) == "inv" else "X"))
                state = (output, parity ^ (step.group(1) == "inv"))
                if output and state not in found:
                    found.add(state)
                    frontier.append(state)
        return {net for net, parity in found if parity == 0}

    # The register behind the dec_clk pad takes the falling edge and heads a chain
    drivers = {}
    for net, connections in design["nets"].items():
        for inst, pin in connections:
            if pin in ("Q", "X", "Y"):
                drivers[net] = (unescape(inst), pin)
    register = None
    net = pins.get(("pad_dec_clk", "c2p"))
    for _ in range(8):
        inst, pin = drivers.get(net, (None, None))
        if inst is None:
            break
        if pin == "Q":
            register = inst
            break
        net = pins.get((inst, "A"))
    heads = {members[0][1]: members[0][2] for members in chains.values() if members}
    check.expect(register in heads and heads[register] == "fall",
                 f"the dec_clk register {register} does not head a chain on the falling edge")

    for index, members in chains.items():
        for (_, flop, _), (_, following, _) in zip(members, members[1:]):
            source = pins.get((flop, "Q"))
            check.expect(source is not None and pins.get((following, "SCD")) in reached(source),
                         f"chain {index}: {flop} Q does not drive {following} SCD")
        first = members[0][1]
        source = pins.get((f"pad_adc_data_{index}", "p2c"))
        check.expect(source is not None and pins.get((first, "SCD")) in reached(source),
                     f"chain {index} does not start at pad_adc_data_{index}")
    outputs = ["pad_dec_data_0", "pad_dec_data_1", "pad_dec_valid", "pad_irq"]
    for index, members in chains.items():
        tail = reached(pins.get((members[-1][1], "Q")))
        pad_input = pins.get((outputs[index], "c2p"))
        through_mux = any(pins.get((inst, "A1")) in tail and pad_input in reached(pins.get((inst, "X")))
                          for inst, c in components.items() if c["master"].startswith("sg13g2_mux2"))
        check.expect(pad_input in tail or through_mux, f"chain {index} does not end at {outputs[index]}")
    scan_enable = pins.get(("pad_scan_en", "p2c"))
    fanout = len(design["nets"].get(scan_enable, [])) - 1
    check.expect(0 < fanout <= MAX_SCAN_ENABLE_FANOUT, f"scan_en pad drives {fanout} pins, no buffer tree")


def check_settings(check, design, flow_dir, stack_boxes):
    place = (flow_dir / "place.tcl").read_text()
    match = re.search(r"set_routing_layers -signal (\S+)-(\S+)", place)
    check.expect(match is not None, "place.tcl sets no signal routing layers")
    if match:
        check.expect(match.group(1) in SIGNAL_LAYERS and match.group(2) == TOP_SIGNAL_LAYER,
                     f"signal layers {match.group(1)} to {match.group(2)}, expected up to {TOP_SIGNAL_LAYER}")
    routed = set()
    for connections in design.get("routed_layers", {}).values():
        routed |= connections
    check.expect(routed <= set(SIGNAL_LAYERS), f"signal wires on {sorted(routed - set(SIGNAL_LAYERS))}")
    for net in ("VDD", "VSS"):
        layers = design["special_layers"].get(net, set())
        for layer in ("Metal1", "TopMetal1", "TopMetal2"):
            check.expect(layer in layers, f"{net} has no grid on {layer}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--flow", default="flow")
    args = parser.parse_args()

    sizes = read_lef_sizes(args.lef)
    design = read_def(args.def_path)
    text = Path(args.def_path).read_text()
    nets_body = sections(text)["NETS"]
    design["routed_layers"] = {s.split()[1]: set(re.findall(r"(?:ROUTED|NEW) (\S+)", s))
                               for s in statements(nets_body)}
    die = float(re.search(r"DIEAREA \( 0 0 \) \( (\d+)", text).group(1)) / design["dbu"]
    xs = [r[0] for r in design["rows"]] + [r[0] + 0.48 * r[2] for r in design["rows"]]
    ys = [r[1] for r in design["rows"]] + [r[1] + 3.78 for r in design["rows"]]
    core = [min(xs), min(ys), max(xs), max(ys)]

    check = Checker()
    check_pads(check, design, sizes, die)
    sram_boxes = check_macros(check, design, sizes, core)
    check_cells(check, design, sizes, core, sram_boxes)
    check_capture_regions(check, design, sizes, core)
    check_regions(check, design, sizes)
    check_chains(check, design, args.chains)
    check_settings(check, design, Path(args.flow), sram_boxes)
    print(f"{check.passes} passed, {check.failures} failed")
    return 1 if check.failures else 0


if __name__ == "__main__":
    sys.exit(main())
