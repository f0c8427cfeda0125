#!/usr/bin/env python3
"""Release 1.2 fill: the tile fill on one grid a pass, with its spacing checked across the die."""

import argparse
import multiprocessing
import time

import klayout.db as db

from gds_fill import (ACTIV, DIE_MARGIN, FILL_DATATYPE, FILL_SPACING, GATPOLY, METAL_FILL,
                      SECOND_PASS_SPACING, block_cells, drawn_shapes, fill_tiles, spacing_faults, square, um)

LAYER_NAMES = {ACTIV: "Activ", GATPOLY: "GatPoly", 8: "Metal1", 10: "Metal2", 30: "Metal3",
               50: "Metal4", 67: "Metal5", 126: "TopMetal1", 134: "TopMetal2"}

# Density windows of the kit's local rules, from the die's lower left corner
WINDOW = 800.0
WINDOW_STEP = 400.0


def parse_arguments():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--in", dest="input", required=True, help="chip GDS without fill")
    parser.add_argument("--before", required=True, help="filled GDS of the release before")
    parser.add_argument("--out", required=True)
    parser.add_argument("--threads", type=int, default=4)
    return parser.parse_args()


def fill_boxes(layout, top, layer):
    index = layout.find_layer(layer, FILL_DATATYPE)
    if index is None:
        return set()
    return {shape.bbox().to_s() for shape in top.shapes(index).each()}


def densities(layout, top, layer, die_box):
    """Global density and the least and most dense window, drawn shapes and fill together."""
    region = db.Region()
    for datatype in (0, FILL_DATATYPE):
        index = layout.find_layer(layer, datatype)
        if index is not None:
            region.insert(top.begin_shapes_rec(index))
    region.merge()
    window = um(layout, WINDOW)
    step = um(layout, WINDOW_STEP)
    values = []
    x = die_box.left
    while True:
        y = die_box.bottom
        while True:
            box = db.Box(x, y, min(x + window, die_box.right), min(y + window, die_box.top))
            values.append(region.area(box) / box.area())
            if y + window >= die_box.top:
                break
            y = min(y + step, die_box.top - window)
        if x + window >= die_box.right:
            break
        x = min(x + step, die_box.right - window)
    return region.area(die_box) / die_box.area(), min(values), max(values)


DENSITY_LAYOUTS = {}


def density_job(job):
    which, layer = job
    layout, top, die_box = DENSITY_LAYOUTS[which]
    return densities(layout, top, layer, die_box)


