#!/usr/bin/env python3
"""Picture of a window of a chip GDS, with chosen layers only."""

import argparse

import klayout.db as db
import klayout.lay as lay


# Colours of the drawn layers, in the order given
PALETTE = [0x1f5fbf, 0xd62728, 0x2ca02c, 0xff7f0e, 0x9467bd]


def parse_arguments():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--gds", required=True)
    parser.add_argument("--layers", required=True, help="layer properties file of the kit")
    parser.add_argument("--box", nargs=4, type=float, required=True, metavar=("X0", "Y0", "X1", "Y1"))
    parser.add_argument("--show", nargs="+", required=True, help="LAYER/DATATYPE to draw")
    parser.add_argument("--label", default="")
    parser.add_argument("--width", type=int, default=600)
    parser.add_argument("--out", required=True)
    return parser.parse_args()


def main():
    arguments = parse_arguments()
    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    view.load_layout(arguments.gds, True)
    view.load_layer_props(arguments.layers)
    shown = [tuple(int(part) for part in item.split("/")) for item in arguments.show]
    found = set()
    for node in view.each_layer():
        key = (node.source_layer, node.source_datatype)
        node.visible = key in shown
        if node.visible:
            color = PALETTE[shown.index(key) % len(PALETTE)]
            node.fill_color = color
            node.frame_color = color
            found.add(key)
    missing = set(shown) - found
    if missing:
        raise SystemExit(f"no layer properties for {sorted(missing)}")
    view.max_hier()
    x0, y0, x1, y1 = arguments.box
    view.zoom_box(db.DBox(x0, y0, x1, y1))
    height = int(arguments.width * (y1 - y0) / (x1 - x0))
    view.save_image_with_options(arguments.out, arguments.width, height, 0, 0, 0,
                                 db.DBox(x0, y0, x1, y1), False)
    print(f"{arguments.out}: {arguments.label} ({x0}, {y0}) to ({x1}, {y1}) um")


if __name__ == "__main__":
    main()
