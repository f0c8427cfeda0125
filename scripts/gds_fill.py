#!/usr/bin/env python3
"""Fill shapes for the density rules, drawn flat in the top cell of a chip GDS."""

import argparse
import time

import klayout.db as db

ROW_HEIGHT = 3.78
FILL_DATATYPE = 22

# Fill keeps this far inside the die edge, 8 um clear of the seal ring's
# sides. Its corners reach further in and are kept out by their shapes.
DIE_MARGIN = 45.0

# Activ, nSD, GatPoly, Cont, pSD, SalBlock, NWell and EdgeSeal, which the
# device fill keeps away from, in the top cell as in the cells
DEVICE_LAYERS = (1, 5, 6, 7, 14, 28, 31, 39)
ACTIV = 1
GATPOLY = 5

# Device fill: an Activ square crossed by a GatPoly bar that overhangs it by
# 0.8 um on both sides, as GFil.j asks of poly fill over Activ fill. The tile
# stays 1.5 um off every cell outline, which covers the 1.1 um that both
# fills need from the cells' Activ, GatPoly, Cont and NWell.
DEVICE_TILE = {ACTIV: (0.8, 0.0, 4.2, 3.4), GATPOLY: (0.0, 1.0, 5.0, 2.4)}
DEVICE_STEPS = ((5.8, 0.0), (0.0, 5.0))
DEVICE_SPACING = 0.42
OUTLINE_SPACING = 1.5

# Metal fill: layer, square and pitch of the first pass and of a second pass
# in what the first left (None for none), and the first pass's distance to
# drawn shapes. The second pass keeps 0.6 um from drawn shapes and from the
# first, and reaches the gaps between signal wires, where the 800 um windows
# on Metal2 fell under 25% without it. Metal3 to Metal5 get a sparser first
# pass, since the SRAMs and the grid bring them near the global limit of 60%.
METAL_FILL = [
    ("Metal1", 8, (4.0, 5.2), (1.2, 2.0), 1.0),
    ("Metal2", 10, (4.0, 5.2), (1.2, 2.0), 1.0),
    ("Metal3", 30, (3.0, 4.6), (1.2, 2.0), 1.0),
    ("Metal4", 50, (3.0, 4.6), (1.2, 2.0), 1.0),
    ("Metal5", 67, (3.0, 4.6), (1.2, 2.0), 1.0),
    ("TopMetal1", 126, (8.0, 11.0), None, 3.0),
    ("TopMetal2", 134, (8.0, 11.0), None, 3.0),
]
SECOND_PASS_SPACING = 0.6

# The kit's fill spacing rules (AFil.b, GFil.c, M1Fil.b to M5Fil.b,
# TM1Fil.b, TM2Fil.b), measured corner to corner as the deck does
FILL_SPACING = {ACTIV: 0.42, GATPOLY: 0.8, 8: 0.42, 10: 0.42, 30: 0.42, 50: 0.42, 67: 0.42,
                126: 3.0, 134: 3.0}


def parse_arguments():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--in", dest="input", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--one-grid", action="store_true",
                        help="every pass on one grid from the die corner, spacing checked across the die")
    return parser.parse_args()


def um(layout, value):
    return int(round(value / layout.dbu))


def block_cells(layout, top):
    """Pads, corners, I/O fillers, bond pads and macros: every cell off the row height."""
    blocks = set()
    for index in top.each_child_cell():
        cell = layout.cell(index)
        if cell.name.startswith("VIA_"):
            continue
        if cell.bbox().height() != um(layout, ROW_HEIGHT):
            blocks.add(index)
    return blocks


def drawn_shapes(layout, top, layer, skipped):
    """Shapes of a layer outside the blocks, fill that the DEF brought included."""
    region = db.Region()
    for datatype in (0, FILL_DATATYPE):
        index = layout.find_layer(layer, datatype)
        if index is None:
            continue
        shapes = top.begin_shapes_rec(index)
        shapes.unselect_cells(list(skipped))
        region.insert(shapes)
    return region