def main():
    arguments = parse_arguments()
    layout = db.Layout()
    layout.read(arguments.input)
    top = layout.top_cell()
    blocks = block_cells(layout, top)
    for layer in FILL_SPACING:
        index = layout.find_layer(layer, FILL_DATATYPE)
        if index is not None and not top.shapes(index).is_empty():
            raise SystemExit(f"{arguments.input} already holds fill on layer {layer}")

    die = db.Region(top.bbox_per_layer(layout.find_layer(189, 4)))
    die_box = die.bbox()
    inside = die.sized(-um(layout, DIE_MARGIN))
    origin = die_box.p1

    # Outlines of the blocks that draw each layer
    block_outlines = {}
    for instance in top.each_inst():
        if instance.cell.name.startswith("VIA_"):
            continue
        if instance.cell_index in blocks:
            for index in layout.layer_indexes():
                if not instance.cell.bbox_per_layer(index).empty():
                    info = layout.get_info(index)
                    block_outlines.setdefault(info.layer, db.Region()).insert(instance.bbox())

    before = db.Layout()
    before.read(arguments.before)
    before_top = before.top_cell()
    before_die = db.Region(before_top.bbox_per_layer(before.find_layer(189, 4))).bbox()
    if before_die != die_box:
        raise SystemExit(f"{arguments.before} has another die")

    def old_fill(layer):
        index = before.find_layer(layer, FILL_DATATYPE)
        return db.Region() if index is None else db.Region(before_top.shapes(index))

    # A layer is filled again where the fill before it breaks the spacing
    # rule. The rest keep their fill, so that their masks stay as they are.
    fills = {}
    refilled = {}
    seconds = {}
    for layer in FILL_SPACING:
        fills[layer] = old_fill(layer)
        refilled[layer] = not spacing_faults(layout, fills[layer], FILL_SPACING[layer]).is_empty()
    if refilled[ACTIV] or refilled[GATPOLY]:
        raise SystemExit("the device fill breaks its spacing rule, which a metal change can't mend")

    # Metal fill, each pass on one grid over the whole die
    for name, layer, first, second, spacing in METAL_FILL:
        start = time.time()
        keep_out = drawn_shapes(layout, top, layer, blocks)
        keep_out += block_outlines.get(layer, db.Region())
        nearest = spacing if second is None else min(spacing, SECOND_PASS_SPACING)
        if not refilled[layer]:
            close = fills[layer].separation_check(keep_out, um(layout, nearest), False, db.Region.Euclidian,
                                                  None, None, None)
            if not close.is_empty() or not fills[layer].interacting(keep_out).is_empty():
                raise SystemExit(f"{name}: kept fill closer than {nearest} um to drawn metal")
            seconds[layer] = time.time() - start
            continue
        area = inside - keep_out.sized(um(layout, spacing))
        size, pitch = first
        fill = fill_tiles(layout, area, {layer: square(size)}, (pitch, 0.0), (0.0, pitch), origin)[layer]
        if second is not None:
            size, pitch = second
            remaining = inside - (keep_out + fill).sized(um(layout, SECOND_PASS_SPACING))
            fill += fill_tiles(layout, remaining, {layer: square(size)},
                               (pitch, 0.0), (0.0, pitch), origin)[layer]
        fills[layer] = fill
        seconds[layer] = time.time() - start
    seconds[ACTIV] = seconds[GATPOLY] = 0.0

    # Spacing across the whole die
    left = {layer: spacing_faults(layout, fill, FILL_SPACING[layer]).count() for layer, fill in fills.items()}

    for layer, fill in fills.items():
        for polygon in fill.each():
            top.shapes(layout.layer(layer, FILL_DATATYPE)).insert(polygon)
    layout.write(arguments.out)

    # Against the release before. Forked workers share both layouts.
    global DENSITY_LAYOUTS
    DENSITY_LAYOUTS = {"before": (before, before_top, die_box), "after": (layout, top, die_box)}
    jobs = [(which, layer) for layer in fills for which in DENSITY_LAYOUTS]
    with multiprocessing.get_context("fork").Pool(arguments.threads) as pool:
        density = dict(zip(jobs, pool.map(density_job, jobs)))

    print(f"{'layer':<10} {'fill':<6} {'shapes':>8} {'added':>8} {'removed':>8} {'too close':>9} "
          f"{'global %':>15} {'window min %':>15} {'window max %':>15} {'seconds':>7}")
    for layer in fills:
        old = fill_boxes(before, before_top, layer)
        new = fill_boxes(layout, top, layer)
        old_global, old_low, old_high = density[("before", layer)]
        new_global, new_low, new_high = density[("after", layer)]
        print(f"{LAYER_NAMES[layer]:<10} {'new' if refilled[layer] else 'kept':<6} {len(new):>8} "
              f"{len(new - old):>8} {len(old - new):>8} {left[layer]:>9} "
              f"{100 * old_global:>6.1f} -> {100 * new_global:>5.1f} "
              f"{100 * old_low:>6.1f} -> {100 * new_low:>5.1f} "
              f"{100 * old_high:>6.1f} -> {100 * new_high:>5.1f} {seconds[layer]:>7.1f}")
    if any(left.values()):
        raise SystemExit("fill shapes closer than the kit's spacing remain")


if __name__ == "__main__":
    main()
