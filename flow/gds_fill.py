import collections

import klayout.db as db

FILLER = 22
EDGE_SEAL, PASSIV, DFPAD, TRANS, NO_METAL_FILL = (39, 0), (9, 0), (41, 0), (26, 0), (160, 0)
DENSITY_LAYERS = {"Activ": 1, "GatPoly": 5, "Metal1": 8, "Metal2": 10, "Metal3": 30, "Metal4": 50, "Metal5": 67,
                  "TopMetal1": 126, "TopMetal2": 134}
ROW_HEIGHT_LIMIT = 10.0  # um; taller instances are blocks: pads, corners, I/O fillers, bond pads, SRAMs

# FILL PATTERNS
# Each pass: (shape width, shape height, pitch x, pitch y) in um. A second
# pass with smaller shapes takes what the first one leaves.
METAL_PASSES = [(3.4, 3.4, 4.2, 4.2), (1.0, 1.0, 1.42, 1.42)]
# The deck's extra rules want metal filler at least 1.0 um wide (M2Fil.a1),
# so narrow gaps take no fill. Metal2 carries the upright wires, and what
# they leave in the centre is mostly upright channels a few tracks wide.
# Upright bars of 1.0 x 4.58 um fill those channels before the squares do:
# with squares alone the centre's 800 um window held 24.7% of Metal2
# against M2Fil.h's 25%.
METAL2_PASSES = [(3.4, 3.4, 4.2, 4.2), (1.0, 4.58, 1.42, 5.0), (1.0, 1.0, 1.42, 1.42)]
TOP_METAL_PASSES = [(6.0, 6.0, 9.0, 9.0)]
METAL_SPACE = 0.45  # to drawn metal of the same layer (MFil.c asks 0.42)
TOP_METAL_SPACE = 3.5  # TM1Fil.c and TM2Fil.c ask 3.0
METAL_FILL_SPACE, TOP_METAL_FILL_SPACE = 0.42, 3.0  # MFil.b, TM1Fil.b and TM2Fil.b
SEAL_SPACE = 5.0  # from the seal ring's inner edge (Seal.b asks 4.9 for Activ)
BLOCK_SPACE = 1.0
PAD_SPACE = 3.0
FRONT_SPACE = 1.5  # Activ and GatPoly filler from any cell outline (AFil.c, AFil.d, GFil.d, GFil.e ask 1.1)
FRONT_PAD_SPACE = 3.0  # Pad.d1R (11.2 um) reads drawn Activ only
# Activ and GatPoly filler share one tile: an Activ square beside a GatPoly
# bar. No rule spaces GatPoly filler from Activ filler, so the bar takes
# most of the tile: the 128-node die, whose larger SRAMs hold no filler,
# came to 14.6% of GatPoly with a 3.0 um bar and 14.98% with a 3.4 um one,
# against GFil.g's global 15%, while Activ stands near 37% against 35%.
FRONT_TILE = (7.2, 4.2)
FRONT_ACTIV = (0.0, 0.0, 3.0, 3.4)
FRONT_POLY = (3.1, 0.0, 7.1, 3.4)
FRONT_TILE_SPACE = 0.8  # between tiles of two grids (GFil.c)

TILE_UM, TILE_BORDER_UM = 200.0, 15.0


def um(value):
    return round(value * 1000)


class Areas(db.TileOutputReceiver):
    def __init__(self):
        self.values = {}

    def put(self, ix, iy, tile, area, dbu, clip):
        self.values[ix, iy] = area


def tiled(layout, top, die, threads, inputs, expression):
    """Runs a per-tile expression over the die. inputs maps names to regions or to lists of (layer, datatype)."""
    processor = db.TilingProcessor()
    processor.dbu = layout.dbu
    processor.threads = threads
    processor.frame = die.to_dtype(layout.dbu)
    processor.tile_size(TILE_UM, TILE_UM)
    processor.tile_border(TILE_BORDER_UM, TILE_BORDER_UM)
    joins = []
    for name, source in inputs.items():
        if isinstance(source, db.Region):
            processor.input(name, source)
            continue
        parts = []
        for at, (number, datatype) in enumerate(source):
            processor.input(f"{name}_{at}", top.begin_shapes_rec(layout.layer(number, datatype)))
            parts.append(f"{name}_{at}")
        joins.append(f"var {name} = {' + '.join(parts)};")
    result = db.Region()
    processor.output("result", result)
    processor.queue(" ".join(joins) + f" _output(result, ({expression}) & _tile)")
    processor.execute("fill region")
    return result.merged()