def fill_tiles(layout, area, tile, row_step, column_step, origin=None):
    """Copies of a tile of boxes (layer: x0, y0, x1, y1) placed over an area by fill_region,
    on a grid from origin where one is given."""
    scratch = db.Layout()
    scratch.dbu = layout.dbu
    cell = scratch.create_cell("tile")
    footprint = db.Box()
    for layer, corners in tile.items():
        box = db.Box(*(um(layout, value) for value in corners))
        cell.shapes(scratch.layer(layer, 0)).insert(box)
        footprint += box
    target = scratch.create_cell("target")
    target.fill_region(area, cell.cell_index(), footprint,
                       db.Vector(um(layout, row_step[0]), um(layout, row_step[1])),
                       db.Vector(um(layout, column_step[0]), um(layout, column_step[1])),
                       origin)

    # Copies, since a region made from an iterator reads the scratch layout later
    fill = {}
    for layer in tile:
        fill[layer] = db.Region()
        fill[layer].insert(target.begin_shapes_rec(scratch.find_layer(layer, 0)))
    return fill


def square(size):
    return (0.0, 0.0, size, size)


def spacing_faults(layout, fill, spacing):
    """Fill shapes closer than the rule to another, corners and touching shapes included."""
    shapes = fill.dup()
    shapes.min_coherence = True
    pairs = shapes.space_check(um(layout, spacing), False, db.Region.Euclidian, None, None, None)
    if pairs.is_empty():
        return db.Region()
    return shapes.interacting(pairs.polygons(1))


def main():
    arguments = parse_arguments()
    layout = db.Layout()
    layout.read(arguments.input)
    top = layout.top_cell()
    blocks = block_cells(layout, top)

    die = db.Region(top.bbox_per_layer(layout.find_layer(189, 4)))
    inside = die.sized(-um(layout, DIE_MARGIN))
    die_area = die.area()
    origin = die.bbox().p1 if arguments.one_grid else None

    # Outlines of all cells, and of the blocks that draw each layer
    outlines = db.Region()
    block_outlines = {}
    for instance in top.each_inst():
        if instance.cell.name.startswith("VIA_"):
            continue
        outlines.insert(instance.bbox())
        if instance.cell_index in blocks:
            for index in layout.layer_indexes():
                if not instance.cell.bbox_per_layer(index).empty():
                    info = layout.get_info(index)
                    block_outlines.setdefault(info.layer, db.Region()).insert(instance.bbox())

    # The seal ring's device layers, drawn in the top cell itself
    for layer in DEVICE_LAYERS:
        index = layout.find_layer(layer, 0)
        if index is not None:
            outlines.insert(top.shapes(index))
    outlines.merge()

    print(f"{'layer':<10} {'fill':>10} {'fill %':>7} {'seconds':>8}" + (f" {'too close':>9}" if origin else ""))
    too_close = 0

    def insert(name, layer, fill, start):
        nonlocal too_close
        top.shapes(layout.layer(layer, FILL_DATATYPE)).insert(fill)
        line = f"{name:<10} {fill.count():>10} {100.0 * fill.area() / die_area:>7.1f} {time.time() - start:>8.1f}"
        if origin is not None:
            faults = spacing_faults(layout, fill, FILL_SPACING[layer]).count()
            too_close += faults
            line += f" {faults:>9}"
        print(line)

    # Device fill, off every cell
    start = time.time()
    keep_out = outlines.sized(um(layout, OUTLINE_SPACING))
    for layer in (ACTIV, GATPOLY):
        keep_out += drawn_shapes(layout, top, layer, blocks).sized(um(layout, DEVICE_SPACING))
    fill = fill_tiles(layout, inside - keep_out, DEVICE_TILE, *DEVICE_STEPS, origin)
    insert("Activ", ACTIV, fill[ACTIV], start)
    insert("GatPoly", GATPOLY, fill[GATPOLY], start)

    # Metal fill, over the standard cells but off the blocks that draw the layer
    for name, layer, first, second, spacing in METAL_FILL:
        start = time.time()
        keep_out = drawn_shapes(layout, top, layer, blocks)
        keep_out += block_outlines.get(layer, db.Region())
        area = inside - keep_out.sized(um(layout, spacing))
        size, pitch = first
        fill = fill_tiles(layout, area, {layer: square(size)}, (pitch, 0.0), (0.0, pitch), origin)[layer]
        if second is not None:
            size, pitch = second
            remaining = inside - (keep_out + fill).sized(um(layout, SECOND_PASS_SPACING))
            fill += fill_tiles(layout, remaining, {layer: square(size)},
                               (pitch, 0.0), (0.0, pitch), origin)[layer]
        insert(name, layer, fill, start)

    layout.write(arguments.out)
    if too_close:
        raise SystemExit(f"{too_close} fill shapes closer than the kit's spacing to other fill")


if __name__ == "__main__":
    main()