def outlines(top, masters, rows):
    """Placement boxes of the row cells, or of the blocks, by master."""
    found = collections.defaultdict(list)
    wanted = {cell.cell_index(): cell for cell in masters}
    for instance in top.each_inst():
        cell = wanted.get(instance.cell_index)
        if cell is not None and (cell.dbbox().height() <= ROW_HEIGHT_LIMIT) == rows:
            found[cell.name].append(instance.bbox())
    return found


def fill_cell(layout, name, shapes):
    cell = layout.create_cell(name)
    for (number, datatype), box in shapes:
        cell.shapes(layout.layer(number, datatype)).insert(box)
    return cell


def place(top, cell, region, footprint, pitch, margin):
    """Fills region, shifting the grid until nothing more fits, and returns what is left margin away from the fill."""
    left = db.Region()
    top.fill_region_multi(region, cell.cell_index(), footprint, db.Vector(pitch[0], 0), db.Vector(0, pitch[1]),
                          db.Vector(margin, margin), left)
    return left


def drop_close(layout, top, cells, number, space):
    """Removes fill shapes that two grids of one layer left closer than space, and returns how many."""
    # fill_region_multi keeps its margin between most grids but not all, so
    # the result is checked and the offending pieces are taken out.
    filler = layout.layer(number, FILLER)
    wanted = {cell.cell_index() for cell in cells}
    dropped = 0
    for marker in db.Region(top.begin_shapes_rec(filler)).space_check(space).polygons(1).each():
        area = marker.bbox().enlarged(1, 1)
        for instance in [one for one in top.each_overlapping_inst(area) if one.cell_index in wanted and one.size() > 1]:
            instance.explode()
        for instance in [one for one in top.each_overlapping_inst(area) if one.cell_index in wanted]:
            instance.delete()
            dropped += 1
    if not db.Region(top.begin_shapes_rec(filler)).space_check(space).is_empty():
        raise RuntimeError(f"fill on layer {number} still breaks its spacing of {space} dbu")
    return dropped


def fill(layout, top, die, masters, threads, log):
    seal_ring = db.Region(top.begin_shapes_rec(layout.layer(*EDGE_SEAL))).merged()
    inside = seal_ring.holes().sized(-um(SEAL_SPACE))
    if inside.is_empty():
        raise RuntimeError("the seal ring encloses no area")
    pads = [PASSIV, DFPAD]
    rows, blocks = outlines(top, masters, True), outlines(top, masters, False)
    every_outline = db.Region([box for boxes in [*rows.values(), *blocks.values()] for box in boxes])

    # ACTIV AND GATPOLY
    # Row cells hold their wells and gates inside their outlines, so the
    # outlines stand in for every front-end layer of the cells.
    front = tiled(layout, top, die, threads, {"inside": inside, "cells": every_outline, "pads": pads, "trans": [TRANS],
                                              "nofill": [(1, 23), (5, 23)]},
                  f"inside - cells.sized({um(FRONT_SPACE)}) - pads.sized({um(FRONT_PAD_SPACE)}) - trans.sized({um(FRONT_SPACE)})"
                  f" - nofill")
    tile = fill_cell(layout, "fill_activ_gatpoly", [((1, FILLER), db.Box(*map(um, FRONT_ACTIV))),
                                                   ((5, FILLER), db.Box(*map(um, FRONT_POLY)))])
    footprint = db.Box(0, 0, max(um(FRONT_ACTIV[2]), um(FRONT_POLY[2])), um(FRONT_ACTIV[3]))
    place(top, tile, front, footprint, tuple(map(um, FRONT_TILE)), um(FRONT_TILE_SPACE))
    dropped = drop_close(layout, top, [tile], 1, um(0.42)) + drop_close(layout, top, [tile], 5, um(FRONT_TILE_SPACE))
    log(f"filled Activ and GatPoly, {dropped} tiles dropped for spacing")

    # METALS
    for name, number in DENSITY_LAYERS.items():
        if number in (1, 5):
            continue
        top_metal = name.startswith("TopMetal")
        space = TOP_METAL_SPACE if top_metal else METAL_SPACE
        layer = layout.layer(number, 0)
        holders = [box for master, boxes in blocks.items() if not layout.cell(master).bbox(layer).empty() for box in boxes]
        region = tiled(layout, top, die, threads,
                       {"inside": inside, "metal": [(number, 0), (number, 2)], "blocks": db.Region(holders), "pads": pads,
                        "trans": [TRANS], "nofill": [(number, 23), (number, 24), NO_METAL_FILL]},
                       f"inside - metal.sized({um(space)}) - blocks.sized({um(max(space, BLOCK_SPACE))})"
                       f" - pads.sized({um(PAD_SPACE + space)}) - trans.sized({um(1.0 + space)}) - nofill")
        cells = []
        passes = TOP_METAL_PASSES if top_metal else METAL2_PASSES if name == "Metal2" else METAL_PASSES
        for at, (width, height, pitch_x, pitch_y) in enumerate(passes):
            cell = fill_cell(layout, f"fill_{name.lower()}_{at}", [((number, FILLER), db.Box(0, 0, um(width), um(height)))])
            cells.append(cell)
            # The margin keeps a later pass one fill space away from this one.
            footprint = db.Box(0, 0, um(width), um(height))
            region = place(top, cell, region, footprint, (um(pitch_x), um(pitch_y)), um(space))
        dropped = drop_close(layout, top, cells, number, um(TOP_METAL_FILL_SPACE if top_metal else METAL_FILL_SPACE))
        log(f"filled {name}, {dropped} pieces dropped for spacing")

    return densities(layout, top, die, threads)


def densities(layout, top, die, threads):
    """Global density and the extremes over 800 um windows at a 400 um step, as the kit's deck measures them."""
    step = 20.0
    processor = db.TilingProcessor()
    processor.dbu = layout.dbu
    processor.threads = threads
    processor.frame = die.to_dtype(layout.dbu)
    processor.tile_size(step, step)
    receivers = {}
    for name, number in DENSITY_LAYERS.items():
        for datatype in (0, FILLER):
            processor.input(f"{name}_{datatype}", top.begin_shapes_rec(layout.layer(number, datatype)))
        receivers[name] = Areas()
        processor.output(f"{name}_area", receivers[name])
        processor.queue(f"_output({name}_area, (({name}_0 + {name}_{FILLER}) & _tile).area)")
    processor.execute("density")
    size, window, pitch = die.width() * layout.dbu, 800.0, 400.0
    starts = sorted({*(pitch * k for k in range(int((size - window) // pitch) + 1)), size - window})
    grids = []
    lines = [f"{'layer':10s} {'global %':>8s} {'min 800 um %':>12s} {'max 800 um %':>12s}"]
    for name, receiver in receivers.items():
        areas = receiver.values
        total = sum(areas.values()) * layout.dbu ** 2 / (die.area() * layout.dbu ** 2)
        cells = round(window / step)
        values = []
        for x in starts:
            for y in starts:
                ix, iy = round(x / step), round(y / step)
                area = sum(areas.get((ix + i, iy + j), 0) for i in range(cells) for j in range(cells))
                values.append(area * layout.dbu ** 2 / window ** 2)
        lines.append(f"{name:10s} {100 * total:8.1f} {100 * min(values):12.1f} {100 * max(values):12.1f}")
        grids.append(f"{name} by window (rows from the top, {len(starts)} x {len(starts)}):")
        grids += ["  " + " ".join(f"{100 * values[column * len(starts) + row]:5.1f}" for column in range(len(starts)))
                  for row in reversed(range(len(starts)))]
    return "\n".join(lines + [""] + grids) + "\n"
